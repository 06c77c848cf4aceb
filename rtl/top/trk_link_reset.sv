// Link FIFO reset control

// The link reset also enters core_clk as data, through a synchronizer.
// verilator lint_off SYNCASYNCNET
module trk_link_reset (
  input  logic link_clk,
  input  logic link_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_rst_local_n,
  input  logic test_mode,
  input  logic bist_busy,
  output logic write_rst_n,
  output logic write_open,
  output logic read_clear,
  output logic read_open
);

  logic either_reset_n;
  logic write_released;
  logic read_released_link;
  logic link_reset_core;
  logic read_released;
  logic write_released_core;

  // Reset the write side at once on either reset
  // No link port then takes a word while the core behind it is in reset.
  assign either_reset_n = link_rst_n && core_rst_n;

  trk_reset_sync u_write_reset (
    .clk(link_clk),
    .rst_n(either_reset_n),
    .test_mode(test_mode),
    .rst_n_sync(write_rst_n)
  );

  always_ff @(posedge link_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_released <= 1'b0;
    end else begin
      write_released <= 1'b1;
    end
  end

  // Bring the link reset into core_clk
  trk_sync u_link_reset (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .d(!link_rst_n),
    .q(link_reset_core)
  );

  assign read_clear = link_reset_core;

  // Close the read side during memory BIST too
  always_ff @(posedge core_clk or negedge core_rst_local_n) begin
    if (!core_rst_local_n) begin
      read_released <= 1'b0;
    end else begin
      read_released <= !link_reset_core && !bist_busy;
    end
  end

  // Pass each release to the other side
  trk_sync u_read_released (
    .clk(link_clk),
    .rst_n(write_rst_n),
    .d(read_released),
    .q(read_released_link)
  );

  trk_sync u_write_released (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .d(write_released),
    .q(write_released_core)
  );

  assign write_open = write_released && read_released_link;
  assign read_open = read_released && write_released_core && !read_clear;

endmodule
// verilator lint_on SYNCASYNCNET
