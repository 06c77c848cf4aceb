// Memory BIST and the test access port on the final netlists, run with the layouts' delays
//
// The rule that runs this bench annotates the netlists with one corner's SDF and fails the run on
// a timing check violation. The clocks start once the resets have settled the netlist, and the
// bench drives every input within its budget in the constraints: a reset is released, and tms and
// tdi change, a fixed time after the rising edge of the port's clock, inside the window from the
// clock's arrival at the registers to 45% of its period later, at the slow and the fast corner.
//
// The expected values come from the interface page (Test access port) and the specification
// (Memory BIST): Capture-IR loads done, 0, 0, 1 into bits 3 to 0; IDCODE is 32 bits of 0x2B7AC001
// and is selected after a reset of the port; BYPASS and every unused code select one bit that captures 0;
// MBIST_CONTROL is 2 bits with start in bit 0, written on Update-DR, and done in bit 1, which stays
// high after the run; MBIST_STATUS is 18 fail bits, one a macro in the order of the interface page's
// status table; March C- makes 10 operations at each of 512 addresses at the 120 MHz core clock.

`timescale 1ns / 1ps

// CORNER names the corner of the SDF that the rule annotates, for the verdict line
`ifdef CORNER
`define DELAYS {"with the ", `CORNER, " corner's delays"}
`else
`define DELAYS "without delays"
`endif

// With STUCK_MACRO defined, one read-data bit of that macro is held from reset, as in
// tb_mbist_stuck.sv, and only that macro must fail; the paths name the netlists' escaped instances
`ifdef STUCK_MACRO
`ifndef STUCK_BIT
`define STUCK_BIT 3
`endif
`ifndef STUCK_VALUE
`define STUCK_VALUE 0
`endif
`define STORE1(engine) dut.engine.\u_store1.u_macro .B_DOUT[`STUCK_BIT]
`define STORE2(engine) dut.engine.\u_store2.u_macro .B_DOUT[`STUCK_BIT]
`define STORE3(engine) dut.engine.\u_store3.u_macro .B_DOUT[`STUCK_BIT]
`define CANDIDATES(engine) dut.engine.\u_candidates.u_macro .A_DOUT[`STUCK_BIT]
`define HISTORY dut.\u_history.u_macro .A_DOUT[`STUCK_BIT]
`define BUFFER dut.\u_buffer.u_macro .A_DOUT[`STUCK_BIT]
`endif

module tb_gate_delays;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0011;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h2B7AC001;
  localparam logic [7:0] TRAILER = 8'hA5;

  localparam real CORE_PERIOD = 8.333;
  localparam real LINK_PERIOD = 12.5;
  localparam real TCK_PERIOD = 40.0;
  localparam int MARCH_OPERATIONS = 512 * 10;
  localparam int MAX_POLLS = 1500;
  localparam real CLOCK_START = 50.0;

  // Input times after the rising edge at the port: in these layouts the clock reaches the registers
  // 2.9 ns (core), 1.4 ns (link) and 1.5 ns (tck) after it at the slow corner and 1.2, 0.6 and
  // 0.6 ns at the fast corner, and each budget ends 45% of a period after that.
  localparam real CORE_INPUT_DELAY = 4.0;
  localparam real LINK_INPUT_DELAY = 4.0;
  localparam real TCK_INPUT_DELAY = 10.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic [63:0] trk_data;
  logic trk_valid;
  logic [3:1] link_ready;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [7:0] scan_out;

  int passed = 0;
  int failed = 0;

  // memory BIST done as Capture-IR should load it, high once a poll has seen the run end
  logic done_seen = 1'b0;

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

  // Start the clocks once the resets have settled the netlist from its unknown start, so that no
  // clock edge meets the first wave of changes
  initial begin
    #(CLOCK_START);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CLOCK_START);
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #(CLOCK_START);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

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
    if (failed == 0) begin
      $display("PASS: memory BIST and test access port %s", `DELAYS);
    end else begin
      $display("FAIL: memory BIST and test access port %s", `DELAYS);
      $error("gate delay run failed");
    end
    $finish;
  endtask

  // Step the test access port
  // Each step starts at a rising edge of tck: tms and tdi change TCK_INPUT_DELAY later, and tdo,
  // which changes on the falling edge, is read at the next rising edge.
  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    #(TCK_INPUT_DELAY);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Load an instruction from Run-Test/Idle and return there; the captured bits must be done and 001
  task automatic tap_ir(logic [3:0] code);
    logic unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check(captured === {done_seen, 3'b001}, $sformatf("instruction register captured %b loading %b, done %b",
                                                     captured, code, done_seen));
  endtask

  // Shift a data register from Run-Test/Idle and return there, bit 0 first
  task automatic tap_dr(int length, logic [63:0] shift_in, output logic [63:0] shift_out);
    logic unused;
    shift_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, shift_in[i], shift_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Shift a register of the given length and a trailer: the captured bits come out first, then the
  // trailer, which shows the register's length; the register is left holding zeros
  task automatic read_register(int length, string name, logic [31:0] expected);
    logic [63:0] value;
    logic [31:0] mask;
    mask = (length == 32) ? '1 : ((32'd1 << length) - 1);
    tap_dr(length + 8, 64'(TRAILER), value);
    check((value[31:0] & mask) === expected, $sformatf("%s captured %h, expected %h", name,
                                                       value[31:0] & mask, expected));
    check(8'(value >> length) === TRAILER, $sformatf("%s is %0d bits long (trailer %h after them)", name,
                                                     length, 8'(value >> length)));
  endtask

`ifdef STUCK_MACRO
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
`endif

  // Stop a run that hangs
  initial begin
    #(200.0e3);
    $display("ERROR: time-out at %0.1f ns", $realtime);
    failed++;
    finish_run();
  end

  // Assert every reset after time zero, so that each one falls
  initial begin
    #1.0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  // Release each reset at its clock, after at least the interface page's shortest reset
  initial begin
    repeat (13) @(posedge core_clk);
    #(CORE_INPUT_DELAY);
    core_rst_n = 1'b1;
    $display("core_rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (9) @(posedge link_clk);
    #(LINK_INPUT_DELAY);
    link_rst_n = 1'b1;
    $display("link_rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    logic [63:0] value;
    logic [17:0] expected_status;
    logic unused;
    real start_time;
    real run_length;
    int polls;

`ifdef STUCK_MACRO
    force_stuck_bit();
    expected_status = 18'd1 << `STUCK_MACRO;
`else
    expected_status = '0;
`endif

    repeat (3) @(posedge tck);
    #(TCK_INPUT_DELAY);
    trst_n = 1'b1;
    $display("trst_n released at %0.3f ns", $realtime);

    // Leave Test-Logic-Reset for Run-Test/Idle while the port's reset is synchronized
    @(posedge tck);
    repeat (2) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // IDCODE is selected after the port's reset
    read_register(32, "IDCODE after reset", IDCODE);

    // BYPASS and an unused code: one bit that captures 0
    tap_ir(IR_BYPASS);
    read_register(1, "BYPASS", 32'd0);
    tap_ir(IR_UNUSED);
    read_register(1, "unused code 0011 (BYPASS)", 32'd0);

    // IDCODE by its instruction
    tap_ir(IR_IDCODE);
    read_register(32, "IDCODE", IDCODE);

    // MBIST_CONTROL before the run: done low; the trailer leaves start at 0
    tap_ir(IR_MBIST_CONTROL);
    read_register(2, "MBIST_CONTROL before the run (done, start)", 32'd0);

    // Start the run and poll done
    tap_dr(2, 64'h1, value);
    start_time = $realtime;
    $display("Memory BIST started at %0.1f ns", start_time);
    polls = 0;
    do begin
      tap_dr(2, '0, value);
      polls++;
      if ($isunknown(value[1:0])) break;
    end while (value[1] !== 1'b1 && polls < MAX_POLLS);
    run_length = $realtime - start_time;
    done_seen = value[1] === 1'b1;
    check(value[1] === 1'b1, $sformatf("done %b after %0d polls, %0.1f ns", value[1], polls, run_length));
    check(run_length >= MARCH_OPERATIONS * CORE_PERIOD,
          $sformatf("the run took %0.1f ns, at least the %0d March C- operations of %0.1f ns",
                    run_length, MARCH_OPERATIONS, MARCH_OPERATIONS * CORE_PERIOD));

    // Read the status: one fail bit a macro
    tap_ir(IR_MBIST_STATUS);
    tap_dr(18 + 8, 64'(TRAILER), value);
    $display("MBIST status %b, expected %b", value[17:0], expected_status);
    check(!$isunknown(value[17:0]), "status bits known");
    for (int k = 0; k < 18; k++) begin
      check(value[k] === expected_status[k], $sformatf("macro %0d %s", k, value[k] === 1'b1 ? "fails" :
                                                       value[k] === 1'b0 ? "passes" : "unknown"));
    end
    check(8'(value >> 18) === TRAILER, $sformatf("MBIST_STATUS is 18 bits long (trailer %h after them)",
                                                 8'(value >> 18)));

    // Done holds until the next start or a core reset
    tap_ir(IR_MBIST_CONTROL);
    read_register(2, "MBIST_CONTROL after the run (done, start)", 32'd2);

    finish_run();
  end

endmodule
