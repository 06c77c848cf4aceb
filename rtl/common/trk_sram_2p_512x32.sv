// Two-port 512x32 memory

module trk_sram_2p_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic        bist_rd_en,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wr_data
);

  logic        write_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        read_q;
  logic [8:0]  read_addr_q;
  logic [31:0] macro_data;
  logic        macro_read_q;
  logic        write_clk;
  logic        capture_clk;
  logic [31:0] unused_port_a_data;

  // Register the requests
  // These flops carry no reset. They follow their inputs at every edge, and the inputs are idle
  // while the core is in reset.
  always_ff @(posedge clk) begin
    write_q <= wr_en;
    read_q <= rd_en;
    read_addr_q <= rd_addr;
    macro_read_q <= read_q | bist_rd_en;
  end

  // Clock the write address and data only with a write
  trk_clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_en),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= wr_addr;
    write_data_q <= wr_data;
  end

  // Capture the read word
  // The macro holds its output from one read to the next, so the flop takes it in the cycle after
  // each read, functional or BIST, and nothing stands between the macro and the flop.
  trk_clock_gate u_capture_gate (
    .clk(clk),
    .enable(macro_read_q),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_data;
  end

  // Write on port A, read on port B
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_q),
    .A_WEN(write_q),
    .A_REN(1'b0),
    .A_ADDR(write_addr_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(unused_port_a_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_wr_en),
    .A_BIST_WEN(bist_wr_en),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wr_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(read_q),
    .B_WEN(1'b0),
    .B_REN(read_q),
    .B_ADDR(read_addr_q),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(macro_data),
    .B_BM('0),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_rd_en),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_rd_en),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

endmodule
