// Used-hit resolver

module trk_resolver #(
  parameter int CREDITS = 8,
  parameter int HIT_BITS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        cand_valid,
  input  logic [3*HIT_BITS-1:0] cand_index,
  output logic        cand_pop,
  input  logic        credit_return,
  output logic        busy,
  output logic        accept_valid,
  output logic [3*HIT_BITS-1:0] accept_index
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int HITS = 1 << HIT_BITS;
  localparam int GROUPS = HITS / 8;

  logic [HITS-1:0]        used [3];
  logic                   current_clk;
  logic                   accept_clk;
  logic                   used_clk;
  logic                   current_valid;
  logic [3*HIT_BITS-1:0]  current_index;
  logic [GROUPS-1:0]      current_high [3];
  logic [7:0]             current_low [3];
  logic [CREDIT_BITS-1:0] credits;
  logic                   decide;
  logic [2:0]             hit_used;
  logic                   accept;
  logic [GROUPS-1:0]      accept_high [3];

  // Take the next candidate with its index decoded
  // The index is held one-hot, as 8 lines within a group and one line per group of 8 flags, so
  // that the flag loop below has no decoder in it: it runs from the flags through an AND-OR read
  // to the accept and back.
  assign decide = current_valid & (credits != '0);
  assign cand_pop = cand_valid & (~current_valid | decide);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (cand_pop) begin
      current_valid <= 1'b1;
    end else if (decide) begin
      current_valid <= 1'b0;
    end
  end

  trk_clock_gate u_current_gate (
    .clk(clk),
    .enable(cand_pop),
    .test_mode(test_mode),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_index <= '0;
      for (int station = 0; station < 3; station++) begin
        current_high[station] <= '0;
        current_low[station] <= '0;
      end
    end else begin
      current_index <= cand_index;
      for (int station = 0; station < 3; station++) begin
        current_high[station] <= GROUPS'(1) << cand_index[HIT_BITS*station+3 +: HIT_BITS-3];
        current_low[station] <= 8'd1 << cand_index[HIT_BITS*station +: 3];
      end
    end
  end

  // Test the three flags
  always_comb begin
    for (int station = 0; station < 3; station++) begin
      hit_used[station] = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        hit_used[station] |= current_high[station][group] & |(used[station][8*group +: 8] & current_low[station]);
      end
    end
  end

  assign accept = decide & ~|hit_used;

  // Set the flags of an accepted candidate
  always_comb begin
    for (int station = 0; station < 3; station++) begin
      accept_high[station] = current_high[station] & {GROUPS{accept}};
    end
  end

  // Clock the flags only in a cycle that decides or clears
  trk_clock_gate u_used_gate (
    .clk(clk),
    .enable(decide | clear),
    .test_mode(test_mode),
    .gated_clk(used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int station = 0; station < 3; station++) begin
        used[station] <= '0;
      end
    end else if (clear) begin
      for (int station = 0; station < 3; station++) begin
        used[station] <= '0;
      end
    end else begin
      for (int station = 0; station < 3; station++) begin
        for (int group = 0; group < GROUPS; group++) begin
          used[station][8*group +: 8] <= used[station][8*group +: 8] | ({8{accept_high[station][group]}} & current_low[station]);
        end
      end
    end
  end

  // Count free output entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(accept) + CREDIT_BITS'(credit_return);
    end
  end

  // Hand accepted candidates on
  trk_clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept),
    .test_mode(test_mode),
    .gated_clk(accept_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= accept;
    end
  end

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_index <= '0;
    end else begin
      accept_index <= current_index;
    end
  end

  assign busy = current_valid;

endmodule
