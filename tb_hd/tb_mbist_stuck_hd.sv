// Memory BIST with a stuck read bit, HD top level

`timescale 1ns / 1ps

// Read data of each macro; the netlists keep the RTL's instance paths as escaped names
`ifdef NETLIST
`define STORE1(engine) dut.engine.\u_store1.u_macro .B_DOUT
`define STORE2(engine) dut.engine.\u_store2.u_macro .B_DOUT
`define STORE3(engine) dut.engine.\u_store3.u_macro .B_DOUT
`define CANDIDATES0(engine) dut.engine.\u_candidates0.u_macro .A_DOUT
`define CANDIDATES1(engine) dut.engine.\u_candidates1.u_macro .A_DOUT
`define HISTORY dut.\u_history.u_macro .A_DOUT
`define BUFFER dut.\u_buffer.u_macro .A_DOUT
`else
`define STORE1(engine) dut.engine.u_store1.u_macro.B_DOUT
`define STORE2(engine) dut.engine.u_store2.u_macro.B_DOUT
`define STORE3(engine) dut.engine.u_store3.u_macro.B_DOUT
`define CANDIDATES0(engine) dut.engine.u_candidates0.u_macro.A_DOUT
`define CANDIDATES1(engine) dut.engine.u_candidates1.u_macro.A_DOUT
`define HISTORY dut.u_history.u_macro.A_DOUT
`define BUFFER dut.u_buffer.u_macro.A_DOUT
`endif

// Force or release one read data bit of the macro with a given status bit; the hit stores are
// 32 bits wide
`define STUCK_CASE(action, macro, bit_index, value) \
    case (macro) \
      0: action `STORE1(u_engine0)[(bit_index) % 32] value; \
      1: action `STORE2(u_engine0)[(bit_index) % 32] value; \
      2: action `STORE3(u_engine0)[(bit_index) % 32] value; \
      3: action `CANDIDATES0(u_engine0)[bit_index] value; \
      4: action `CANDIDATES1(u_engine0)[bit_index] value; \
      5: action `STORE1(u_engine1)[(bit_index) % 32] value; \
      6: action `STORE2(u_engine1)[(bit_index) % 32] value; \
      7: action `STORE3(u_engine1)[(bit_index) % 32] value; \
      8: action `CANDIDATES0(u_engine1)[bit_index] value; \
      9: action `CANDIDATES1(u_engine1)[bit_index] value; \
      10: action `STORE1(u_engine2)[(bit_index) % 32] value; \
      11: action `STORE2(u_engine2)[(bit_index) % 32] value; \
      12: action `STORE3(u_engine2)[(bit_index) % 32] value; \
      13: action `CANDIDATES0(u_engine2)[bit_index] value; \
      14: action `CANDIDATES1(u_engine2)[bit_index] value; \
      15: action `STORE1(u_engine3)[(bit_index) % 32] value; \
      16: action `STORE2(u_engine3)[(bit_index) % 32] value; \
      17: action `STORE3(u_engine3)[(bit_index) % 32] value; \
      18: action `CANDIDATES0(u_engine3)[bit_index] value; \
      19: action `CANDIDATES1(u_engine3)[bit_index] value; \
      20: action `HISTORY[bit_index] value; \
      21: action `BUFFER[bit_index] value; \
      default: begin \
      end \
    endcase

module tb_mbist_stuck_hd;

  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam int STATUS_BITS = 22;
  localparam real CORE_PERIOD = 8.333;
  localparam real LINK_PERIOD = 12.5;
  localparam real TCK_PERIOD = 40.0;
  localparam int MAX_POLLS = 1500;

  // One run per macro kind, each with its own engine, bit and value: status bit, read data bit,
  // stuck value. Status bits are 5e + 0..2 for the hit stores of engine e, 5e + 3 and 5e + 4 for its
  // candidate banks, 20 for the history store and 21 for the track buffer.
  localparam int RUNS = 6;
  localparam int STUCK_MACRO [RUNS] = '{0, 11, 8, 19, 20, 21};
  localparam int STUCK_BIT [RUNS] = '{0, 31, 40, 63, 24, 5};
  localparam bit STUCK_VALUE [RUNS] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
  localparam string STUCK_KIND [RUNS] = '{"2P 512x32 hit store", "2P 512x32 hit store",
                                           "1P 512x64 candidate bank 0", "1P 512x64 candidate bank 1",
                                           "1P 512x64 history store", "1P 256x64 track buffer"};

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

  bracken_trk_hd dut (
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

  // Capture-IR loads memory BIST done into bit 3, high once a poll has seen the run end
  logic done_seen = 1'b0;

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
    if (captured !== {done_seen, 3'b001}) begin
      failed++;
      $display("ERROR: instruction register captured %b, expected %b001", captured, done_seen);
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

  // Force the stuck bit of the active run for the whole run, and release it after
  // A force takes a constant bit select, so each run has a block of its own.
  int active_run = -1;

  for (genvar run = 0; run < RUNS; run++) begin : g_stuck
    always @(active_run) begin
      if (active_run == run) begin
        `STUCK_CASE(force, STUCK_MACRO[run], STUCK_BIT[run], = STUCK_VALUE[run])
        $display("Forced read data bit %0d of macro %0d to %0d", STUCK_BIT[run], STUCK_MACRO[run],
                 STUCK_VALUE[run]);
      end else begin
        `STUCK_CASE(release, STUCK_MACRO[run], STUCK_BIT[run], )
      end
    end
  end

  // Reset the core alone, which clears done and the status and leaves the test access port as it is
  task automatic reset_core();
    @(negedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b0;
    #(100.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    done_seen = 1'b0;
    repeat (20) @(negedge core_clk);
  endtask

  // Start memory BIST, poll done and read the 22 fail bits; the expected status has one bit set
  task automatic run_bist(int run, logic [STATUS_BITS-1:0] expected);
    logic [63:0] value;
    real start_time;
    int polls;

    tap_ir(IR_MBIST_CONTROL);
    tap_dr(2, '0, value);
    check(value[1] === 1'b0, $sformatf("run %0d: done %b before the run", run, value[1]));

    tap_dr(2, 64'h1, value);
    start_time = $realtime;
    $display("Memory BIST run %0d started at %0.1f ns", run, start_time);
    #(300.0);
    polls = 0;
    do begin
      tap_dr(2, '0, value);
      polls++;
      if ($isunknown(value[1])) break;
    end while (value[1] !== 1'b1 && polls < MAX_POLLS);
    done_seen = value[1] === 1'b1;
    check(value[1] === 1'b1, $sformatf("run %0d: done %b after %0d polls, %0.1f ns", run, value[1], polls,
                                       $realtime - start_time));

    // Shift 8 more bits than the register holds, so that a wider status shows the marker late
    tap_ir(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS + 8, 64'hA5, value);
    $display("MBIST status %b, expected %b", value[STATUS_BITS-1:0], expected);
    check(!$isunknown(value[STATUS_BITS-1:0]), $sformatf("run %0d: status bits known", run));
    check(value[STATUS_BITS +: 8] === 8'hA5, $sformatf("run %0d: status register %0d bits long", run,
                                                       STATUS_BITS));
    for (int k = 0; k < STATUS_BITS; k++) begin
      check(value[k] === expected[k], $sformatf("run %0d: macro %0d %s", run, k, value[k] === 1'b1 ? "fails" :
                                                value[k] === 1'b0 ? "passes" : "unknown"));
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(1.0e7);
    $display("ERROR: time-out at %0.1f ns", $realtime);
    failed++;
    finish_run();
  end

  initial begin
    logic [63:0] value;

    // Assert the resets after time zero, so that each one falls
    #(1.0);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    trst_n = 1'b0;

    // Release the resets
    #(100.0);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    trst_n = 1'b1;
    $display("Resets released at %0.1f ns", $realtime);

    // Leave Test-Logic-Reset for Run-Test/Idle
    repeat (2) tap_step(1'b1, 1'b0, value[0]);
    tap_step(1'b0, 1'b0, value[0]);

    // Run once per kind of macro, each from a core reset, with the bit forced for the whole run
    for (int run = 0; run < RUNS; run++) begin
      $display("Run %0d: %s, status bit %0d", run, STUCK_KIND[run], STUCK_MACRO[run]);
      active_run = run;
      #(1.0);
      reset_core();
      run_bist(run, STATUS_BITS'(1) << STUCK_MACRO[run]);
    end
    active_run = RUNS;
    #(1.0);

    // The status holds until a core reset, and a run on good memories then passes
    reset_core();
    tap_ir(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS, '0, value);
    check(value[STATUS_BITS-1:0] === '0, $sformatf("status %b after a core reset", value[STATUS_BITS-1:0]));
    run_bist(RUNS, '0);
    finish_run();
  end

endmodule
