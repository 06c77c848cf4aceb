// Four-state reset testbench, HD top level

`timescale 1ns / 1ps

module tb_four_state_hd;

  localparam int CYCLES = 300;

  // clocks
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;

  always #(8.333 / 2) core_clk = ~core_clk;
  always #(12.5 / 2) link_clk = ~link_clk;
  always #(40.0 / 2) tck = ~tck;

  // resets asserted from time 0, every other input idle
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic trst_n = 1'b1;

  wire s1_ready;
  wire s2_ready;
  wire s3_ready;
  wire [63:0] trk_data;
  wire trk_valid;
  wire tdo;

  bracken_trk_hd dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .tck(tck),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .trst_n(trst_n),
    .s1_data(32'd0),
    .s1_valid(1'b0),
    .s1_ready(s1_ready),
    .s2_data(32'd0),
    .s2_valid(1'b0),
    .s2_ready(s2_ready),
    .s3_data(32'd0),
    .s3_valid(1'b0),
    .s3_ready(s3_ready),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_ready(1'b1),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  int unknown = 0;
  int samples = 0;

  // Count an unknown output and show the first few
  function automatic void check_known(string name, logic value, string clock, int cycle);
    if (!$isunknown(value)) begin
      return;
    end
    unknown++;
    if (unknown <= 20) begin
      $display("%t: %s is %b at %s cycle %0d after reset", $realtime, name, value, clock, cycle);
    end
  endfunction

  // Sample each domain's control outputs at its own rising edges after its reset
  // tdo changes on the falling edge of tck, so the rising edge sees it settled.
  int link_cycle = 0;
  int core_cycle = 0;
  int tck_cycle = 0;

  always @(posedge link_clk) begin
    if (link_rst_n && link_cycle < CYCLES) begin
      link_cycle++;
      samples++;
      check_known("s1_ready", s1_ready, "link_clk", link_cycle);
      check_known("s2_ready", s2_ready, "link_clk", link_cycle);
      check_known("s3_ready", s3_ready, "link_clk", link_cycle);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && core_cycle < CYCLES) begin
      core_cycle++;
      samples++;
      check_known("trk_valid", trk_valid, "core_clk", core_cycle);
    end
  end

  always @(posedge tck) begin
    if (trst_n && tck_cycle < CYCLES) begin
      tck_cycle++;
      samples++;
      check_known("tdo", tdo, "tck", tck_cycle);
    end
  end

  initial begin
    // Assert every reset after time zero, so that each one falls
    #1.0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    trst_n = 1'b0;

    // Hold every reset past its minimum, then release each between its clock's edges
    #199.0;
    @(negedge link_clk) link_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge tck) trst_n = 1'b1;
    $display("%t: resets released", $realtime);

    wait (link_cycle == CYCLES && core_cycle == CYCLES && tck_cycle == CYCLES);
    $display("Sampled %0d cycles of link_clk, core_clk and tck each: %0d samples, %0d unknown", CYCLES,
             samples, unknown);
    if (unknown > 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "control outputs unknown after reset");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  // Stop a run whose clocks or resets never arrive
  initial begin
    #20us;
    $fatal(1, "watchdog: %0d link, %0d core and %0d tck cycles sampled", link_cycle, core_cycle, tck_cycle);
  end

endmodule
