// Candidate drain

module trk_generator_drain #(
  parameter int HIT_BITS = 7,
  parameter int C_SLOTS = 4,
  parameter int B_SLOTS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       active,
  input  logic                       clear,
  output logic                       match_ready,
  input  logic [C_SLOTS*B_SLOTS-1:0] match,
  input  logic [7:0]                 a_x,
  input  logic [7:0]                 a_y,
  input  logic [HIT_BITS-1:0]        a_index,
  input  logic [C_SLOTS-1:0][7:0]    c_x,
  input  logic [C_SLOTS-1:0][7:0]    c_y,
  input  logic [HIT_BITS-1:0]        c_base,
  input  logic [B_SLOTS-1:0][7:0]    b_x,
  input  logic [B_SLOTS-1:0][7:0]    b_y,
  input  logic [HIT_BITS-1:0]        b_base,
  output logic                       cand_valid,
  input  logic                       cand_ready,
  output logic [3*HIT_BITS-1:0]      cand_index,
  output logic [7:0]                 cand_x1,
  output logic [7:0]                 cand_y1,
  output logic [7:0]                 cand_x2,
  output logic [7:0]                 cand_y2,
  output logic [7:0]                 cand_x3,
  output logic [7:0]                 cand_y3,
  output logic                       idle
);

  localparam int MATCHES = C_SLOTS * B_SLOTS;
  localparam int LEVELS = $clog2(MATCHES);
  localparam int B_BITS = $clog2(B_SLOTS);
  localparam int WORD_BITS = 3 * HIT_BITS + 48;

  // Held matches of one station 1 hit
  logic [MATCHES-1:0]      held;
  logic [7:0]              held_a_x;
  logic [7:0]              held_a_y;
  logic [HIT_BITS-1:0]     held_a_index;
  logic [C_SLOTS-1:0][7:0] held_c_x;
  logic [C_SLOTS-1:0][7:0] held_c_y;
  logic [HIT_BITS-1:0]     held_c_base;
  logic [B_SLOTS-1:0][7:0] held_b_x;
  logic [B_SLOTS-1:0][7:0] held_b_y;
  logic [HIT_BITS-1:0]     held_b_base;

  // Output buffer of two candidates
  logic [1:0]                stored;
  logic [1:0][WORD_BITS-1:0] slot;

  logic                     emit;
  logic [LEVELS-1:0]        first;
  logic [MATCHES-1:0]       rest;
  logic                     several;
  logic [LEVELS-B_BITS-1:0] c_pick;
  logic [B_BITS-1:0]        b_pick;
  logic [WORD_BITS-1:0]     fresh;
  logic                     take;
  logic                     held_clk;
  logic                     slot_clk;

  // Find the next match in station 3, then station 2 order
  // A binary search keeps the depth at one step per index bit. The top bit of each part is never
  // needed, because some bit is set whenever a match is held. Steps above the last five narrow
  // the search to 32 matches first.
  always_comb begin
    logic [MATCHES-1:0] upper;
    logic [30:0] lower;
    logic [14:0] half;
    logic [6:0]  quarter;
    logic [2:0]  eighth;
    logic        sixteenth;

    upper = held;
    for (int level = LEVELS - 1; level >= 5; level--) begin
      first[level] = ((upper << (MATCHES - (1 << level))) == '0);
      if (first[level]) begin
        upper = upper >> (1 << level);
      end
    end
    lower = upper[30:0];

    first[4] = (lower[15:0] == '0);
    half = first[4] ? lower[30:16] : lower[14:0];
    first[3] = (half[7:0] == '0);
    quarter = first[3] ? half[14:8] : half[6:0];
    first[2] = (quarter[3:0] == '0);
    eighth = first[2] ? quarter[6:4] : quarter[2:0];
    first[1] = (eighth[1:0] == '0);
    sixteenth = first[1] ? eighth[2] : eighth[0];
    first[0] = !sixteenth;
  end

  // Tell whether more than one match is held
  always_comb begin
    logic [MATCHES-1:0] any;
    logic [MATCHES-1:0] many;
    logic [MATCHES-1:0] next_any;
    logic [MATCHES-1:0] next_many;

    any = held;
    many = '0;
    for (int width = MATCHES / 2; width >= 1; width = width / 2) begin
      next_any = '0;
      next_many = '0;
      for (int pair = 0; pair < width; pair++) begin
        next_any[pair] = any[2 * pair] || any[2 * pair + 1];
        next_many[pair] = many[2 * pair] || many[2 * pair + 1] || (any[2 * pair] && any[2 * pair + 1]);
      end
      any = next_any;
      many = next_many;
    end
    several = many[0];
  end

  // Emit while the buffer has room
  // Room comes from the buffer's registers only, so the fit's ready never reaches the search.
  assign emit = (held != '0) && (stored != 2'd2);
  assign c_pick = first[LEVELS-1:B_BITS];
  assign b_pick = first[B_BITS-1:0];

  always_comb begin
    rest = held;
    if (emit) begin
      rest[first] = 1'b0;
    end
  end

  assign match_ready = (held == '0) || (emit && !several);

  // Load the next station 1 hit once the last match leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (clear) begin
      held <= '0;
    end else if (match_ready) begin
      held <= match;
    end else begin
      held <= rest;
    end
  end

  trk_clock_gate u_held_gate (
    .clk(clk),
    .enable(match_ready & active),
    .test_mode(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_a_x <= '0;
      held_a_y <= '0;
      held_a_index <= '0;
      held_c_x <= '0;
      held_c_y <= '0;
      held_c_base <= '0;
      held_b_x <= '0;
      held_b_y <= '0;
      held_b_base <= '0;
    end else begin
      held_a_x <= a_x;
      held_a_y <= a_y;
      held_a_index <= a_index;
      held_c_x <= c_x;
      held_c_y <= c_y;
      held_c_base <= c_base;
      held_b_x <= b_x;
      held_b_y <= b_y;
      held_b_base <= b_base;
    end
  end

  // Build the candidate word
  assign fresh = {
    held_c_base + HIT_BITS'(c_pick),
    held_b_base + HIT_BITS'(b_pick),
    held_a_index,
    held_a_x,
    held_a_y,
    held_b_x[b_pick],
    held_b_y[b_pick],
    held_c_x[c_pick],
    held_c_y[c_pick]
  };

  // Shift the buffer towards its head
  assign take = cand_valid && cand_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (clear) begin
      stored <= '0;
    end else begin
      stored <= stored - 2'(take) + 2'(emit);
    end
  end

  // Clock the buffer only when a candidate enters or leaves
  trk_clock_gate u_slot_gate (
    .clk(clk),
    .enable((take | emit) & ~clear),
    .test_mode(test_mode),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      if (take) begin
        slot[0] <= (emit && stored == 2'd1) ? fresh : slot[1];
      end else if (emit && stored == 2'd0) begin
        slot[0] <= fresh;
      end
      if (emit && (stored - 2'(take)) == 2'd1) begin
        slot[1] <= fresh;
      end
    end
  end

  assign cand_valid = (stored != 2'd0);
  assign cand_index = slot[0][WORD_BITS-1:48];
  assign cand_x1 = slot[0][47:40];
  assign cand_y1 = slot[0][39:32];
  assign cand_x2 = slot[0][31:24];
  assign cand_y2 = slot[0][23:16];
  assign cand_x3 = slot[0][15:8];
  assign cand_y3 = slot[0][7:0];
  assign idle = (held == '0) && (stored == 2'd0);

endmodule
