// Bracken-TRK-HD top level

module bracken_trk_hd (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        tck,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        trst_n,

  // Station links
  input  logic [31:0] s1_data,
  input  logic        s1_valid,
  output logic        s1_ready,
  input  logic [31:0] s2_data,
  input  logic        s2_valid,
  output logic        s2_ready,
  input  logic [31:0] s3_data,
  input  logic        s3_valid,
  output logic        s3_ready,

  // Tracks
  output logic [63:0] trk_data,
  output logic        trk_valid,
  input  logic        trk_ready,

  // Test
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Size the units for twice the standard's occupancy
  localparam int OVERLAP_BITS = 7;
  localparam int HIT_LIMIT = 256;
  localparam int MACROS = 22;
  localparam logic [31:0] IDCODE = 32'h1B7AD001;

  // Resets
  logic        core_rst_local_n;
  logic        track_rst_n;
  logic        write_rst_n;
  logic        write_open;
  logic        read_clear;
  logic        read_open;

  // Station heads
  logic [2:0]  head_valid;
  logic [31:0] head_data [3];
  logic [2:0]  head_take;

  // Slicer and configuration
  logic        config_write;
  logic [5:0]  config_address;
  logic [23:0] config_value;
  logic        config_known;
  logic [8:0]  slice_length;
  logic [5:0]  overlap;
  logic [3:0]  time_window;
  logic [7:0]  col_window;
  logic [7:0]  row_window;
  logic [7:0]  s2_fraction;
  logic [7:0]  s2_residual;
  logic [35:0] weight_a;
  logic [35:0] weight_b;
  logic [35:0] weight_r;
  logic [13:0] chi_cut;
  logic [3:0]  chi_shift;
  logic [3:0]  bin_shift;
  logic [3:0]  engine_free;
  logic [2:0]  lane_ready [4];
  logic        start;
  logic [1:0]  start_engine;
  logic [9:0]  start_time;
  logic [8:0]  start_length;
  logic [5:0]  start_overlap;
  logic [5:0]  start_overlap_prev;
  logic [3:0]  close;
  logic [2:0]  write_older;
  logic [2:0]  write_newer;
  logic [1:0]  older_engine;
  logic [1:0]  newer_engine;
  logic [31:0] older_word [3];
  logic [31:0] newer_word [3];
  logic [1:0]  dropped_words;
  logic [2:0]  dropped_hits;
  logic [1:0]  dropped_overlaps;

  // Engine ports
  logic [3:0]  ld_start;
  logic [9:0]  ld_start_ts;
  logic [8:0]  ld_length;
  logic [5:0]  ld_overlap_prev;
  logic [5:0]  ld_overlap;
  logic [3:0]  ld_close;
  logic [3:0]  ld_ready;
  logic [2:0]  ld_valid [4];
  logic [2:0]  ld_lane_ready [4];
  logic [31:0] ld_data [4][3];
  logic [3:0]  cf_time_window;
  logic [7:0]  cf_col_window;
  logic [7:0]  cf_row_window;
  logic [7:0]  cf_s2_fraction;
  logic [7:0]  cf_s2_residual;
  logic [35:0] cf_weight_a;
  logic [35:0] cf_weight_b;
  logic [35:0] cf_weight_r;
  logic [3:0]  cf_chi_shift;
  logic [13:0] cf_chi_cut;
  logic [3:0]  cf_bin_shift;
  logic [3:0]  tk_valid;
  logic [3:0]  tk_ready;
  logic [63:0] tk_data [4];
  logic [3:0]  tk_last;
  logic [1:0]  tk_boundary [4];
  logic [3*OVERLAP_BITS-1:0] tk_overlap [4];
  logic [3:0]  st_busy;
  logic [7:0]  st_drop_count [4];
  logic [7:0]  engine_drops [4];
  logic [4:0]  bist_fail [4];
  logic [4:0]  engine_fails [4];
  logic [3:0]  engine_scan_out [4];

  // Merger and track buffer
  logic [3:0]  inbox_valid;
  logic [63:0] inbox_data [4];
  logic [3:0]  inbox_last;
  logic [1:0]  inbox_boundary [4];
  logic [3*OVERLAP_BITS-1:0] inbox_overlap [4];
  logic [3:0]  inbox_take;
  logic [2:0]  buffer_free;
  logic        track_valid;
  logic [63:0] track_data;
  logic        history_en;
  logic        history_wr;
  logic [OVERLAP_BITS+1:0] history_addr;
  logic [3*OVERLAP_BITS+3:0] history_wr_data;
  logic [63:0] history_rd_data;
  logic        buffer_en;
  logic        buffer_wr;
  logic [7:0]  buffer_addr;
  logic [63:0] buffer_wr_data;
  logic [63:0] buffer_rd_data;

  // Memory BIST and test access
  logic        bist_en;
  logic [1:0]  bist_op;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic        bist_busy;
  logic        bist_finished;
  logic        bist_start_toggle;
  logic        bist_done;
  logic [MACROS-1:0] bist_status;
  logic [MACROS-1:0] bist_fails;
  logic        history_fail;
  logic        buffer_fail;
  logic        history_bist_en;
  logic        history_bist_wr_en;
  logic        history_bist_rd_en;
  logic [8:0]  history_bist_addr;
  logic [63:0] history_bist_wr_data;
  logic        buffer_bist_en;
  logic        buffer_bist_wr_en;
  logic        buffer_bist_rd_en;
  logic [7:0]  buffer_bist_addr;
  logic [63:0] buffer_bist_wr_data;
  logic        count_request;
  logic        count_acknowledge;
  logic [31:0] count_hold;
  logic        fails_clk;

  // Synchronize the core reset
  trk_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_local_n)
  );

  // Station link FIFOs
  trk_link_reset u_link_reset (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_rst_local_n(core_rst_local_n),
    .test_mode(test_mode),
    .bist_busy(bist_busy),
    .write_rst_n(write_rst_n),
    .write_open(write_open),
    .read_clear(read_clear),
    .read_open(read_open)
  );

  trk_link_fifo u_link1 (
    .link_clk(link_clk),
    .test_mode(test_mode),
    .write_rst_n(write_rst_n),
    .write_open(write_open),
    .link_valid(s1_valid),
    .link_data(s1_data),
    .link_ready(s1_ready),
    .core_clk(core_clk),
    .read_rst_n(core_rst_local_n),
    .read_clear(read_clear),
    .read_open(read_open),
    .head_valid(head_valid[0]),
    .head_data(head_data[0]),
    .head_take(head_take[0])
  );

  trk_link_fifo u_link2 (
    .link_clk(link_clk),
    .test_mode(test_mode),
    .write_rst_n(write_rst_n),
    .write_open(write_open),
    .link_valid(s2_valid),
    .link_data(s2_data),
    .link_ready(s2_ready),
    .core_clk(core_clk),
    .read_rst_n(core_rst_local_n),
    .read_clear(read_clear),
    .read_open(read_open),
    .head_valid(head_valid[1]),
    .head_data(head_data[1]),
    .head_take(head_take[1])
  );

  trk_link_fifo u_link3 (
    .link_clk(link_clk),
    .test_mode(test_mode),
    .write_rst_n(write_rst_n),
    .write_open(write_open),
    .link_valid(s3_valid),
    .link_data(s3_data),
    .link_ready(s3_ready),
    .core_clk(core_clk),
    .read_rst_n(core_rst_local_n),
    .read_clear(read_clear),
    .read_open(read_open),
    .head_valid(head_valid[2]),
    .head_data(head_data[2]),
    .head_take(head_take[2])
  );

  // Slicer and configuration
  trk_config u_config (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .test_mode(test_mode),
    .write(config_write),
    .address(config_address),
    .value(config_value),
    .known(config_known),
    .slice_length(slice_length),
    .overlap(overlap),
    .time_window(time_window),
    .col_window(col_window),
    .row_window(row_window),
    .s2_fraction(s2_fraction),
    .s2_residual(s2_residual),
    .weight_a(weight_a),
    .weight_b(weight_b),
    .weight_r(weight_r),
    .chi_cut(chi_cut),
    .chi_shift(chi_shift),
    .bin_shift(bin_shift)
  );

  trk_slicer #(
    .OVERLAP_BITS(OVERLAP_BITS),
    .HIT_LIMIT(HIT_LIMIT)
  ) u_slicer (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .link_reset(read_clear),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take),
    .slice_length(slice_length),
    .overlap(overlap),
    .config_write(config_write),
    .config_address(config_address),
    .config_value(config_value),
    .config_known(config_known),
    .engine_free(engine_free),
    .lane_ready(lane_ready),
    .start(start),
    .start_engine(start_engine),
    .start_time(start_time),
    .start_length(start_length),
    .start_overlap(start_overlap),
    .start_overlap_prev(start_overlap_prev),
    .close(close),
    .write_older(write_older),
    .write_newer(write_newer),
    .older_engine(older_engine),
    .newer_engine(newer_engine),
    .older_word(older_word),
    .newer_word(newer_word),
    .dropped_words(dropped_words),
    .dropped_hits(dropped_hits),
    .dropped_overlaps(dropped_overlaps)
  );

  // Dealer
  trk_dealer u_dealer (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .test_mode(test_mode),
    .start(start),
    .start_engine(start_engine),
    .start_time(start_time),
    .start_length(start_length),
    .start_overlap(start_overlap),
    .start_overlap_prev(start_overlap_prev),
    .close(close),
    .write_older(write_older),
    .write_newer(write_newer),
    .older_engine(older_engine),
    .newer_engine(newer_engine),
    .older_word(older_word),
    .newer_word(newer_word),
    .engine_free(engine_free),
    .lane_ready(lane_ready),
    .time_window(time_window),
    .col_window(col_window),
    .row_window(row_window),
    .s2_fraction(s2_fraction),
    .s2_residual(s2_residual),
    .weight_a(weight_a),
    .weight_b(weight_b),
    .weight_r(weight_r),
    .chi_shift(chi_shift),
    .chi_cut(chi_cut),
    .bin_shift(bin_shift),
    .ld_start(ld_start),
    .ld_start_ts(ld_start_ts),
    .ld_length(ld_length),
    .ld_overlap_prev(ld_overlap_prev),
    .ld_overlap(ld_overlap),
    .ld_close(ld_close),
    .ld_ready(ld_ready),
    .ld_valid(ld_valid),
    .ld_lane_ready(ld_lane_ready),
    .ld_data(ld_data),
    .cf_time_window(cf_time_window),
    .cf_col_window(cf_col_window),
    .cf_row_window(cf_row_window),
    .cf_s2_fraction(cf_s2_fraction),
    .cf_s2_residual(cf_s2_residual),
    .cf_weight_a(cf_weight_a),
    .cf_weight_b(cf_weight_b),
    .cf_weight_r(cf_weight_r),
    .cf_chi_shift(cf_chi_shift),
    .cf_chi_cut(cf_chi_cut),
    .cf_bin_shift(cf_bin_shift)
  );

  // Engines
  trk_engine_hd u_engine0 (
    .core_clk(core_clk),
    .core_rst_n(track_rst_n),
    .ld_start(ld_start[0]),
    .ld_start_ts(ld_start_ts),
    .ld_length(ld_length),
    .ld_overlap_prev(ld_overlap_prev),
    .ld_overlap(ld_overlap),
    .ld_close(ld_close[0]),
    .ld_ready(ld_ready[0]),
    .ld_s1_valid(ld_valid[0][0]),
    .ld_s1_ready(ld_lane_ready[0][0]),
    .ld_s1_data(ld_data[0][0]),
    .ld_s2_valid(ld_valid[0][1]),
    .ld_s2_ready(ld_lane_ready[0][1]),
    .ld_s2_data(ld_data[0][1]),
    .ld_s3_valid(ld_valid[0][2]),
    .ld_s3_ready(ld_lane_ready[0][2]),
    .ld_s3_data(ld_data[0][2]),
    .cf_time_window(cf_time_window),
    .cf_col_window(cf_col_window),
    .cf_row_window(cf_row_window),
    .cf_s2_fraction(cf_s2_fraction),
    .cf_s2_residual(cf_s2_residual),
    .cf_weight_a(cf_weight_a),
    .cf_weight_b(cf_weight_b),
    .cf_weight_r(cf_weight_r),
    .cf_chi_shift(cf_chi_shift),
    .cf_chi_cut(cf_chi_cut),
    .cf_bin_shift(cf_bin_shift),
    .tk_valid(tk_valid[0]),
    .tk_ready(tk_ready[0]),
    .tk_data(tk_data[0]),
    .tk_last(tk_last[0]),
    .tk_boundary(tk_boundary[0]),
    .tk_overlap(tk_overlap[0]),
    .st_busy(st_busy[0]),
    .st_drop_count(st_drop_count[0]),
    .bist_en(bist_en),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(engine_scan_out[0])
  );

  trk_engine_hd u_engine1 (
    .core_clk(core_clk),
    .core_rst_n(track_rst_n),
    .ld_start(ld_start[1]),
    .ld_start_ts(ld_start_ts),
    .ld_length(ld_length),
    .ld_overlap_prev(ld_overlap_prev),
    .ld_overlap(ld_overlap),
    .ld_close(ld_close[1]),
    .ld_ready(ld_ready[1]),
    .ld_s1_valid(ld_valid[1][0]),
    .ld_s1_ready(ld_lane_ready[1][0]),
    .ld_s1_data(ld_data[1][0]),
    .ld_s2_valid(ld_valid[1][1]),
    .ld_s2_ready(ld_lane_ready[1][1]),
    .ld_s2_data(ld_data[1][1]),
    .ld_s3_valid(ld_valid[1][2]),
    .ld_s3_ready(ld_lane_ready[1][2]),
    .ld_s3_data(ld_data[1][2]),
    .cf_time_window(cf_time_window),
    .cf_col_window(cf_col_window),
    .cf_row_window(cf_row_window),
    .cf_s2_fraction(cf_s2_fraction),
    .cf_s2_residual(cf_s2_residual),
    .cf_weight_a(cf_weight_a),
    .cf_weight_b(cf_weight_b),
    .cf_weight_r(cf_weight_r),
    .cf_chi_shift(cf_chi_shift),
    .cf_chi_cut(cf_chi_cut),
    .cf_bin_shift(cf_bin_shift),
    .tk_valid(tk_valid[1]),
    .tk_ready(tk_ready[1]),
    .tk_data(tk_data[1]),
    .tk_last(tk_last[1]),
    .tk_boundary(tk_boundary[1]),
    .tk_overlap(tk_overlap[1]),
    .st_busy(st_busy[1]),
    .st_drop_count(st_drop_count[1]),
    .bist_en(bist_en),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(engine_scan_out[1])
  );

  trk_engine_hd u_engine2 (
    .core_clk(core_clk),
    .core_rst_n(track_rst_n),
    .ld_start(ld_start[2]),
    .ld_start_ts(ld_start_ts),
    .ld_length(ld_length),
    .ld_overlap_prev(ld_overlap_prev),
    .ld_overlap(ld_overlap),
    .ld_close(ld_close[2]),
    .ld_ready(ld_ready[2]),
    .ld_s1_valid(ld_valid[2][0]),
    .ld_s1_ready(ld_lane_ready[2][0]),
    .ld_s1_data(ld_data[2][0]),
    .ld_s2_valid(ld_valid[2][1]),
    .ld_s2_ready(ld_lane_ready[2][1]),
    .ld_s2_data(ld_data[2][1]),
    .ld_s3_valid(ld_valid[2][2]),
    .ld_s3_ready(ld_lane_ready[2][2]),
    .ld_s3_data(ld_data[2][2]),
    .cf_time_window(cf_time_window),
    .cf_col_window(cf_col_window),
    .cf_row_window(cf_row_window),
    .cf_s2_fraction(cf_s2_fraction),
    .cf_s2_residual(cf_s2_residual),
    .cf_weight_a(cf_weight_a),
    .cf_weight_b(cf_weight_b),
    .cf_weight_r(cf_weight_r),
    .cf_chi_shift(cf_chi_shift),
    .cf_chi_cut(cf_chi_cut),
    .cf_bin_shift(cf_bin_shift),
    .tk_valid(tk_valid[2]),
    .tk_ready(tk_ready[2]),
    .tk_data(tk_data[2]),
    .tk_last(tk_last[2]),
    .tk_boundary(tk_boundary[2]),
    .tk_overlap(tk_overlap[2]),
    .st_busy(st_busy[2]),
    .st_drop_count(st_drop_count[2]),
    .bist_en(bist_en),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(engine_scan_out[2])
  );

  trk_engine_hd u_engine3 (
    .core_clk(core_clk),
    .core_rst_n(track_rst_n),
    .ld_start(ld_start[3]),
    .ld_start_ts(ld_start_ts),
    .ld_length(ld_length),
    .ld_overlap_prev(ld_overlap_prev),
    .ld_overlap(ld_overlap),
    .ld_close(ld_close[3]),
    .ld_ready(ld_ready[3]),
    .ld_s1_valid(ld_valid[3][0]),
    .ld_s1_ready(ld_lane_ready[3][0]),
    .ld_s1_data(ld_data[3][0]),
    .ld_s2_valid(ld_valid[3][1]),
    .ld_s2_ready(ld_lane_ready[3][1]),
    .ld_s2_data(ld_data[3][1]),
    .ld_s3_valid(ld_valid[3][2]),
    .ld_s3_ready(ld_lane_ready[3][2]),
    .ld_s3_data(ld_data[3][2]),
    .cf_time_window(cf_time_window),
    .cf_col_window(cf_col_window),
    .cf_row_window(cf_row_window),
    .cf_s2_fraction(cf_s2_fraction),
    .cf_s2_residual(cf_s2_residual),
    .cf_weight_a(cf_weight_a),
    .cf_weight_b(cf_weight_b),
    .cf_weight_r(cf_weight_r),
    .cf_chi_shift(cf_chi_shift),
    .cf_chi_cut(cf_chi_cut),
    .cf_bin_shift(cf_bin_shift),
    .tk_valid(tk_valid[3]),
    .tk_ready(tk_ready[3]),
    .tk_data(tk_data[3]),
    .tk_last(tk_last[3]),
    .tk_boundary(tk_boundary[3]),
    .tk_overlap(tk_overlap[3]),
    .st_busy(st_busy[3]),
    .st_drop_count(st_drop_count[3]),
    .bist_en(bist_en),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(engine_scan_out[3])
  );

  // Capture the engines' status
  always_ff @(posedge core_clk or negedge track_rst_n) begin
    if (!track_rst_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        engine_drops[engine] <= '0;
      end
    end else begin
      engine_drops <= st_drop_count;
    end
  end

  // Capture the engines' BIST results only while the BIST runs
  // The controller takes them once, at the end of its drain.
  trk_clock_gate u_fails_gate (
    .clk(core_clk),
    .enable(bist_busy),
    .test_mode(test_mode),
    .gated_clk(fails_clk)
  );

  always_ff @(posedge fails_clk or negedge core_rst_local_n) begin
    if (!core_rst_local_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        engine_fails[engine] <= '0;
      end
    end else begin
      engine_fails <= bist_fail;
    end
  end

  // Take the engines' tracks
  trk_track_inbox #(
    .OVERLAP_BITS(OVERLAP_BITS)
  ) u_inbox0 (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .test_mode(test_mode),
    .tk_valid(tk_valid[0]),
    .tk_ready(tk_ready[0]),
    .tk_data(tk_data[0]),
    .tk_last(tk_last[0]),
    .tk_boundary(tk_boundary[0]),
    .tk_overlap(tk_overlap[0]),
    .head_valid(inbox_valid[0]),
    .head_data(inbox_data[0]),
    .head_last(inbox_last[0]),
    .head_boundary(inbox_boundary[0]),
    .head_overlap(inbox_overlap[0]),
    .head_take(inbox_take[0])
  );

  trk_track_inbox #(
    .OVERLAP_BITS(OVERLAP_BITS)
  ) u_inbox1 (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .test_mode(test_mode),
    .tk_valid(tk_valid[1]),
    .tk_ready(tk_ready[1]),
    .tk_data(tk_data[1]),
    .tk_last(tk_last[1]),
    .tk_boundary(tk_boundary[1]),
    .tk_overlap(tk_overlap[1]),
    .head_valid(inbox_valid[1]),
    .head_data(inbox_data[1]),
    .head_last(inbox_last[1]),
    .head_boundary(inbox_boundary[1]),
    .head_overlap(inbox_overlap[1]),
    .head_take(inbox_take[1])
  );

  trk_track_inbox #(
    .OVERLAP_BITS(OVERLAP_BITS)
  ) u_inbox2 (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .test_mode(test_mode),
    .tk_valid(tk_valid[2]),
    .tk_ready(tk_ready[2]),
    .tk_data(tk_data[2]),
    .tk_last(tk_last[2]),
    .tk_boundary(tk_boundary[2]),
    .tk_overlap(tk_overlap[2]),
    .head_valid(inbox_valid[2]),
    .head_data(inbox_data[2]),
    .head_last(inbox_last[2]),
    .head_boundary(inbox_boundary[2]),
    .head_overlap(inbox_overlap[2]),
    .head_take(inbox_take[2])
  );

  trk_track_inbox #(
    .OVERLAP_BITS(OVERLAP_BITS)
  ) u_inbox3 (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .test_mode(test_mode),
    .tk_valid(tk_valid[3]),
    .tk_ready(tk_ready[3]),
    .tk_data(tk_data[3]),
    .tk_last(tk_last[3]),
    .tk_boundary(tk_boundary[3]),
    .tk_overlap(tk_overlap[3]),
    .head_valid(inbox_valid[3]),
    .head_data(inbox_data[3]),
    .head_last(inbox_last[3]),
    .head_boundary(inbox_boundary[3]),
    .head_overlap(inbox_overlap[3]),
    .head_take(inbox_take[3])
  );

  // Merger and history store
  trk_merger #(
    .OVERLAP_BITS(OVERLAP_BITS)
  ) u_merger (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .test_mode(test_mode),
    .clear_history(bist_finished),
    .head_valid(inbox_valid),
    .head_data(inbox_data),
    .head_last(inbox_last),
    .head_boundary(inbox_boundary),
    .head_overlap(inbox_overlap),
    .head_take(inbox_take),
    .buffer_free(buffer_free),
    .track_valid(track_valid),
    .track_data(track_data),
    .history_en(history_en),
    .history_wr(history_wr),
    .history_addr(history_addr),
    .history_wr_data(history_wr_data),
    .history_rd_data(history_rd_data[3*OVERLAP_BITS+3:0])
  );

  trk_sram_1p_512x64 u_history (
    .clk(core_clk),
    .test_mode(test_mode),
    .en(history_en),
    .wr(history_wr),
    .addr(history_addr),
    .wr_data(64'(history_wr_data)),
    .wr_mask({64{1'b1}}),
    .rd_data(history_rd_data),
    .bist_en(history_bist_en),
    .bist_wr_en(history_bist_wr_en),
    .bist_rd_en(history_bist_rd_en),
    .bist_addr(history_bist_addr),
    .bist_wr_data(history_bist_wr_data)
  );

  trk_bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(64)
  ) u_history_collar (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .bist_en(bist_en),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .mem_bist_en(history_bist_en),
    .mem_bist_wr_en(history_bist_wr_en),
    .mem_bist_rd_en(history_bist_rd_en),
    .mem_bist_addr(history_bist_addr),
    .mem_bist_wr_data(history_bist_wr_data),
    .mem_rd_data(history_rd_data),
    .fail(history_fail)
  );

  // Track buffer
  trk_track_buffer u_track_buffer (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .test_mode(test_mode),
    .track_valid(track_valid),
    .track_data(track_data),
    .free(buffer_free),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_ready(trk_ready),
    .mem_en(buffer_en),
    .mem_wr(buffer_wr),
    .mem_addr(buffer_addr),
    .mem_wr_data(buffer_wr_data),
    .mem_rd_data(buffer_rd_data)
  );

  trk_sram_1p_256x64 u_buffer (
    .clk(core_clk),
    .test_mode(test_mode),
    .en(buffer_en),
    .wr(buffer_wr),
    .addr(buffer_addr),
    .wr_data(buffer_wr_data),
    .wr_mask({64{1'b1}}),
    .rd_data(buffer_rd_data),
    .bist_en(buffer_bist_en),
    .bist_wr_en(buffer_bist_wr_en),
    .bist_rd_en(buffer_bist_rd_en),
    .bist_addr(buffer_bist_addr),
    .bist_wr_data(buffer_bist_wr_data)
  );

  trk_bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64)
  ) u_buffer_collar (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .bist_en(bist_en),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .mem_bist_en(buffer_bist_en),
    .mem_bist_wr_en(buffer_bist_wr_en),
    .mem_bist_rd_en(buffer_bist_rd_en),
    .mem_bist_addr(buffer_bist_addr),
    .mem_bist_wr_data(buffer_bist_wr_data),
    .mem_rd_data(buffer_rd_data),
    .fail(buffer_fail)
  );

  // Memory BIST
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      bist_fails[5 * engine +: 5] = engine_fails[engine];
    end
    bist_fails[20] = history_fail;
    bist_fails[21] = buffer_fail;
  end

  trk_mbist #(
    .MACROS(MACROS)
  ) u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .test_mode(test_mode),
    .start_toggle(bist_start_toggle),
    .done(bist_done),
    .status(bist_status),
    .bist_en(bist_en),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .fails(bist_fails),
    .track_rst_n(track_rst_n),
    .busy(bist_busy),
    .finished(bist_finished)
  );

  // Error counters
  trk_error_count u_error_count (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .test_mode(test_mode),
    .dropped_words(dropped_words),
    .dropped_hits(dropped_hits),
    .dropped_overlaps(dropped_overlaps),
    .engine_drops(engine_drops),
    .copy_request(count_request),
    .copy_acknowledge(count_acknowledge),
    .copy_hold(count_hold)
  );

  // Test access port
  trk_tap #(
    .MACROS(MACROS),
    .IDCODE(IDCODE)
  ) u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start_toggle(bist_start_toggle),
    .bist_done(bist_done),
    .bist_status(bist_status),
    .count_request(count_request),
    .count_acknowledge(count_acknowledge),
    .count_hold(count_hold)
  );

  // Leave scan to the flow
  // The flow replaces the flops, stitches the top's chains and the engines' chains to these
  // ports, and connects the engines' scan inputs.
  assign scan_out = '0;

  logic unused_outputs;
  assign unused_outputs = ^{st_busy, history_rd_data[63:3*OVERLAP_BITS+4], scan_in,
                            engine_scan_out[0], engine_scan_out[1], engine_scan_out[2], engine_scan_out[3]};

endmodule
