// Error counters

module trk_error_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  dropped_words,
  input  logic [2:0]  dropped_hits,
  input  logic [1:0]  dropped_overlaps,
  input  logic [7:0]  engine_drops [4],

  // Copy for the test access port
  input  logic        copy_request,
  output logic        copy_acknowledge,
  output logic [31:0] copy_hold
);

  logic [31:0] counts;
  logic [1:0]  words_seen;
  logic [2:0]  hits_seen;
  logic [1:0]  overlaps_seen;
  logic [9:0]  engine_total;
  logic        request_synced;
  logic        slicer_drop;
  logic        count_clk;
  logic        copy_clk;

  function automatic logic [7:0] saturate(input logic [7:0] count, input logic [2:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {6'd0, increment};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // Sum the engines' own saturating counts
  always_comb begin
    engine_total = '0;
    for (int engine = 0; engine < 4; engine++) begin
      engine_total = engine_total + {2'b00, engine_drops[engine]};
    end
  end

  // Register the slicer's drops before counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_seen <= '0;
      hits_seen <= '0;
      overlaps_seen <= '0;
    end else begin
      words_seen <= dropped_words;
      hits_seen <= dropped_hits;
      overlaps_seen <= dropped_overlaps;
    end
  end

  // Clock the slicer's counts only in cycles with a drop
  assign slicer_drop = |{words_seen, hits_seen, overlaps_seen};

  trk_clock_gate u_count_gate (
    .clk(clk),
    .enable(slicer_drop),
    .test_mode(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      counts[23:0] <= '0;
    end else begin
      counts[7:0] <= saturate(counts[7:0], {1'b0, words_seen});
      counts[15:8] <= saturate(counts[15:8], hits_seen);
      counts[23:16] <= saturate(counts[23:16], {1'b0, overlaps_seen});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts[31:24] <= '0;
    end else begin
      counts[31:24] <= (engine_total > 10'd255) ? 8'hFF : engine_total[7:0];
    end
  end

  // Hold a copy while the test clock takes it
  // The acknowledge toggles with the copy, so the copy stands still by the time the acknowledge
  // has passed its synchronizer in tck.
  trk_sync u_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(copy_request),
    .q(request_synced)
  );

  trk_clock_gate u_copy_gate (
    .clk(clk),
    .enable(request_synced != copy_acknowledge),
    .test_mode(test_mode),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_acknowledge <= 1'b0;
      copy_hold <= '0;
    end else begin
      copy_acknowledge <= request_synced;
      copy_hold <= counts;
    end
  end

endmodule
