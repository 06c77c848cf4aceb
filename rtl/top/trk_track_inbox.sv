// Engine track inbox

module trk_track_inbox #(
  parameter int OVERLAP_BITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Engine track port
  input  logic        tk_valid,
  output logic        tk_ready,
  input  logic [63:0] tk_data,
  input  logic        tk_last,
  input  logic [1:0]  tk_boundary,
  input  logic [3*OVERLAP_BITS-1:0] tk_overlap,

  // Merger
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic [1:0]  head_boundary,
  output logic [3*OVERLAP_BITS-1:0] head_overlap,
  input  logic        head_take
);

  // Keep the entries in packed arrays, so that each gated entry stays plain flops and is not taken
  // for a memory with two write clocks.
  logic [1:0][63:0] entry_data;
  logic [1:0]       entry_last;
  logic [1:0][1:0]  entry_boundary;
  logic [1:0][3*OVERLAP_BITS-1:0] entry_overlap;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;
  logic        arrival;

  // Capture the port straight into the entries
  // A word moves in every cycle where both the engine's valid and this ready are high. Ready is
  // set one cycle ahead, so it leaves room for a word in either of the next two cycles.
  assign arrival = tk_valid && tk_ready;

  // Clock each entry only while ready points at it
  // The gate opens on the ready flop rather than on the engine's valid, so that its enable comes
  // from a register and not from the partition's port. Ready is high only while this entry is
  // free, and a word taken without valid is never offered, as the count does not move.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_write;
    logic slot_clk;

    assign slot_write = tk_ready && (write_slot == 1'(slot));

    trk_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_data[slot] <= tk_data;
      entry_last[slot] <= tk_last;
      entry_boundary[slot] <= tk_boundary;
      entry_overlap[slot] <= tk_overlap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= '0;
      tk_ready <= 1'b0;
    end else begin
      if (arrival) begin
        write_slot <= !write_slot;
      end
      if (head_take) begin
        read_slot <= !read_slot;
      end
      count <= count + {1'b0, arrival} - {1'b0, head_take};
      tk_ready <= (count + {1'b0, tk_ready} - {1'b0, head_take}) <= 2'd1;
    end
  end

  // Offer the oldest word
  assign head_valid = (count != 2'd0);
  assign head_data = entry_data[read_slot];
  assign head_last = entry_last[read_slot];
  assign head_boundary = entry_boundary[read_slot];
  assign head_overlap = entry_overlap[read_slot];

endmodule
