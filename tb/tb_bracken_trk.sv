// Top-level testbench

`timescale 1ns / 1ps

module tb_bracken_trk;

  // design constants
  localparam int FIT_LANES = 1;
  localparam int ENGINE_BUDGET = 700 + 1536 / FIT_LANES;
  localparam int LATENCY_BUDGET = 800 + 1536 / FIT_LANES;
  localparam logic [31:0] IDCODE_VALUE = 32'h2B7AC001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_ERROR_COUNT = 4'b0110;

  // clock periods and minimum reset lengths
  localparam real LINK_PERIOD = 12.5;
  localparam real TCK_PERIOD = 40.0;
  localparam real CORE_RESET_NS = 100.0;
  localparam real LINK_RESET_NS = 100.0;
  localparam real TAP_RESET_NS = 80.0;
  localparam int MARK_RESET_CYCLES = 16;
  localparam int MARK_STALL_CYCLES = 8000;
  localparam int BACKED_UP = 200;

  // case records
  localparam int MAX_RECORDS = 200000;
  localparam logic [7:0] REC_LINK = 8'h10;
  localparam logic [7:0] REC_MARK = 8'h11;
  localparam logic [7:0] REC_TRACK = 8'h14;
  localparam logic [7:0] REC_EITHER_A = 8'h15;
  localparam logic [7:0] REC_EITHER_B = 8'h16;
  localparam logic [7:0] REC_COUNT = 8'h17;
  localparam logic [7:0] REC_LAST = 8'h18;
  localparam logic [7:0] REC_DONE = 8'hFF;

  // bench limits, in core cycles
  localparam int QUIET_DONE = 1000;
  localparam int QUIET_MAX = 6000;
  localparam int MARK_DRAIN = 3000;
  localparam int RESET_DRAIN = 2000;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int RUN_WAIT = 7000;
  localparam int ENGINE_WAIT = 4000;
  localparam int RUN_QUIET = 2000;
  localparam int BUSY_SEARCH = 400;
  localparam int ERRORS_SHOWN = 30;

  // clocks and resets
  real core_period = 8.333;
  real link_phase = 0.0;
  real tck_phase = 0.0;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_stopped = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic trst_n = 1'b1;
  longint cycle = 0;

  // station links
  logic [3:1][31:0] link_data = '0;
  logic [3:1] link_valid = '0;
  logic [3:1] link_ready;

  // tracks
  logic [63:0] trk_data;
  logic trk_valid;
  logic trk_ready = 1'b0;

  // test access port and scan
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bracken_trk dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .tck(tck),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .trst_n(trst_n),
    .s1_data(link_data[1]),
    .s1_valid(link_valid[1]),
    .s1_ready(link_ready[1]),
    .s2_data(link_data[2]),
    .s2_valid(link_valid[2]),
    .s2_ready(link_ready[2]),
    .s3_data(link_data[3]),
    .s3_valid(link_valid[3]),
    .s3_ready(link_ready[3]),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string case_file = "";
  string test_name = "workload";
  string test_list [$];
  int unsigned seed = 1;
  bit valid_stalls = 1'b0;
  int ready_mode = 0;
  string mark_list = "";
  string mark_action [1:16];

  // case contents
  logic [127:0] records [0:MAX_RECORDS-1];
  int record_total = 0;
  logic [31:0] station_word [1:3][0:MAX_RECORDS-1];
  int station_gap [1:3][0:MAX_RECORDS-1];
  int station_total [1:3];
  int station_first_mark [1:3];
  int mark_position [1:3][1:16];
  int mark_total = 0;
  int track_records [$];
  int track_segment [$];
  int either_records [$];
  int either_segment [$];
  bit has_count = 1'b0;
  logic [31:0] count_value = '0;
  bit mark_has_count [1:17];
  logic [31:0] mark_count [1:17];
  bit has_last = 1'b0;
  logic [63:0] last_word = '0;

  // pass state; a segment is the part of the case up to a MARK
  int segment_first = 0;
  int segment_limit = 0;
  int expected_total = 0;
  int mark_arrived [1:3];
  int mark_released = 0;
  longint stall_until = 0;
  bit abort = 1'b0;
  bit collecting = 1'b0;
  logic [63:0] received_word [$];
  real received_time [$];
  int discarded = 0;
  int pass_number = 0;

  // Every fork ends in join_none and a wait on these module variables, because the simulator's
  // sign-off build mishandles fork...join and a wait on a task's own variable in a forked process.
  bit restore_pass = 1'b0;
  int stations_running = 0;
  int side_words = 0;
  real side_offset = 0.0;
  logic [2:0] side_resets = '0;
  bit side_done = 1'b0;
  bit side_apart = 1'b0;
  bit side_draining = 1'b0;
  int side_discarded = 0;
  logic [31:0] side_counts = '0;
  real first_release [0:2];
  int releases_pending = 0;

  int words_sent [1:3];
  real last_hit_time = 0.0;
  real slice_start_time [$];
  bit slice_start_gapped [$];
  bit station1_gapped = 1'b0;
  int slicer_length = 128;
  logic [9:0] slicer_start = '0;
  int slicer_latched = 128;
  bit slicer_open = 1'b0;

  // error counter bookkeeping: passes counted since the last core reset
  int counted_passes = 0;
  bit counters_known = 1'b1;
  int core_resets = 0;

  // memory BIST done as Capture-IR loads it into bit 3: low from a core reset, unknown from a start
  // until a poll sees done high
  bit ir_done_expected = 1'b0;
  bit ir_done_known = 1'b1;
  bit tap_out_of_reset = 1'b0;

  // results and progress
  int errors = 0;
  int quiet_cycles = 0;
  longint last_progress = 0;
  bit checks_on = 1'b0;
  bit mbist_watch = 1'b0;
  real mbist_ready_times [$];

  // memory BIST with words in the block: the run discards the held track, and trk_valid is watched
  // from the start's scan
  bit run_discards = 1'b0;
  bit run_watch = 1'b0;
  bit run_valid_failed = 1'b0;
  real run_start_time = 0.0;
  real run_low_time = -1.0;

  // sN_ready at every link_clk edge in core reset
  bit strict_ready = 1'b0;
  int strict_edges = 0;
  real core_fall_time = 0.0;
  int busy_edges = 0;

  // random numbers, one generator per process
  int unsigned random_state [0:7];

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
      $display("ERROR at %0.3f ns: %s", $realtime, message);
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

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0;
    #(link_phase);
    forever begin
      #(LINK_PERIOD / 2.0);
      link_clk = ~link_clk;
    end
  end

  initial begin
    #0;
    #(tck_phase);
    // tck may be stopped low, as IEEE 1149.1 allows
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck || !tck_stopped) begin
        tck = ~tck;
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // The bench drives and samples each clock domain at its falling edge, and tdo at the rising edge
  // of tck, so that no input changes near an edge whatever order the simulator runs the two sides in.

  // read the case
  task automatic read_case();
    logic [127:0] r;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = '0;
    end
    $readmemh(case_file, records);

    record_total = 0;
    for (int s = 1; s <= 3; s++) begin
      station_total[s] = 0;
      station_first_mark[s] = -1;
    end
    while (record_total < MAX_RECORDS && record_type(record_total) != REC_DONE) begin
      r = records[record_total];
      if ($isunknown(r)) begin
        $display("ERROR: record %0d of %s is missing or unknown", record_total, case_file);
        errors++;
        finish_run();
      end
      case (r[127:120])
        REC_LINK: begin
          if (r[1:0] == 2'd0) begin
            $display("ERROR: record %0d names station 0", record_total);
            errors++;
            finish_run();
          end
          station_word[r[1:0]][station_total[r[1:0]]] = r[63:32];
          station_gap[r[1:0]][station_total[r[1:0]]] = int'(r[79:64]);
          station_total[r[1:0]]++;
        end
        REC_MARK: begin
          mark_total++;
          for (int s = 1; s <= 3; s++) begin
            if (station_first_mark[s] < 0) begin
              station_first_mark[s] = station_total[s];
            end
            if (mark_total <= 16) begin
              mark_position[s][mark_total] = station_total[s];
            end
            station_word[s][station_total[s]] = 32'(mark_total);
            station_gap[s][station_total[s]] = -1;
            station_total[s]++;
          end
        end
        REC_TRACK: begin
          track_records.push_back(record_total);
          track_segment.push_back(mark_total);
        end
        REC_EITHER_A: begin
          if (record_type(record_total + 1) != REC_EITHER_B) begin
            $display("ERROR: record %0d: EITHER_A without EITHER_B", record_total);
            errors++;
            finish_run();
          end
          either_records.push_back(record_total);
          either_segment.push_back(mark_total);
        end
        REC_EITHER_B: begin
        end
        REC_COUNT: begin
          has_count = 1'b1;
          count_value = r[31:0];
          if (mark_total < 17) begin
            mark_has_count[mark_total + 1] = 1'b1;
            mark_count[mark_total + 1] = r[31:0];
          end
        end
        REC_LAST: begin
          has_last = 1'b1;
          last_word = r[63:0];
        end
        default: begin
          $display("ERROR: record %0d has unknown type %h", record_total, r[127:120]);
          errors++;
          finish_run();
        end
      endcase
      record_total++;
    end
    if (record_total == MAX_RECORDS || record_total == 0) begin
      $display("ERROR: %s is missing, empty or has no DONE record", case_file);
      errors++;
      finish_run();
    end
    $display("case %s: %0d records, %0d/%0d/%0d link words and marks, %0d marks, %0d tracks and %0d either-or pairs expected",
             case_file, record_total, station_total[1], station_total[2], station_total[3], mark_total,
             track_records.size(), either_records.size());
    for (int m = 1; m <= mark_total; m++) begin
      if (m > 16 || mark_action[m] == "") begin
        $display("ERROR: MARK %0d has no action in +marks=%s", m, mark_list);
        errors++;
        finish_run();
      end
    end
  endtask

  // slice starts seen at station 1's port, by the slicing rule of the specification
  task automatic follow_slicer(logic [31:0] word, real when);
    if (word[31:30] == 2'd2 && word[29:24] == 6'h01) begin
      slicer_length = int'(word[8:0]);
    end
    if (word[31:30] == 2'd0 || word[31:30] == 2'd1) begin
      if (!slicer_open) begin
        slicer_open = 1'b1;
        slicer_start = word[13:4];
        slicer_latched = slicer_length > 0 ? slicer_length : 1;
        slice_start_time.push_back(when);
        slice_start_gapped.push_back(station1_gapped);
        station1_gapped = 1'b0;
      end else begin
        while (10'(word[13:4] - (slicer_start + 10'(slicer_latched))) < 10'd512) begin
          slicer_start = slicer_start + 10'(slicer_latched);
          slicer_latched = slicer_length > 0 ? slicer_length : 1;
          slice_start_time.push_back(when);
          slice_start_gapped.push_back(station1_gapped);
          station1_gapped = 1'b0;
        end
      end
    end
  endtask

  // offer one word until the station takes it; 0 if the pass was aborted
  task automatic send_word(int station, logic [31:0] word, output bit sent);
    real when;
    link_valid[station] = 1'b1;
    link_data[station] = word;
    while (!link_ready[station]) begin
      @(negedge link_clk);
      if (abort) begin
        link_valid[station] = 1'b0;
        sent = 1'b0;
        return;
      end
    end

    // taken at the next rising edge
    when = $realtime + LINK_PERIOD / 2.0;
    words_sent[station]++;
    last_progress = cycle;
    if (word[31:30] == 2'd0) begin
      last_hit_time = when;
    end
    if (station == 1) begin
      follow_slicer(word, when);
    end
    @(negedge link_clk);
    link_valid[station] = 1'b0;
    sent = 1'b1;
  endtask

  // configuration words that restore every register's reset value
  function automatic logic [31:0] reset_config_word(int address);
    logic [23:0] value;
    case (address)
      1: value = 24'd128;
      2: value = 24'd4;
      3: value = 24'h101002;
      4: value = 24'h000380;
      11: value = 24'hA03FFF;
      default: value = 24'd0;
    endcase
    return {2'd2, 6'(address), value};
  endfunction

  // one station's words with their gaps; at a MARK every station waits for the others, and
  // station 1 then carries out the mark's action
  task automatic drive_station(int station, bit restore_config);
    bit sent;
    int delay;
    int mark;

    if (station == 1 && restore_config) begin
      for (int address = 1; address <= 11; address++) begin
        send_word(1, reset_config_word(address), sent);
        if (!sent) return;
      end
    end

    for (int i = segment_first > 0 ? mark_position[station][segment_first] + 1 : 0; i < station_total[station];
         i++) begin
      if (abort) return;
      if (station_gap[station][i] < 0) begin
        mark = int'(station_word[station][i]);
        if (segment_limit != 0 && mark >= segment_limit) return;
        mark_arrived[station] = mark;
        if (station == 1) begin
          wait ((mark_arrived[2] >= mark && mark_arrived[3] >= mark) || abort);
          if (abort) return;
          mark_step(mark);
          mark_released = mark;
        end else begin
          wait (mark_released >= mark || abort);
        end
        continue;
      end
      delay = station_gap[station][i];
      if (valid_stalls && chance(station, 15)) begin
        delay += 1 + next_random(station) % 8;
      end
      if (station == 1 && delay > 0) begin
        station1_gapped = 1'b1;
      end
      repeat (delay) begin
        @(negedge link_clk);
        if (abort) return;
      end
      send_word(station, station_word[station][i], sent);
      if (!sent) return;
      if (station == 1 && words_sent[1] % 2000 == 0) begin
        $display("progress: pass %0d, %0d words sent on station 1, %0d tracks received", pass_number,
                 words_sent[1], received_word.size());
      end
    end
  endtask

  task automatic clear_words_sent();
    for (int s = 1; s <= 3; s++) begin
      words_sent[s] = 0;
    end
  endtask

  task automatic send_case(bit restore_config);
    clear_words_sent();
    slicer_open = 1'b0;
    slicer_length = 128;
    slice_start_time.delete();
    slice_start_gapped.delete();
    station1_gapped = 1'b0;
    for (int station = 1; station <= 3; station++) begin
      mark_arrived[station] = 0;
    end
    mark_released = 0;
    abort = 1'b0;
    @(negedge link_clk);
    // run the stations side by side
    restore_pass = restore_config;
    stations_running = 3;
    fork
      begin
        drive_station(1, restore_pass);
        stations_running--;
      end
      begin
        drive_station(2, restore_pass);
        stations_running--;
      end
      begin
        drive_station(3, restore_pass);
        stations_running--;
      end
    join_none
    wait (stations_running == 0);
  endtask

  // track receiver: trk_ready by the run's mode, and every word checked to hold until taken
  logic held_valid = 1'b0;
  logic [63:0] held_data = '0;
  int ready_run = 0;
  bit stalled = 1'b1;

  always @(negedge core_clk) begin
    case (ready_mode)
      1: trk_ready = chance(0, 55);
      2: begin
        // Long stalls fill the track buffer. A word is taken now and then during a stall, so
        // that the buffer often has one free word while tracks and end words are in flight.
        if (ready_run == 0) begin
          stalled = !stalled;
          ready_run = stalled ? 200 + next_random(0) % 1400 : 20 + next_random(0) % 300;
        end
        ready_run--;
        trk_ready = !stalled || chance(0, 10);
      end
      default: trk_ready = 1'b1;
    endcase
    if (cycle < stall_until) begin
      trk_ready = 1'b0;
    end

    if (checks_on) begin
      if ($isunknown({trk_valid, link_ready})) begin
        fail($sformatf("control output unknown: trk_valid %b ready %b", trk_valid, link_ready));
      end
      if (!core_rst_n && trk_valid !== 1'b0) begin
        fail("trk_valid high while the core is in reset");
      end
      if (trk_valid === 1'b1 && $isunknown(trk_data)) begin
        fail("trk_data unknown while trk_valid is high");
      end
      if (held_valid && core_rst_n && !run_discards && (trk_valid !== 1'b1 || trk_data !== held_data)) begin
        fail($sformatf("track %h withdrawn or changed before it was taken", held_data));
      end
    end

    // outputs before the first reset are not judged
    if (trk_valid === 1'b1 && trk_ready && checks_on) begin
      last_progress = cycle;
      if (collecting) begin
        received_word.push_back(trk_data);
        received_time.push_back($realtime + core_period / 2.0);
      end else begin
        discarded++;
      end
    end
    held_valid = trk_valid === 1'b1 && !trk_ready && core_rst_n;
    held_data = trk_data;
    quiet_cycles = trk_valid === 1'b1 ? 0 : quiet_cycles + 1;
  end

  // trk_valid drops at once when the core reset is asserted
  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    #0.01;
    if (checks_on && trk_valid !== 1'b0) begin
      fail("trk_valid still high just after the core reset was asserted");
    end
  end

  // sN_ready low in reset, and high within 8 link_clk cycles after the later release
  int core_low_edges = 0;
  int link_low_edges = 0;
  int release_edges = -1;
  logic [3:1] ready_seen = '0;

  always @(negedge link_clk) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    link_low_edges = link_rst_n ? 0 : link_low_edges + 1;
    if (checks_on) begin
      for (int s = 1; s <= 3; s++) begin
        if (link_ready[s] !== 1'b0 && (core_low_edges >= 4 || link_low_edges >= 1)) begin
          fail($sformatf("s%0d_ready high in reset (core %0d, link %0d edges)", s, core_low_edges,
                         link_low_edges));
        end
      end
    end

    if (!core_rst_n || !link_rst_n) begin
      release_edges = 0;
      ready_seen = '0;
    end else if (release_edges >= 0) begin
      release_edges++;
      ready_seen |= link_ready;
      if (release_edges == 9) begin
        if (ready_seen != 3'b111 && checks_on) begin
          fail($sformatf("ready %b not all high within 8 link_clk cycles of the reset release", ready_seen));
        end
        release_edges = -1;
      end
    end

    if (mbist_watch && link_ready != 3'b000) begin
      mbist_ready_times.push_back($realtime);
    end
  end

  // With strict_ready, no link may take a word at a link_clk edge while core_rst_n is low. The
  // values are those just before the edge, which the edge samples.
  always @(posedge link_clk) begin
    if (strict_ready && checks_on && core_rst_n === 1'b0) begin
      strict_edges++;
      for (int s = 1; s <= 3; s++) begin
        if (link_ready[s] !== 1'b0) begin
          fail($sformatf("s%0d_ready %b, s%0d_valid %b at a link_clk edge %0.3f ns after core_rst_n fell", s,
                         link_ready[s], s, link_valid[s], $realtime - core_fall_time));
        end
      end
    end
  end

  // trk_valid low from the core cycle after a memory BIST start reaches core_clk
  // The start is written in Update-DR, by the rising tck edge that leaves it at the latest. The
  // start's two-flop synchronizer takes it within 3 core_clk edges of that tck edge and the next edge
  // clears the track path, so trk_valid is low 4.5 periods later.
  always @(negedge core_clk) begin
    if (run_watch && !run_valid_failed && $realtime > run_start_time + 4.5 * core_period && trk_valid !== 1'b0) begin
      run_valid_failed = 1'b1;
      fail($sformatf("trk_valid %b with trk_data %h, %0.1f core cycles after the memory BIST start left Update-DR",
                     trk_valid, trk_data, ($realtime - run_start_time) / core_period));
    end
    if (run_watch && run_low_time < 0.0 && trk_valid === 1'b0) begin
      run_low_time = $realtime;
    end
  end

  // cycles in which station 1 offers a word that its full FIFO cannot take
  int full_cycles = 0;

  always @(negedge link_clk) begin
    full_cycles = link_valid[1] && link_ready[1] === 1'b0 ? full_cycles + 1 : 0;
  end

  // watchdog
  always @(negedge core_clk) begin
    if (cycle - last_progress > longint'(WATCHDOG_CYCLES)) begin
      $display("ERROR: watchdog, no progress for %0d cycles in pass %0d: words sent %0d/%0d/%0d, %0d tracks received",
               WATCHDOG_CYCLES, pass_number, words_sent[1], words_sent[2], words_sent[3], received_word.size());
      errors++;
      finish_run();
    end
  end

  // test access port
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    last_progress = cycle;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir_capture(logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
      if ($isunknown(tdo)) fail("tdo unknown while shifting the instruction");
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured[2:0] !== 3'b001 || (ir_done_known && captured[3] !== ir_done_expected)) begin
      fail($sformatf("instruction register captured %b, expected %b001", captured, ir_done_expected));
    end
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [3:0] captured;
    tap_ir_capture(code, captured);
  endtask

  task automatic tap_dr(int length, logic [63:0] shift_in, output logic [63:0] shift_out);
    bit unused;
    shift_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      bit bit_out;
      tap_step(i == length - 1, shift_in[i], bit_out);
      shift_out[i] = bit_out;
      if ($isunknown(tdo)) fail("tdo unknown while shifting a data register");
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Test-Logic-Reset to Run-Test/Idle: tms stays high while trst_n is synchronized
  task automatic tap_leave_reset();
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_out_of_reset = 1'b1;
  endtask

  // a mark of the first pass may use the port before the main sequence has left its reset
  task automatic tap_ready_for_use();
    if (!tap_out_of_reset) begin
      wait (trst_n === 1'b1);
      tap_leave_reset();
    end
  endtask

  task automatic check_idcode(string when);
    logic [63:0] value;
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE_VALUE));
    end else begin
      $display("IDCODE %h %s", value[31:0], when);
    end
  endtask

  task automatic read_error_count(output logic [31:0] value);
    logic [63:0] shifted;
    tap_ir(IR_ERROR_COUNT);
    tap_idle(10);
    tap_dr(32, '0, shifted);
    value = shifted[31:0];
  endtask

  // counters saturate at 255 per field
  function automatic logic [31:0] expected_counters(int passes);
    logic [31:0] value;
    int field;
    for (int f = 0; f < 4; f++) begin
      field = passes * int'(count_value[8 * f +: 8]);
      value[8 * f +: 8] = field > 255 ? 8'd255 : 8'(field);
    end
    return value;
  endfunction

  task automatic check_error_count(string when);
    logic [31:0] value;
    logic [31:0] expected;
    read_error_count(value);
    expected = counters_known ? expected_counters(counted_passes) : 32'd0;
    if (counters_known && (has_count || counted_passes == 0) && value !== expected) begin
      fail($sformatf("ERROR_COUNT %h %s, expected %h (record COUNT %h, %0d passes)", value, when, expected,
                     count_value, counted_passes));
    end else begin
      $display("ERROR_COUNT %h %s", value, when);
    end
  endtask

  // compare the tracks of one pass as a multiset
  task automatic compare_tracks(string label);
    int got [logic [63:0]];
    int left [logic [63:0]];
    int matched;
    int missing;
    int extra;
    logic [63:0] word;
    logic [63:0] word_a;
    logic [63:0] word_b;
    bit seen_a;
    bit seen_b;

    foreach (received_word[i]) begin
      if (got.exists(received_word[i])) begin
        got[received_word[i]]++;
      end else begin
        got[received_word[i]] = 1;
      end
    end
    foreach (track_records[i]) begin
      if ((segment_limit == 0 || track_segment[i] < segment_limit) && track_segment[i] >= segment_first) begin
        word = records[track_records[i]][63:0];
        if (left.exists(word)) begin
          left[word]++;
        end else begin
          left[word] = 1;
        end
      end
    end

    // plain tracks
    matched = 0;
    foreach (left[w]) begin
      int both;
      if (got.exists(w)) begin
        both = got[w] < left[w] ? got[w] : left[w];
        got[w] -= both;
        left[w] -= both;
        matched += both;
      end
    end

    // exactly one word of each either-or pair
    missing = 0;
    foreach (either_records[i]) begin
      if (segment_limit != 0 && either_segment[i] >= segment_limit) continue;
      if (either_segment[i] < segment_first) continue;
      word_a = records[either_records[i]][63:0];
      word_b = records[either_records[i] + 1][63:0];
      seen_a = got.exists(word_a) && got[word_a] > 0;
      seen_b = got.exists(word_b) && got[word_b] > 0;
      if (seen_a && (word_a == word_b || !seen_b)) begin
        got[word_a]--;
        matched++;
      end else if (seen_b && !seen_a) begin
        got[word_b]--;
        matched++;
      end else if (seen_a && seen_b) begin
        got[word_a]--;
        got[word_b]--;
        fail($sformatf("%s: record %0d: both %h and %h left", label, either_records[i], word_a, word_b));
      end else begin
        missing++;
        fail($sformatf("%s: record %0d: neither %h nor %h left", label, either_records[i], word_a, word_b));
      end
    end

    foreach (track_records[i]) begin
      word = records[track_records[i]][63:0];
      if (left.exists(word) && left[word] > 0) begin
        left[word]--;
        missing++;
        fail($sformatf("%s: record %0d: track %h missing", label, track_records[i], word));
      end
    end

    extra = 0;
    foreach (received_word[i]) begin
      word = received_word[i];
      if (got[word] > 0) begin
        got[word]--;
        extra++;
        fail($sformatf("%s: track %h received at %0.3f ns is not expected (word %0d of the pass)", label,
                       word, received_time[i], i));
      end
    end
    $display("%s: %0d tracks received, %0d matched, %0d missing, %0d extra", label, received_word.size(),
             matched, missing, extra);
  endtask

  // wait until every expected track is in and the output has been quiet, or until it gives up
  task automatic wait_for_tracks();
    quiet_cycles = 0;
    forever begin
      @(negedge core_clk);
      if (received_word.size() >= expected_total && quiet_cycles >= QUIET_DONE) break;
      if (quiet_cycles >= QUIET_MAX) break;
    end
  endtask

  task automatic drain(int cycles);
    quiet_cycles = 0;
    while (quiet_cycles < cycles) begin
      @(negedge core_clk);
    end
  endtask

  // one pass of the case, or of its segments before MARK segments, compared at the end
  task automatic run_pass(string label, bit restore_config, bit with_count, int segments = 0, int first = 0);
    segment_first = first;
    segment_limit = segments;
    expected_total = 0;
    foreach (track_segment[i]) begin
      if ((segments == 0 || track_segment[i] < segments) && track_segment[i] >= first) expected_total++;
    end
    foreach (either_segment[i]) begin
      if ((segments == 0 || either_segment[i] < segments) && either_segment[i] >= first) expected_total++;
    end
    pass_number++;
    received_word.delete();
    received_time.delete();
    collecting = 1'b1;
    $display("pass %0d: %s", pass_number, label);
    send_case(restore_config);
    wait_for_tracks();
    collecting = 1'b0;
    compare_tracks($sformatf("pass %0d", pass_number));
    counted_passes++;
    if (segments != 0) begin
      counters_known = 1'b0;
    end
    if (with_count) begin
      check_error_count($sformatf("after pass %0d", pass_number));
    end
  endtask

  // resets: assert the chosen ones now, release each at its minimum length
  task automatic pulse_resets(bit core, bit link, bit tap, real length = 0.0);
    real release_at [0:2];
    real elapsed;
    int next;

    $display("reset: core %0d, link %0d, tap %0d at %0.3f ns", core, link, tap, $realtime);
    if (core) begin
      counted_passes = 0;
      counters_known = 1'b1;
      core_resets++;
      ir_done_expected = 1'b0;
      ir_done_known = 1'b1;
    end
    if (core) core_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    if (tap) begin
      tms = 1'b1;
      trst_n = 1'b0;
      tap_out_of_reset = 1'b0;
    end

    // release in order of length
    release_at[0] = core ? (length > 0.0 ? length : CORE_RESET_NS) : -1.0;
    release_at[1] = link ? (length > 0.0 ? length : LINK_RESET_NS) : -1.0;
    release_at[2] = tap ? (length > 0.0 ? length : TAP_RESET_NS) : -1.0;
    elapsed = 0.0;
    forever begin
      next = -1;
      for (int k = 0; k < 3; k++) begin
        if (release_at[k] >= 0.0 && (next < 0 || release_at[k] < release_at[next])) begin
          next = k;
        end
      end
      if (next < 0) break;
      #(release_at[next] - elapsed);
      elapsed = release_at[next];
      release_at[next] = -1.0;
      case (next)
        0: core_rst_n = 1'b1;
        1: link_rst_n = 1'b1;
        default: trst_n = 1'b1;
      endcase
    end
  endtask

  // Start the next pass from a reset: the links offer their first words while it is still
  // asserted, 4.5 link_clk cycles into it, and the block must hold sN_ready low until both sides
  // of each link are released.
  task automatic begin_with_reset(bit core, bit link);
    fork
      pulse_resets(core, link, 1'b0);
    join_none
    #(LINK_PERIOD * 4.5);
  endtask

  // the count that a COUNT record just above a MARK gives, within the first pass after a core reset
  task automatic check_mark_count(int mark);
    logic [31:0] value;
    if (!mark_has_count[mark] || counted_passes != 0 || !counters_known) return;
    tap_ready_for_use();
    read_error_count(value);
    if (value !== mark_count[mark]) begin
      fail($sformatf("ERROR_COUNT %h at MARK %0d, expected %h", value, mark, mark_count[mark]));
    end else begin
      $display("ERROR_COUNT %h at MARK %0d", value, mark);
    end
  endtask

  // Run memory BIST while the block holds words: it must discard them, pass on every macro, keep
  // ERROR_COUNT[23:0] and clear ERROR_COUNT[31:24]. The watch on trk_valid stays on until the caller
  // ends it.
  task automatic run_bist_with_words();
    logic [63:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [3:0] captured;
    int polls;

    tap_ready_for_use();
    read_error_count(count_before);
    tap_ir(IR_MBIST_CONTROL);
    run_discards = 1'b1;
    tap_dr(2, 64'h1, value);
    run_start_time = $realtime;
    run_low_time = -1.0;
    run_valid_failed = 1'b0;
    run_watch = 1'b1;
    ir_done_known = 1'b0;
    $display("memory BIST started at %0.3f ns with trk_valid %b and ERROR_COUNT %h", run_start_time, trk_valid,
             count_before);

    // the links wait and done rises within the run's length
    repeat (RUN_WAIT / 2) @(negedge core_clk);
    if (link_ready !== 3'b000) begin
      fail($sformatf("links ready %b while memory BIST runs with words in the block", link_ready));
    end
    repeat (RUN_WAIT - RUN_WAIT / 2) @(negedge core_clk);
    tap_ir_capture(IR_MBIST_CONTROL, captured);
    if (captured !== 4'b1001) begin
      fail($sformatf("instruction register captured %b %0d core cycles after the start, expected 1001", captured,
                     RUN_WAIT));
      polls = 0;
      while (captured[3] !== 1'b1 && polls < 1500) begin
        #(300.0);
        tap_ir_capture(IR_MBIST_CONTROL, captured);
        polls++;
      end
    end else begin
      $display("instruction register captured %b %0d core cycles after the start", captured, RUN_WAIT);
    end
    if (run_low_time >= 0.0) begin
      $display("trk_valid low from %0.1f core cycles after the tck edge that left Update-DR",
               (run_low_time - run_start_time) / core_period);
    end
    ir_done_expected = 1'b1;
    ir_done_known = captured[3] === 1'b1;

    tap_ir(IR_MBIST_STATUS);
    tap_dr(18, '0, value);
    if (value[17:0] !== 18'd0) begin
      fail($sformatf("MBIST status %b after a run with words in the block, expected all pass", value[17:0]));
    end
    read_error_count(count_after);
    if (count_after[23:0] !== count_before[23:0] || count_after[31:24] !== 8'd0) begin
      fail($sformatf("ERROR_COUNT %h after memory BIST, %h before: bits 23:0 must stay and bits 31:24 clear",
                     count_after, count_before));
    end else begin
      $display("ERROR_COUNT %h after memory BIST", count_after);
    end
  endtask

  // Station 1 hands each MARK to one process that carries out its action, because sign-off's build
  // copies a task into each of its callers, and the actions with their port scans would be copied
  // into every caller of drive_station.
  int mark_pending = 0;

  task automatic mark_step(int mark);
    mark_pending = mark;
    wait (mark_pending == 0);
  endtask

  initial begin
    forever begin
      wait (mark_pending != 0);
      mark_actions(mark_pending);
      mark_pending = 0;
    end
  end

  // the actions a case's comment gives its marks
  // An action that leaves the links ready ends at a falling link_clk edge, where the stations go on,
  // because send_word takes a word as offered at the next rising edge.
  task automatic mark_actions(int mark);
    int left;
    $display("MARK %0d: %s at %0.3f ns", mark, mark_action[mark], $realtime);
    case (mark_action[mark])
      "core", "link", "core_now": begin
        if (mark_action[mark] != "core_now") begin
          drain(MARK_DRAIN);
          check_mark_count(mark);
        end
        slicer_open = 1'b0;
        fork
          pulse_resets(mark_action[mark] != "link", mark_action[mark] == "link", 1'b0,
                       LINK_PERIOD * MARK_RESET_CYCLES);
        join_none
        #(LINK_PERIOD * MARK_RESET_CYCLES / 2);
      end
      "stall": begin
        stall_until = cycle + longint'(MARK_STALL_CYCLES);
      end
      "bist": begin
        drain(MARK_DRAIN);
        check_mark_count(mark);
        slicer_open = 1'b0;
        run_bist_with_words();
        run_watch = 1'b0;
        run_discards = 1'b0;
        @(negedge link_clk);
      end
      "hold": begin
        drain(MARK_DRAIN);
        check_mark_count(mark);
        stall_until = cycle + 64'd1000000000;
        $display("trk_ready held low from %0.3f ns", $realtime);
        @(negedge link_clk);
      end
      "held_bist": begin
        slicer_open = 1'b0;
        pulse_resets(1'b0, 1'b1, 1'b0, LINK_PERIOD * MARK_RESET_CYCLES);
        repeat (ENGINE_WAIT) @(negedge core_clk);
        $display("trk_valid %b with trk_ready held low before memory BIST", trk_valid);
        run_bist_with_words();

        // nothing that the run discarded may leave once trk_ready is high
        left = received_word.size() + discarded;
        stall_until = 0;
        $display("trk_ready released at %0.3f ns", $realtime);
        repeat (RUN_QUIET) @(negedge core_clk);
        left = received_word.size() + discarded - left;
        if (left != 0) begin
          fail($sformatf("%0d track words left in the %0d cycles after trk_ready rose following memory BIST", left,
                         RUN_QUIET));
        end else begin
          $display("no track left in the %0d cycles after trk_ready rose", RUN_QUIET);
        end
        run_watch = 1'b0;
        run_discards = 1'b0;
        @(negedge link_clk);
      end
      "load", "both": begin
      end
      default: begin
        fail($sformatf("MARK %0d has the unknown action %s", mark, mark_action[mark]));
      end
    endcase
  endtask

  // a pass cut short by a reset, then drained
  task automatic reset_in_traffic(bit core, bit link, bit tap, int words, real offset);
    begin_with_reset(1'b0, 1'b1);
    pass_number++;
    $display("pass %0d: reset after %0d station 1 words and %0.3f ns", pass_number, words, offset);
    segment_first = 0;
    segment_limit = 1;
    collecting = 1'b0;
    clear_words_sent();
    side_words = words;
    side_offset = offset;
    side_resets = {core, link, tap};
    side_done = 1'b0;
    fork
      begin
        wait (words_sent[1] >= side_words);
        @(posedge link_clk);
        #(side_offset);
        abort = 1'b1;
        pulse_resets(side_resets[2], side_resets[1], side_resets[0]);
        side_done = 1'b1;
      end
    join_none
    send_case(1'b1);
    wait (side_done);
    abort = 1'b0;
    if (link && !core) begin
      counters_known = 1'b0;
    end
    drain(RESET_DRAIN);
  endtask

  task automatic reset_then_pass(string label, bit core, bit link, int segments);
    begin_with_reset(core, link);
    run_pass(label, 1'b1, 1'b1, segments);
  endtask

  // station 1 words of the first segment
  function automatic int first_segment_words();
    return station_first_mark[1] >= 0 ? station_first_mark[1] : station_total[1];
  endfunction

  // trst_n clears the port at once: tdo falls before the next tck edge
  task automatic check_tap_reset_at_once();
    bit unused;
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (3) tap_step(1'b0, 1'b1, unused);

    @(negedge tck);
    #(TCK_PERIOD / 8.0);
    if (tdo !== 1'b1) begin
      fail($sformatf("tdo %b while a 1 is shifted through BYPASS", tdo));
    end
    tms = 1'b1;
    trst_n = 1'b0;
    #(TCK_PERIOD / 8.0);
    if (tdo !== 1'b0) begin
      fail($sformatf("tdo %b just after trst_n was asserted in Shift-DR", tdo));
    end
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    tap_leave_reset();
    check_idcode("after a tap reset in Shift-DR");
  endtask

  // scenarios
  task automatic test_resets();
    int words;

    words = first_segment_words();
    check_tap_reset_at_once();

    // tap reset alone while traffic runs and a non-default instruction is loaded
    tap_ir(IR_ERROR_COUNT);
    begin_with_reset(1'b0, 1'b1);
    clear_words_sent();
    side_words = words / 3;
    side_done = 1'b0;
    fork
      begin
        wait (words_sent[1] >= side_words);
        pulse_resets(1'b0, 1'b0, 1'b1);
        tap_leave_reset();
        check_idcode("right after the tap reset");
        side_done = 1'b1;
      end
    join_none
    run_pass("traffic across a tap reset", 1'b1, 1'b0);
    wait (side_done);
    check_error_count("after the tap reset");

    // each reset alone and together in mid-traffic, then a restart
    reset_in_traffic(1'b1, 1'b0, 1'b0, 1 + next_random(5) % (words / 2 + 1), 0.0);
    check_error_count("after the core reset");
    run_pass("restart after a core reset", 1'b1, 1'b1);
    reset_in_traffic(1'b0, 1'b1, 1'b0, 1 + next_random(5) % (words / 2 + 1), 0.0);
    run_pass("restart after a link reset", 1'b1, 1'b1, 1);
    reset_in_traffic(1'b1, 1'b1, 1'b0, 1 + next_random(5) % (words / 2 + 1), 0.0);
    run_pass("restart after core and link resets", 1'b1, 1'b1, 1);
    reset_in_traffic(1'b1, 1'b1, 1'b1, 1 + next_random(5) % (words / 2 + 1), 0.0);
    tap_leave_reset();
    check_idcode("after all three resets");
    run_pass("restart after all three resets", 1'b1, 1'b1, 1);

    // idle resets with the first words already offered
    reset_then_pass("link reset with words waiting", 1'b0, 1'b1, 1);
    reset_then_pass("core reset with words waiting", 1'b1, 1'b0, 1);
    reset_then_pass("core and link resets with words waiting", 1'b1, 1'b1, 0);
  endtask

  // assert the next reset between core_clk edges, at a random point of the low phase
  task automatic off_edges();
    @(negedge core_clk);
    #(core_period * (0.2 + 0.01 * (next_random(5) % 25)));
  endtask

  // One load part, sent with trk_ready held low until station 1's FIFO has stayed full, then cut
  // by the chosen resets while the links pause. With draining set, trk_ready is released shortly
  // before the reset, so that the resolvers and the track path are moving when it lands.
  task automatic reset_in_work(int load, bit core, bit link, bit apart, bit draining);
    string kind;
    kind = apart ? "apart" : draining ? "while the track path drains" : "with the track path stalled";
    pass_number++;
    $display("pass %0d: part %0d with trk_ready low, then reset core %0d link %0d %s", pass_number, load, core,
             link, kind);
    segment_first = load;
    segment_limit = load + 1;
    collecting = 1'b0;
    stall_until = cycle + 64'd1000000000;
    side_resets = {core, link, 1'b0};
    side_apart = apart;
    side_draining = draining;
    side_done = 1'b0;
    fork
      begin
        wait (words_sent[1] > 0);
        wait (full_cycles >= BACKED_UP || stations_running == 0);
        if (full_cycles < BACKED_UP) begin
          fail($sformatf("part %0d ended before station 1's FIFO stayed full", segment_first));
        end
        $display("backed up after %0d/%0d/%0d words at %0.3f ns, trk_valid %b", words_sent[1], words_sent[2],
                 words_sent[3], $realtime, trk_valid);

        // the counters hold the load's two dropped words
        if (side_resets[2]) begin
          read_error_count(side_counts);
          if (side_counts[7:0] < 8'd2) begin
            fail($sformatf("ERROR_COUNT %h before the reset, expected at least 2 dropped link words", side_counts));
          end else begin
            $display("ERROR_COUNT %h before the reset", side_counts);
          end
        end

        // pause the links, and let the track path move if asked
        if (side_draining) begin
          stall_until = 0;
          repeat (200 + next_random(5) % 400) @(negedge core_clk);
        end
        abort = 1'b1;
        repeat (4 + next_random(5) % 8) @(negedge link_clk);
        off_edges();
        if (!side_draining && trk_valid !== 1'b1) begin
          fail("trk_valid low just before the reset, so the track path did not back up");
        end
        side_discarded = discarded;
        if (side_apart) begin
          fork
            pulse_resets(1'b0, 1'b1, 1'b0, LINK_RESET_NS + 80.0);
          join_none
          #(LINK_PERIOD * 3.5 + 0.37);
          pulse_resets(1'b1, 1'b0, 1'b0);
          wait (link_rst_n === 1'b1);
        end else begin
          pulse_resets(side_resets[2], side_resets[1], 1'b0);
        end
        side_done = 1'b1;
      end
    join_none
    send_case(1'b0);
    wait (side_done);
    abort = 1'b0;
    stall_until = 0;

    // nothing of the load may leave after a core reset, and the counters read 0
    if (core) begin
      check_error_count("after the reset in work");
    end else begin
      counters_known = 1'b0;
    end
    drain(RESET_DRAIN);
    if (core && discarded != side_discarded) begin
      fail($sformatf("%0d tracks left after the core reset", discarded - side_discarded));
    end else begin
      $display("%0d tracks left after the reset", discarded - side_discarded);
    end
  endtask

  // each MARK's reset in the middle of the load before it, then the part after it
  task automatic test_work_resets();
    string action;
    for (int mark = 1; mark <= mark_total; mark++) begin
      action = mark_action[mark];
      if (action == "core" || action == "link" || action == "both") begin
        reset_in_work(mark - 1, action != "link", action != "core", 1'b0, action == "both");
        run_pass($sformatf("part %0d after the resets of MARK %0d (%s)", mark, mark, action), 1'b0, 1'b1, mark + 1,
                 mark);
      end
    end

    // the first load again from a link reset, cut by a link reset and a core reset that start apart
    begin_with_reset(1'b0, 1'b1);
    reset_in_work(1, 1'b1, 1'b1, 1'b1, 1'b0);
    run_pass("part 2 after link and core resets apart", 1'b0, 1'b1, 3, 2);
  endtask

  // reset assertion swept across the crossing of a word, kinds in turn
  task automatic test_sweep();
    localparam int STEPS = 13;
    bit core;
    bit link;
    for (int k = 0; k < STEPS; k++) begin
      core = k % 3 != 1;
      link = k % 3 != 0;
      reset_in_traffic(core, link, 1'b0, 12 + k % 5, k * 50.0 / STEPS + 0.1);
      run_pass($sformatf("restart %0d of %0d", k + 1, STEPS), 1'b1, 1'b1, 1);
    end
  endtask

  // A core reset that falls between two link_clk edges after one at which every link took a word.
  // The senders keep offering words until one link_clk period before the release, so that every
  // link would take one if it were ready.
  task automatic core_reset_with_offers(int words, real offset);
    begin_with_reset(1'b0, 1'b1);
    pass_number++;
    $display("pass %0d: core reset %0.3f ns after a link_clk edge at which every link takes a word, after %0d words",
             pass_number, offset, words);
    segment_first = 0;
    segment_limit = 1;
    collecting = 1'b0;
    clear_words_sent();
    side_words = words;
    side_offset = offset;
    side_done = 1'b0;
    fork
      begin
        wait (words_sent[1] >= side_words);
        busy_edges = 0;
        do begin
          @(negedge link_clk);
          busy_edges++;
        end while ((link_valid !== 3'b111 || link_ready !== 3'b111) && busy_edges < BUSY_SEARCH);
        if (link_valid !== 3'b111 || link_ready !== 3'b111) begin
          fail($sformatf("no link_clk edge at which every link takes a word within %0d edges: valid %b ready %b",
                         BUSY_SEARCH, link_valid, link_ready));
        end
        @(posedge link_clk);
        #(side_offset);
        fork
          pulse_resets(1'b1, 1'b0, 1'b0);
        join_none
        #(CORE_RESET_NS - LINK_PERIOD);
        abort = 1'b1;
        wait (core_rst_n === 1'b1);
        side_done = 1'b1;
      end
    join_none
    send_case(1'b1);
    wait (side_done);
    abort = 1'b0;
    drain(RESET_DRAIN);
  endtask

  // core resets at phases spread over the link_clk period, each followed by a restart
  task automatic test_core_reset_ready();
    localparam int PHASES = 8;
    int words;
    words = first_segment_words();
    for (int k = 0; k < PHASES; k++) begin
      core_reset_with_offers(2 + next_random(5) % (words / 4 + 1),
                             (k + 0.3) * LINK_PERIOD / PHASES + 0.01 * (next_random(5) % 60));
      run_pass($sformatf("restart %0d of %0d after a core reset with the links busy", k + 1, PHASES), 1'b1, 1'b1, 1);
    end
    $display("s1_ready to s3_ready checked at %0d link_clk edges with core_rst_n low", strict_edges);
  endtask

  task automatic test_tap_and_mbist();
    logic [63:0] value;
    real start_time;
    real running_until;
    real capture_time;
    real run_length;
    int polls;
    int resets_before;
    logic [3:0] captured;

    // instruction capture, bypass and an unused code
    tap_ir(IR_BYPASS);
    tap_dr(8, 64'hB2, value);
    if (value[7:0] !== 8'h64) begin
      fail($sformatf("BYPASS shifted %h for b2, expected 64", value[7:0]));
    end
    tap_ir(4'b0011);
    tap_dr(8, 64'h5A, value);
    if (value[7:0] !== 8'hB4) begin
      fail($sformatf("unused instruction shifted %h for 5a, expected b4", value[7:0]));
    end
    tap_ir(IR_IDCODE);
    check_idcode("selected by instruction");

    // done is low after reset
    tap_ir(IR_MBIST_CONTROL);
    tap_dr(2, '0, value);
    if (value[1] !== 1'b0) begin
      fail("MBIST done high before any run");
    end

    // start, poll done and read the status
    tap_dr(2, 64'h1, value);
    ir_done_known = 1'b0;
    start_time = $realtime;
    running_until = start_time;
    #(300.0);
    mbist_watch = 1'b1;
    polls = 0;
    forever begin
      capture_time = $realtime + 2.5 * TCK_PERIOD;
      tap_dr(2, '0, value);
      polls++;
      if (value[1] === 1'b1) break;
      running_until = capture_time - 200.0;
      if (polls > 1500) begin
        fail("MBIST done not seen");
        break;
      end
    end
    mbist_watch = 1'b0;
    if (value[1] === 1'b1) begin
      ir_done_expected = 1'b1;
      ir_done_known = 1'b1;
    end
    run_length = $realtime - start_time;
    $display("memory BIST done within %0.1f ns, %0d polls", run_length, polls);
    foreach (mbist_ready_times[i]) begin
      if (mbist_ready_times[i] < running_until) begin
        fail($sformatf("a link was ready at %0.3f ns during memory BIST", mbist_ready_times[i]));
        break;
      end
    end
    tap_ir(IR_MBIST_STATUS);
    tap_dr(18, '0, value);
    if (value[17:0] !== 18'd0) begin
      fail($sformatf("MBIST status %b, expected all pass", value[17:0]));
    end

    // traffic right after memory BIST, from a link reset; done holds until a core reset
    resets_before = core_resets;
    reset_then_pass("traffic after memory BIST", 1'b0, 1'b1, 0);
    tap_ir(IR_MBIST_CONTROL);
    tap_dr(2, '0, value);
    if (value[1] !== (core_resets == resets_before)) begin
      fail($sformatf("MBIST done %b after the traffic, with %0d core resets since the run", value[1],
                     core_resets - resets_before));
    end

    // a core reset alone while tck is stopped starts no run
    // A second run leaves the start toggle and the core's copy of it both changed, as a core reset
    // in the traffic above may have cleared them. The reset must clear both without a tck edge.
    // The links must then be ready within 8 link_clk cycles and stay ready, with no traffic, for
    // longer than a run.
    // This run is polled by instruction scans alone, which capture done in bit 3.
    tap_dr(2, 64'h1, value);
    ir_done_known = 1'b0;
    polls = 0;
    do begin
      #(300.0);
      tap_ir_capture(IR_MBIST_CONTROL, captured);
      polls++;
    end while (captured[3] !== 1'b1 && polls < 1500);
    if (captured[3] !== 1'b1) begin
      fail("MBIST done not seen by instruction scans in the second run");
    end else begin
      $display("memory BIST done seen by instruction scans, %0d polls", polls);
    end
    ir_done_expected = 1'b1;
    ir_done_known = 1'b1;
    tap_ir(IR_MBIST_CONTROL);
    tap_dr(2, '0, value);
    if (value[1] !== 1'b1) begin
      fail("MBIST_CONTROL done low after the instruction register captured done high");
    end
    tck_stopped = 1'b1;
    #(TCK_PERIOD);
    pulse_resets(1'b1, 1'b0, 1'b0);
    repeat (9) @(posedge link_clk);
    for (int edge_count = 0; edge_count < int'(1.25 * run_length / LINK_PERIOD); edge_count++) begin
      if (link_ready !== 3'b111) begin
        fail($sformatf("links ready %b at %0.3f ns, after a core reset alone with tck stopped",
                       link_ready, $realtime));
        break;
      end
      @(posedge link_clk);
    end
    last_progress = cycle;
    tck_stopped = 1'b0;
    tap_ir(IR_MBIST_CONTROL);
    tap_dr(2, '0, value);
    if (value[1] !== 1'b0) begin
      fail("MBIST done high after a core reset alone with tck stopped: a run started without a start");
    end else begin
      $display("MBIST done low after a core reset alone with tck stopped");
    end

    test_resets_in_test_access();
  endtask

  // the links must stay ready with no traffic, so no memory BIST run has started
  task automatic check_no_run(string when, int cycles);
    repeat (9) @(posedge link_clk);
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      if (link_ready !== 3'b111) begin
        fail($sformatf("links ready %b at %0.3f ns %s", link_ready, $realtime, when));
        break;
      end
      @(posedge link_clk);
    end
    last_progress = cycle;
  endtask

  task automatic check_bist_idle(string when);
    logic [63:0] value;
    tap_ir(IR_MBIST_CONTROL);
    tap_dr(2, '0, value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("MBIST done high %s", when));
    end
    tap_ir(IR_MBIST_STATUS);
    tap_dr(18, '0, value);
    if (value[17:0] !== 18'd0) begin
      fail($sformatf("MBIST status %b %s, expected 0", value[17:0], when));
    end else begin
      $display("MBIST done low and status 0 %s", when);
    end
  endtask

  // a data register scan that passes through Pause-DR and Exit2-DR after pause_at bits
  task automatic tap_dr_paused(int length, logic [63:0] shift_in, int pause_at, output logic [63:0] shift_out);
    bit unused;
    bit bit_out;
    shift_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at - 1, shift_in[i], bit_out);
      shift_out[i] = bit_out;
      if (i == pause_at - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // an instruction scan that passes through Pause-IR and Exit2-IR after two bits
  task automatic tap_ir_paused(logic [3:0] code);
    bit unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, code[i], captured[i]);
      if (i == 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured[2:0] !== 3'b001 || (ir_done_known && captured[3] !== ir_done_expected)) begin
      fail($sformatf("instruction register captured %b through Pause-IR, expected %b001", captured,
                     ir_done_expected));
    end
  endtask

  // Resets in the middle of memory BIST and of test access port scans, then traffic that must
  // match the model
  task automatic test_resets_in_test_access();
    logic [63:0] value;
    real start_time;
    real run_length;
    int polls;
    logic [3:0] captured;

    // scans that pause in the middle
    tap_ir_paused(IR_IDCODE);
    tap_dr_paused(32, '0, 13, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h through Pause-DR, expected %h", value[31:0], IDCODE_VALUE));
    end
    tap_ir_paused(IR_BYPASS);
    tap_dr_paused(8, 64'hC3, 3, value);
    if (value[7:0] !== 8'h86) begin
      fail($sformatf("BYPASS shifted %h for c3 through Pause-DR, expected 86", value[7:0]));
    end

    // a core reset in the middle of a memory BIST run stops it for good
    tap_ir(IR_MBIST_CONTROL);
    tap_dr(2, 64'h1, value);
    ir_done_known = 1'b0;
    start_time = $realtime;
    #(5000.0 + 100.0 * (next_random(5) % 200));
    if (link_ready !== 3'b000) begin
      fail($sformatf("links ready %b while memory BIST runs", link_ready));
    end
    off_edges();
    $display("core reset %0.1f ns into a memory BIST run", $realtime - start_time);
    pulse_resets(1'b1, 1'b0, 1'b0);
    check_no_run("after a core reset in the middle of a memory BIST run", 600);
    check_bist_idle("after a core reset in the middle of a run");

    // a whole run still passes, polled by instruction scans
    tap_ir(IR_MBIST_CONTROL);
    tap_dr(2, 64'h1, value);
    ir_done_known = 1'b0;
    start_time = $realtime;
    polls = 0;
    do begin
      #(300.0);
      tap_ir_capture(IR_MBIST_CONTROL, captured);
      polls++;
    end while (captured[3] !== 1'b1 && polls < 1500);
    run_length = $realtime - start_time;
    if (captured[3] !== 1'b1) begin
      fail("MBIST done not seen after the run that a core reset stopped");
    end else begin
      $display("memory BIST done within %0.1f ns after the stopped run", run_length);
    end
    ir_done_expected = 1'b1;
    ir_done_known = 1'b1;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(18, '0, value);
    if (value[17:0] !== 18'd0) begin
      fail($sformatf("MBIST status %b after the run that followed a stopped one", value[17:0]));
    end

    // a core reset while MBIST_CONTROL is the instruction clears done, seen by Capture-DR alone
    tap_ir(IR_MBIST_CONTROL);
    off_edges();
    pulse_resets(1'b1, 1'b0, 1'b0);
    tap_idle(4);
    tap_dr(2, '0, value);
    if (value[1] !== 1'b0) begin
      fail("MBIST done high after a core reset while MBIST_CONTROL was loaded");
    end else begin
      $display("MBIST done low after a core reset while MBIST_CONTROL was loaded");
    end

    // trst_n in Pause-DR of a scan that holds a start: no Update-DR, so no run
    begin
      bit unused;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b1, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      @(negedge tck);
      #(TCK_PERIOD / 8.0 + 0.01 * (next_random(5) % 300));
      pulse_resets(1'b0, 1'b0, 1'b1);
    end
    tap_leave_reset();
    check_idcode("after a tap reset in Pause-DR of MBIST_CONTROL");
    check_no_run("after a tap reset in the middle of a start scan", 600);
    check_bist_idle("after a tap reset in the middle of a start scan");

    // trst_n in Shift-DR of ERROR_COUNT, then traffic that the model gives
    tap_ir(IR_ERROR_COUNT);
    tap_idle(10);
    begin
      bit unused;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      repeat (11) tap_step(1'b0, 1'b0, unused);
      @(negedge tck);
      #(TCK_PERIOD / 8.0 + 0.01 * (next_random(5) % 300));
      pulse_resets(1'b0, 1'b0, 1'b1);
    end
    tap_leave_reset();
    check_idcode("after a tap reset in Shift-DR of ERROR_COUNT");
    reset_then_pass("traffic after the resets in memory BIST and in scans", 1'b0, 1'b1, 1);
  endtask

  // figures of the workload run
  task automatic print_figures();
    int sustained;
    int first;
    int groups;
    real interval;
    real last_track;
    int latency;

    // Slice interval: core cycles between the station 1 words that start slices by the slicing
    // rule, taken at the port while the sender never waits. The first eight starts fill both halves
    // of the four engines, so the average runs from the ninth over whole rounds of four slices.
    sustained = slice_start_time.size() > 0 ? 1 : 0;
    while (sustained < slice_start_time.size() && !slice_start_gapped[sustained]) begin
      sustained++;
    end
    first = 8;
    groups = sustained > first ? (sustained - 1 - first) / 4 : 0;
    if (groups > 0) begin
      interval = (slice_start_time[first + 4 * groups] - slice_start_time[first]) / (4 * groups) / core_period;
    end else begin
      first = 0;
      interval = sustained > 1 ?
          (slice_start_time[sustained - 1] - slice_start_time[0]) / (sustained - 1) / core_period : 0.0;
      $display("note: %0d sustained slices are too few for a round of four engines after the first eight, so the interval is averaged over all of them",
               sustained);
    end
    $display("%0d slices started on station 1, %0d without a gap, %0.1f cycles apart from slice %0d on",
             slice_start_time.size(), sustained, interval, first);
    $display("FIGURE slice_interval %0d", int'(interval + 0.5));
    if (groups > 0 && interval > real'(ENGINE_BUDGET) / 4.0) begin
      fail($sformatf("slice interval %0.1f cycles, over the budget of %0.1f", interval,
                     real'(ENGINE_BUDGET) / 4.0));
    end

    // track latency: from the last hit taken on any link to the LAST track leaving
    last_track = 0.0;
    foreach (received_word[i]) begin
      if (!has_last || received_word[i] == last_word) begin
        last_track = received_time[i];
      end
    end
    if (last_track > 0.0) begin
      latency = int'((last_track - last_hit_time) / core_period);
      $display("FIGURE track_latency %0d", latency);
      if (has_last && latency > LATENCY_BUDGET) begin
        fail($sformatf("track latency %0d cycles, over the budget of %0d", latency, LATENCY_BUDGET));
      end
    end else begin
      $display("note: the LAST track did not arrive, so there is no latency");
    end
    $display("FIGURE fit_lanes %0d", FIT_LANES);
  endtask

  // +marks=core,link,...: the action of each MARK in turn
  task automatic split_marks();
    int mark;
    int from;
    mark = 1;
    from = 0;
    for (int i = 0; i <= mark_list.len(); i++) begin
      if (i == mark_list.len() || mark_list[i] == ",") begin
        if (mark <= 16 && i > from) begin
          mark_action[mark] = mark_list.substr(from, i - 1);
        end
        mark++;
        from = i + 1;
      end
    end
  endtask

  // +test=A,B,...: the first pass runs in A's mode, then each test's scenario follows in turn
  task automatic split_tests();
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (i > from) begin
          test_list.push_back(test_name.substr(from, i - 1));
        end
        from = i + 1;
      end
    end
    if (test_list.size() == 0) begin
      test_list.push_back("workload");
    end
  endtask

  task automatic set_modes(string test);
    valid_stalls = test == "stalls" || test == "sweep";
    ready_mode = test == "backpressure" ? 2 : test == "workload" ? 0 : 1;
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("test=%s", test_name));
    split_tests();
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i <= 7; i++) begin
      random_state[i] = seed * 32'h9E3779B9 + i * 32'h7F4A7C15 + 1;
    end
    link_phase = (next_random(6) % 1000) * LINK_PERIOD / 1000.0;
    tck_phase = (next_random(6) % 1000) * TCK_PERIOD / 1000.0;

    set_modes(test_list[0]);
    foreach (test_list[i]) begin
      if (test_list[i] == "core_reset_ready") begin
        strict_ready = 1'b1;
      end
    end
    void'($value$plusargs("marks=%s", mark_list));
    split_marks();
    $display("test %s, seed %0d, core period %.3f ns, link phase %.3f ns, valid stalls %0d, ready mode %0d",
             test_name, seed, core_period, link_phase, valid_stalls, ready_mode);
    $display("records are counted from 0, comment lines skipped");
    if (case_file == "") begin
      $display("ERROR: no +case=FILE");
      errors++;
      finish_run();
    end
    read_case();

    // all resets together from the start state, with the first words already offered
    // Assert them only after two rising edges of every clock. A reset held low from time zero gives
    // a two-state simulator no falling edge, and a synchronizer that has not released yet gives none
    // either, so a register behind a closed clock gate would keep 0 instead of its reset value.
    repeat (2) @(posedge tck);
    @(negedge core_clk);
    #(core_period / 4.0 + (next_random(7) % 100) * 0.01);
    first_release[0] = TAP_RESET_NS + next_random(7) % 30;
    first_release[1] = CORE_RESET_NS + next_random(7) % 30;
    first_release[2] = LINK_RESET_NS + next_random(7) % 30;
    releases_pending = 3;
    $display("reset: core 1, link 1, tap 1 at %0.3f ns", $realtime);
    checks_on = 1'b1;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    tms = 1'b1;
    trst_n = 1'b0;
    fork
      begin
        #(first_release[0]);
        trst_n = 1'b1;
        releases_pending--;
      end
      begin
        #(first_release[1]);
        core_rst_n = 1'b1;
        releases_pending--;
      end
      begin
        #(first_release[2]);
        link_rst_n = 1'b1;
        releases_pending--;
      end
    join_none
    run_pass(test_list[0] == "workload" ? "workload" : "first pass", 1'b0, 1'b0, test_list[0] == "work_resets" ? 1 : 0);
    wait (releases_pending == 0);
    if (tap_out_of_reset) begin
      tap_ir(IR_IDCODE);
      check_idcode("selected by instruction after the marks of the first pass");
    end else begin
      tap_leave_reset();
      check_idcode("after the first reset");
    end
    if (test_list[0] == "workload") begin
      print_figures();
    end
    check_error_count("after the first pass");

    foreach (test_list[i]) begin
      set_modes(test_list[i]);
      $display("test %s", test_list[i]);
      case (test_list[i])
        "resets": test_resets();
        "sweep": test_sweep();
        "mbist": test_tap_and_mbist();
        "work_resets": test_work_resets();
        "core_reset_ready": test_core_reset_ready();
        "traffic", "stalls", "backpressure", "workload": begin
          // a later pass mode runs the whole case again from a core and link reset
          if (i > 0) begin
            reset_then_pass($sformatf("whole case again, %s", test_list[i]), 1'b1, 1'b1, 0);
          end
        end
        default: begin
          fail($sformatf("unknown test %s in +test=%s", test_list[i], test_name));
        end
      endcase
    end

    $display("%0d passes, %0d tracks discarded after resets", pass_number, discarded);
    finish_run();
  end

endmodule
