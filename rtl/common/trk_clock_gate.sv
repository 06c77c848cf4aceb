// Clock gate

module trk_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Use the kit's latch gate with its scan enable
  sg13g2_slgcp_1 u_cell (
    .GCLK(gated_clk),
    .GATE(enable),
    .CLK(clk),
    .SCE(test_mode)
  );

endmodule
