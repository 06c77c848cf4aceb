// Candidate match stages

module trk_generator_match #(
  parameter int HIT_BITS = 7,
  parameter int C_SLOTS = 4,
  parameter int B_SLOTS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       active,
  input  logic                       clear,
  input  logic [7:0]                 fraction,
  input  logic [7:0]                 residual,
  input  logic                       issue,
  output logic                       issue_ready,
  input  logic [7:0]                 a_x,
  input  logic [7:0]                 a_y,
  input  logic [HIT_BITS-1:0]        a_index,
  input  logic [C_SLOTS-1:0][7:0]    c_x,
  input  logic [C_SLOTS-1:0][7:0]    c_y,
  input  logic [HIT_BITS-1:0]        c_base,
  input  logic [C_SLOTS-1:0]         c_mask,
  input  logic [B_SLOTS-1:0][7:0]    b_x,
  input  logic [B_SLOTS-1:0][7:0]    b_y,
  input  logic [HIT_BITS-1:0]        b_base,
  input  logic [B_SLOTS-1:0]         b_mask,
  input  logic                       match_ready,
  output logic [C_SLOTS*B_SLOTS-1:0] match,
  output logic [7:0]                 match_a_x,
  output logic [7:0]                 match_a_y,
  output logic [HIT_BITS-1:0]        match_a_index,
  output logic [C_SLOTS-1:0][7:0]    match_c_x,
  output logic [C_SLOTS-1:0][7:0]    match_c_y,
  output logic [HIT_BITS-1:0]        match_c_base,
  output logic [B_SLOTS-1:0][7:0]    match_b_x,
  output logic [B_SLOTS-1:0][7:0]    match_b_y,
  output logic [HIT_BITS-1:0]        match_b_base,
  output logic                       busy
);

  // Pair stage
  logic                    pair_valid;
  logic [7:0]              pair_a_x;
  logic [7:0]              pair_a_y;
  logic [HIT_BITS-1:0]     pair_a_index;
  logic [C_SLOTS-1:0][7:0] pair_c_x;
  logic [C_SLOTS-1:0][7:0] pair_c_y;
  logic [HIT_BITS-1:0]     pair_c_base;
  logic [C_SLOTS-1:0]      pair_c_mask;
  logic [C_SLOTS-1:0][8:0] pair_dx;
  logic [C_SLOTS-1:0][8:0] pair_dy;
  logic [9:0]              pair_x_low;
  logic [9:0]              pair_x_high;
  logic [9:0]              pair_y_low;
  logic [9:0]              pair_y_high;
  logic [B_SLOTS-1:0][7:0] pair_b_x;
  logic [B_SLOTS-1:0][7:0] pair_b_y;
  logic [HIT_BITS-1:0]     pair_b_base;
  logic [B_SLOTS-1:0]      pair_b_mask;

  // Prediction stage
  logic                    box_valid;
  logic [C_SLOTS-1:0]      box_c_mask;
  logic [B_SLOTS-1:0]      box_b_mask;
  logic [C_SLOTS-1:0][7:0] box_x_low;
  logic [C_SLOTS-1:0][7:0] box_x_high;
  logic [C_SLOTS-1:0][7:0] box_y_low;
  logic [C_SLOTS-1:0][7:0] box_y_high;

  logic                    pair_advance;
  logic                    box_advance;
  logic                    pair_clk;
  logic                    box_clk;
  logic [C_SLOTS-1:0][7:0] x_low;
  logic [C_SLOTS-1:0][7:0] x_high;
  logic [C_SLOTS-1:0][7:0] y_low;
  logic [C_SLOTS-1:0][7:0] y_high;

  // Move the stages when the next one takes
  assign box_advance = !box_valid || match_ready;
  assign pair_advance = !pair_valid || box_advance;
  assign issue_ready = pair_advance;
  assign busy = pair_valid || box_valid;

  // Capture the pair and its differences
  // The data registers load whenever the stage moves while the generator is active, so only the
  // valid flag waits for the issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
    end else if (pair_advance) begin
      pair_valid <= issue;
    end
  end

  trk_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_advance & active),
    .test_mode(test_mode),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a_x <= '0;
      pair_a_y <= '0;
      pair_a_index <= '0;
      pair_c_x <= '0;
      pair_c_y <= '0;
      pair_c_base <= '0;
      pair_c_mask <= '0;
      pair_dx <= '0;
      pair_dy <= '0;
      pair_x_low <= '0;
      pair_x_high <= '0;
      pair_y_low <= '0;
      pair_y_high <= '0;
      pair_b_x <= '0;
      pair_b_y <= '0;
      pair_b_base <= '0;
      pair_b_mask <= '0;
    end else begin
      pair_a_x <= a_x;
      pair_a_y <= a_y;
      pair_a_index <= a_index;
      pair_c_x <= c_x;
      pair_c_y <= c_y;
      pair_c_base <= c_base;
      pair_c_mask <= c_mask;
      for (int c = 0; c < C_SLOTS; c++) begin
        pair_dx[c] <= {1'b0, c_x[c]} - {1'b0, a_x};
        pair_dy[c] <= {1'b0, c_y[c]} - {1'b0, a_y};
      end
      pair_x_low <= {2'b00, a_x} - {2'b00, residual};
      pair_x_high <= {2'b00, a_x} + {2'b00, residual};
      pair_y_low <= {2'b00, a_y} - {2'b00, residual};
      pair_y_high <= {2'b00, a_y} + {2'b00, residual};
      pair_b_x <= b_x;
      pair_b_y <= b_y;
      pair_b_base <= b_base;
      pair_b_mask <= b_mask;
    end
  end

  // Predict the station 2 box of each pair
  // The residual window is added to the station 1 hit at the issue, so one sum follows the
  // product. The prediction lies between the two hits, so only the box edges need clamping.
  always_comb begin
    for (int c = 0; c < C_SLOTS; c++) begin
      logic signed [17:0] x_product;
      logic signed [17:0] y_product;
      logic signed [10:0] x_lower;
      logic signed [10:0] x_upper;
      logic signed [10:0] y_lower;
      logic signed [10:0] y_upper;

      x_product = $signed(pair_dx[c]) * $signed({1'b0, fraction});
      y_product = $signed(pair_dy[c]) * $signed({1'b0, fraction});
      x_lower = $signed({pair_x_low[9], pair_x_low}) + 11'(x_product >>> 8);
      x_upper = $signed({1'b0, pair_x_high}) + 11'(x_product >>> 8);
      y_lower = $signed({pair_y_low[9], pair_y_low}) + 11'(y_product >>> 8);
      y_upper = $signed({1'b0, pair_y_high}) + 11'(y_product >>> 8);
      x_low[c] = x_lower < 0 ? 8'd0 : x_lower[7:0];
      x_high[c] = x_upper > 255 ? 8'd255 : x_upper[7:0];
      y_low[c] = y_lower < 0 ? 8'd0 : y_lower[7:0];
      y_high[c] = y_upper > 255 ? 8'd255 : y_upper[7:0];
    end
  end

  // Hold the boxes with the hits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_valid <= 1'b0;
    end else if (clear) begin
      box_valid <= 1'b0;
    end else if (box_advance) begin
      box_valid <= pair_valid;
    end
  end

  trk_clock_gate u_box_gate (
    .clk(clk),
    .enable(box_advance & active),
    .test_mode(test_mode),
    .gated_clk(box_clk)
  );

  always_ff @(posedge box_clk or negedge rst_n) begin
    if (!rst_n) begin
      box_c_mask <= '0;
      box_b_mask <= '0;
      box_x_low <= '0;
      box_x_high <= '0;
      box_y_low <= '0;
      box_y_high <= '0;
      match_a_x <= '0;
      match_a_y <= '0;
      match_a_index <= '0;
      match_c_x <= '0;
      match_c_y <= '0;
      match_c_base <= '0;
      match_b_x <= '0;
      match_b_y <= '0;
      match_b_base <= '0;
    end else begin
      box_c_mask <= pair_c_mask;
      box_b_mask <= pair_b_mask;
      box_x_low <= x_low;
      box_x_high <= x_high;
      box_y_low <= y_low;
      box_y_high <= y_high;
      match_a_x <= pair_a_x;
      match_a_y <= pair_a_y;
      match_a_index <= pair_a_index;
      match_c_x <= pair_c_x;
      match_c_y <= pair_c_y;
      match_c_base <= pair_c_base;
      match_b_x <= pair_b_x;
      match_b_y <= pair_b_y;
      match_b_base <= pair_b_base;
    end
  end

  // Test every station 2 hit against every box
  always_comb begin
    for (int c = 0; c < C_SLOTS; c++) begin
      for (int b = 0; b < B_SLOTS; b++) begin
        match[c * B_SLOTS + b] = box_valid && box_c_mask[c] && box_b_mask[b]
          && match_b_x[b] >= box_x_low[c] && match_b_x[b] <= box_x_high[c]
          && match_b_y[b] >= box_y_low[c] && match_b_y[b] <= box_y_high[c];
      end
    end
  end

endmodule
