// Fit lanes

module trk_fit #(
  parameter int LANES = 2,
  parameter int HIT_BITS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [3*HIT_BITS:0] in_tag,
  input  logic [7:0]  in_x1,
  input  logic [7:0]  in_y1,
  input  logic [7:0]  in_x2,
  input  logic [7:0]  in_y2,
  input  logic [7:0]  in_x3,
  input  logic [7:0]  in_y3,
  input  logic [35:0] weight_a,
  input  logic [35:0] weight_b,
  input  logic [35:0] weight_r,
  input  logic [3:0]  chi_shift,
  output logic        out_valid,
  output logic [3*HIT_BITS:0] out_tag,
  output logic [13:0] out_chi2,
  output logic [9:0]  out_ax,
  output logic [9:0]  out_bx,
  output logic [9:0]  out_ay,
  output logic [9:0]  out_by
);

  localparam int TURN_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [TURN_BITS-1:0]   turn;
  logic [LANES-1:0]       free;
  logic [LANES-1:0]       accept;
  logic [LANES-1:0]       done;
  logic [LANES-1:0][3*HIT_BITS:0] tag;
  logic [LANES-1:0][19:0] square_x;
  logic [LANES-1:0][19:0] square_y;
  logic [LANES-1:0][9:0]  ax;
  logic [LANES-1:0][9:0]  bx;
  logic [LANES-1:0][9:0]  ay;
  logic [LANES-1:0][9:0]  by;

  logic [3*HIT_BITS:0]    pick_tag;
  logic [19:0]            pick_square_x;
  logic [19:0]            pick_square_y;
  logic [9:0]             pick_ax;
  logic [9:0]             pick_bx;
  logic [9:0]             pick_ay;
  logic [9:0]             pick_by;
  logic [20:0]            total;
  logic [20:0]            scaled;

  // Deal candidates to the lanes in turn
  // Results then leave in the order the candidates came, at a fixed latency.
  assign in_ready = free[turn];

  always_comb begin
    accept = '0;
    accept[turn] = in_valid && in_ready;
  end

  // Keep no turn register for a single lane
  // A free turn bit could point past the last lane from a state that reset never gives.
  if (LANES > 1) begin : g_turn
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn <= '0;
      end else if (in_valid && in_ready) begin
        turn <= (turn == TURN_BITS'(LANES - 1)) ? '0 : turn + 1'b1;
      end
    end
  end else begin : g_single
    assign turn = '0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    trk_fit_lane #(
      .HIT_BITS(HIT_BITS)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .accept(accept[lane]),
      .free(free[lane]),
      .in_tag(in_tag),
      .in_x1(in_x1),
      .in_y1(in_y1),
      .in_x2(in_x2),
      .in_y2(in_y2),
      .in_x3(in_x3),
      .in_y3(in_y3),
      .weight_a(weight_a),
      .weight_b(weight_b),
      .weight_r(weight_r),
      .result_valid(done[lane]),
      .result_tag(tag[lane]),
      .result_square_x(square_x[lane]),
      .result_square_y(square_y[lane]),
      .result_ax(ax[lane]),
      .result_bx(bx[lane]),
      .result_ay(ay[lane]),
      .result_by(by[lane])
    );
  end

  // Pick the lane that finishes
  // At most one lane finishes in a cycle, because at most one candidate is taken in a cycle.
  always_comb begin
    pick_tag = '0;
    pick_square_x = '0;
    pick_square_y = '0;
    pick_ax = '0;
    pick_bx = '0;
    pick_ay = '0;
    pick_by = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (done[lane]) begin
        pick_tag = pick_tag | tag[lane];
        pick_square_x = pick_square_x | square_x[lane];
        pick_square_y = pick_square_y | square_y[lane];
        pick_ax = pick_ax | ax[lane];
        pick_bx = pick_bx | bx[lane];
        pick_ay = pick_ay | ay[lane];
        pick_by = pick_by | by[lane];
      end
    end
  end

  // Scale and limit the chi-square
  assign total = {1'b0, pick_square_x} + {1'b0, pick_square_y};
  assign scaled = total >> chi_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_chi2 <= '0;
      out_ax <= '0;
      out_bx <= '0;
      out_ay <= '0;
      out_by <= '0;
    end else begin
      out_valid <= (done != '0);
      out_tag <= pick_tag;
      out_chi2 <= (scaled > 21'd16383) ? 14'd16383 : scaled[13:0];
      out_ax <= pick_ax;
      out_bx <= pick_bx;
      out_ay <= pick_ay;
      out_by <= pick_by;
    end
  end

endmodule
