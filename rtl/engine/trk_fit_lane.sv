// Fit lane

module trk_fit_lane #(
  parameter int HIT_BITS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  output logic        free,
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
  output logic        result_valid,
  output logic [3*HIT_BITS:0] result_tag,
  output logic [19:0] result_square_x,
  output logic [19:0] result_square_y,
  output logic [9:0]  result_ax,
  output logic [9:0]  result_bx,
  output logic [9:0]  result_ay,
  output logic [9:0]  result_by
);

  // Stage flags, one per cycle after the candidate is taken
  logic [5:1]              stage;

  logic [3*HIT_BITS:0]     tag;
  logic [2:0][7:0]         u_x;
  logic [2:0][7:0]         u_y;
  logic [2:0][11:0]        weight;
  logic signed [21:0]      weighted_x;
  logic signed [21:0]      weighted_y;
  logic signed [21:0]      sum_x;
  logic signed [21:0]      sum_y;
  logic signed [10:0]      residual_x;
  logic signed [10:0]      residual_y;
  logic signed [10:0]      residual;
  logic signed [19:0]      residual_wide;
  logic [19:0]             square;

  // Take one candidate every 3 cycles
  assign free = !stage[1] && !stage[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:1], accept};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      u_x <= '0;
      u_y <= '0;
    end else if (accept) begin
      tag <= in_tag;
      u_x <= {in_x3, in_x2, in_x1};
      u_y <= {in_y3, in_y2, in_y1};
    end
  end

  // Weigh the hits by the residual, intercept and slope weights in turn
  // The residuals come first, so that their squares are ready with the line.
  always_comb begin
    weight = weight_b;
    if (stage[1]) begin
      weight = weight_r;
    end else if (stage[2]) begin
      weight = weight_a;
    end
  end

  always_comb begin
    weighted_x = '0;
    weighted_y = '0;
    for (int station = 0; station < 3; station++) begin
      weighted_x = weighted_x + $signed({1'b0, u_x[station]}) * $signed(weight[station]);
      weighted_y = weighted_y + $signed({1'b0, u_y[station]}) * $signed(weight[station]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_x <= '0;
      sum_y <= '0;
    end else if (stage[1] || stage[2] || stage[3]) begin
      sum_x <= weighted_x;
      sum_y <= weighted_y;
    end
  end

  // Scale and saturate the residuals, then the intercepts, then the slopes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_x <= '0;
      residual_y <= '0;
      result_ax <= '0;
      result_ay <= '0;
      result_bx <= '0;
      result_by <= '0;
    end else begin
      if (stage[2]) begin
        residual_x <= saturate_residual(sum_x);
        residual_y <= saturate_residual(sum_y);
      end
      if (stage[3]) begin
        result_ax <= saturate_line(sum_x);
        result_ay <= saturate_line(sum_y);
      end
      if (stage[4]) begin
        result_bx <= saturate_line(sum_x);
        result_by <= saturate_line(sum_y);
      end
    end
  end

  // Square the x residual, then the y residual
  assign residual = stage[3] ? residual_x : residual_y;
  assign residual_wide = 20'(residual);
  assign square = residual_wide * residual_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_square_x <= '0;
      result_square_y <= '0;
      result_tag <= '0;
    end else begin
      if (stage[3]) begin
        result_square_x <= square;
        result_tag <= tag;
      end
      if (stage[4]) begin
        result_square_y <= square;
      end
    end
  end

  assign result_valid = stage[5];

  function automatic logic signed [10:0] saturate_residual(input logic signed [21:0] sum);
    logic signed [17:0] scaled;

    scaled = 18'(sum >>> 4);
    if (scaled > 1023) begin
      return 11'sd1023;
    end else if (scaled < -1023) begin
      return -11'sd1023;
    end
    return 11'(scaled);
  endfunction

  function automatic logic signed [9:0] saturate_line(input logic signed [21:0] sum);
    logic signed [15:0] scaled;

    scaled = 16'(sum >>> 6);
    if (scaled > 511) begin
      return 10'sd511;
    end else if (scaled < -512) begin
      return -10'sd512;
    end
    return 10'(scaled);
  endfunction

endmodule
