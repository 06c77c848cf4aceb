// HD engine testbench

`timescale 1ns / 1ps

module tb_trk_engine_hd;

  // design constants
  localparam int FIT_LANES = 2;
  localparam int SLICE_BUDGET = 1700 + 3072 / FIT_LANES;

  // case records
  localparam int MAX_RECORDS = 200000;
  localparam logic [7:0] REC_SLICE = 8'h01;
  localparam logic [7:0] REC_CONFIG_A = 8'h02;
  localparam logic [7:0] REC_CONFIG_W = 8'h03;
  localparam logic [7:0] REC_HIT = 8'h04;
  localparam logic [7:0] REC_CLOSE = 8'h05;
  localparam logic [7:0] REC_TRACK = 8'h06;
  localparam logic [7:0] REC_END = 8'h07;
  localparam logic [7:0] REC_INFO = 8'h08;
  localparam logic [7:0] REC_DONE = 8'hFF;

  // candidate store: chunks of 8 words in two 512x64 banks, of which a slice uses at most 79
  // (1,024/16 + 16 x 15/16), and the banks' bits of bist_fail
  localparam int CHUNK_WORDS = 8;
  localparam int BANK_WORDS = 512;
  localparam int BANK_CHUNKS = BANK_WORDS / CHUNK_WORDS;
  localparam int CHUNK_BOUND = 79;
  localparam int BANK0_FAIL = 3;
  localparam int BANK1_FAIL = 4;
  localparam int FAIL_BITS = 5;
  localparam logic [FAIL_BITS-1:0] ALL_FAIL = '1;

  // assert the reset between clock edges and hold it at least the interface's 100 ns
  localparam real RESET_ASSERT_NS = 2.0;
  localparam real RESET_NS = 100.0;

  // cut a slice in work: its number, its tracks taken first, the idle cycles before the reset
  localparam int RESET_SLICE = 0;
  localparam int RESET_TRACKS = 8;
  localparam int RESET_HOLD_CYCLES = 300;

  // bench limits
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int TAIL_CYCLES = 300;
  localparam int ERRORS_SHOWN = 30;
  localparam int LANE_MAX = 1024;

  // clock and reset
  real core_period = 8.333;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  longint cycle = 0;

  // slice control
  logic ld_start = 1'b0;
  logic [9:0] ld_start_ts = '0;
  logic [8:0] ld_length = '0;
  logic [5:0] ld_overlap = '0;
  logic [5:0] ld_overlap_prev = '0;
  logic ld_close = 1'b0;
  logic ld_ready;

  // load lanes, one per station
  logic [3:1] ld_valid = '0;
  logic [3:1][31:0] ld_data = '0;
  logic [3:1] ld_lane_ready;

  // configuration, reset values of the registers
  logic [3:0] cf_time_window = 4'd2;
  logic [7:0] cf_col_window = 8'd16;
  logic [7:0] cf_row_window = 8'd16;
  logic [7:0] cf_s2_fraction = 8'd128;
  logic [7:0] cf_s2_residual = 8'd3;
  logic [3:0] cf_chi_shift = 4'd0;
  logic [13:0] cf_chi_cut = 14'd16383;
  logic [3:0] cf_bin_shift = 4'd10;
  logic [35:0] cf_weight_a = '0;
  logic [35:0] cf_weight_b = '0;
  logic [35:0] cf_weight_r = '0;

  // tracks
  logic tk_valid;
  logic tk_ready = 1'b0;
  logic [63:0] tk_data;
  logic [1:0] tk_boundary;
  logic [20:0] tk_overlap;
  logic tk_last;

  // status
  logic st_busy;
  logic [7:0] st_drop_count;

  // memory test
  logic bist_en = 1'b0;
  logic [1:0] bist_op = '0;
  logic [8:0] bist_addr = '0;
  logic bist_data = 1'b0;
  logic bist_clear = 1'b0;
  logic [FAIL_BITS-1:0] bist_fail;

  // scan, idle in functional use
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  trk_engine_hd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ld_start(ld_start),
    .ld_start_ts(ld_start_ts),
    .ld_length(ld_length),
    .ld_overlap(ld_overlap),
    .ld_overlap_prev(ld_overlap_prev),
    .ld_close(ld_close),
    .ld_ready(ld_ready),
    .ld_s1_valid(ld_valid[1]),
    .ld_s1_data(ld_data[1]),
    .ld_s1_ready(ld_lane_ready[1]),
    .ld_s2_valid(ld_valid[2]),
    .ld_s2_data(ld_data[2]),
    .ld_s2_ready(ld_lane_ready[2]),
    .ld_s3_valid(ld_valid[3]),
    .ld_s3_data(ld_data[3]),
    .ld_s3_ready(ld_lane_ready[3]),
    .cf_time_window(cf_time_window),
    .cf_col_window(cf_col_window),
    .cf_row_window(cf_row_window),
    .cf_s2_fraction(cf_s2_fraction),
    .cf_s2_residual(cf_s2_residual),
    .cf_chi_shift(cf_chi_shift),
    .cf_chi_cut(cf_chi_cut),
    .cf_bin_shift(cf_bin_shift),
    .cf_weight_a(cf_weight_a),
    .cf_weight_b(cf_weight_b),
    .cf_weight_r(cf_weight_r),
    .tk_valid(tk_valid),
    .tk_ready(tk_ready),
    .tk_data(tk_data),
    .tk_boundary(tk_boundary),
    .tk_overlap(tk_overlap),
    .tk_last(tk_last),
    .st_busy(st_busy),
    .st_drop_count(st_drop_count),
    .bist_en(bist_en),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string case_file = "";
  string test_name = "workload";
  int unsigned seed = 1;
  bit lane_stalls = 1'b0;
  bit ready_toggles = 1'b0;
  bit ready_sparse = 1'b0;
  bit control_delays = 1'b0;
  bit same_cycle_close = 1'b0;
  bit memory_test = 1'b0;
  bit phase_sweep = 1'b0;
  int chunks_wanted = 0;
  string reset_mode = "";
  bit reset_mid = 1'b0;
  bit reset_flowing = 1'b0;

  // case contents
  logic [127:0] records [0:MAX_RECORDS-1];
  int record_total = 0;
  int slice_total = 0;

  // locate each slice's SLICE record and its first expected word
  int slice_first_record [$];
  int slice_first_expected [$];

  // Each lane runs in a forked process and reads its hits from these module variables, because
  // the simulator mishandles a queue passed by reference or a task's own variable there.
  logic [31:0] lane_word [1:3][0:LANE_MAX-1];
  int lane_count [1:3] = '{0, 0, 0};
  int lanes_running = 0;

  // expected words in order
  int expected_record [$];
  int expected_next = 0;

  // status: candidates beyond 1,024 per slice, and busy periods seen
  int slice_dropped [$];
  int busy_periods = 0;
  logic busy_before = 1'b0;

  // follow the reset in work: done, first slice of the drop count, tracks of this slice, port hold
  bit reset_done = 1'b0;
  int drop_base = 0;
  int slice_tracks = 0;
  logic ready_hold = 1'b0;

  // progress and results
  int errors = 0;
  int slices_started = 0;
  int slices_closed = 0;
  int slices_ended = 0;
  int tracks_seen = 0;
  longint close_cycle [$];
  longint end_cycle [$];
  longint last_progress = 0;

  // random numbers, one generator per process
  int unsigned random_state [0:4];

  function automatic int unsigned next_random(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (next_random(stream) % 100) < percent;
  endfunction

  function automatic logic [7:0] record_type(int index);
    return records[index][127:120];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // check the outputs in reset: no transfer offered or taken, no slice in work, counts cleared
  task automatic check_reset_values(string when);
    if (tk_valid !== 1'b0) begin
      fail($sformatf("tk_valid %b %s", tk_valid, when));
    end
    if (ld_ready !== 1'b0 || ld_lane_ready !== 3'b000) begin
      fail($sformatf("ld_ready %b, lane ready %b %s", ld_ready, ld_lane_ready, when));
    end
    if (st_busy !== 1'b0 || st_drop_count !== 8'd0) begin
      fail($sformatf("st_busy %b, st_drop_count %0d %s", st_busy, st_drop_count, when));
    end
    if (bist_fail !== '0) begin
      fail($sformatf("bist_fail %b %s", bist_fail, when));
    end
  endtask

  // check the outputs after a release: the loading half free, the lanes ready, nothing to send
  task automatic check_released_values();
    if (ld_ready !== 1'b1 || ld_lane_ready !== 3'b111) begin
      fail($sformatf("ld_ready %b, lane ready %b after the reset was released", ld_ready, ld_lane_ready));
    end
    if (tk_valid !== 1'b0 || st_busy !== 1'b0 || st_drop_count !== 8'd0 || bist_fail !== '0) begin
      fail($sformatf("tk_valid %b, st_busy %b, st_drop_count %0d, bist_fail %b after the reset was released",
                     tk_valid, st_busy, st_drop_count, bist_fail));
    end
  endtask

  // the verdict is the last line; the calling process stops here
  task automatic finish_run();
    if (errors > ERRORS_SHOWN) begin
      $display("%0d errors, %0d not shown", errors, errors - ERRORS_SHOWN);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
    #1;
  endtask

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // The bench drives and samples at the falling edge. Engine outputs come from flops, so what it
  // sees there is what the engine sees at the next rising edge, and no input changes near an edge
  // whatever order the simulator runs the two sides in.

  // read the case and set up the run
  task automatic read_case();
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = '0;
    end
    $readmemh(case_file, records);

    record_total = 0;
    while (record_total < MAX_RECORDS && record_type(record_total) != REC_DONE) begin
      if ($isunknown(records[record_total]) || record_type(record_total) == 8'h00) begin
        $display("ERROR: record %0d of %s is missing or unknown", record_total, case_file);
        errors++;
        finish_run();
      end
      if (record_type(record_total) == REC_SLICE) begin
        slice_total++;
        slice_first_record.push_back(record_total);
        slice_first_expected.push_back(expected_record.size());
      end
      if (record_type(record_total) == REC_TRACK || record_type(record_total) == REC_END) begin
        expected_record.push_back(record_total);
      end
      if (record_type(record_total) == REC_INFO) begin
        slice_dropped.push_back(int'(records[record_total][63:48]));
      end
      record_total++;
    end
    if (record_total == MAX_RECORDS) begin
      $display("ERROR: %s has no DONE record", case_file);
      errors++;
      finish_run();
    end
    $display("case %s: %0d records, %0d slices, %0d expected words", case_file, record_total,
             slice_total, expected_record.size());
  endtask

  // apply one configuration record
  task automatic apply_config(int index);
    logic [127:0] r;
    r = records[index];
    if (record_type(index) == REC_CONFIG_A) begin
      cf_time_window <= r[3:0];
      cf_col_window <= r[11:4];
      cf_row_window <= r[19:12];
      cf_s2_fraction <= r[27:20];
      cf_s2_residual <= r[35:28];
      cf_chi_shift <= r[39:36];
      cf_chi_cut <= r[53:40];
      cf_bin_shift <= r[57:54];
    end else begin
      cf_weight_a <= r[35:0];
      cf_weight_b <= r[71:36];
      cf_weight_r <= r[107:72];
    end
  endtask

  // Wait for a free loading half and start the slice. An empty slice may be closed in the cycle
  // that starts it, as the dealer does for a slice without hits.
  task automatic start_slice(int index, bit with_close);
    logic [127:0] r;
    r = records[index];
    if (control_delays) begin
      repeat (next_random(0) % 24) @(negedge core_clk);
    end
    if (phase_sweep) begin
      // each slice alone, one cycle later than the one before, counted from that one's end
      wait (slices_ended == slices_started);
      repeat (slices_started) @(negedge core_clk);
    end
    ld_start_ts <= r[9:0];
    ld_length <= r[18:10];
    ld_overlap_prev <= r[24:19];
    ld_overlap <= r[30:25];
    if (with_close) begin
      while (!ld_ready) begin
        @(negedge core_clk);
      end
      ld_close <= 1'b1;
      close_cycle.push_back(cycle + 1);
      slices_closed++;
    end
    ld_start <= 1'b1;
    while (!ld_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    ld_start <= 1'b0;
    ld_close <= 1'b0;
    slices_started++;
    last_progress = cycle;
  endtask

  // one station's hits, one per cycle where the lane is ready
  task automatic drive_lane(int station);
    for (int i = 0; i < lane_count[station]; i++) begin
      if (lane_stalls && chance(station, 20)) begin
        ld_valid[station] <= 1'b0;
        repeat (1 + next_random(station) % 6) @(negedge core_clk);
      end
      ld_valid[station] <= 1'b1;
      ld_data[station] <= lane_word[station][i];
      while (!ld_lane_ready[station]) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
      last_progress = cycle;
    end
    ld_valid[station] <= 1'b0;
    lane_count[station] = 0;
    lanes_running--;
  endtask

  task automatic close_slice();
    if (control_delays) begin
      repeat (next_random(0) % 40) @(negedge core_clk);
    end
    ld_close <= 1'b1;
    close_cycle.push_back(cycle + 1);
    @(negedge core_clk);
    ld_close <= 1'b0;
    slices_closed++;
    last_progress = cycle;
  endtask

  // walk the records and drive the engine
  task automatic drive_case();
    int index;
    bit started;

    index = 0;
    started = 1'b0;
    while (index < record_total) begin
      if (reset_mid && !reset_done && slices_closed == RESET_SLICE + 2) begin
        reset_in_work();
        index = slice_first_record[RESET_SLICE + 1];
        continue;
      end
      case (record_type(index))
        REC_SLICE: begin
          int slice_record;
          slice_record = index;
          while (index + 1 < record_total &&
                 (record_type(index + 1) == REC_CONFIG_A || record_type(index + 1) == REC_CONFIG_W)) begin
            index++;
            apply_config(index);
          end
          if (record_type(index + 1) == REC_CLOSE && same_cycle_close && chance(0, 50)) begin
            start_slice(slice_record, 1'b1);
            index++;
          end else begin
            start_slice(slice_record, 1'b0);
            started = 1'b1;
          end
        end
        REC_CONFIG_A, REC_CONFIG_W: begin
          apply_config(index);
        end
        REC_HIT: begin
          if (!started) begin
            fail($sformatf("record %0d: hit outside a slice", index));
          end
          case (records[index][1:0])
            2'd1, 2'd2, 2'd3: begin
              if (lane_count[records[index][1:0]] >= LANE_MAX) begin
                fail($sformatf("record %0d: more than %0d hits of a station in a slice", index, LANE_MAX));
              end else begin
                lane_word[records[index][1:0]][lane_count[records[index][1:0]]] = records[index][63:32];
                lane_count[records[index][1:0]]++;
              end
            end
            default: fail($sformatf("record %0d: station %0d", index, records[index][1:0]));
          endcase
        end
        REC_CLOSE: begin
          lanes_running = 3;
          fork
            drive_lane(1);
            drive_lane(2);
            drive_lane(3);
          join_none
          wait (lanes_running == 0);
          close_slice();
          started = 1'b0;
        end
        REC_TRACK, REC_END, REC_INFO: begin
        end
        default: begin
          fail($sformatf("record %0d: unknown type %h", index, record_type(index)));
        end
      endcase
      index++;
    end
  endtask

  // candidates beyond 1,024 in the first slices since the last reset, saturated as the counter is
  function automatic int dropped_through(int slices);
    int sum;
    sum = 0;
    for (int k = drop_base; k < slices && k < slice_dropped.size(); k++) begin
      sum += slice_dropped[k];
    end
    return sum > 255 ? 255 : sum;
  endfunction

  // Each slice has a busy period of its own, and its drops are counted by its end-of-slice word.
  // The next slice may already be searched, so its drops may be counted too.
  task automatic check_ended_status();
    if (busy_periods < slices_ended) begin
      fail($sformatf("slice %0d ended after %0d busy periods of st_busy", slices_ended - 1, busy_periods));
    end
    if (int'(st_drop_count) < dropped_through(slices_ended) ||
        int'(st_drop_count) > dropped_through(slices_ended + 1)) begin
      fail($sformatf("st_drop_count %0d at the end of slice %0d, expected %0d to %0d", st_drop_count,
                     slices_ended - 1, dropped_through(slices_ended), dropped_through(slices_ended + 1)));
    end
  endtask

  // st_busy rises once per slice and is low while no closed slice is left
  task automatic check_busy();
    if (st_busy && !busy_before) begin
      busy_periods++;
      if (busy_periods > slices_closed) begin
        fail($sformatf("st_busy rose %0d times with %0d slices closed", busy_periods, slices_closed));
      end
    end
    if (st_busy && slices_closed == slices_ended) begin
      fail($sformatf("st_busy high with every closed slice ended (%0d)", slices_ended));
    end
    busy_before = st_busy;
  endtask

  // check every word against the next expected record
  task automatic check_word();
    int index;
    logic [127:0] r;
    bit is_end;

    last_progress = cycle;
    if (expected_next >= expected_record.size()) begin
      fail($sformatf("extra word %h last %0d boundary %0d overlap %h", tk_data, tk_last, tk_boundary,
                     tk_overlap));
      return;
    end

    index = expected_record[expected_next];
    expected_next++;
    r = records[index];
    is_end = record_type(index) == REC_END;
    if (tk_last !== is_end) begin
      fail($sformatf("record %0d: expected %s %h, got last %0d data %h", index,
                     is_end ? "END" : "TRACK", r[63:0], tk_last, tk_data));
    end else if (tk_data !== r[63:0]) begin
      fail($sformatf("record %0d: expected data %h, got %h", index, r[63:0], tk_data));
    end else if (!is_end && (tk_boundary !== r[65:64] || tk_overlap !== r[86:66])) begin
      fail($sformatf("record %0d: word %h expected boundary %0d overlap %h, got boundary %0d overlap %h",
                     index, tk_data, r[65:64], r[86:66], tk_boundary, tk_overlap));
    end

    if (tk_last === 1'b1) begin
      end_cycle.push_back(cycle + 1);
      slices_ended++;
      slice_tracks = 0;
      check_ended_status();
      if (slices_ended % 8 == 0 || slices_ended == slice_total) begin
        $display("progress: %0d of %0d slices ended, %0d tracks, cycle %0d", slices_ended, slice_total,
                 tracks_seen, cycle);
      end
    end else begin
      tracks_seen++;
      slice_tracks++;
    end
  endtask

  // receive tracks and check that a word holds until taken
  logic held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;

  always @(negedge core_clk) begin
    if (ready_hold) begin
      tk_ready = 1'b0;
    end else if (ready_sparse) begin
      // the track port takes a word in about one cycle of eight, so the output stage is full
      // most of the time and the resolver pops its queue in irregular gaps
      tk_ready = chance(4, 12);
    end else if (ready_toggles) begin
      tk_ready = chance(4, 60);
    end else begin
      tk_ready = core_rst_n;
    end

    if (core_rst_n) begin
      if ($isunknown({tk_valid, ld_ready, ld_lane_ready, st_busy, st_drop_count})) begin
        fail("control or status output unknown after reset");
      end
      if (held_valid && (tk_valid !== 1'b1 || tk_data !== held_data || tk_last !== held_last)) begin
        fail($sformatf("word %h withdrawn or changed before it was taken", held_data));
      end
      if (tk_valid && tk_ready) begin
        check_word();
      end
      check_busy();
      held_valid = tk_valid && !tk_ready;
      held_data = tk_data;
      held_last = tk_last;
    end else begin
      check_reset_values("in reset");
      held_valid = 1'b0;
      busy_before = 1'b0;
    end
  end

  // watchdog
  always @(negedge core_clk) begin
    if (cycle - last_progress > longint'(WATCHDOG_CYCLES)) begin
      $display("ERROR: watchdog, no progress for %0d cycles: %0d slices started, %0d closed, %0d ended, next expected record %0d",
               WATCHDOG_CYCLES, slices_started, slices_closed, slices_ended,
               expected_next < expected_record.size() ? expected_record[expected_next] : -1);
      errors++;
      finish_run();
    end
  end

  // slice time: from the later of this slice's close and the previous end-of-slice word to this
  // slice's end-of-slice word, taken at the clock edges where the engine samples them
  function automatic longint slice_cycles_of(int k);
    longint begin_cycle;
    begin_cycle = close_cycle[k];
    if (k > 0 && end_cycle[k - 1] > begin_cycle) begin
      begin_cycle = end_cycle[k - 1];
    end
    return end_cycle[k] - begin_cycle;
  endfunction

  function automatic longint worst_slice_cycles();
    longint worst;
    worst = 0;
    for (int k = 0; k < end_cycle.size() && k < close_cycle.size(); k++) begin
      if (end_cycle[k] >= 0 && slice_cycles_of(k) > worst) begin
        worst = slice_cycles_of(k);
      end
    end
    return worst;
  endfunction

  // hold every slice to the specification's engine time
  task automatic check_slice_budget();
    for (int k = 0; k < end_cycle.size() && k < close_cycle.size(); k++) begin
      if (end_cycle[k] >= 0 && slice_cycles_of(k) > longint'(SLICE_BUDGET)) begin
        fail($sformatf("slice %0d took %0d cycles, over the budget of %0d", k, slice_cycles_of(k),
                       SLICE_BUDGET));
      end
    end
  endtask

  // memory test through the collars on a few addresses
  task automatic bist_command(logic [1:0] op, int address, logic background);
    bist_op <= op;
    bist_addr <= address[8:0];
    bist_data <= background;
    @(negedge core_clk);
  endtask

  task automatic bist_check(logic [FAIL_BITS-1:0] expected, string step);
    bist_op <= 2'd0;
    repeat (8) @(negedge core_clk);
    if (bist_fail !== expected) begin
      fail($sformatf("memory test %s: fail bits %b, expected %b", step, bist_fail, expected));
    end
  endtask

  // Fill the candidate banks with zeros through the memory test port before any slice. A stored
  // candidate leaves its slot at zero only when its three hit indices are 0, which one candidate of
  // a slice at most can have. So every chunk that a slice of the run takes reads back as written,
  // unless its only candidate is that one.
  task automatic clear_candidates();
    bist_en <= 1'b1;
    for (int address = 0; address < BANK_WORDS; address++) begin
      bist_command(2'd1, address, 1'b0);
    end
    bist_op <= 2'd0;
    repeat (4) @(negedge core_clk);
    bist_en <= 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  // Read both banks back a group of 8 words at a time and count the groups that hold anything.
  // The chunk counter starts from 0 in every slice and every chunk number has a group of its own,
  // so the groups written are the chunks of the slice that took the most.
  task automatic count_chunks(output int chunks, output int bank_chunks [2]);
    chunks = 0;
    bank_chunks[0] = 0;
    bank_chunks[1] = 0;
    bist_en <= 1'b1;
    for (int group = 0; group < BANK_CHUNKS; group++) begin
      bist_clear <= 1'b1;
      @(negedge core_clk);
      bist_clear <= 1'b0;
      for (int word = 0; word < CHUNK_WORDS; word++) begin
        bist_command(2'd2, group * CHUNK_WORDS + word, 1'b0);
      end
      bist_op <= 2'd0;
      repeat (8) @(negedge core_clk);
      if (bist_fail[BANK0_FAIL] !== 1'b0) begin
        bank_chunks[0]++;
      end
      if (bist_fail[BANK1_FAIL] !== 1'b0) begin
        bank_chunks[1]++;
      end
    end
    chunks = bank_chunks[0] + bank_chunks[1];
    bist_clear <= 1'b1;
    @(negedge core_clk);
    bist_clear <= 1'b0;
    bist_en <= 1'b0;
    repeat (8) @(negedge core_clk);
  endtask

  // No slice takes more chunks than the bound, and a run with +chunks=N reaches N chunks exactly
  task automatic check_chunks();
    int chunks;
    int bank_chunks [2];
    count_chunks(chunks, bank_chunks);
    $display("candidate store: %0d chunks written, %0d in bank 0 and %0d in bank 1", chunks, bank_chunks[0],
             bank_chunks[1]);
    if (chunks > CHUNK_BOUND) begin
      fail($sformatf("candidate store: %0d chunks written, beyond the %0d chunks a slice can use", chunks,
                     CHUNK_BOUND));
    end
    if (chunks_wanted > 0 && chunks != chunks_wanted) begin
      fail($sformatf("candidate store: %0d chunks used, expected %0d", chunks, chunks_wanted));
    end
  endtask

  // Each address of the upper half differs from one of the lower half in bit 8 alone, which only
  // the 512-word macros decode
  task automatic run_memory_test();
    int low [4] = '{0, 1, 2, 3};
    int high [4] = '{256, 257, 258, 511};
    $display("memory test: March over addresses 0 to 3, 256 to 258 and 511");
    bist_en <= 1'b1;
    bist_clear <= 1'b1;
    @(negedge core_clk);
    bist_clear <= 1'b0;

    for (int i = 0; i < 4; i++) bist_command(2'd1, low[i], 1'b0);
    for (int i = 0; i < 4; i++) bist_command(2'd1, high[i], 1'b0);
    for (int i = 0; i < 4; i++) bist_command(2'd2, low[i], 1'b0);
    for (int i = 0; i < 4; i++) bist_command(2'd2, high[i], 1'b0);
    for (int i = 0; i < 4; i++) bist_command(2'd1, high[i], 1'b1);
    for (int i = 3; i >= 0; i--) bist_command(2'd2, low[i], 1'b0);
    for (int i = 3; i >= 0; i--) bist_command(2'd2, high[i], 1'b1);
    bist_check('0, "on good memories");

    // a read against the wrong background must set every fail bit, in either half
    for (int i = 0; i < 4; i++) bist_command(2'd2, high[i], 1'b0);
    bist_check(ALL_FAIL, "against a wrong background in the upper half");
    bist_clear <= 1'b1;
    @(negedge core_clk);
    bist_clear <= 1'b0;
    bist_check('0, "after clear");
    for (int i = 0; i < 4; i++) bist_command(2'd2, low[i], 1'b1);
    bist_check(ALL_FAIL, "against a wrong background in the lower half");

    bist_clear <= 1'b1;
    @(negedge core_clk);
    bist_clear <= 1'b0;
    bist_check('0, "after clear");
    bist_en <= 1'b0;
  endtask

  // assert the reset now, check the outputs at once, hold it and release it at a falling edge
  task automatic pulse_reset();
    $display("reset asserted at %0.3f ns", $realtime);
    core_rst_n = 1'b0;
    #(core_period / 8.0);
    check_reset_values("just after the reset was asserted");
    #(RESET_NS - core_period / 8.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    check_released_values();
  endtask

  // set every fail bit before the traffic, for the reset in work to clear
  task automatic set_fail_bits();
    bist_en <= 1'b1;
    bist_command(2'd2, 0, 1'b1);
    bist_check(ALL_FAIL, "against a wrong background before the traffic");
    bist_en <= 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  // Reset the engine between clock edges while it resolves the cut slice and the next slice is
  // loaded; drop the cut slice and drive the next ones again. With +reset=mid the port is held idle
  // first, so tracks are pending; with +reset=flow the reset lands while tracks leave and the
  // resolver decides, at a random cycle.
  task automatic reset_in_work();
    int extra_tracks;
    string port_state;
    extra_tracks = reset_flowing ? int'(next_random(0) % 48) : 0;
    wait (slices_ended > RESET_SLICE ||
          (slices_ended == RESET_SLICE && slice_tracks >= RESET_TRACKS + extra_tracks));
    @(negedge core_clk);
    if (reset_flowing) begin
      repeat (next_random(0) % 4) @(negedge core_clk);
    end else begin
      ready_hold = 1'b1;
      repeat (RESET_HOLD_CYCLES) @(negedge core_clk);
    end

    if (slices_ended != RESET_SLICE || st_busy !== 1'b1 || ld_ready !== 1'b0) begin
      fail($sformatf("reset in work: slice %0d not in work with the next slice loaded (%0d slices ended, st_busy %b, ld_ready %b)",
                     RESET_SLICE, slices_ended, st_busy, ld_ready));
    end
    if (!reset_flowing && (tk_valid !== 1'b1 || tk_last !== 1'b0)) begin
      fail($sformatf("reset in work: no track pending at the held port (tk_valid %b, tk_last %b)", tk_valid,
                     tk_last));
    end
    if (int'(st_drop_count) != dropped_through(RESET_SLICE + 1)) begin
      fail($sformatf("reset in work: st_drop_count %0d before the reset, expected %0d", st_drop_count,
                     dropped_through(RESET_SLICE + 1)));
    end
    if (bist_fail !== ALL_FAIL) begin
      fail($sformatf("reset in work: bist_fail %b before the reset, expected 11111 since before the traffic",
                     bist_fail));
    end
    port_state = reset_flowing ? "tracks flowing" : "a track pending";
    $display("reset in work: slice %0d after %0d of its tracks, %s, slice %0d loaded, st_drop_count %0d, bist_fail %b",
             RESET_SLICE, slice_tracks, port_state, RESET_SLICE + 1, st_drop_count, bist_fail);

    #(core_period / 4.0);
    expected_next = slice_first_expected[RESET_SLICE + 1];
    end_cycle.push_back(-1);
    void'(close_cycle.pop_back());
    slices_started = RESET_SLICE + 1;
    slices_closed = RESET_SLICE + 1;
    slices_ended = RESET_SLICE + 1;
    slice_tracks = 0;
    drop_base = RESET_SLICE + 1;
    reset_done = 1'b1;
    pulse_reset();
    ready_hold = 1'b0;
    last_progress = cycle;
  endtask

  // main sequence
  initial begin
    longint slice_cycles;

    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chunks=%d", chunks_wanted));
    void'($value$plusargs("reset=%s", reset_mode));
    for (int i = 0; i <= 4; i++) begin
      random_state[i] = seed * 32'h9E3779B9 + i * 32'h7F4A7C15 + 1;
    end

    lane_stalls = test_name == "stalls" || test_name == "late" || test_name == "overflow";
    ready_toggles = test_name == "stalls" || test_name == "dense" || test_name == "config";
    ready_sparse = test_name == "backpressure";
    control_delays = test_name == "stalls" || test_name == "late";
    same_cycle_close = test_name == "stalls" || test_name == "directed";
    memory_test = test_name == "directed";
    phase_sweep = test_name == "phases";
    reset_flowing = reset_mode == "flow";
    reset_mid = reset_mode == "mid" || reset_flowing;
    $display("test %s, seed %0d, core period %.3f ns, lane stalls %0d, ready toggles %0d", test_name,
             seed, core_period, lane_stalls, ready_toggles);
    $display("records are counted from 0, comment lines skipped");
    if (case_file == "") begin
      $display("ERROR: no +case=FILE");
      errors++;
      finish_run();
    end
    if (reset_mode != "" && !reset_mid) begin
      $display("ERROR: +reset=%s, expected +reset=mid or +reset=flow", reset_mode);
      errors++;
      finish_run();
    end
    read_case();
    if (reset_mid && slice_total < RESET_SLICE + 2) begin
      $display("ERROR: +reset=mid needs slices %0d and %0d", RESET_SLICE, RESET_SLICE + 1);
      errors++;
      finish_run();
    end

    // reset, falling between clock edges
    #(RESET_ASSERT_NS);
    pulse_reset();
    clear_candidates();
    if (reset_mid) begin
      set_fail_bits();
    end
    last_progress = cycle;

    // traffic
    drive_case();
    wait (expected_next >= expected_record.size());
    repeat (TAIL_CYCLES) @(negedge core_clk);

    check_chunks();
    if (memory_test) begin
      run_memory_test();
    end

    if (reset_mid && !reset_done) begin
      fail("no reset in work was made");
    end

    // status when idle
    if (st_busy !== 1'b0) begin
      fail("st_busy high at the end of the run");
    end
    if (busy_periods != slice_total) begin
      fail($sformatf("%0d busy periods of st_busy for %0d slices", busy_periods, slice_total));
    end
    if (int'(st_drop_count) != dropped_through(slice_total)) begin
      fail($sformatf("st_drop_count %0d at the end, expected %0d", st_drop_count, dropped_through(slice_total)));
    end

    // figures and verdict
    slice_cycles = worst_slice_cycles();
    $display("%0d slices, %0d tracks, worst slice time %0d cycles", slices_ended, tracks_seen, slice_cycles);
    if (test_name == "workload" || test_name == "late" || test_name == "dense") begin
      $display("FIGURE slice_cycles %0d", slice_cycles);
    end
    if (test_name == "workload") begin
      $display("FIGURE fit_lanes %0d", FIT_LANES);
    end
    if (test_name == "workload" || test_name == "late") begin
      check_slice_budget();
    end
    finish_run();
  end

endmodule
