// Memory BIST collar

module trk_bist_collar #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_en,
  input  logic [1:0]           bist_op,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic                 mem_bist_en,
  output logic                 mem_bist_wr_en,
  output logic                 mem_bist_rd_en,
  output logic [ADDR_BITS-1:0] mem_bist_addr,
  output logic [DATA_BITS-1:0] mem_bist_wr_data,
  input  logic [DATA_BITS-1:0] mem_rd_data,
  output logic                 fail
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  logic       in_range;
  logic       background;
  logic [1:0] compare_pending;
  logic [1:0] expected;
  logic       mismatch;

  // Skip addresses beyond the macro
  if (ADDR_BITS < 9) begin : g_range
    assign in_range = (bist_addr[8:ADDR_BITS] == '0);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // Drive the macro's BIST port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en <= 1'b0;
      mem_bist_wr_en <= 1'b0;
      mem_bist_rd_en <= 1'b0;
      mem_bist_addr <= '0;
      background <= 1'b0;
    end else begin
      mem_bist_en <= bist_en;
      mem_bist_wr_en <= bist_en & in_range & (bist_op == OP_WRITE);
      mem_bist_rd_en <= bist_en & in_range & (bist_op == OP_READ);
      mem_bist_addr <= bist_addr[ADDR_BITS-1:0];
      background <= bist_data;
    end
  end

  assign mem_bist_wr_data = {DATA_BITS{background}};

  // Follow each read to the wrapper's output flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= '0;
      expected <= '0;
    end else begin
      compare_pending <= {compare_pending[0], mem_bist_rd_en};
      expected <= {expected[0], background};
    end
  end

  // Compare with the background and hold a failure
  assign mismatch = (mem_rd_data != {DATA_BITS{expected[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (compare_pending[1] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
