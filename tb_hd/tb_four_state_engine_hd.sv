// Four-state reset testbench, HD engine

`timescale 1ns / 1ps

module tb_four_state_engine_hd;

  localparam int CYCLES = 400;

  logic core_clk = 1'b0;
  always #(8.333 / 2) core_clk = ~core_clk;

  // reset asserted just after time 0, every other input idle
  logic core_rst_n = 1'b1;

  wire ld_ready;
  wire ld_s1_ready;
  wire ld_s2_ready;
  wire ld_s3_ready;
  wire tk_valid;
  wire tk_last;
  wire st_busy;
  wire [4:0] bist_fail;

  trk_engine_hd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ld_start(1'b0),
    .ld_start_ts(10'd0),
    .ld_length(9'd128),
    .ld_overlap_prev(6'd4),
    .ld_overlap(6'd4),
    .ld_close(1'b0),
    .ld_ready(ld_ready),
    .ld_s1_valid(1'b0),
    .ld_s1_ready(ld_s1_ready),
    .ld_s1_data(32'd0),
    .ld_s2_valid(1'b0),
    .ld_s2_ready(ld_s2_ready),
    .ld_s2_data(32'd0),
    .ld_s3_valid(1'b0),
    .ld_s3_ready(ld_s3_ready),
    .ld_s3_data(32'd0),
    .cf_time_window(4'd2),
    .cf_col_window(8'd16),
    .cf_row_window(8'd16),
    .cf_s2_fraction(8'd128),
    .cf_s2_residual(8'd3),
    .cf_weight_a(36'd0),
    .cf_weight_b(36'd0),
    .cf_weight_r(36'd0),
    .cf_chi_shift(4'd0),
    .cf_chi_cut(14'd16383),
    .cf_bin_shift(4'd10),
    .tk_valid(tk_valid),
    .tk_ready(1'b1),
    .tk_data(),
    .tk_last(tk_last),
    .tk_boundary(),
    .tk_overlap(),
    .st_busy(st_busy),
    .st_drop_count(),
    .bist_en(1'b0),
    .bist_op(2'd0),
    .bist_addr(9'd0),
    .bist_data(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  int unknown = 0;
  int cycle = 0;

  // Count an unknown output and show the first few
  function automatic void check_known(string name, logic value);
    if (!$isunknown(value)) begin
      return;
    end
    unknown++;
    if (unknown <= 20) begin
      $display("%t: %s is %b at core_clk cycle %0d after reset", $realtime, name, value, cycle);
    end
  endfunction

  // Sample the control outputs at every rising edge after reset
  always @(posedge core_clk) begin
    if (core_rst_n && cycle < CYCLES) begin
      cycle++;
      check_known("ld_ready", ld_ready);
      check_known("ld_s1_ready", ld_s1_ready);
      check_known("ld_s2_ready", ld_s2_ready);
      check_known("ld_s3_ready", ld_s3_ready);
      check_known("tk_valid", tk_valid);
      check_known("tk_last", tk_last);
      check_known("st_busy", st_busy);
      for (int memory = 0; memory < 5; memory++) begin
        check_known($sformatf("bist_fail[%0d]", memory), bist_fail[memory]);
      end
    end
  end

  initial begin
    // Assert reset after time zero, so that it falls
    #1.0;
    core_rst_n = 1'b0;

    // Hold reset for 100 ns, then release it between edges
    #100.0;
    @(negedge core_clk) core_rst_n = 1'b1;
    $display("%t: reset released", $realtime);

    wait (cycle == CYCLES);
    $display("Sampled %0d cycles of core_clk: %0d unknown", CYCLES, unknown);
    if (unknown > 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "control outputs unknown after reset");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  // Stop a run whose clock or reset never arrives
  initial begin
    #10us;
    $fatal(1, "watchdog: %0d core cycles sampled", cycle);
  end

endmodule
