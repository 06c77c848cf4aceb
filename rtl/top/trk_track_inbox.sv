// Engine track inbox

module trk_track_inbox (
  input  logic        clk,
  input  logic        rst_n,

  // Engine track port
  input  logic        tk_valid,
  output logic        tk_ready,
  input  logic [63:0] tk_data,
  input  logic        tk_last,
  input  logic [1:0]  tk_boundary,
  input  logic [17:0] tk_overlap,

  // Merger
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic [1:0]  head_boundary,
  output logic [17:0] head_overlap,
  input  logic        head_take
);

  logic [63:0] entry_data [2];
  logic        entry_last [2];
  logic [1:0]  entry_boundary [2];
  logic [17:0] entry_overlap [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;
  logic        arrival;

  // Capture the port straight into the entries
  // A word moves in every cycle where both the engine's valid and this ready are high. Ready is
  // set one cycle ahead, so it leaves room for a word in either of the next two cycles.
  assign arrival = tk_valid && tk_ready;

  always_ff @(posedge clk) begin
    if (arrival) begin
      entry_data[write_slot] <= tk_data;
      entry_last[write_slot] <= tk_last;
      entry_boundary[write_slot] <= tk_boundary;
      entry_overlap[write_slot] <= tk_overlap;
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
