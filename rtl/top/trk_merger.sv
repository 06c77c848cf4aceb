// Merger and duplicate removal

module trk_merger #(
  parameter int OVERLAP_BITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear_history,

  // Engine inboxes
  input  logic [3:0]  head_valid,
  input  logic [63:0] head_data [4],
  input  logic [3:0]  head_last,
  input  logic [1:0]  head_boundary [4],
  input  logic [3*OVERLAP_BITS-1:0] head_overlap [4],
  output logic [3:0]  head_take,

  // Track buffer
  input  logic [2:0]  buffer_free,
  output logic        track_valid,
  output logic [63:0] track_data,

  // History store
  output logic        history_en,
  output logic        history_wr,
  output logic [OVERLAP_BITS+1:0] history_addr,
  output logic [3*OVERLAP_BITS+3:0] history_wr_data,
  input  logic [3*OVERLAP_BITS+3:0] history_rd_data
);

  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam int STAGES = 4;

  // Size the history by the overlap numbers
  // A bank holds one word per station 1 overlap number, and a word holds the boundary mod 16 and
  // the three overlap numbers.
  localparam int BANK_WORDS = 1 << OVERLAP_BITS;
  localparam int ADDR_BITS = OVERLAP_BITS + 2;
  localparam int ENTRY_BITS = 3 * OVERLAP_BITS + 4;

  typedef struct packed {
    logic        last;
    logic        lookup;
    logic [1:0]  engine;
    logic [4:0]  slice;
    logic [4:0]  boundary;
    logic [3*OVERLAP_BITS-1:0] overlap;
    logic [63:0] data;
  } stage_t;

  // Slice and boundary state
  logic [4:0]   granted_slice [4];
  logic [4:0]   finished_slice [4];
  logic [15:0]  no_start_overlap;
  logic [4:0]   bank_owner [4];
  logic [4*BANK_WORDS-1:0] history_valid;
  logic [3:0]   bank_done;
  logic [3:0][BANK_WORDS-1:0] bank_next;
  logic         slice_finishing;
  logic         finish_clk;
  logic         owner_change;
  logic         owner_clk;

  // Grant
  logic         phase;
  logic [1:0]   last_served;
  logic [3:0]   needs_lookup;
  logic [4:0]   track_boundary [4];
  logic [3:0]   eligible;
  logic [3:0]   grant;
  logic [1:0]   granted_engine;
  logic         granting;
  logic [2:0]   tracks_in_flight;
  logic         room;
  logic [STAGES-1:0] stage_valid;
  stage_t [STAGES-1:0] stage;
  stage_t       entering;
  logic [STAGES-1:0] stage_load;

  // Lookup outcome
  logic         deciding_valid;
  stage_t       deciding;
  logic [ADDR_BITS-1:0] deciding_addr;
  logic [ENTRY_BITS-1:0] entry_expected;
  logic [ENTRY_BITS-1:0] entry_stored;
  logic         entry_valid;
  logic         duplicate;
  logic         keep_track;
  logic         write_entry;
  logic [1:0]   recent_write;
  logic [ADDR_BITS-1:0] recent_addr;
  logic [ENTRY_BITS-1:0] recent_entry;

  function automatic logic slice_before(input logic [4:0] next, input logic [4:0] slice);
    logic [4:0] distance;
    distance = next - slice;
    return (distance != 5'd0) && (distance < 5'd16);
  endfunction

  // Find each head's boundary
  // Engine e serves slices e, e+4, e+8 and so on, so the slice of its head is known here. A
  // start track belongs to the slice's own boundary, an end track to the next one.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      logic [4:0] boundary;
      logic [1:0] bank;
      boundary = granted_slice[engine] + {4'd0, head_boundary[engine] == KIND_END};
      bank = boundary[1:0];
      track_boundary[engine] = boundary;
      needs_lookup[engine] = !head_last[engine] &&
                             (head_boundary[engine] == KIND_START || head_boundary[engine] == KIND_END);
      eligible[engine] = head_valid[engine] &&
                         (head_last[engine] || room) &&
                         (!needs_lookup[engine] || (!phase && bank_owner[bank] == boundary));
    end
  end

  // Keep room in the track buffer for every track in flight
  always_comb begin
    tracks_in_flight = '0;
    for (int index = 0; index < STAGES; index++) begin
      tracks_in_flight = tracks_in_flight + {2'b00, stage_valid[index] && !stage[index].last};
    end
  end

  assign room = ({1'b0, tracks_in_flight} < {1'b0, buffer_free});

  // Serve round robin from the engine after the last one served
  always_comb begin
    grant = '0;
    granted_engine = last_served;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = last_served + 2'(step);
      if (eligible[candidate]) begin
        grant = 4'b0001 << candidate;
        granted_engine = candidate;
      end
    end
  end

  assign granting = (grant != '0);
  assign head_take = grant;

  always_comb begin
    entering.last = head_last[granted_engine];
    entering.lookup = needs_lookup[granted_engine];
    entering.engine = granted_engine;
    entering.slice = granted_slice[granted_engine];
    entering.boundary = track_boundary[granted_engine];
    entering.overlap = head_overlap[granted_engine];
    entering.data = head_data[granted_engine];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      last_served <= 2'd3;
      for (int engine = 0; engine < 4; engine++) begin
        granted_slice[engine] <= 5'(engine);
      end
    end else begin
      phase <= !phase;
      if (granting) begin
        last_served <= granted_engine;
        if (entering.last) begin
          granted_slice[granted_engine] <= granted_slice[granted_engine] + 5'd4;
        end
      end
    end
  end

  // Carry the tracks to the lookup result
  // Every word takes the same four cycles, so the tracks of one engine stay in order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], granting};
    end
  end

  // Clock each stage only when a track may enter it
  // A stage's word is read only with its valid flag. The first stage opens while any inbox holds a
  // word, which every grant needs, so that the gate is not timed through the grant. The stages are
  // a packed array, so that each stays plain flops and is not taken for a memory with four write
  // clocks.
  assign stage_load[0] = |head_valid;
  assign stage_load[STAGES-1:1] = stage_valid[STAGES-2:0];

  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    logic stage_clk;

    trk_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load[index]),
      .test_mode(test_mode),
      .gated_clk(stage_clk)
    );

    if (index == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        stage[0] <= entering;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  assign deciding_valid = stage_valid[STAGES - 1];
  assign deciding = stage[STAGES - 1];
  assign deciding_addr = {deciding.boundary[1:0], deciding.overlap[OVERLAP_BITS-1:0]};

  // Compare with the history
  // The previous lookup, two cycles ahead, writes its entry after this lookup has read the macro,
  // so its entry replaces the read word when both use the same address.
  assign entry_expected = {deciding.overlap, deciding.boundary[3:0]};

  always_comb begin
    if (recent_write[1] && recent_addr == deciding_addr) begin
      entry_stored = recent_entry;
      entry_valid = 1'b1;
    end else begin
      entry_stored = history_rd_data;
      entry_valid = history_valid[deciding_addr];
    end
  end

  assign duplicate = deciding.lookup && entry_valid && (entry_stored == entry_expected);
  assign write_entry = deciding_valid && deciding.lookup && !duplicate;
  assign keep_track = deciding_valid && !deciding.last && !duplicate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_write <= '0;
      recent_addr <= '0;
      recent_entry <= '0;
    end else begin
      recent_write <= {recent_write[0], write_entry};
      if (write_entry) begin
        recent_addr <= deciding_addr;
        recent_entry <= entry_expected;
      end
    end
  end

  // Read in the cycle after the grant, write at the decision
  // Lookups are granted only in even cycles, read in odd ones and decide in even ones, so the
  // read and the write never meet on the macro's single port.
  always_comb begin
    if (write_entry) begin
      history_en = 1'b1;
      history_wr = 1'b1;
      history_addr = deciding_addr;
    end else begin
      history_en = stage_valid[0] && stage[0].lookup;
      history_wr = 1'b0;
      history_addr = {stage[0].boundary[1:0], stage[0].overlap[OVERLAP_BITS-1:0]};
    end
  end

  assign history_wr_data = entry_expected;

  // Send kept tracks on
  assign track_valid = keep_track;
  assign track_data = deciding.data;

  // Finish slices at their end-of-slice words
  // Both groups are clocked only at an end-of-slice word.
  assign slice_finishing = deciding_valid && deciding.last;

  trk_clock_gate u_finish_gate (
    .clk(clk),
    .enable(slice_finishing),
    .test_mode(test_mode),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      no_start_overlap <= '0;
      for (int engine = 0; engine < 4; engine++) begin
        finished_slice[engine] <= 5'(engine);
      end
    end else begin
      no_start_overlap[deciding.slice[3:0]] <= deciding.data[0];
      finished_slice[deciding.engine] <= deciding.slice + 5'd4;
    end
  end

  // Pass each bank on once its boundary is finished
  // A boundary is finished when both its slices have ended, or only the later one when that slice
  // had no start overlap.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [4:0] later;
      logic [4:0] earlier;
      later = bank_owner[bank];
      earlier = later - 5'd1;
      bank_done[bank] = slice_before(finished_slice[later[1:0]], later) &&
                        (no_start_overlap[later[3:0]] || slice_before(finished_slice[earlier[1:0]], earlier));
    end
  end

  // Clock the owners only when a bank is passed on
  assign owner_change = |bank_done;

  trk_clock_gate u_owner_gate (
    .clk(clk),
    .enable(owner_change),
    .test_mode(test_mode),
    .gated_clk(owner_clk)
  );

  always_ff @(posedge owner_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_owner[bank] <= 5'(bank);
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_done[bank]) begin
          bank_owner[bank] <= bank_owner[bank] + 5'd4;
        end
      end
    end
  end

  // Clear each finished bank and flag each written entry
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_next[bank] = history_valid[BANK_WORDS * bank +: BANK_WORDS];
      if (clear_history || bank_done[bank]) begin
        bank_next[bank] = '0;
      end
      if (!clear_history && write_entry && deciding_addr[ADDR_BITS-1:OVERLAP_BITS] == 2'(bank)) begin
        bank_next[bank][deciding_addr[OVERLAP_BITS-1:0]] = 1'b1;
      end
    end
  end

  // Clock each bank's flags only when they may change
  // The gate opens for every lookup decided in the bank, duplicate or not, so that its enable
  // stays clear of the compare with the stored entry.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_change;
    logic bank_clk;

    assign bank_change = clear_history || bank_done[bank] ||
                         (deciding_valid && deciding.lookup && deciding.boundary[1:0] == 2'(bank));

    trk_clock_gate u_bank_gate (
      .clk(clk),
      .enable(bank_change),
      .test_mode(test_mode),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        history_valid[BANK_WORDS * bank +: BANK_WORDS] <= '0;
      end else begin
        history_valid[BANK_WORDS * bank +: BANK_WORDS] <= bank_next[bank];
      end
    end
  end

endmodule
