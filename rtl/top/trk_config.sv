// Configuration registers

module trk_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [23:0] value,
  output logic        known,
  output logic [8:0]  slice_length,
  output logic [5:0]  overlap,
  output logic [3:0]  time_window,
  output logic [7:0]  col_window,
  output logic [7:0]  row_window,
  output logic [7:0]  s2_fraction,
  output logic [7:0]  s2_residual,
  output logic [35:0] weight_a,
  output logic [35:0] weight_b,
  output logic [35:0] weight_r,
  output logic [13:0] chi_cut,
  output logic [3:0]  chi_shift,
  output logic [3:0]  bin_shift
);

  localparam logic [5:0] ADDRESS_SLICE_LENGTH = 6'h01;
  localparam logic [5:0] ADDRESS_OVERLAP = 6'h02;
  localparam logic [5:0] ADDRESS_PAIR_WINDOW = 6'h03;
  localparam logic [5:0] ADDRESS_STATION2 = 6'h04;
  localparam logic [5:0] ADDRESS_WEIGHT_A12 = 6'h05;
  localparam logic [5:0] ADDRESS_WEIGHT_A3 = 6'h06;
  localparam logic [5:0] ADDRESS_WEIGHT_B12 = 6'h07;
  localparam logic [5:0] ADDRESS_WEIGHT_B3 = 6'h08;
  localparam logic [5:0] ADDRESS_WEIGHT_R12 = 6'h09;
  localparam logic [5:0] ADDRESS_WEIGHT_R3 = 6'h0A;
  localparam logic [5:0] ADDRESS_CHI_SQUARE = 6'h0B;

  logic slice_length_clk;
  logic pair_window_clk;
  logic station2_clk;
  logic weight_a12_clk;
  logic weight_a3_clk;
  logic weight_b12_clk;
  logic weight_b3_clk;
  logic weight_r12_clk;
  logic weight_r3_clk;
  logic chi_square_clk;

  assign known = (address >= ADDRESS_SLICE_LENGTH) && (address <= ADDRESS_CHI_SQUARE);

  // Clock each register only when it is written
  // The overlap's six flops are not worth a gate, so they keep their enable.
  trk_clock_gate u_slice_length_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_SLICE_LENGTH),
    .test_mode(test_mode),
    .gated_clk(slice_length_clk)
  );

  always_ff @(posedge slice_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_length <= 9'd128;
    end else begin
      slice_length <= value[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap <= 6'd4;
    end else if (write && address == ADDRESS_OVERLAP) begin
      overlap <= value[5:0];
    end
  end

  trk_clock_gate u_pair_window_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_PAIR_WINDOW),
    .test_mode(test_mode),
    .gated_clk(pair_window_clk)
  );

  always_ff @(posedge pair_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_window <= 4'd2;
      col_window <= 8'd16;
      row_window <= 8'd16;
    end else begin
      time_window <= value[3:0];
      col_window <= value[15:8];
      row_window <= value[23:16];
    end
  end

  trk_clock_gate u_station2_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_STATION2),
    .test_mode(test_mode),
    .gated_clk(station2_clk)
  );

  always_ff @(posedge station2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_fraction <= 8'd128;
      s2_residual <= 8'd3;
    end else begin
      s2_fraction <= value[7:0];
      s2_residual <= value[15:8];
    end
  end

  trk_clock_gate u_weight_a12_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_WEIGHT_A12),
    .test_mode(test_mode),
    .gated_clk(weight_a12_clk)
  );

  always_ff @(posedge weight_a12_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_a[23:0] <= '0;
    end else begin
      weight_a[23:0] <= value;
    end
  end

  trk_clock_gate u_weight_a3_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_WEIGHT_A3),
    .test_mode(test_mode),
    .gated_clk(weight_a3_clk)
  );

  always_ff @(posedge weight_a3_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_a[35:24] <= '0;
    end else begin
      weight_a[35:24] <= value[11:0];
    end
  end

  trk_clock_gate u_weight_b12_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_WEIGHT_B12),
    .test_mode(test_mode),
    .gated_clk(weight_b12_clk)
  );

  always_ff @(posedge weight_b12_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_b[23:0] <= '0;
    end else begin
      weight_b[23:0] <= value;
    end
  end

  trk_clock_gate u_weight_b3_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_WEIGHT_B3),
    .test_mode(test_mode),
    .gated_clk(weight_b3_clk)
  );

  always_ff @(posedge weight_b3_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_b[35:24] <= '0;
    end else begin
      weight_b[35:24] <= value[11:0];
    end
  end

  trk_clock_gate u_weight_r12_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_WEIGHT_R12),
    .test_mode(test_mode),
    .gated_clk(weight_r12_clk)
  );

  always_ff @(posedge weight_r12_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_r[23:0] <= '0;
    end else begin
      weight_r[23:0] <= value;
    end
  end

  trk_clock_gate u_weight_r3_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_WEIGHT_R3),
    .test_mode(test_mode),
    .gated_clk(weight_r3_clk)
  );

  always_ff @(posedge weight_r3_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_r[35:24] <= '0;
    end else begin
      weight_r[35:24] <= value[11:0];
    end
  end

  trk_clock_gate u_chi_square_gate (
    .clk(clk),
    .enable(write && address == ADDRESS_CHI_SQUARE),
    .test_mode(test_mode),
    .gated_clk(chi_square_clk)
  );

  always_ff @(posedge chi_square_clk or negedge rst_n) begin
    if (!rst_n) begin
      chi_cut <= 14'd16383;
      chi_shift <= 4'd0;
      bin_shift <= 4'd10;
    end else begin
      chi_cut <= value[13:0];
      chi_shift <= value[19:16];
      bin_shift <= value[23:20];
    end
  end

endmodule
