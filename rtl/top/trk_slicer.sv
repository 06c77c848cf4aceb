// Slicer

module trk_slicer #(
  parameter int OVERLAP_BITS = 6,
  parameter int HIT_LIMIT = 128
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_reset,

  // Station FIFO heads
  input  logic [2:0]        head_valid,
  input  logic [31:0]       head_data [3],
  output logic [2:0]        head_take,

  // Slice limits and configuration writes
  input  logic [8:0]        slice_length,
  input  logic [5:0]        overlap,
  output logic              config_write,
  output logic [5:0]        config_address,
  output logic [23:0]       config_value,
  input  logic              config_known,

  // Engines
  input  logic [3:0]        engine_free,
  input  logic [2:0]        lane_ready [4],
  output logic              start,
  output logic [1:0]        start_engine,
  output logic [9:0]        start_time,
  output logic [8:0]        start_length,
  output logic [5:0]        start_overlap,
  output logic [5:0]        start_overlap_prev,
  output logic [3:0]        close,
  output logic [2:0]        write_older,
  output logic [2:0]        write_newer,
  output logic [1:0]        older_engine,
  output logic [1:0]        newer_engine,
  output logic [31:0]       older_word [3],
  output logic [31:0]       newer_word [3],

  // Error counts of the cycle
  output logic [1:0]        dropped_words,
  output logic [2:0]        dropped_hits,
  output logic [1:0]        dropped_overlaps
);

  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // Count the hits of a slice one bit past the limit, a power of two
  localparam int HIT_COUNT_BITS = $clog2(HIT_LIMIT) + 1;

  // Fill the store word between the relative time and the overlap number with flags
  localparam int FLAG_BITS = 8 - OVERLAP_BITS;

  // Open slices, older first
  logic        slot_valid [2];
  logic [9:0]  slot_start [2];
  logic [9:0]  slot_end [2];
  logic [1:0]  slot_engine [2];
  logic [2:0]  slot_reached [2];
  logic [HIT_COUNT_BITS-1:0] slot_hits [2][3];

  // Slice sequence
  logic        started;
  logic [9:0]  next_start;
  logic [5:0]  last_overlap;
  logic [1:0]  next_engine;
  logic [OVERLAP_BITS:0] overlap_hits [3];

  // Per station decisions
  logic [1:0]  kind [3];
  logic [9:0]  stamp [3];
  logic [2:0]  timed;
  logic [2:0]  caught_up;
  logic [2:0]  stale;
  logic [2:0]  waits;
  logic [2:0]  in_older;
  logic [2:0]  in_newer;
  logic [2:0]  reach [2];
  logic [2:0]  shared;
  logic [2:0]  numbered;
  logic [2:0]  want_older;
  logic [2:0]  want_newer;
  logic [2:0]  lanes_ready;
  logic [2:0]  placed;
  logic [2:0]  older_full;
  logic [2:0]  newer_full;
  logic [2:0]  drop_word;
  logic [2:0]  drop_hit_older;
  logic [2:0]  drop_hit_newer;
  logic [2:0]  drop_overlap;
  logic        start_wanted;
  logic        close_older;
  logic [9:0]  new_start;
  logic        new_slot;

  function automatic logic at_or_beyond(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return difference < 10'd512;
  endfunction

  // Decode the heads
  always_comb begin
    for (int station = 0; station < 3; station++) begin
      kind[station] = head_data[station][31:30];
      stamp[station] = head_data[station][13:4];
      timed[station] = head_valid[station] && (kind[station] == KIND_HIT || kind[station] == KIND_IDLE);
      stale[station] = timed[station] && started && !caught_up[station] &&
                       !at_or_beyond(stamp[station], slot_start[0]);
      in_older[station] = slot_valid[0] && at_or_beyond(stamp[station], slot_start[0]) &&
                          !at_or_beyond(stamp[station], slot_end[0]);
      in_newer[station] = slot_valid[1] && at_or_beyond(stamp[station], slot_start[1]) &&
                          !at_or_beyond(stamp[station], slot_end[1]);
      for (int slot = 0; slot < 2; slot++) begin
        reach[slot][station] = timed[station] && !stale[station] && at_or_beyond(stamp[station], slot_end[slot]);
      end
    end
  end

  // Hold words at or beyond the next slice start
  // Before the first slice every timed word waits, and station 1's starts it.
  always_comb begin
    for (int station = 0; station < 3; station++) begin
      waits[station] = timed[station] && !stale[station] && (!started || at_or_beyond(stamp[station], next_start));
    end
  end

  // Start a slice from station 1
  assign start_wanted = waits[0];
  assign new_start = started ? next_start : stamp[0];
  assign close_older = slot_valid[0] && (&slot_reached[0]);
  assign start = start_wanted && !link_reset && !close_older && !slot_valid[1] && engine_free[next_engine];
  assign new_slot = slot_valid[0];

  assign start_engine = next_engine;
  assign start_time = new_start;
  assign start_length = slice_length;
  assign start_overlap = overlap;
  assign start_overlap_prev = started ? last_overlap : 6'd0;

  // Place hits into the open slices
  // A hit inside both slices is an overlap hit of their boundary. The first 2**OVERLAP_BITS of a
  // station go to both slices with their number, later ones to the older slice only.
  always_comb begin
    for (int station = 0; station < 3; station++) begin
      shared[station] = in_older[station] && in_newer[station];
      numbered[station] = shared[station] && !overlap_hits[station][OVERLAP_BITS];
      want_older[station] = in_older[station];
      want_newer[station] = in_newer[station] && (!shared[station] || numbered[station]);
      lanes_ready[station] = (!want_older[station] || lane_ready[slot_engine[0]][station]) &&
                             (!want_newer[station] || lane_ready[slot_engine[1]][station]);
      older_full[station] = slot_hits[0][station][HIT_COUNT_BITS-1];
      newer_full[station] = slot_hits[1][station][HIT_COUNT_BITS-1];
    end
  end

  always_comb begin
    for (int station = 0; station < 3; station++) begin
      head_take[station] = 1'b0;
      placed[station] = 1'b0;
      drop_word[station] = 1'b0;
      if (head_valid[station] && !link_reset) begin
        if (!timed[station]) begin
          head_take[station] = 1'b1;
          drop_word[station] = (station != 0) || (kind[station] != KIND_CONFIG) || !config_known;
        end else if (stale[station]) begin
          head_take[station] = 1'b1;
          drop_word[station] = 1'b1;
        end else if (!waits[station]) begin
          if (!in_older[station] && !in_newer[station]) begin
            head_take[station] = 1'b1;
            drop_word[station] = 1'b1;
          end else if (kind[station] == KIND_IDLE) begin
            head_take[station] = 1'b1;
          end else if (lanes_ready[station]) begin
            head_take[station] = 1'b1;
            placed[station] = 1'b1;
          end
        end
      end
    end
  end

  // Configuration words from station 1
  assign config_write = head_take[0] && (kind[0] == KIND_CONFIG);
  assign config_address = head_data[0][29:24];
  assign config_value = head_data[0][23:0];

  // Form the store words
  always_comb begin
    for (int station = 0; station < 3; station++) begin
      logic [7:0] older_offset;
      logic [7:0] newer_offset;
      logic [FLAG_BITS-1:0] older_flags;
      logic [FLAG_BITS-1:0] newer_flags;
      older_offset = stamp[station][7:0] - slot_start[0][7:0];
      newer_offset = stamp[station][7:0] - slot_start[1][7:0];

      // Flag the kept overlap hits
      // With two flag bits the older slice gets the end flag and the newer one the start flag. With
      // one bit, left by 7-bit numbers, both slices get the same mark, and the engine tells start
      // from end by the relative time.
      older_flags = FLAG_BITS'(numbered[station]) << (FLAG_BITS - 1);
      newer_flags = FLAG_BITS'(numbered[station]);

      write_older[station] = placed[station] && want_older[station] && !older_full[station];
      write_newer[station] = placed[station] && want_newer[station] && !newer_full[station];
      drop_hit_older[station] = placed[station] && want_older[station] && older_full[station];
      drop_hit_newer[station] = placed[station] && want_newer[station] && newer_full[station];
      drop_overlap[station] = placed[station] && shared[station] && !numbered[station];
      older_word[station] = {
        numbered[station] ? overlap_hits[station][OVERLAP_BITS-1:0] : OVERLAP_BITS'(0),
        older_flags,
        older_offset,
        head_data[station][21:14],
        head_data[station][29:22]
      };
      newer_word[station] = {
        numbered[station] ? overlap_hits[station][OVERLAP_BITS-1:0] : OVERLAP_BITS'(0),
        newer_flags,
        newer_offset,
        head_data[station][21:14],
        head_data[station][29:22]
      };
    end
  end

  assign older_engine = slot_engine[0];
  assign newer_engine = slot_engine[1];

  // Close the older slice, or every slice on a link reset
  always_comb begin
    close = '0;
    if (link_reset) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_valid[slot]) begin
          close[slot_engine[slot]] = 1'b1;
        end
      end
    end else if (close_older) begin
      close[slot_engine[0]] = 1'b1;
    end
  end

  // Count the drops of the cycle
  always_comb begin
    dropped_words = '0;
    dropped_hits = '0;
    dropped_overlaps = '0;
    for (int station = 0; station < 3; station++) begin
      dropped_words = dropped_words + {1'b0, drop_word[station]};
      dropped_hits = dropped_hits + {2'b00, drop_hit_older[station]} + {2'b00, drop_hit_newer[station]};
      dropped_overlaps = dropped_overlaps + {1'b0, drop_overlap[station]};
    end
  end

  // Keep the slice sequence
  // Slice numbers, and so the engine order, carry on across a link reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      next_start <= '0;
      last_overlap <= '0;
      next_engine <= '0;
    end else if (link_reset) begin
      started <= 1'b0;
      last_overlap <= '0;
    end else if (start) begin
      started <= 1'b1;
      next_start <= new_start + {1'b0, slice_length};
      last_overlap <= overlap;
      next_engine <= next_engine + 2'd1;
    end
  end

  // Note the stations that have caught up with the first slice after a restart
  // Until a station presents a word at or beyond the first slice's start, its older words belong to
  // no slice and are dropped. The first slice stays the oldest open one until every station has
  // reached its end, so its start is judged modulo 1024 only against words near it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      caught_up <= '0;
    end else if (link_reset) begin
      caught_up <= '0;
    end else begin
      for (int station = 0; station < 3; station++) begin
        if (timed[station] && started && !stale[station]) begin
          caught_up[station] <= 1'b1;
        end
      end
    end
  end

  // Count overlap hits at the boundary between the open slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int station = 0; station < 3; station++) begin
        overlap_hits[station] <= '0;
      end
    end else if (start) begin
      for (int station = 0; station < 3; station++) begin
        overlap_hits[station] <= '0;
      end
    end else begin
      for (int station = 0; station < 3; station++) begin
        if (numbered[station] && placed[station]) begin
          overlap_hits[station] <= overlap_hits[station] + 1'b1;
        end
      end
    end
  end

  // Track the open slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_valid[slot] <= 1'b0;
        slot_start[slot] <= '0;
        slot_end[slot] <= '0;
        slot_engine[slot] <= '0;
        slot_reached[slot] <= '0;
        for (int station = 0; station < 3; station++) begin
          slot_hits[slot][station] <= '0;
        end
      end
    end else if (link_reset) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
    end else if (close_older) begin
      slot_valid[0] <= slot_valid[1];
      slot_start[0] <= slot_start[1];
      slot_end[0] <= slot_end[1];
      slot_engine[0] <= slot_engine[1];
      slot_reached[0] <= slot_reached[1] | reach[1];
      for (int station = 0; station < 3; station++) begin
        slot_hits[0][station] <= slot_hits[1][station] + HIT_COUNT_BITS'(write_newer[station]);
      end
      slot_valid[1] <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_reached[slot] <= slot_reached[slot] | reach[slot];
      end
      for (int station = 0; station < 3; station++) begin
        slot_hits[0][station] <= slot_hits[0][station] + HIT_COUNT_BITS'(write_older[station]);
        slot_hits[1][station] <= slot_hits[1][station] + HIT_COUNT_BITS'(write_newer[station]);
      end
      if (start) begin
        slot_valid[new_slot] <= 1'b1;
        slot_start[new_slot] <= new_start;
        slot_end[new_slot] <= new_start + {1'b0, slice_length} + {4'd0, overlap};
        slot_engine[new_slot] <= next_engine;
        slot_reached[new_slot] <= '0;
        for (int station = 0; station < 3; station++) begin
          slot_hits[new_slot][station] <= '0;
        end
      end
    end
  end

endmodule
