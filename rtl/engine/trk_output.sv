// Track output stage

module trk_output #(
  parameter int DEPTH = 8,
  parameter int OVERLAP_BITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Working slice
  input  logic [9:0]  slice_start,
  input  logic        no_start_overlap,
  input  logic [8:0]  slice_length = '0,
  input  logic [5:0]  overlap_prev = '0,

  // Accepted candidates and their store words
  input  logic        accept_valid,
  input  logic [31:0] word1,
  input  logic [31:0] word2,
  input  logic [31:0] word3,
  output logic        credit_return,

  // Refit
  output logic        fit_valid,
  input  logic        fit_ready,
  output logic [7:0]  fit_x1,
  output logic [7:0]  fit_y1,
  output logic [7:0]  fit_x2,
  output logic [7:0]  fit_y2,
  output logic [7:0]  fit_x3,
  output logic [7:0]  fit_y3,
  input  logic        result_valid,
  input  logic [53:0] result_fields,

  // End of slice
  input  logic        finish,
  output logic        slice_done,

  // Track port
  input  logic        tk_ready,
  output logic        tk_valid,
  output logic [63:0] tk_data,
  output logic        tk_last,
  output logic [1:0]  tk_boundary,
  output logic [3*OVERLAP_BITS-1:0] tk_overlap
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam int SIDE_BITS = 2 + 3 * OVERLAP_BITS + 10;
  localparam int OFFER_BITS = 1 + SIDE_BITS + 54;
  localparam bit KEPT_FLAG = (OVERLAP_BITS > 6);

  // Ring of tracks in acceptance order
  // An entry holds the fit inputs until the lane takes them and the fit results after.
  logic [DEPTH-1:0][SIDE_BITS-1:0] entry_side;
  logic [DEPTH-1:0][53:0]  entry_payload;
  logic [SIDE_BITS-1:0]    arrival_side;
  logic [53:0]             arrival_payload;
  logic [POINTER_BITS-1:0] load_pointer;
  logic [POINTER_BITS-1:0] fit_pointer;
  logic [POINTER_BITS-1:0] result_pointer;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [2:0]              arriving;
  logic [INDEX_BITS-1:0]   load_slot;
  logic [INDEX_BITS-1:0]   fit_slot;
  logic [INDEX_BITS-1:0]   result_slot;
  logic [INDEX_BITS-1:0]   head_slot;
  logic [1:0]              kind;
  logic                    ring_empty;
  logic                    track_ready;
  logic                    take;
  logic                    send_track;
  logic                    send_end;
  logic [OFFER_BITS-1:0]   offered;
  logic                    skid_valid;
  logic                    skid_clk;
  logic [OFFER_BITS-1:0]   skid_word;
  logic                    advance;

  assign load_slot = load_pointer[INDEX_BITS-1:0];
  assign fit_slot = fit_pointer[INDEX_BITS-1:0];
  assign result_slot = result_pointer[INDEX_BITS-1:0];
  assign head_slot = head_pointer[INDEX_BITS-1:0];

  // Wait for the store words
  // The stores return a word in the third cycle after the request, which leaves with accept_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
    end else begin
      arriving <= {arriving[1:0], accept_valid};
    end
  end

  // Classify the boundary
  // With 7-bit overlap numbers the store word has one bit for a kept overlap hit in place of the
  // start and end flags. Such a hit is then of the slice's own boundary if its relative time lies
  // below the previous overlap, and of the next boundary if it lies at or beyond the slice length.
  always_comb begin
    if (!KEPT_FLAG) begin
      if (word1[24] && word2[24] && word3[24]) begin
        kind = KIND_START;
      end else if (word1[25] && word2[25] && word3[25]) begin
        kind = KIND_END;
      end else begin
        kind = KIND_NONE;
      end
    end else begin
      if (!(word1[24] && word2[24] && word3[24])) begin
        kind = KIND_NONE;
      end else if (word1[23:16] < 8'(overlap_prev) && word2[23:16] < 8'(overlap_prev) && word3[23:16] < 8'(overlap_prev)) begin
        kind = KIND_START;
      end else if (9'(word1[23:16]) >= slice_length && 9'(word2[23:16]) >= slice_length && 9'(word3[23:16]) >= slice_length) begin
        kind = KIND_END;
      end else begin
        kind = KIND_NONE;
      end
    end
  end

  // Fill the ring
  // Each entry is clocked only when it is written: its sideband when the store words arrive, its
  // payload then and again when the lane returns the fit.
  assign arrival_side = {kind, word3[31 -: OVERLAP_BITS], word2[31 -: OVERLAP_BITS], word1[31 -: OVERLAP_BITS], slice_start + {2'b00, word1[23:16]}};
  assign arrival_payload = {6'd0, word3[15:8], word3[7:0], word2[15:8], word2[7:0], word1[15:8], word1[7:0]};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        side_write;
    logic        result_write;
    logic        side_clk;
    logic        payload_clk;
    logic [SIDE_BITS-1:0] side;
    logic [53:0] payload;

    assign side_write = arriving[2] && (load_slot == INDEX_BITS'(entry));
    assign result_write = result_valid && (result_slot == INDEX_BITS'(entry));

    trk_clock_gate u_side_gate (
      .clk(clk),
      .enable(side_write),
      .test_mode(test_mode),
      .gated_clk(side_clk)
    );

    trk_clock_gate u_payload_gate (
      .clk(clk),
      .enable(side_write | result_write),
      .test_mode(test_mode),
      .gated_clk(payload_clk)
    );

    always_ff @(posedge side_clk or negedge rst_n) begin
      if (!rst_n) begin
        side <= '0;
      end else begin
        side <= arrival_side;
      end
    end

    always_ff @(posedge payload_clk or negedge rst_n) begin
      if (!rst_n) begin
        payload <= '0;
      end else begin
        payload <= side_write ? arrival_payload : result_fields;
      end
    end

    assign entry_side[entry] = side;
    assign entry_payload[entry] = payload;
  end

  // Feed the lanes in order
  assign fit_valid = (load_pointer != fit_pointer);
  assign fit_x1 = entry_payload[fit_slot][7:0];
  assign fit_y1 = entry_payload[fit_slot][15:8];
  assign fit_x2 = entry_payload[fit_slot][23:16];
  assign fit_y2 = entry_payload[fit_slot][31:24];
  assign fit_x3 = entry_payload[fit_slot][39:32];
  assign fit_y3 = entry_payload[fit_slot][47:40];

  // Offer a finished track, or the end of the slice once the ring is empty
  assign track_ready = (result_pointer != head_pointer);
  assign ring_empty = (arriving == '0) && (load_pointer == head_pointer);
  assign take = ~skid_valid & (track_ready | (finish & ring_empty));
  assign send_track = take & track_ready;
  assign send_end = take & ~track_ready;
  assign credit_return = send_track;
  assign slice_done = send_end;

  always_comb begin
    if (track_ready) begin
      offered = {1'b0, entry_side[head_slot], entry_payload[head_slot]};
    end else begin
      offered = {1'b1, KIND_NONE, (3 * OVERLAP_BITS)'(0), 63'd0, no_start_overlap};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pointer <= '0;
      fit_pointer <= '0;
      result_pointer <= '0;
      head_pointer <= '0;
    end else begin
      if (arriving[2]) begin
        load_pointer <= load_pointer + 1'b1;
      end
      if (fit_valid && fit_ready) begin
        fit_pointer <= fit_pointer + 1'b1;
      end
      if (result_valid) begin
        result_pointer <= result_pointer + 1'b1;
      end
      if (send_track) begin
        head_pointer <= head_pointer + 1'b1;
      end
    end
  end

  // Drive the track port
  // Only the port register sees tk_ready, as its enable. A word offered while the port holds an
  // untaken word waits in the skid register, so the ring never depends on tk_ready in the same
  // cycle.
  assign advance = ~tk_valid | tk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~advance & (skid_valid | take);
    end
  end

  // Clock the skid register only for a word that it may have to hold
  trk_clock_gate u_skid_gate (
    .clk(clk),
    .enable(take),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word <= '0;
    end else begin
      skid_word <= offered;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tk_valid <= 1'b0;
      {tk_last, tk_boundary, tk_overlap, tk_data} <= '0;
    end else if (advance) begin
      tk_valid <= skid_valid | take;
      {tk_last, tk_boundary, tk_overlap, tk_data} <= skid_valid ? skid_word : offered;
    end
  end

  // Ignore the time of the other stations
  logic unused_times;
  assign unused_times = ^{word2[23:16], word3[23:16]};

endmodule
