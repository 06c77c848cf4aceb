// Single-port 256x64 memory

module trk_sram_1p_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic [63:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wr_data
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic        write;
  logic        read_issued;
  logic        request_clk;
  logic        write_clk;
  logic        read_clk;
  logic [7:0]  addr_q;
  logic [63:0] data_q;
  logic [63:0] mask_q;
  logic [63:0] macro_data;

  // Register the request
  // These flops carry no reset. They follow their inputs at every clocked edge, and the inputs
  // are idle while the core is in reset.
  assign write = en & wr;

  always_ff @(posedge clk) begin
    enable_q <= en;
    write_q <= write;
    read_q <= en & ~wr;
    read_issued <= read_q | bist_rd_en;
  end

  // Clock the address with each request, the data and mask with each write
  trk_clock_gate u_request_gate (
    .clk(clk),
    .enable(en),
    .test_mode(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr_q <= addr;
  end

  trk_clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    data_q <= wr_data;
    mask_q <= wr_mask;
  end

  // Capture the read word
  // The macro holds its output from one read to the next, so the flop takes it in the cycle after
  // each read, from either port, and nothing stands between the macro and the flop.
  trk_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issued),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= macro_data;
  end

  // Read or write through the bit mask
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(write_q),
    .A_REN(read_q),
    .A_ADDR(addr_q),
    .A_DIN(data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(mask_q),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_wr_en | bist_rd_en),
    .A_BIST_WEN(bist_wr_en),
    .A_BIST_REN(bist_rd_en),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wr_data),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
