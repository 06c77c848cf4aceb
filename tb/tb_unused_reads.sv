// Memory reads that no output uses
//
// Runs one level's testbench and prints every change of the level's outputs with its time. Built
// with EXTRA_READS, one memory wrapper reads in more cycles than the design asks for: at the engine
// the candidate store's macro is enabled in every cycle, at the top (UNUSED_READS_TOP) the track
// buffer's macro reads through every write. Two runs with the same plusargs, one with and one
// without the extra reads, print the same lines when no output uses those reads.

`timescale 1ns/1ps

module tb_unused_reads;

`ifdef UNUSED_READS_TOP
  tb_bracken_trk bench ();

  wire [75:0] outputs = {bench.dut.s1_ready, bench.dut.s2_ready, bench.dut.s3_ready,
                         bench.dut.trk_data, bench.dut.trk_valid, bench.dut.tdo, bench.dut.scan_out};
  wire sample_clock = bench.core_clk ^ bench.link_clk ^ bench.tck;
  wire macro_clock = bench.core_clk;
  wire macro_read = bench.dut.u_buffer.enable_q && bench.dut.u_buffer.read_q;

`ifdef EXTRA_READS
  initial begin
    force bench.dut.u_buffer.read_q = 1'b1;
  end
`endif
`else
  tb_trk_engine bench ();

  wire [102:0] outputs = {bench.dut.ld_ready, bench.dut.ld_s1_ready, bench.dut.ld_s2_ready,
                          bench.dut.ld_s3_ready, bench.dut.tk_valid, bench.dut.tk_data, bench.dut.tk_last,
                          bench.dut.tk_boundary, bench.dut.tk_overlap, bench.dut.st_busy,
                          bench.dut.st_drop_count, bench.dut.bist_fail, bench.dut.scan_out};
  wire sample_clock = bench.core_clk;
  wire macro_clock = bench.core_clk;
  wire macro_read = bench.dut.u_candidates.enable_q && bench.dut.u_candidates.read_q;

`ifdef EXTRA_READS
  initial begin
    force bench.dut.u_candidates.en = 1'b1;
  end
`endif
`endif

  // Sample shortly after each edge of any clock, once the outputs have settled
  logic [$bits(outputs)-1:0] last_outputs;
  longint changes = 0;

  initial begin
    last_outputs = 'x;
    forever begin
      @(sample_clock);
      #0.1;
      if (outputs !== last_outputs) begin
        $display("OUT %0.1f %h", $realtime, outputs);
        last_outputs = outputs;
        changes++;
      end
    end
  end

  // Count the macro's read cycles, so that a run shows that the extra reads took place
  longint reads = 0;

  always @(posedge macro_clock) begin
    if (macro_read === 1'b1) begin
      reads++;
    end
  end

  final begin
    $display("OUTPUT CHANGES %0d", changes);
    $display("MACRO READS %0d", reads);
  end

endmodule
