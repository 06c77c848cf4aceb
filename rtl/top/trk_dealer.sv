// Dealer

module trk_dealer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Slicer
  input  logic        start,
  input  logic [1:0]  start_engine,
  input  logic [9:0]  start_time,
  input  logic [8:0]  start_length,
  input  logic [5:0]  start_overlap,
  input  logic [5:0]  start_overlap_prev,
  input  logic [3:0]  close,
  input  logic [2:0]  write_older,
  input  logic [2:0]  write_newer,
  input  logic [1:0]  older_engine,
  input  logic [1:0]  newer_engine,
  input  logic [31:0] older_word [3],
  input  logic [31:0] newer_word [3],
  output logic [3:0]  engine_free,
  output logic [2:0]  lane_ready [4],

  // Configuration at the slice start
  input  logic [3:0]  time_window,
  input  logic [7:0]  col_window,
  input  logic [7:0]  row_window,
  input  logic [7:0]  s2_fraction,
  input  logic [7:0]  s2_residual,
  input  logic [35:0] weight_a,
  input  logic [35:0] weight_b,
  input  logic [35:0] weight_r,
  input  logic [3:0]  chi_shift,
  input  logic [13:0] chi_cut,
  input  logic [3:0]  bin_shift,

  // Engine load ports
  output logic [3:0]  ld_start,
  output logic [9:0]  ld_start_ts,
  output logic [8:0]  ld_length,
  output logic [5:0]  ld_overlap_prev,
  output logic [5:0]  ld_overlap,
  output logic [3:0]  ld_close,
  input  logic [3:0]  ld_ready,
  output logic [2:0]  ld_valid [4],
  input  logic [2:0]  ld_lane_ready [4],
  output logic [31:0] ld_data [4][3],
  output logic [3:0]  cf_time_window,
  output logic [7:0]  cf_col_window,
  output logic [7:0]  cf_row_window,
  output logic [7:0]  cf_s2_fraction,
  output logic [7:0]  cf_s2_residual,
  output logic [35:0] cf_weight_a,
  output logic [35:0] cf_weight_b,
  output logic [35:0] cf_weight_r,
  output logic [3:0]  cf_chi_shift,
  output logic [13:0] cf_chi_cut,
  output logic [3:0]  cf_bin_shift
);

  logic [3:0] ready_seen;
  logic [3:0] start_pending;
  logic [3:0] start_for;
  logic       setup_clk;

  // Drive the slice control
  // The engines sample the start fields and the configuration in the cycle where their start
  // is high, so both are loaded together and then held.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      start_for[engine] = start && (start_engine == 2'(engine));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_start <= '0;
      ld_close <= '0;
    end else begin
      ld_start <= start_for;
      ld_close <= close;
    end
  end

  // Clock the start fields only at a start
  trk_clock_gate u_setup_gate (
    .clk(clk),
    .enable(start),
    .test_mode(test_mode),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_start_ts <= '0;
      ld_length <= '0;
      ld_overlap_prev <= '0;
      ld_overlap <= '0;
      cf_time_window <= '0;
      cf_col_window <= '0;
      cf_row_window <= '0;
      cf_s2_fraction <= '0;
      cf_s2_residual <= '0;
      cf_weight_a <= '0;
      cf_weight_b <= '0;
      cf_weight_r <= '0;
      cf_chi_shift <= '0;
      cf_chi_cut <= '0;
      cf_bin_shift <= '0;
    end else begin
      ld_start_ts <= start_time;
      ld_length <= start_length;
      ld_overlap_prev <= start_overlap_prev;
      ld_overlap <= start_overlap;
      cf_time_window <= time_window;
      cf_col_window <= col_window;
      cf_row_window <= row_window;
      cf_s2_fraction <= s2_fraction;
      cf_s2_residual <= s2_residual;
      cf_weight_a <= weight_a;
      cf_weight_b <= weight_b;
      cf_weight_r <= weight_r;
      cf_chi_shift <= chi_shift;
      cf_chi_cut <= chi_cut;
      cf_bin_shift <= bin_shift;
    end
  end

  // Drive the load lanes
  // Consecutive slices sit at different engines, so an overlap hit reaches its two engines in the
  // same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        ld_valid[engine] <= '0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        for (int station = 0; station < 3; station++) begin
          ld_valid[engine][station] <= (write_older[station] && older_engine == 2'(engine)) ||
                                       (write_newer[station] && newer_engine == 2'(engine));
        end
      end
    end
  end

  // Load the words by engine alone
  // The lane's valid carries the slicer's decision, so the words need not wait for it, and each
  // engine's words are clocked only while one of the open slices is at that engine.
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    logic engine_load;
    logic engine_clk;

    assign engine_load = (older_engine == 2'(engine)) || (newer_engine == 2'(engine));

    trk_clock_gate u_data_gate (
      .clk(clk),
      .enable(engine_load),
      .test_mode(test_mode),
      .gated_clk(engine_clk)
    );

    always_ff @(posedge engine_clk) begin
      if (older_engine == 2'(engine)) begin
        ld_data[engine] <= older_word;
      end else begin
        ld_data[engine] <= newer_word;
      end
    end
  end

  // Follow the engines' free loading halves
  // The captured ready is two cycles old, so after a start an engine counts as busy until its
  // ready has been seen low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      start_pending <= '0;
      for (int engine = 0; engine < 4; engine++) begin
        lane_ready[engine] <= '0;
      end
    end else begin
      ready_seen <= ld_ready;
      for (int engine = 0; engine < 4; engine++) begin
        lane_ready[engine] <= ld_lane_ready[engine];
        if (start_for[engine]) begin
          start_pending[engine] <= 1'b1;
        end else if (!ready_seen[engine]) begin
          start_pending[engine] <= 1'b0;
        end
      end
    end
  end

  assign engine_free = ready_seen & ~start_pending;

endmodule
