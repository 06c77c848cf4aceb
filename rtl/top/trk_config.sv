// Configuration registers

module trk_config (
  input  logic        clk,
  input  logic        rst_n,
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

  assign known = (address >= ADDRESS_SLICE_LENGTH) && (address <= ADDRESS_CHI_SQUARE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_length <= 9'd128;
      overlap <= 6'd4;
      time_window <= 4'd2;
      col_window <= 8'd16;
      row_window <= 8'd16;
      s2_fraction <= 8'd128;
      s2_residual <= 8'd3;
      weight_a <= '0;
      weight_b <= '0;
      weight_r <= '0;
      chi_cut <= 14'd16383;
      chi_shift <= 4'd0;
      bin_shift <= 4'd10;
    end else if (write) begin
      case (address)
        ADDRESS_SLICE_LENGTH: begin
          slice_length <= value[8:0];
        end
        ADDRESS_OVERLAP: begin
          overlap <= value[5:0];
        end
        ADDRESS_PAIR_WINDOW: begin
          time_window <= value[3:0];
          col_window <= value[15:8];
          row_window <= value[23:16];
        end
        ADDRESS_STATION2: begin
          s2_fraction <= value[7:0];
          s2_residual <= value[15:8];
        end
        ADDRESS_WEIGHT_A12: begin
          weight_a[23:0] <= value;
        end
        ADDRESS_WEIGHT_A3: begin
          weight_a[35:24] <= value[11:0];
        end
        ADDRESS_WEIGHT_B12: begin
          weight_b[23:0] <= value;
        end
        ADDRESS_WEIGHT_B3: begin
          weight_b[35:24] <= value[11:0];
        end
        ADDRESS_WEIGHT_R12: begin
          weight_r[23:0] <= value;
        end
        ADDRESS_WEIGHT_R3: begin
          weight_r[35:24] <= value[11:0];
        end
        ADDRESS_CHI_SQUARE: begin
          chi_cut <= value[13:0];
          chi_shift <= value[19:16];
          bin_shift <= value[23:20];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
