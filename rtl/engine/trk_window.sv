// Hit window

module trk_window #(
  parameter int DEPTH = 8,
  parameter int DROP = 1,
  parameter int HIT_BITS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   launch,
  input  logic                   active,
  input  logic [HIT_BITS:0]      count,
  input  logic [DROP-1:0]        drop,
  input  logic                   flush,
  input  logic [HIT_BITS:0]      flush_index,
  output logic                   rd_en,
  output logic [HIT_BITS-1:0]    rd_index,
  input  logic [23:0]            rd_word,
  output logic [DEPTH-1:0][23:0] entry,
  output logic [DEPTH-1:0]       loaded,
  output logic [DEPTH-1:0]       present,
  output logic [HIT_BITS:0]      base
);

  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = HIT_BITS + 1;

  logic [FILL_BITS-1:0]   fill;
  logic [2:0]             flight;
  logic [HIT_BITS:0]      next_read;
  logic [HIT_BITS:0]      remaining;
  logic [FILL_BITS-1:0]   claimed;
  logic                   arrive;
  logic [DROP:0]          shift;
  logic [FILL_BITS-1:0]   fill_next;
  logic [HIT_BITS:0]      base_next;
  logic [HIT_BITS:0]      remaining_next;
  logic [DEPTH-1:0]       land;
  logic [DEPTH-1:0][23:0] moved;
  logic                   window_clk;

  // Count words held and in flight
  // Credits come from registers only, so a dropped word frees its slot for reading one cycle
  // later.
  always_comb begin
    claimed = fill;
    for (int stage = 0; stage < 3; stage++) begin
      claimed = claimed + FILL_BITS'(flight[stage]);
    end
  end

  // Request the next word
  assign rd_en = active && (next_read < count) && (claimed < FILL_BITS'(DEPTH));
  assign rd_index = next_read[HIT_BITS-1:0];
  assign arrive = flight[2];

  // Decode the number of dropped words
  // The oldest words leave, so the drop flags form a prefix. A flush or a launch never comes
  // with a drop, and it empties the window by keeping no word in place.
  always_comb begin
    for (int moves = 0; moves <= DROP; moves++) begin
      shift[moves] = (moves == 0 || drop[moves - 1]) && (moves == DROP || !drop[moves]);
    end
    shift[0] = shift[0] && !launch && !flush;
  end

  // Move the held words down and place the arriving one behind them
  // Slots beyond the held words are kept at zero, so the moved words and the arriving one
  // combine in one OR.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      land[slot] = 1'b0;
      moved[slot] = '0;
      for (int moves = 0; moves <= DROP; moves++) begin
        if (slot + moves < DEPTH) begin
          land[slot] = land[slot] || (arrive && shift[moves] && fill == FILL_BITS'(slot + moves));
          moved[slot] = moved[slot] | (shift[moves] ? entry[slot + moves] : 24'd0);
        end
      end
      moved[slot] = moved[slot] | (land[slot] ? rd_word : 24'd0);
    end
  end

  // Clock the words and counters only while the window can change
  // Drops and flushes come only while the station is active, and a word arrives at most three
  // cycles after its read, so outside these cycles every register below holds its value.
  trk_clock_gate u_window_gate (
    .clk(clk),
    .enable(active | launch | (flight != '0)),
    .test_mode(test_mode),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= moved;
    end
  end

  // Advance the counters past the dropped words
  // Each sum comes from registers, so the late drop flags only select one.
  always_comb begin
    fill_next = '0;
    base_next = '0;
    remaining_next = '0;
    for (int moves = 0; moves <= DROP; moves++) begin
      if (shift[moves]) begin
        fill_next = fill_next | (fill + FILL_BITS'(arrive) - FILL_BITS'(moves));
        base_next = base_next | (base + INDEX_BITS'(moves));
        remaining_next = remaining_next | (remaining - INDEX_BITS'(moves));
      end
    end
  end

  // Track addresses and occupancy
  // A flush drops the reads in flight. Their words still arrive but are not written.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      flight <= '0;
      next_read <= '0;
      base <= '0;
      remaining <= '0;
    end else if (launch || flush) begin
      fill <= '0;
      flight <= '0;
      next_read <= launch ? '0 : flush_index;
      base <= launch ? '0 : flush_index;
      remaining <= count - (launch ? '0 : flush_index);
    end else begin
      fill <= fill_next;
      flight <= {flight[1:0], rd_en};
      next_read <= next_read + INDEX_BITS'(rd_en);
      base <= base_next;
      remaining <= remaining_next;
    end
  end

  // Flag held and existing slots
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      loaded[slot] = fill > FILL_BITS'(slot);
      present[slot] = remaining > INDEX_BITS'(slot);
    end
  end

endmodule
