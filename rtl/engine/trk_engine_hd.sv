// Resolver engine, high-density derivative

module trk_engine_hd #(
  parameter int FIT_LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Slice control
  input  logic        ld_start,
  input  logic [9:0]  ld_start_ts,
  input  logic [8:0]  ld_length,
  input  logic [5:0]  ld_overlap_prev,
  input  logic [5:0]  ld_overlap,
  input  logic        ld_close,
  output logic        ld_ready,

  // Load lanes
  input  logic        ld_s1_valid,
  output logic        ld_s1_ready,
  input  logic [31:0] ld_s1_data,
  input  logic        ld_s2_valid,
  output logic        ld_s2_ready,
  input  logic [31:0] ld_s2_data,
  input  logic        ld_s3_valid,
  output logic        ld_s3_ready,
  input  logic [31:0] ld_s3_data,

  // Configuration
  input  logic [3:0]  cf_time_window,
  input  logic [7:0]  cf_col_window,
  input  logic [7:0]  cf_row_window,
  input  logic [7:0]  cf_s2_fraction,
  input  logic [7:0]  cf_s2_residual,
  input  logic [35:0] cf_weight_a,
  input  logic [35:0] cf_weight_b,
  input  logic [35:0] cf_weight_r,
  input  logic [3:0]  cf_chi_shift,
  input  logic [13:0] cf_chi_cut,
  input  logic [3:0]  cf_bin_shift,

  // Tracks
  output logic        tk_valid,
  input  logic        tk_ready,
  output logic [63:0] tk_data,
  output logic        tk_last,
  output logic [1:0]  tk_boundary,
  output logic [20:0] tk_overlap,

  // Status
  output logic        st_busy,
  output logic [7:0]  st_drop_count,

  // Memory BIST
  input  logic        bist_en,
  input  logic [1:0]  bist_op,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int RING_DEPTH = 8;
  localparam int HIT_BITS = 8;
  localparam int OVERLAP_BITS = 7;

  typedef struct packed {
    logic [3:0]  time_window;
    logic [7:0]  col_window;
    logic [7:0]  row_window;
    logic [7:0]  s2_fraction;
    logic [7:0]  s2_residual;
    logic [35:0] weight_a;
    logic [35:0] weight_b;
    logic [35:0] weight_r;
    logic [3:0]  chi_shift;
    logic [13:0] chi_cut;
    logic [3:0]  bin_shift;
    logic [9:0]  slice_start;
    logic        no_start_overlap;
    logic [8:0]  slice_length;
    logic [5:0]  overlap_prev;
  } setup_t;

  typedef enum logic [1:0] {
    LOAD_FREE,
    LOAD_OPEN,
    LOAD_CLOSED
  } load_state_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SEARCH,
    PHASE_READ,
    PHASE_RESOLVE
  } phase_t;

  // Port capture
  logic        start_taken;
  logic        start_q;
  logic        close_q;
  logic [2:0]  load_valid_q;
  logic [31:0] load_data_q [3];
  logic        bist_en_q;
  logic [1:0]  bist_op_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_clear_q;

  // Slice setup
  setup_t      sampled;
  logic        sample_clk;
  setup_t      loading;
  setup_t      working;
  logic        loading_clk;
  logic        working_clk;

  // Halves and phases
  load_state_t load_state;
  load_state_t load_state_next;
  logic        load_open;
  logic [8:0]  load_count [3];
  logic [8:0]  load_base [3];
  logic [2:0]  store_write;
  logic [8:0]  search_count [3];
  logic        search_half;
  logic        swap;
  phase_t      phase;
  phase_t      phase_next;
  logic        search_phase;
  logic        resolve_phase;
  logic        generator_start;
  logic        generator_finished;
  logic [5:0]  fit_pending;
  logic        finish;

  // Hit store read ports
  logic [2:0]  generator_read_en;
  logic [7:0]  generator_read_index [3];
  logic [2:0]  store_read_en;
  logic [7:0]  store_read_index [3];
  logic [31:0] store_word [3];

  // Candidate generator
  logic        cand_valid;
  logic        cand_ready;
  logic [23:0] cand_index;
  logic [7:0]  cand_x1;
  logic [7:0]  cand_y1;
  logic [7:0]  cand_x2;
  logic [7:0]  cand_y2;
  logic [7:0]  cand_x3;
  logic [7:0]  cand_y3;
  logic        generator_done;

  // Fit lanes
  logic        fit_in_valid;
  logic        fit_in_ready;
  logic [24:0] fit_in_tag;
  logic [7:0]  fit_in_x1;
  logic [7:0]  fit_in_y1;
  logic [7:0]  fit_in_x2;
  logic [7:0]  fit_in_y2;
  logic [7:0]  fit_in_x3;
  logic [7:0]  fit_in_y3;
  logic        fit_out_valid;
  logic [24:0] fit_out_tag;
  logic [13:0] fit_out_chi2;
  logic [9:0]  fit_out_ax;
  logic [9:0]  fit_out_bx;
  logic [9:0]  fit_out_ay;
  logic [9:0]  fit_out_by;
  logic        search_result;
  logic        refit_result;

  // Candidate store, resolver and output
  logic        store_write_busy;
  logic        store_read_busy;
  logic        queue_valid;
  logic [23:0] queue_index;
  logic        queue_pop;
  logic        candidates_en;
  logic        candidates_wr;
  logic [9:0]  candidates_addr;
  logic [63:0] candidates_wr_data;
  logic [63:0] candidates_wr_mask;
  logic [63:0] candidates_rd_data;
  logic [1:0]  candidates_bank_en;
  logic [63:0] candidates_bank_data [2];
  logic [2:0]  candidates_read_bank;
  logic        resolver_busy;
  logic        accept_valid;
  logic [23:0] accept_index;
  logic        credit_return;
  logic        refit_valid;
  logic        refit_ready;
  logic [7:0]  refit_x1;
  logic [7:0]  refit_y1;
  logic [7:0]  refit_x2;
  logic [7:0]  refit_y2;
  logic [7:0]  refit_x3;
  logic [7:0]  refit_y3;
  logic        slice_done;

  // Memory BIST
  logic [4:0]  macro_bist_en;
  logic [4:0]  macro_bist_wr_en;
  logic [4:0]  macro_bist_rd_en;
  logic [8:0]  hit_bist_addr [3];
  logic [31:0] hit_bist_wr_data [3];
  logic [8:0]  candidates_bist_addr [2];
  logic [63:0] candidates_bist_wr_data [2];
  logic [4:0]  macro_fail;

  // Capture the ports
  // A start or a word is taken in a cycle where the engine's ready is high, so the capture
  // flops hold only transfers.
  assign start_taken = ld_start & ld_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_q <= 1'b0;
      close_q <= 1'b0;
      load_valid_q <= '0;
      for (int station = 0; station < 3; station++) begin
        load_data_q[station] <= '0;
      end
      bist_en_q <= 1'b0;
      bist_op_q <= '0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      start_q <= start_taken;
      close_q <= ld_close;
      load_valid_q <= {ld_s3_valid & ld_s3_ready, ld_s2_valid & ld_s2_ready, ld_s1_valid & ld_s1_ready};
      load_data_q[0] <= ld_s1_data;
      load_data_q[1] <= ld_s2_data;
      load_data_q[2] <= ld_s3_data;
      bist_en_q <= bist_en;
      bist_op_q <= bist_op;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_clear_q <= bist_clear;
    end
  end

  // Sample the setup with the slice start
  // The ports are captured in every cycle in which a start can be taken, and the loading copy
  // takes the capture of the cycle in which the start was taken.
  trk_clock_gate u_sample_gate (
    .clk(core_clk),
    .enable(ld_ready),
    .test_mode(test_mode),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sampled <= '0;
    end else begin
      sampled.time_window <= cf_time_window;
      sampled.col_window <= cf_col_window;
      sampled.row_window <= cf_row_window;
      sampled.s2_fraction <= cf_s2_fraction;
      sampled.s2_residual <= cf_s2_residual;
      sampled.weight_a <= cf_weight_a;
      sampled.weight_b <= cf_weight_b;
      sampled.weight_r <= cf_weight_r;
      sampled.chi_shift <= cf_chi_shift;
      sampled.chi_cut <= cf_chi_cut;
      sampled.bin_shift <= cf_bin_shift;
      sampled.slice_start <= ld_start_ts;
      sampled.no_start_overlap <= (ld_overlap_prev == '0);
      sampled.slice_length <= ld_length;
      sampled.overlap_prev <= ld_overlap_prev;
    end
  end

  trk_clock_gate u_loading_gate (
    .clk(core_clk),
    .enable(start_q),
    .test_mode(test_mode),
    .gated_clk(loading_clk)
  );

  always_ff @(posedge loading_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loading <= '0;
    end else begin
      loading <= sampled;
    end
  end

  // Take the loaded slice when the halves swap
  trk_clock_gate u_working_gate (
    .clk(core_clk),
    .enable(swap),
    .test_mode(test_mode),
    .gated_clk(working_clk)
  );

  always_ff @(posedge working_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      working <= '0;
      for (int station = 0; station < 3; station++) begin
        search_count[station] <= '0;
      end
      search_half <= 1'b0;
    end else begin
      working <= loading;
      search_count <= load_count;
      search_half <= ~search_half;
    end
  end

  // Write the loading half
  // A word in the same cycle as the start belongs to the new slice, and one in the same cycle as
  // the close to the closing slice. Words beyond 256 are left out, which the dealer never sends.
  assign load_open = start_q | (load_state == LOAD_OPEN);

  always_comb begin
    for (int station = 0; station < 3; station++) begin
      load_base[station] = start_q ? 9'd0 : load_count[station];
      store_write[station] = load_valid_q[station] & load_open & ~load_base[station][8];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int station = 0; station < 3; station++) begin
        load_count[station] <= '0;
      end
    end else begin
      for (int station = 0; station < 3; station++) begin
        load_count[station] <= load_base[station] + {8'd0, store_write[station]};
      end
    end
  end

  // Follow the loading half
  always_comb begin
    load_state_next = load_state;
    if (start_q) begin
      load_state_next = close_q ? LOAD_CLOSED : LOAD_OPEN;
    end else if (close_q && load_state == LOAD_OPEN) begin
      load_state_next = LOAD_CLOSED;
    end else if (swap) begin
      load_state_next = LOAD_FREE;
    end
  end

  assign swap = (load_state == LOAD_CLOSED) && (phase == PHASE_IDLE);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_state <= LOAD_FREE;
      ld_ready <= 1'b0;
      ld_s1_ready <= 1'b0;
      ld_s2_ready <= 1'b0;
      ld_s3_ready <= 1'b0;
    end else begin
      load_state <= load_state_next;
      ld_ready <= (load_state_next == LOAD_FREE) & ~start_taken;
      ld_s1_ready <= ~bist_en_q;
      ld_s2_ready <= ~bist_en_q;
      ld_s3_ready <= ~bist_en_q;
    end
  end

  // Step through the phases of the searched slice
  // The search ends once the generator is done and its last candidate has left the lanes and
  // the store's writer. The read phase is the single cycle that starts the bin order reader.
  assign search_phase = (phase == PHASE_SEARCH);
  assign resolve_phase = (phase == PHASE_RESOLVE);
  assign finish = resolve_phase & ~store_read_busy & ~resolver_busy & ~accept_valid;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (swap) begin
          phase_next = PHASE_SEARCH;
        end
      end
      PHASE_SEARCH: begin
        if (generator_finished && fit_pending == '0 && !store_write_busy) begin
          phase_next = PHASE_READ;
        end
      end
      PHASE_READ: begin
        phase_next = PHASE_RESOLVE;
      end
      default: begin
        if (slice_done) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
      st_busy <= 1'b0;
      generator_start <= 1'b0;
      generator_finished <= 1'b0;
      fit_pending <= '0;
    end else begin
      phase <= phase_next;
      st_busy <= (phase_next != PHASE_IDLE);
      generator_start <= swap;
      if (swap) begin
        generator_finished <= 1'b0;
      end else if (generator_done) begin
        generator_finished <= 1'b1;
      end
      fit_pending <= fit_pending + {5'd0, search_phase & fit_in_valid & fit_in_ready} - {5'd0, search_result};
    end
  end

  // Give the read ports to the generator, then to the output stage
  always_comb begin
    for (int station = 0; station < 3; station++) begin
      store_read_en[station] = search_phase ? generator_read_en[station] : accept_valid;
      store_read_index[station] = search_phase ? generator_read_index[station] : accept_index[8*station +: 8];
    end
  end

  // Hit stores
  trk_sram_2p_512x32 u_store1 (
    .clk(core_clk),
    .test_mode(test_mode),
    .wr_en(store_write[0]),
    .wr_addr({~search_half, load_base[0][7:0]}),
    .wr_data(load_data_q[0]),
    .rd_en(store_read_en[0]),
    .rd_addr({search_half, store_read_index[0]}),
    .rd_data(store_word[0]),
    .bist_en(macro_bist_en[0]),
    .bist_wr_en(macro_bist_wr_en[0]),
    .bist_rd_en(macro_bist_rd_en[0]),
    .bist_addr(hit_bist_addr[0]),
    .bist_wr_data(hit_bist_wr_data[0])
  );

  trk_sram_2p_512x32 u_store2 (
    .clk(core_clk),
    .test_mode(test_mode),
    .wr_en(store_write[1]),
    .wr_addr({~search_half, load_base[1][7:0]}),
    .wr_data(load_data_q[1]),
    .rd_en(store_read_en[1]),
    .rd_addr({search_half, store_read_index[1]}),
    .rd_data(store_word[1]),
    .bist_en(macro_bist_en[1]),
    .bist_wr_en(macro_bist_wr_en[1]),
    .bist_rd_en(macro_bist_rd_en[1]),
    .bist_addr(hit_bist_addr[1]),
    .bist_wr_data(hit_bist_wr_data[1])
  );

  trk_sram_2p_512x32 u_store3 (
    .clk(core_clk),
    .test_mode(test_mode),
    .wr_en(store_write[2]),
    .wr_addr({~search_half, load_base[2][7:0]}),
    .wr_data(load_data_q[2]),
    .rd_en(store_read_en[2]),
    .rd_addr({search_half, store_read_index[2]}),
    .rd_data(store_word[2]),
    .bist_en(macro_bist_en[2]),
    .bist_wr_en(macro_bist_wr_en[2]),
    .bist_rd_en(macro_bist_rd_en[2]),
    .bist_addr(hit_bist_addr[2]),
    .bist_wr_data(hit_bist_wr_data[2])
  );

  // Candidate generator
  trk_generator #(
    .HIT_BITS(HIT_BITS),
    .S2_SLOTS(16),
    .S3_SLOTS(8)
  ) u_generator (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(generator_start),
    .count_s1(search_count[0]),
    .count_s2(search_count[1]),
    .count_s3(search_count[2]),
    .time_window(working.time_window),
    .col_window(working.col_window),
    .row_window(working.row_window),
    .s2_fraction(working.s2_fraction),
    .s2_residual(working.s2_residual),
    .rd1_en(generator_read_en[0]),
    .rd1_index(generator_read_index[0]),
    .rd1_word(store_word[0]),
    .rd2_en(generator_read_en[1]),
    .rd2_index(generator_read_index[1]),
    .rd2_word(store_word[1]),
    .rd3_en(generator_read_en[2]),
    .rd3_index(generator_read_index[2]),
    .rd3_word(store_word[2]),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_index(cand_index),
    .cand_x1(cand_x1),
    .cand_y1(cand_y1),
    .cand_x2(cand_x2),
    .cand_y2(cand_y2),
    .cand_x3(cand_x3),
    .cand_y3(cand_y3),
    .done(generator_done)
  );

  // Share the lanes between search and refit
  assign cand_ready = search_phase & fit_in_ready;
  assign refit_ready = resolve_phase & fit_in_ready;

  always_comb begin
    if (search_phase) begin
      fit_in_valid = cand_valid;
      fit_in_tag = {1'b0, cand_index};
      fit_in_x1 = cand_x1;
      fit_in_y1 = cand_y1;
      fit_in_x2 = cand_x2;
      fit_in_y2 = cand_y2;
      fit_in_x3 = cand_x3;
      fit_in_y3 = cand_y3;
    end else begin
      fit_in_valid = resolve_phase & refit_valid;
      fit_in_tag = {1'b1, 24'd0};
      fit_in_x1 = refit_x1;
      fit_in_y1 = refit_y1;
      fit_in_x2 = refit_x2;
      fit_in_y2 = refit_y2;
      fit_in_x3 = refit_x3;
      fit_in_y3 = refit_y3;
    end
  end

  trk_fit #(
    .LANES(FIT_LANES),
    .HIT_BITS(HIT_BITS)
  ) u_fit (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_valid(fit_in_valid),
    .in_ready(fit_in_ready),
    .in_tag(fit_in_tag),
    .in_x1(fit_in_x1),
    .in_y1(fit_in_y1),
    .in_x2(fit_in_x2),
    .in_y2(fit_in_y2),
    .in_x3(fit_in_x3),
    .in_y3(fit_in_y3),
    .weight_a(working.weight_a),
    .weight_b(working.weight_b),
    .weight_r(working.weight_r),
    .chi_shift(working.chi_shift),
    .out_valid(fit_out_valid),
    .out_tag(fit_out_tag),
    .out_chi2(fit_out_chi2),
    .out_ax(fit_out_ax),
    .out_bx(fit_out_bx),
    .out_ay(fit_out_ay),
    .out_by(fit_out_by)
  );

  assign search_result = fit_out_valid & ~fit_out_tag[24];
  assign refit_result = fit_out_valid & fit_out_tag[24];

  // Candidate store
  // Two slots a word and 1,024 candidates over 16 bins take at most 79 chunks of 8 words, which
  // lie in two banks of 64 chunks.
  trk_candidate_store #(
    .HIT_BITS(HIT_BITS),
    .SLOTS(2),
    .CANDIDATES(1024),
    .CHUNKS(79),
    .BANKS(2)
  ) u_candidate_store (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .clear(swap),
    .result_valid(search_result),
    .result_index(fit_out_tag[23:0]),
    .result_chi2(fit_out_chi2),
    .chi_cut(working.chi_cut),
    .bin_shift(working.bin_shift),
    .write_busy(store_write_busy),
    .drop_count(st_drop_count),
    .read_start(phase == PHASE_READ),
    .read_busy(store_read_busy),
    .cand_valid(queue_valid),
    .cand_index(queue_index),
    .cand_pop(queue_pop),
    .mem_en(candidates_en),
    .mem_wr(candidates_wr),
    .mem_addr(candidates_addr),
    .mem_wr_data(candidates_wr_data),
    .mem_wr_mask(candidates_wr_mask),
    .mem_rd_data(candidates_rd_data)
  );

  // Split the candidate store over its banks
  // The top address bit selects the bank. A read's word comes from the bank that it went to, 3
  // cycles later, as the wrapper returns it.
  assign candidates_bank_en[0] = candidates_en & ~candidates_addr[9];
  assign candidates_bank_en[1] = candidates_en & candidates_addr[9];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidates_read_bank <= '0;
    end else begin
      candidates_read_bank <= {candidates_read_bank[1:0], candidates_addr[9]};
    end
  end

  assign candidates_rd_data = candidates_read_bank[2] ? candidates_bank_data[1] : candidates_bank_data[0];

  trk_sram_1p_512x64 u_candidates0 (
    .clk(core_clk),
    .test_mode(test_mode),
    .en(candidates_bank_en[0]),
    .wr(candidates_wr),
    .addr(candidates_addr[8:0]),
    .wr_data(candidates_wr_data),
    .wr_mask(candidates_wr_mask),
    .rd_data(candidates_bank_data[0]),
    .bist_en(macro_bist_en[3]),
    .bist_wr_en(macro_bist_wr_en[3]),
    .bist_rd_en(macro_bist_rd_en[3]),
    .bist_addr(candidates_bist_addr[0]),
    .bist_wr_data(candidates_bist_wr_data[0])
  );

  trk_sram_1p_512x64 u_candidates1 (
    .clk(core_clk),
    .test_mode(test_mode),
    .en(candidates_bank_en[1]),
    .wr(candidates_wr),
    .addr(candidates_addr[8:0]),
    .wr_data(candidates_wr_data),
    .wr_mask(candidates_wr_mask),
    .rd_data(candidates_bank_data[1]),
    .bist_en(macro_bist_en[4]),
    .bist_wr_en(macro_bist_wr_en[4]),
    .bist_rd_en(macro_bist_rd_en[4]),
    .bist_addr(candidates_bist_addr[1]),
    .bist_wr_data(candidates_bist_wr_data[1])
  );

  // Resolver
  trk_resolver #(
    .CREDITS(RING_DEPTH),
    .HIT_BITS(HIT_BITS)
  ) u_resolver (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .clear(swap),
    .cand_valid(queue_valid),
    .cand_index(queue_index),
    .cand_pop(queue_pop),
    .credit_return(credit_return),
    .busy(resolver_busy),
    .accept_valid(accept_valid),
    .accept_index(accept_index)
  );

  // Output stage
  trk_output #(
    .DEPTH(RING_DEPTH),
    .OVERLAP_BITS(OVERLAP_BITS)
  ) u_output (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .slice_start(working.slice_start),
    .no_start_overlap(working.no_start_overlap),
    .slice_length(working.slice_length),
    .overlap_prev(working.overlap_prev),
    .accept_valid(accept_valid),
    .word1(store_word[0]),
    .word2(store_word[1]),
    .word3(store_word[2]),
    .credit_return(credit_return),
    .fit_valid(refit_valid),
    .fit_ready(refit_ready),
    .fit_x1(refit_x1),
    .fit_y1(refit_y1),
    .fit_x2(refit_x2),
    .fit_y2(refit_y2),
    .fit_x3(refit_x3),
    .fit_y3(refit_y3),
    .result_valid(refit_result),
    .result_fields({fit_out_chi2, fit_out_ax, fit_out_bx, fit_out_ay, fit_out_by}),
    .finish(finish),
    .slice_done(slice_done),
    .tk_ready(tk_ready),
    .tk_valid(tk_valid),
    .tk_data(tk_data),
    .tk_last(tk_last),
    .tk_boundary(tk_boundary),
    .tk_overlap(tk_overlap)
  );

  // Memory BIST collars
  trk_bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(32)
  ) u_collar1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_en(bist_en_q),
    .bist_op(bist_op_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_clear(bist_clear_q),
    .mem_bist_en(macro_bist_en[0]),
    .mem_bist_wr_en(macro_bist_wr_en[0]),
    .mem_bist_rd_en(macro_bist_rd_en[0]),
    .mem_bist_addr(hit_bist_addr[0]),
    .mem_bist_wr_data(hit_bist_wr_data[0]),
    .mem_rd_data(store_word[0]),
    .fail(macro_fail[0])
  );

  trk_bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(32)
  ) u_collar2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_en(bist_en_q),
    .bist_op(bist_op_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_clear(bist_clear_q),
    .mem_bist_en(macro_bist_en[1]),
    .mem_bist_wr_en(macro_bist_wr_en[1]),
    .mem_bist_rd_en(macro_bist_rd_en[1]),
    .mem_bist_addr(hit_bist_addr[1]),
    .mem_bist_wr_data(hit_bist_wr_data[1]),
    .mem_rd_data(store_word[1]),
    .fail(macro_fail[1])
  );

  trk_bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(32)
  ) u_collar3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_en(bist_en_q),
    .bist_op(bist_op_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_clear(bist_clear_q),
    .mem_bist_en(macro_bist_en[2]),
    .mem_bist_wr_en(macro_bist_wr_en[2]),
    .mem_bist_rd_en(macro_bist_rd_en[2]),
    .mem_bist_addr(hit_bist_addr[2]),
    .mem_bist_wr_data(hit_bist_wr_data[2]),
    .mem_rd_data(store_word[2]),
    .fail(macro_fail[2])
  );

  trk_bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(64)
  ) u_collar_candidates0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_en(bist_en_q),
    .bist_op(bist_op_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_clear(bist_clear_q),
    .mem_bist_en(macro_bist_en[3]),
    .mem_bist_wr_en(macro_bist_wr_en[3]),
    .mem_bist_rd_en(macro_bist_rd_en[3]),
    .mem_bist_addr(candidates_bist_addr[0]),
    .mem_bist_wr_data(candidates_bist_wr_data[0]),
    .mem_rd_data(candidates_bank_data[0]),
    .fail(macro_fail[3])
  );

  trk_bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(64)
  ) u_collar_candidates1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_en(bist_en_q),
    .bist_op(bist_op_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_clear(bist_clear_q),
    .mem_bist_en(macro_bist_en[4]),
    .mem_bist_wr_en(macro_bist_wr_en[4]),
    .mem_bist_rd_en(macro_bist_rd_en[4]),
    .mem_bist_addr(candidates_bist_addr[1]),
    .mem_bist_wr_data(candidates_bist_wr_data[1]),
    .mem_rd_data(candidates_bank_data[1]),
    .fail(macro_fail[4])
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= macro_fail;
    end
  end

  // Leave scan to the flow
  assign scan_out = '0;

  // Ignore the inputs the engine has no use for
  // The end overlap is already applied by the dealer, and scan is stitched after synthesis.
  logic unused_inputs;
  assign unused_inputs = ^{ld_overlap, scan_en, scan_in};

endmodule
