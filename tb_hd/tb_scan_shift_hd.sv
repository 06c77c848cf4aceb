// Scan shift testbench, HD levels

`timescale 1ns / 1ps

module tb_scan_shift_hd;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WINDOW = 128;
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 16384;

  // shift clocks
  // link_clk shifts at 50 ns against core_clk's 40 ns, so that a chain shifted from the wrong
  // clock drops or repeats bits and fails.
  localparam real CORE_PERIOD = 40.0;
  localparam real LINK_PERIOD = 50.0;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
  initial forever #20 tck = ~tck;

  // shift mode
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // design under test, every functional input idle and every reset released
`ifdef SCAN_TOP
  bracken_trk_hd dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .tck(tck),
    .core_rst_n(1'b1),
    .link_rst_n(1'b1),
    .trst_n(1'b1),
    .s1_data(32'd0),
    .s1_valid(1'b0),
    .s1_ready(),
    .s2_data(32'd0),
    .s2_valid(1'b0),
    .s2_ready(),
    .s3_data(32'd0),
    .s3_valid(1'b0),
    .s3_ready(),
    .trk_data(),
    .trk_valid(),
    .trk_ready(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  trk_engine_hd dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ld_start(1'b0),
    .ld_start_ts(10'd0),
    .ld_length(9'd0),
    .ld_overlap_prev(6'd0),
    .ld_overlap(6'd0),
    .ld_close(1'b0),
    .ld_ready(),
    .ld_s1_valid(1'b0),
    .ld_s1_ready(),
    .ld_s1_data(32'd0),
    .ld_s2_valid(1'b0),
    .ld_s2_ready(),
    .ld_s2_data(32'd0),
    .ld_s3_valid(1'b0),
    .ld_s3_ready(),
    .ld_s3_data(32'd0),
    .cf_time_window(4'd0),
    .cf_col_window(8'd0),
    .cf_row_window(8'd0),
    .cf_s2_fraction(8'd0),
    .cf_s2_residual(8'd0),
    .cf_weight_a(36'd0),
    .cf_weight_b(36'd0),
    .cf_weight_r(36'd0),
    .cf_chi_shift(4'd0),
    .cf_chi_cut(14'd0),
    .cf_bin_shift(4'd0),
    .tk_valid(),
    .tk_ready(1'b0),
    .tk_data(),
    .tk_last(),
    .tk_boundary(),
    .tk_overlap(),
    .st_busy(),
    .st_drop_count(),
    .bist_en(1'b0),
    .bist_op(2'd0),
    .bist_addr(9'd0),
    .bist_data(1'b0),
    .bist_clear(1'b0),
    .bist_fail(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // expected chains, from +length<N>=FLOPS and +clock<N>=core_clk|link_clk
  int expected [CHAINS];
  bit on_link [CHAINS];
  int cycles [CHAINS];
  bit ready = 1'b0;

  // patterns shifted in and bits seen at the outputs
  bit shifted [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int count [CHAINS];
  int failures = 0;

  // Shift every chain on its own clock
  // At each falling edge the output is sampled, then the next bit goes in; a bit entered there
  // reaches scan_out at the falling edge exactly the chain's length later.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = on_link[chain] ? link_clk : core_clk;
    logic [30:0] lfsr;

    initial lfsr = 31'h1234567 + 31'(chain) * 31'h0135_79BD;

    always @(negedge clock) begin
      if (ready && count[chain] < cycles[chain]) begin
        seen[chain][count[chain]] = scan_out[chain];
        shifted[chain][count[chain]] = lfsr[0];
        scan_in[chain] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        count[chain]++;
      end
    end
  end

  // Read the expected chains
  function automatic void read_chains();
    string clock;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "no expected length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock)) begin
        $fatal(1, "no clock for chain %0d", chain);
      end
      if (clock == "link_clk") begin
        on_link[chain] = 1'b1;
`ifndef SCAN_TOP
        $fatal(1, "chain %0d: the engine has no link_clk", chain);
`endif
      end else if (clock == "core_clk") begin
        on_link[chain] = 1'b0;
      end else begin
        $fatal(1, "chain %0d: unknown clock %s", chain, clock);
      end
      if (expected[chain] < 1) begin
        $fatal(1, "chain %0d: expected length %0d", chain, expected[chain]);
      end
      cycles[chain] = expected[chain] + WINDOW + MARGIN;
      if (cycles[chain] > MAX_CYCLES) begin
        $fatal(1, "chain %0d: %0d flops is beyond the testbench's %0d cycles", chain, expected[chain],
               MAX_CYCLES);
      end
    end
  endfunction

  // Find the delay at which the output repeats the last WINDOW bits shifted in
  function automatic int measure(int chain);
    int last = cycles[chain];
    for (int delay = 1; delay <= last - WINDOW; delay++) begin
      bit match = 1'b1;
      for (int at = last - WINDOW; at < last; at++) begin
        if (seen[chain][at] !== logic'(shifted[chain][at - delay])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Check one chain against its expected length
  task automatic check_chain(int chain);
    string name = $sformatf("Chain scan_in[%0d] to scan_out[%0d] on %s", chain, chain,
                            on_link[chain] ? "link_clk" : "core_clk");
    int measured = measure(chain);
    int unknown = 0;
    int wrong = 0;
    int first_unknown = -1;
    int first_wrong = -1;
    int length = measured > 0 ? measured : expected[chain];

    for (int at = length; at < cycles[chain]; at++) begin
      if ($isunknown(seen[chain][at])) begin
        unknown++;
        if (first_unknown < 0) first_unknown = at;
      end else if (seen[chain][at] !== logic'(shifted[chain][at - length])) begin
        wrong++;
        if (first_wrong < 0) first_wrong = at;
      end
    end

    if (measured < 0) begin
      $display("%s: no length found, expected %0d flops; %0d unknown and %0d wrong bits after %0d cycles (first unknown at %0d, first wrong at %0d)",
               name, expected[chain], unknown, wrong, length, first_unknown, first_wrong);
      $error("chain %0d broken", chain);
      failures++;
    end else if (unknown > 0 || wrong > 0) begin
      $display("%s: %0d flops measured, %0d unknown and %0d wrong bits after it", name, measured,
               unknown, wrong);
      $error("chain %0d gives back a damaged pattern", chain);
      failures++;
    end else if (measured != expected[chain]) begin
      $display("%s: %0d flops measured, %0d reported by the layout", name, measured, expected[chain]);
      $error("chain %0d length differs from the layout's", chain);
      failures++;
    end else begin
      $display("%s: %0d flops measured, as reported", name, measured);
    end
  endtask

  initial begin
    int longest;

    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    $display("Shifting %0d chains, up to %0d cycles", CHAINS, longest + WINDOW + MARGIN);

    // Start shifting after the first rising edge of both clocks
    @(posedge core_clk);
    @(posedge link_clk);
    ready = 1'b1;

    // Wait until every chain has taken its pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (count[chain] == cycles[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    if (failures > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

  // Stop a run whose clocks never arrive
  initial begin
    #(2 * MAX_CYCLES * LINK_PERIOD);
    $fatal(1, "watchdog: chains stopped at %p cycles", count);
  end

endmodule
