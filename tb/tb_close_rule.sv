// Slice close rule at the engines' close ports
//
// Runs the top's testbench and checks, in every cycle, the engines' ld_close against the rule of
// Bracken-TRK interface, "When a slice closes" under "Engine ports", from the words at the heads of
// the three link FIFOs. A slice is seen at its engine's ld_start, with its end S + T + V taken from the
// start fields. A station reaches the end in the first cycle, from the one of ld_start on, in
// which its FIFO's head is a hit or idle marker at or beyond the end; after a reset, a station's
// words count only from its first one at or beyond the first slice's start. ld_close of the slice must be
// high in the cycle max(H + 2, C + 1) alone, where H is the cycle in which the last station reaches
// the end and C the close of the slice dealt before it; a link reset that reaches the read sides
// in cycle r closes every open slice in cycle r + 1. The top's testbench cannot watch these ports,
// because a testbench that sign-off runs may not reach inside the design.
//
// A violation goes through the testbench's own fail task, so the run ends with BENCH FAIL, and
// the last line gives the counts of the check. Lines starting with CLOSE_TRACE give the cycles of
// the events the rule reads, from which scripts/close_rule.py computes the closes again with the
// reference model's close_cycles.

`timescale 1ns/1ps

module tb_close_rule;

  tb_bracken_trk bench ();

  localparam int MAX_OPEN = 8;
  localparam longint NONE = -1;
  localparam longint MISSED = longint'(1) << 60;

  // the ports watched: engines, link FIFO heads, the link reset at the read sides
  wire [3:0] engine_reset_n = {bench.dut.u_engine3.core_rst_n, bench.dut.u_engine2.core_rst_n,
                               bench.dut.u_engine1.core_rst_n, bench.dut.u_engine0.core_rst_n};
  wire [3:0] engine_start = {bench.dut.u_engine3.ld_start, bench.dut.u_engine2.ld_start,
                             bench.dut.u_engine1.ld_start, bench.dut.u_engine0.ld_start};
  wire [3:0] engine_close = {bench.dut.u_engine3.ld_close, bench.dut.u_engine2.ld_close,
                             bench.dut.u_engine1.ld_close, bench.dut.u_engine0.ld_close};
  wire [9:0] start_ts [4] = '{bench.dut.u_engine0.ld_start_ts, bench.dut.u_engine1.ld_start_ts,
                              bench.dut.u_engine2.ld_start_ts, bench.dut.u_engine3.ld_start_ts};
  wire [8:0] start_length [4] = '{bench.dut.u_engine0.ld_length, bench.dut.u_engine1.ld_length,
                                  bench.dut.u_engine2.ld_length, bench.dut.u_engine3.ld_length};
  wire [5:0] start_overlap [4] = '{bench.dut.u_engine0.ld_overlap, bench.dut.u_engine1.ld_overlap,
                                   bench.dut.u_engine2.ld_overlap, bench.dut.u_engine3.ld_overlap};
  wire [2:0] head_valid = {bench.dut.u_link3.head_valid, bench.dut.u_link2.head_valid,
                           bench.dut.u_link1.head_valid};
  wire [31:0] head_data [3] = '{bench.dut.u_link1.head_data, bench.dut.u_link2.head_data,
                                bench.dut.u_link3.head_data};
  wire link_reset = bench.dut.u_link_reset.read_clear;

  // open slices in the order they were dealt
  int open_count = 0;
  int slice_engine [MAX_OPEN];
  logic [9:0] slice_end [MAX_OPEN];
  logic [2:0] slice_reached [MAX_OPEN];
  longint slice_last_reach [MAX_OPEN];
  longint slice_due [MAX_OPEN];
  int slice_reason [MAX_OPEN];
  longint previous_close = NONE;
  bit link_reset_seen = 1'b0;
  bit core_reset_seen = 1'b0;
  logic [2:0] head_seen = '0;
  bit first_started = 1'b0;
  logic [9:0] first_start;
  logic [2:0] caught_up = '0;
  logic [31:0] head_last [3];
  longint cycle = 0;

  // counts; a slice is closed by its heads (H + 2), after the slice before it (C + 1), or by a link reset
  localparam int BY_HEADS = 0;
  localparam int IN_ORDER = 1;
  localparam int BY_LINK_RESET = 2;
  int slices_started = 0;
  int closed [3] = '{0, 0, 0};
  int cleared_by_core_reset = 0;
  int violations = 0;

  function automatic bit at_or_beyond(logic [9:0] stamp, logic [9:0] reference);
    logic [9:0] difference;
    difference = stamp - reference;
    return difference < 10'd512;
  endfunction

  function automatic bit timed(logic [31:0] word);
    return word[31:30] == 2'd0 || word[31:30] == 2'd1;
  endfunction

  task automatic violation(string message);
    violations++;
    bench.fail($sformatf("close rule: %s (cycle %0d)", message, cycle));
  endtask

  task automatic remove(int position);
    for (int i = position; i < open_count - 1; i++) begin
      slice_engine[i] = slice_engine[i + 1];
      slice_end[i] = slice_end[i + 1];
      slice_reached[i] = slice_reached[i + 1];
      slice_last_reach[i] = slice_last_reach[i + 1];
      slice_due[i] = slice_due[i + 1];
      slice_reason[i] = slice_reason[i + 1];
    end
    open_count--;
  endtask

  // The events of the cycle for the model's check: a core reset, a link reset at the read sides,
  // a new timed word at a head, a start with the slice's start time and end, a close
  task automatic trace_cycle();
    if (engine_reset_n !== 4'b1111) begin
      if (!core_reset_seen) $display("CLOSE_TRACE %0d CORE_RESET", cycle);
      core_reset_seen = 1'b1;
      head_seen = '0;
      return;
    end
    core_reset_seen = 1'b0;
    if (link_reset === 1'b1 && !link_reset_seen) $display("CLOSE_TRACE %0d LINK_RESET", cycle);
    for (int station = 0; station < 3; station++) begin
      if (head_valid[station] === 1'b1 && timed(head_data[station])) begin
        if (!head_seen[station] || head_data[station] !== head_last[station]) begin
          $display("CLOSE_TRACE %0d HEAD %0d %0d", cycle, station + 1, head_data[station][13:4]);
        end
        head_seen[station] = 1'b1;
        head_last[station] = head_data[station];
      end else begin
        head_seen[station] = 1'b0;
      end
    end
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_start[engine] === 1'b1) begin
        $display("CLOSE_TRACE %0d START %0d %0d %0d", cycle, engine, start_ts[engine],
                 10'(start_ts[engine] + 10'(start_length[engine]) + 10'(start_overlap[engine])));
      end
      if (engine_close[engine] === 1'b1) begin
        $display("CLOSE_TRACE %0d CLOSE %0d", cycle, engine);
      end
    end
  endtask

  // Every core_clk cycle, sampled at the falling edge like the rest of the testbench
  always @(negedge bench.core_clk) begin
    cycle++;
    trace_cycle();
    if (engine_reset_n !== 4'b1111) begin
      // a core reset clears the open slices without a close
      cleared_by_core_reset += open_count;
      open_count = 0;
      previous_close = NONE;
      link_reset_seen = 1'b0;
      first_started = 1'b0;
      caught_up = '0;
    end else begin
      // closes of this cycle, against the cycles that the rule gives
      for (int engine = 0; engine < 4; engine++) begin
        if (engine_close[engine] === 1'b1) begin
          int position;
          position = -1;
          for (int i = open_count - 1; i >= 0; i--) begin
            if (slice_engine[i] == engine) position = i;
          end
          if (position < 0) begin
            violation($sformatf("ld_close at engine %0d, which has no open slice", engine));
          end else begin
            if (position != 0) begin
              violation($sformatf("ld_close at engine %0d before an older slice closed", engine));
            end else if (slice_due[position] == NONE) begin
              violation($sformatf("ld_close at engine %0d before the rule closes its slice", engine));
            end else if (slice_due[position] != cycle) begin
              // a close that came late was reported in its due cycle
              if (slice_due[position] != MISSED) begin
                violation($sformatf("ld_close at engine %0d, due in cycle %0d", engine, slice_due[position]));
              end
            end else begin
              closed[slice_reason[position]]++;
            end
            previous_close = cycle;
            remove(position);
          end
        end else if (engine_close[engine] !== 1'b0) begin
          violation($sformatf("ld_close %b at engine %0d", engine_close[engine], engine));
        end
      end
      for (int i = 0; i < open_count; i++) begin
        if (slice_due[i] != NONE && slice_due[i] <= cycle) begin
          violation($sformatf("no ld_close at engine %0d, where the rule closes its slice", slice_engine[i]));
          slice_due[i] = MISSED;
        end
      end

      // a slice counts from the cycle in which ld_start is high
      for (int engine = 0; engine < 4; engine++) begin
        if (engine_start[engine] === 1'b1) begin
          if (open_count == MAX_OPEN) begin
            violation("more slices open than the check holds");
          end else begin
            if (!first_started) begin
              first_started = 1'b1;
              first_start = start_ts[engine];
            end
            slice_engine[open_count] = engine;
            slice_end[open_count] = start_ts[engine] + 10'(start_length[engine]) + 10'(start_overlap[engine]);
            slice_reached[open_count] = '0;
            slice_last_reach[open_count] = NONE;
            slice_due[open_count] = NONE;
            slice_reason[open_count] = BY_HEADS;
            open_count++;
            slices_started++;
          end
        end
      end

      // stations whose words count: those that have presented a word at or beyond the first start
      for (int station = 0; station < 3; station++) begin
        if (first_started && head_valid[station] === 1'b1 && timed(head_data[station]) &&
            at_or_beyond(head_data[station][13:4], first_start)) begin
          caught_up[station] = 1'b1;
        end
      end

      // stations that reach each open slice's end in this cycle
      for (int i = 0; i < open_count; i++) begin
        for (int station = 0; station < 3; station++) begin
          if (!slice_reached[i][station] && caught_up[station] && head_valid[station] === 1'b1 &&
              timed(head_data[station]) && at_or_beyond(head_data[station][13:4], slice_end[i])) begin
            slice_reached[i][station] = 1'b1;
            if (slice_reached[i] == 3'b111) begin
              slice_last_reach[i] = cycle;
            end
          end
        end
      end

      // the due cycles, in the order the slices were dealt
      for (int i = 0; i < open_count; i++) begin
        longint earlier_close;
        earlier_close = i == 0 ? previous_close : slice_due[i - 1];
        if (slice_due[i] == NONE && slice_last_reach[i] != NONE &&
            (i == 0 || (earlier_close != NONE && earlier_close != MISSED))) begin
          slice_due[i] = slice_last_reach[i] + 2;
          if (earlier_close != NONE && earlier_close + 1 > slice_due[i]) begin
            slice_due[i] = earlier_close + 1;
            slice_reason[i] = IN_ORDER;
          end
        end
      end

      // a link reset that reaches the read sides closes every open slice in the next cycle
      if (link_reset === 1'b1 && !link_reset_seen) begin
        first_started = 1'b0;
        caught_up = '0;
        for (int i = 0; i < open_count; i++) begin
          if (slice_due[i] == NONE || slice_due[i] > cycle + 1) begin
            slice_due[i] = cycle + 1;
            slice_reason[i] = BY_LINK_RESET;
          end
        end
      end
      link_reset_seen = link_reset === 1'b1;
    end
  end

  final begin
    $display("CLOSE RULE %0d slices started; closed as due: %0d two cycles after their heads, %0d one cycle after the slice before, %0d by a link reset; %0d cleared by a core reset, %0d left open; %0d violations",
             slices_started, closed[BY_HEADS], closed[IN_ORDER], closed[BY_LINK_RESET], cleared_by_core_reset,
             open_count, violations);
  end

endmodule
