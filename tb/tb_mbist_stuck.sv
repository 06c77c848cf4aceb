// Memory BIST with a stuck read bit

`timescale 1ns / 1ps

// Stuck macro by status bit (4k + 0..2 hit stores of engine k, 4k + 3 its candidate store,
// 16 history store, 17 track buffer), the read data bit and its value
`ifndef STUCK_MACRO
`define STUCK_MACRO 9
`endif
`ifndef STUCK_BIT
`define STUCK_BIT 3
`endif
`ifndef STUCK_VALUE
`define STUCK_VALUE 0
`endif
`ifndef EXPECTED_MACRO
`define EXPECTED_MACRO `STUCK_MACRO
`endif

// Read data of each macro; the netlists keep the RTL's instance paths as escaped names
`ifdef NETLIST
`define STORE1(engine) dut.engine.\u_store1.u_macro .B_DOUT[`STUCK_BIT]
`define STORE2(engine) dut.engine.\u_store2.u_macro .B_DOUT[`STUCK_BIT]
`define STORE3(engine) dut.engine.\u_store3.u_macro .B_DOUT[`STUCK_BIT]
`define CANDIDATES(engine) dut.engine.\u_candidates.u_macro .A_DOUT[`STUCK_BIT]
`define HISTORY dut.\u_history.u_macro .A_DOUT[`STUCK_BIT]
`define BUFFER dut.\u_buffer.u_macro .A_DOUT[`STUCK_BIT]
`else
`define STORE1(engine) dut.engine.u_store1.u_macro.B_DOUT[`STUCK_BIT]
`define STORE2(engine) dut.engine.u_store2.u_macro.B_DOUT[`STUCK_BIT]
`define STORE3(engine) dut.engine.u_store3.u_macro.B_DOUT[`STUCK_BIT]
`define CANDIDATES(engine) dut.engine.u_candidates.u_macro.A_DOUT[`STUCK_BIT]
`define HISTORY dut.u_history.u_macro.A_DOUT[`STUCK_BIT]
`define BUFFER dut.u_buffer.u_macro.A_DOUT[`STUCK_BIT]
`endif

module tb_mbist_stuck;

  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam real CORE_PERIOD = 8.333;
  localparam real LINK_PERIOD = 12.5;
  localparam real TCK_PERIOD = 40.0;
  localparam int MAX_POLLS = 1500;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic [63:0] trk_data;
  logic trk_valid;
  logic [3:1] link_ready;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [7:0] scan_out;

  int passed = 0;
  int failed = 0;

  bracken_trk dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .tck(tck),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .trst_n(trst_n),
    .s1_data(32'd0),
    .s1_valid(1'b0),
    .s1_ready(link_ready[1]),
    .s2_data(32'd0),
    .s2_valid(1'b0),
    .s2_ready(link_ready[2]),
    .s3_data(32'd0),
    .s3_valid(1'b0),
    .s3_ready(link_ready[3]),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_ready(1'b0),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("ERROR: %s", message);
    end
  endtask

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("memory BIST check failed");
    $finish;
  endtask

  // Step the test access port
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_ir(logic [3:0] code);
    bit unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      failed++;
      $display("ERROR: instruction register captured %b, expected 0001", captured);
    end
  endtask

  task automatic tap_dr(int length, logic [63:0] shift_in, output logic [63:0] shift_out);
    bit unused;
    shift_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      bit bit_out;
      tap_step(i == length - 1, shift_in[i], bit_out);
      shift_out[i] = $isunknown(tdo) ? 1'bx : bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Force the stuck bit for the whole run
  // The force is placed before the resets so that the macro never shows the true bit.
  task automatic force_stuck_bit();
    case (`STUCK_MACRO)
      0: force `STORE1(u_engine0) = `STUCK_VALUE;
      1: force `STORE2(u_engine0) = `STUCK_VALUE;
      2: force `STORE3(u_engine0) = `STUCK_VALUE;
      3: force `CANDIDATES(u_engine0) = `STUCK_VALUE;
      4: force `STORE1(u_engine1) = `STUCK_VALUE;
      5: force `STORE2(u_engine1) = `STUCK_VALUE;
      6: force `STORE3(u_engine1) = `STUCK_VALUE;
      7: force `CANDIDATES(u_engine1) = `STUCK_VALUE;
      8: force `STORE1(u_engine2) = `STUCK_VALUE;
      9: force `STORE2(u_engine2) = `STUCK_VALUE;
      10: force `STORE3(u_engine2) = `STUCK_VALUE;
      11: force `CANDIDATES(u_engine2) = `STUCK_VALUE;
      12: force `STORE1(u_engine3) = `STUCK_VALUE;
      13: force `STORE2(u_engine3) = `STUCK_VALUE;
      14: force `STORE3(u_engine3) = `STUCK_VALUE;
      15: force `CANDIDATES(u_engine3) = `STUCK_VALUE;
      16: force `HISTORY = `STUCK_VALUE;
      17: force `BUFFER = `STUCK_VALUE;
      default: begin
        $display("ERROR: no macro %0d to force", `STUCK_MACRO);
        failed++;
        finish_run();
      end
    endcase
    $display("Forced read data bit %0d of macro %0d to %0d", `STUCK_BIT, `STUCK_MACRO, `STUCK_VALUE);
  endtask

  // Stop a run that hangs
  initial begin
    #(2.0e6);
    $display("ERROR: time-out at %0.1f ns", $realtime);
    failed++;
    finish_run();
  end

  initial begin
    logic [63:0] value;
    logic [17:0] expected;
    real start_time;
    int polls;

`ifndef NO_FORCE
    force_stuck_bit();
`endif

    // Release the resets
    #(100.0);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    trst_n = 1'b1;
    $display("Resets released at %0.1f ns", $realtime);

    // Leave Test-Logic-Reset for Run-Test/Idle
    repeat (2) tap_step(1'b1, 1'b0, value[0]);
    tap_step(1'b0, 1'b0, value[0]);

    // Check that done is low before the run
    tap_ir(IR_MBIST_CONTROL);
    tap_dr(2, '0, value);
    check(value[1] === 1'b0, $sformatf("done %b before the run", value[1]));

    // Start and poll done
    tap_dr(2, 64'h1, value);
    start_time = $realtime;
    $display("Memory BIST started at %0.1f ns", start_time);
    #(300.0);
    polls = 0;
    do begin
      tap_dr(2, '0, value);
      polls++;
      if ($isunknown(value[1])) break;
    end while (value[1] !== 1'b1 && polls < MAX_POLLS);
    check(value[1] === 1'b1, $sformatf("done %b after %0d polls, %0.1f ns", value[1], polls,
                                       $realtime - start_time));

    // Read the status
    tap_ir(IR_MBIST_STATUS);
    tap_dr(18, '0, value);
    expected = 18'd1 << `EXPECTED_MACRO;
    $display("MBIST status %b, expected %b", value[17:0], expected);
    check(!$isunknown(value[17:0]), "status bits known");
    for (int k = 0; k < 18; k++) begin
      check(value[k] === expected[k], $sformatf("macro %0d %s", k, value[k] === 1'b1 ? "fails" :
                                                value[k] === 1'b0 ? "passes" : "unknown"));
    end

    finish_run();
  end

endmodule
