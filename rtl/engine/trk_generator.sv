// Candidate generator

module trk_generator #(
  parameter int HIT_BITS = 7,
  parameter int S2_SLOTS = 8,
  parameter int S3_SLOTS = 4,
  parameter int STEP_SLOTS = S3_SLOTS > 4 ? S3_SLOTS / 2 : S3_SLOTS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  start,
  input  logic [HIT_BITS:0]     count_s1,
  input  logic [HIT_BITS:0]     count_s2,
  input  logic [HIT_BITS:0]     count_s3,
  input  logic [3:0]            time_window,
  input  logic [7:0]            col_window,
  input  logic [7:0]            row_window,
  input  logic [7:0]            s2_fraction,
  input  logic [7:0]            s2_residual,
  output logic                  rd1_en,
  output logic [HIT_BITS-1:0]   rd1_index,
  input  logic [31:0]           rd1_word,
  output logic                  rd2_en,
  output logic [HIT_BITS-1:0]   rd2_index,
  input  logic [31:0]           rd2_word,
  output logic                  rd3_en,
  output logic [HIT_BITS-1:0]   rd3_index,
  input  logic [31:0]           rd3_word,
  output logic                  cand_valid,
  input  logic                  cand_ready,
  output logic [3*HIT_BITS-1:0] cand_index,
  output logic [7:0]            cand_x1,
  output logic [7:0]            cand_y1,
  output logic [7:0]            cand_x2,
  output logic [7:0]            cand_y2,
  output logic [7:0]            cand_x3,
  output logic [7:0]            cand_y3,
  output logic                  done
);

  // Window sizes
  // Pairs are tested STEP_SLOTS station 3 hits at a time against S2_SLOTS station 2 hits.
  // Station 3 looks ahead two steps, so that a range of up to S3_LOOK takes two steps, and
  // station 2 looks ahead one word. Stations 2 and 3 drop up to 4 old words a cycle. A freed
  // slot is loaded again 5 cycles later, so station 1 holds 5 words to take a hit every cycle,
  // and stations 2 and 3 hold 3 more than the look-ahead, so that after a range of 4 leaves at
  // once the next range and the word behind it are loaded. A station 3 window of more than 4
  // hits is tested in two halves, to keep the compare array at STEP_SLOTS x S2_SLOTS: 4 x 8
  // for a window of 4 and 8 station 2 hits, 4 x 16 for one of 8 and 16.
  localparam int DROP = 4;
  localparam int S3_LOOK = 2 * STEP_SLOTS;
  localparam int S1_DEPTH = 5;
  localparam int S2_DEPTH = S2_SLOTS + DROP;
  localparam int S3_DEPTH = S3_LOOK + DROP;
  localparam int INDEX_BITS = HIT_BITS + 1;

  logic                      launch;
  logic                      busy;
  logic                      active;

  logic                      s1_pop;
  logic [S1_DEPTH-1:0][23:0] s1_entry;
  logic [S1_DEPTH-1:0]       s1_loaded;
  logic [S1_DEPTH-1:0]       s1_present;
  logic [HIT_BITS:0]         s1_base;

  logic [DROP-1:0]           s2_drop;
  logic                      s2_flush;
  logic [HIT_BITS:0]         s2_flush_index;
  logic [S2_DEPTH-1:0][23:0] s2_entry;
  logic [S2_DEPTH-1:0]       s2_loaded;
  logic [S2_DEPTH-1:0]       s2_present;
  logic [HIT_BITS:0]         s2_base;

  logic [DROP-1:0]           s3_drop;
  logic                      s3_flush;
  logic [S3_DEPTH-1:0][23:0] s3_entry;
  logic [S3_DEPTH-1:0]       s3_loaded;
  logic [S3_DEPTH-1:0]       s3_present;
  logic [HIT_BITS:0]         s3_base;

  // Current station 1 hit and its bounds
  logic                      a_valid;
  logic [7:0]                a_x;
  logic [7:0]                a_y;
  logic [HIT_BITS-1:0]       a_index;
  logic [7:0]                a_t_low;
  logic [7:0]                a_t_high;
  logic [7:0]                a_x_low;
  logic [7:0]                a_x_high;
  logic [7:0]                a_y_low;
  logic [7:0]                a_y_high;
  logic                      a_take;
  logic [7:0]                head_x;
  logic [7:0]                head_y;
  logic [7:0]                head_t;
  logic [7:0]                head_t_low;
  logic                      a_finish;
  logic                      a_clk;

  // Second step of a station 3 range of 5 to 8 hits
  logic                      step;
  logic                      step_enter;

  // Walk of one station 1 hit whose ranges overflow the windows
  logic                      walk;
  logic                      walk_moved;
  logic [HIT_BITS:0]         walk_s2_base;
  logic [HIT_BITS:0]         walk_s3_base;
  logic                      walk_enter;
  logic                      walk_leave;
  logic                      walk_jump;
  logic                      walk_return;

  // Window tests
  logic [DROP-1:0]           s3_stale;
  logic [DROP-1:0]           s2_stale;
  logic [DROP-1:0]           s3_stale_next;
  logic [DROP-1:0]           s2_stale_next;
  logic [S3_LOOK:0]          c_in;
  logic [S3_LOOK:0]          c_out;
  logic [STEP_SLOTS-1:0]     c_step_in;
  logic [S2_SLOTS:0]         b_in;
  logic [S2_SLOTS:0]         b_out;
  logic                      s3_fits;
  logic                      s3_over;
  logic                      s3_wide;
  logic                      s2_fits;
  logic                      s2_over;
  logic [STEP_SLOTS-1:0]     c_pair;
  logic [STEP_SLOTS-1:0]     c_take;
  logic                      any_pair;
  logic                      any_b;

  // Issue to the match stages
  logic                       issue;
  logic                       issue_ready;
  logic [STEP_SLOTS-1:0]      issue_c_mask;
  logic [STEP_SLOTS-1:0][7:0] issue_c_x;
  logic [STEP_SLOTS-1:0][7:0] issue_c_y;
  logic [S2_SLOTS-1:0][7:0]   issue_b_x;
  logic [S2_SLOTS-1:0][7:0]   issue_b_y;
  logic [HIT_BITS-1:0]        issue_c_base;
  logic                       match_busy;

  logic                           match_ready;
  logic [STEP_SLOTS*S2_SLOTS-1:0] match;
  logic [7:0]                     match_a_x;
  logic [7:0]                     match_a_y;
  logic [HIT_BITS-1:0]            match_a_index;
  logic [STEP_SLOTS-1:0][7:0]     match_c_x;
  logic [STEP_SLOTS-1:0][7:0]     match_c_y;
  logic [HIT_BITS-1:0]            match_c_base;
  logic [S2_SLOTS-1:0][7:0]       match_b_x;
  logic [S2_SLOTS-1:0][7:0]       match_b_y;
  logic [HIT_BITS-1:0]            match_b_base;
  logic                           drain_idle;
  logic                           finished;

  // Start one cycle after the halves swap
  // The counts and the working configuration are read from then on, until done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
      busy <= 1'b0;
    end else begin
      launch <= start;
      if (launch) begin
        busy <= 1'b1;
      end else if (finished) begin
        busy <= 1'b0;
      end
    end
  end

  // Hold the data registers of the match stages and the drain while the generator is idle
  // Nothing is in flight then, so their values are never read.
  assign active = launch | busy;

  // Read the three stores
  trk_window #(
    .DEPTH(S1_DEPTH),
    .HIT_BITS(HIT_BITS)
  ) u_station1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .launch(launch),
    .active(busy),
    .count(count_s1),
    .drop(s1_pop),
    .flush(1'b0),
    .flush_index('0),
    .rd_en(rd1_en),
    .rd_index(rd1_index),
    .rd_word(rd1_word[23:0]),
    .entry(s1_entry),
    .loaded(s1_loaded),
    .present(s1_present),
    .base(s1_base)
  );

  trk_window #(
    .DEPTH(S2_DEPTH),
    .DROP(DROP),
    .HIT_BITS(HIT_BITS)
  ) u_station2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .launch(launch),
    .active(busy),
    .count(count_s2),
    .drop(s2_drop),
    .flush(s2_flush),
    .flush_index(s2_flush_index),
    .rd_en(rd2_en),
    .rd_index(rd2_index),
    .rd_word(rd2_word[23:0]),
    .entry(s2_entry),
    .loaded(s2_loaded),
    .present(s2_present),
    .base(s2_base)
  );

  trk_window #(
    .DEPTH(S3_DEPTH),
    .DROP(DROP),
    .HIT_BITS(HIT_BITS)
  ) u_station3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .launch(launch),
    .active(busy),
    .count(count_s3),
    .drop(s3_drop),
    .flush(s3_flush),
    .flush_index(walk_s3_base),
    .rd_en(rd3_en),
    .rd_index(rd3_index),
    .rd_word(rd3_word[23:0]),
    .entry(s3_entry),
    .loaded(s3_loaded),
    .present(s3_present),
    .base(s3_base)
  );

  // Take the next station 1 hit and its window bounds
  assign a_take = busy && !launch && (!a_valid || a_finish) && s1_loaded[0];
  assign s1_pop = a_take;
  assign head_x = s1_entry[0][7:0];
  assign head_y = s1_entry[0][15:8];
  assign head_t = s1_entry[0][23:16];
  assign head_t_low = head_t > 8'(time_window) ? head_t - 8'(time_window) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (launch) begin
      a_valid <= 1'b0;
    end else if (a_take) begin
      a_valid <= 1'b1;
    end else if (a_finish) begin
      a_valid <= 1'b0;
    end
  end

  trk_clock_gate u_a_gate (
    .clk(clk),
    .enable(a_take),
    .test_mode(test_mode),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_x <= '0;
      a_y <= '0;
      a_index <= '0;
      a_t_low <= '0;
      a_t_high <= '0;
      a_x_low <= '0;
      a_x_high <= '0;
      a_y_low <= '0;
      a_y_high <= '0;
    end else begin
      a_x <= head_x;
      a_y <= head_y;
      a_index <= s1_base[HIT_BITS-1:0];
      a_t_low <= head_t_low;
      a_t_high <= {1'b0, head_t} + 9'(time_window) > 9'd255 ? 8'd255 : head_t + 8'(time_window);
      a_x_low <= head_x > col_window ? head_x - col_window : 8'd0;
      a_x_high <= {1'b0, head_x} + {1'b0, col_window} > 9'd255 ? 8'd255 : head_x + col_window;
      a_y_low <= head_y > row_window ? head_y - row_window : 8'd0;
      a_y_high <= {1'b0, head_y} + {1'b0, row_window} > 9'd255 ? 8'd255 : head_y + row_window;
    end
  end

  // Test the window heads against the current hit's time range
  // Hits are in time order, so the words in range form a prefix of each window, and so do the
  // words before it. A range fits when the word after it is loaded and out of range, or the
  // station has no more words. Words before the next hit's range are found as well, so that
  // they leave as the current hit finishes.
  always_comb begin
    logic run;

    for (int slot = 0; slot < DROP; slot++) begin
      s3_stale[slot] = s3_loaded[slot] && s3_entry[slot][23:16] < a_t_low;
      s2_stale[slot] = s2_loaded[slot] && s2_entry[slot][23:16] < a_t_low;
      s3_stale_next[slot] = s3_loaded[slot] && s3_entry[slot][23:16] < head_t_low;
      s2_stale_next[slot] = s2_loaded[slot] && s2_entry[slot][23:16] < head_t_low;
    end
    for (int slot = 0; slot <= S3_LOOK; slot++) begin
      c_in[slot] = s3_loaded[slot] && s3_entry[slot][23:16] <= a_t_high;
      c_out[slot] = (s3_loaded[slot] && s3_entry[slot][23:16] > a_t_high) || !s3_present[slot];
    end
    for (int slot = 0; slot <= S2_SLOTS; slot++) begin
      b_in[slot] = s2_loaded[slot] && s2_entry[slot][23:16] <= a_t_high;
      b_out[slot] = (s2_loaded[slot] && s2_entry[slot][23:16] > a_t_high) || !s2_present[slot];
    end

    s3_fits = 1'b0;
    run = 1'b1;
    for (int slot = 0; slot <= S3_LOOK; slot++) begin
      s3_fits = s3_fits || (run && c_out[slot]);
      run = run && c_in[slot];
    end
    s3_over = run;
    s3_wide = c_in[STEP_SLOTS];

    s2_fits = 1'b0;
    run = 1'b1;
    for (int slot = 0; slot <= S2_SLOTS; slot++) begin
      s2_fits = s2_fits || (run && b_out[slot]);
      run = run && b_in[slot];
    end
    s2_over = run;
  end

  // Gather the window words for the match stages
  // The second step of a wide station 3 range takes the window's upper half.
  always_comb begin
    for (int slot = 0; slot < STEP_SLOTS; slot++) begin
      issue_c_x[slot] = step ? s3_entry[slot + STEP_SLOTS][7:0] : s3_entry[slot][7:0];
      issue_c_y[slot] = step ? s3_entry[slot + STEP_SLOTS][15:8] : s3_entry[slot][15:8];
      c_step_in[slot] = step ? c_in[slot + STEP_SLOTS] : c_in[slot];
    end
    for (int slot = 0; slot < S2_SLOTS; slot++) begin
      issue_b_x[slot] = s2_entry[slot][7:0];
      issue_b_y[slot] = s2_entry[slot][15:8];
    end
  end

  assign issue_c_base = s3_base[HIT_BITS-1:0] + (step ? HIT_BITS'(STEP_SLOTS) : '0);

  // Apply the column and row windows to each station 3 hit
  always_comb begin
    for (int slot = 0; slot < STEP_SLOTS; slot++) begin
      c_pair[slot] = issue_c_x[slot] >= a_x_low && issue_c_x[slot] <= a_x_high
        && issue_c_y[slot] >= a_y_low && issue_c_y[slot] <= a_y_high;
    end
  end

  assign c_take = c_step_in & c_pair;
  assign any_pair = (c_take != '0);
  assign any_b = b_in[0];

  // Decide the step of the current hit
  // In a window, the hit is tested against all pairs at once, and a hit without a pair or
  // without station 2 hits is passed over. A station 3 range of more than STEP_SLOTS hits
  // takes a second step for the upper half of the window. A range larger than its window is
  // walked one station 3 hit at a time, with station 2 read again in blocks of S2_SLOTS for
  // each of them. Both windows are then read again from the range's start for the next hit.
  always_comb begin
    s2_drop = '0;
    s3_drop = '0;
    s2_flush = 1'b0;
    s3_flush = 1'b0;
    s2_flush_index = walk_s2_base;
    issue = 1'b0;
    issue_c_mask = c_take;
    a_finish = 1'b0;
    step_enter = 1'b0;
    walk_enter = 1'b0;
    walk_leave = 1'b0;
    walk_jump = 1'b0;
    walk_return = 1'b0;

    if (a_valid && !walk && !step) begin
      s3_drop = s3_stale;
      s2_drop = s2_stale;
      if (!s3_stale[0] && !s2_stale[0] && (s3_fits || s3_over) && (s2_fits || s2_over)) begin
        if (s3_over || (s2_over && (any_pair || s3_wide) && any_b)) begin
          walk_enter = 1'b1;
        end else if (any_pair && any_b) begin
          issue = issue_ready;
          step_enter = issue_ready && s3_wide;
          a_finish = issue_ready && !s3_wide;
        end else begin
          step_enter = s3_wide && any_b;
          a_finish = !(s3_wide && any_b);
        end
      end
    end

    if (a_valid && step) begin
      if (any_pair && any_b) begin
        issue = issue_ready;
        a_finish = issue_ready;
      end else begin
        a_finish = 1'b1;
      end
    end

    if (a_valid && walk) begin
      issue_c_mask = STEP_SLOTS'(c_take[0]);
      if (c_out[0]) begin
        walk_leave = 1'b1;
        a_finish = 1'b1;
        s3_flush = 1'b1;
        s2_flush = walk_moved;
      end else if (c_in[0]) begin
        if (!c_take[0] || (s2_fits && !any_b)) begin
          s3_drop[0] = 1'b1;
        end else if ((s2_fits || s2_over) && issue_ready) begin
          issue = 1'b1;
          if (s2_over) begin
            walk_jump = 1'b1;
            s2_flush = 1'b1;
            s2_flush_index = s2_base + INDEX_BITS'(S2_SLOTS);
          end else begin
            s3_drop[0] = 1'b1;
            walk_return = walk_moved;
            s2_flush = walk_moved;
          end
        end
      end
    end

    // Drop the words before the next hit's range once the current hit has taken its pairs
    if (a_finish && !walk && s1_loaded[0]) begin
      s3_drop = s3_stale_next;
      s2_drop = s2_stale_next;
    end
  end

  // Track the second step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else if (launch || a_finish) begin
      step <= 1'b0;
    end else if (step_enter) begin
      step <= 1'b1;
    end
  end

  // Track the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= 1'b0;
      walk_moved <= 1'b0;
      walk_s2_base <= '0;
      walk_s3_base <= '0;
    end else if (launch || walk_leave) begin
      walk <= 1'b0;
      walk_moved <= 1'b0;
    end else if (walk_enter) begin
      walk <= 1'b1;
      walk_moved <= 1'b0;
      walk_s2_base <= s2_base;
      walk_s3_base <= s3_base;
    end else if (walk_jump) begin
      walk_moved <= 1'b1;
    end else if (walk_return) begin
      walk_moved <= 1'b0;
    end
  end

  trk_generator_match #(
    .HIT_BITS(HIT_BITS),
    .C_SLOTS(STEP_SLOTS),
    .B_SLOTS(S2_SLOTS)
  ) u_match (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .active(active),
    .clear(launch),
    .fraction(s2_fraction),
    .residual(s2_residual),
    .issue(issue),
    .issue_ready(issue_ready),
    .a_x(a_x),
    .a_y(a_y),
    .a_index(a_index),
    .c_x(issue_c_x),
    .c_y(issue_c_y),
    .c_base(issue_c_base),
    .c_mask(issue_c_mask),
    .b_x(issue_b_x),
    .b_y(issue_b_y),
    .b_base(s2_base[HIT_BITS-1:0]),
    .b_mask(b_in[S2_SLOTS-1:0]),
    .match_ready(match_ready),
    .match(match),
    .match_a_x(match_a_x),
    .match_a_y(match_a_y),
    .match_a_index(match_a_index),
    .match_c_x(match_c_x),
    .match_c_y(match_c_y),
    .match_c_base(match_c_base),
    .match_b_x(match_b_x),
    .match_b_y(match_b_y),
    .match_b_base(match_b_base),
    .busy(match_busy)
  );

  trk_generator_drain #(
    .HIT_BITS(HIT_BITS),
    .C_SLOTS(STEP_SLOTS),
    .B_SLOTS(S2_SLOTS)
  ) u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .active(active),
    .clear(launch),
    .match_ready(match_ready),
    .match(match),
    .a_x(match_a_x),
    .a_y(match_a_y),
    .a_index(match_a_index),
    .c_x(match_c_x),
    .c_y(match_c_y),
    .c_base(match_c_base),
    .b_x(match_b_x),
    .b_y(match_b_y),
    .b_base(match_b_base),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_index(cand_index),
    .cand_x1(cand_x1),
    .cand_y1(cand_y1),
    .cand_x2(cand_x2),
    .cand_y2(cand_y2),
    .cand_x3(cand_x3),
    .cand_y3(cand_y3),
    .idle(drain_idle)
  );

  // Mark the overlap fields and station 1's window beyond its head as unread
  logic                      unused_fields;
  assign unused_fields = ^{rd1_word[31:24], rd2_word[31:24], rd3_word[31:24], s1_entry[S1_DEPTH-1:1],
    s1_loaded[S1_DEPTH-1:1], s1_present[S1_DEPTH-1:1], s1_base[HIT_BITS]};

  // Signal the end once every candidate has left
  assign finished = busy && !launch && !s1_present[0] && !a_valid && !match_busy && drain_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finished;
    end
  end

endmodule
