// Hit window

module trk_window #(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   launch,
  input  logic                   active,
  input  logic [7:0]             count,
  input  logic                   pop,
  input  logic                   flush,
  input  logic [7:0]             flush_index,
  output logic                   rd_en,
  output logic [6:0]             rd_index,
  input  logic [23:0]            rd_word,
  output logic [DEPTH-1:0][23:0] entry,
  output logic [DEPTH-1:0]       loaded,
  output logic [DEPTH-1:0]       present,
  output logic [7:0]             base
);

  localparam int FILL_BITS = $clog2(DEPTH + 1);

  logic [FILL_BITS-1:0] fill;
  logic [2:0]           flight;
  logic [7:0]           next_read;
  logic [7:0]           remaining;
  logic [FILL_BITS-1:0] claimed;
  logic [7:0]           base_next;
  logic                 arrive;
  logic [DEPTH-1:0][23:0] shifted;
  logic [DEPTH-1:0][23:0] kept;
  logic [DEPTH-1:0][23:0] moved;

  // Count words held and in flight
  // Credits come from registers only, so a pop frees its slot for reading one cycle later.
  always_comb begin
    claimed = fill;
    for (int stage = 0; stage < 3; stage++) begin
      claimed = claimed + FILL_BITS'(flight[stage]);
    end
  end

  // Request the next word
  assign rd_en = active && (next_read < count) && (claimed < FILL_BITS'(DEPTH));
  assign rd_index = next_read[6:0];
  assign arrive = flight[2];
  assign shifted = {24'd0, entry[DEPTH-1:1]};

  // Place the arriving word behind the held ones
  // Both write slots are decoded ahead, so the pop only picks between them.
  assign base_next = base + 8'(pop);

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      kept[slot] = (arrive && fill == FILL_BITS'(slot)) ? rd_word : entry[slot];
      moved[slot] = (arrive && fill == FILL_BITS'(slot + 1)) ? rd_word : shifted[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= pop ? moved : kept;
    end
  end

  // Track addresses and occupancy
  // A flush drops the reads in flight. Their words still arrive but are not written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      flight <= '0;
      next_read <= '0;
      base <= '0;
      remaining <= '0;
    end else if (launch || flush) begin
      fill <= '0;
      flight <= '0;
      next_read <= launch ? 8'd0 : flush_index;
      base <= launch ? 8'd0 : flush_index;
      remaining <= count - (launch ? 8'd0 : flush_index);
    end else begin
      fill <= fill - FILL_BITS'(pop) + FILL_BITS'(arrive);
      flight <= {flight[1:0], rd_en};
      next_read <= next_read + 8'(rd_en);
      base <= base_next;
      remaining <= count - base_next;
    end
  end

  // Flag held and existing slots
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      loaded[slot] = fill > FILL_BITS'(slot);
      present[slot] = remaining > 8'(slot);
    end
  end

endmodule
