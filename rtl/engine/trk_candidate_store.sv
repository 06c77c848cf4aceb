// Candidate store

module trk_candidate_store #(
  parameter int QUEUE_DEPTH = 8,
  parameter int HIT_BITS = 7,
  parameter int SLOTS = 3,
  parameter int CANDIDATES = 512,
  parameter int CHUNKS = 36,
  parameter int BANKS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,

  // Search results
  input  logic        result_valid,
  input  logic [3*HIT_BITS-1:0] result_index,
  input  logic [13:0] result_chi2,
  input  logic [13:0] chi_cut,
  input  logic [3:0]  bin_shift,
  output logic        write_busy,
  output logic [7:0]  drop_count,

  // Candidates in bin order
  input  logic        read_start,
  output logic        read_busy,
  output logic        cand_valid,
  output logic [3*HIT_BITS-1:0] cand_index,
  input  logic        cand_pop,

  // Macro port
  output logic        mem_en,
  output logic        mem_wr,
  output logic [8+$clog2(BANKS):0] mem_addr,
  output logic [63:0] mem_wr_data,
  output logic [63:0] mem_wr_mask,
  input  logic [63:0] mem_rd_data
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_BITS = 3 * HIT_BITS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int STORED_BITS = $clog2(CANDIDATES) + 1;

  // Chunks that a slice can use
  // A slice stores at most CANDIDATES candidates and drops the rest. A bin of n candidates takes
  // ceil(n / (8 * SLOTS)) chunks, so the 16 bins take at most CANDIDATES / (8 * SLOTS) +
  // 16 * (8 * SLOTS - 1) / (8 * SLOTS) chunks, and CHUNKS is that bound rounded down. With three
  // slots a word and 512 candidates it is 512/24 + 16*23/24 = 36.7, that is 36, of the macro's 64
  // chunks; a 37th would need 21*24 + 16 = 520 candidates. With two slots and 1,024 candidates in
  // two banks it is 1024/16 + 16*15/16 = 79 of 128; an 80th would need 64*16 + 16 = 1,040.
  // Chunks are taken in order from 0, so the counter reaches CHUNKS at most and keeps the width of
  // the address's chunk number. The last chunk can only be the last one taken, which no later
  // chunk follows, so only chunks 0 to CHUNKS - 2 have a link.
  localparam int ADDR_BITS = 9 + $clog2(BANKS);
  localparam int CHUNK_BITS = ADDR_BITS - 3;
  localparam int LINKS = CHUNKS - 1;

  // Bins and chunks
  // A bin's fill position is the next free slot of its last chunk: word 0 to 7, or 8 when the
  // chunk is full, and slot 0 to SLOTS - 1.
  logic [15:0]                      bin_used;
  logic [15:0][CHUNK_BITS-1:0]      bin_first;
  logic [15:0][CHUNK_BITS-1:0]      bin_last;
  logic [15:0][3:0]                 bin_word;
  logic [15:0][SLOT_BITS-1:0]       bin_slot;
  logic [LINKS-1:0][CHUNK_BITS-1:0] chunk_next;
  logic [CHUNK_BITS-1:0]            chunk_free;
  logic [STORED_BITS-1:0]           stored;

  // Writer
  logic [13:0]           scaled_chi2;
  logic                  kept_valid;
  logic                  kept_clk;
  logic [3:0]            kept_bin;
  logic [INDEX_BITS-1:0] kept_index;
  logic                  write;
  logic                  drop;
  logic                  fresh;
  logic [CHUNK_BITS-1:0] write_chunk;
  logic [2:0]            write_word;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [3:0]            next_word;
  logic [SLOT_BITS-1:0]  next_slot;

  // Reader
  logic                   reading;
  logic [3:0]             read_bin;
  logic [CHUNK_BITS-1:0]  read_chunk;
  logic [2:0]             read_word;
  logic [CHUNK_BITS-1:0]  read_next_chunk;
  logic [2:0]             bin_last_word;
  logic [1:0]             bin_last_slots;
  logic                   word_is_last;
  logic [1:0]             word_slots;
  logic                   issue;
  logic [15:0]            later_bins;
  logic                   later_found;
  logic [3:0]             later_bin;
  logic                   first_found;
  logic [3:0]             first_bin;
  logic [2:0]             flight_valid;
  logic [1:0]             flight_slots [3];
  logic [1:0]             flights;

  // Queue
  logic [INDEX_BITS-1:0]  queue [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0]  queue_count;
  logic                   queue_clk;
  logic [1:0]             push_count;
  logic [INDEX_BITS-1:0]  push_slot [SLOTS];
  logic [INDEX_BITS-1:0]  unshifted_entry [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0]  shifted_entry [QUEUE_DEPTH];

  // Apply the cut and choose the bin
  // The lanes' results come from flops, so the bin is chosen in the cycle they arrive.
  assign scaled_chi2 = result_chi2 >> bin_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
    end else begin
      kept_valid <= result_valid & (result_chi2 <= chi_cut);
    end
  end

  trk_clock_gate u_kept_gate (
    .clk(clk),
    .enable(result_valid),
    .test_mode(test_mode),
    .gated_clk(kept_clk)
  );

  always_ff @(posedge kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_bin <= '0;
      kept_index <= '0;
    end else begin
      kept_bin <= (scaled_chi2 > 14'd15) ? 4'd15 : scaled_chi2[3:0];
      kept_index <= result_index;
    end
  end

  assign write_busy = kept_valid;

  // Place the candidate in its bin
  // A bin takes a new chunk when it is empty or its last chunk is full.
  assign drop = kept_valid & stored[STORED_BITS-1];
  assign write = kept_valid & ~stored[STORED_BITS-1];
  assign fresh = ~bin_used[kept_bin] | bin_word[kept_bin][3];
  assign write_chunk = fresh ? chunk_free : bin_last[kept_bin];
  assign write_word = fresh ? 3'd0 : bin_word[kept_bin][2:0];
  assign write_slot = fresh ? SLOT_BITS'(0) : bin_slot[kept_bin];

  assign next_word = {1'b0, write_word} + {3'd0, write_slot == SLOT_BITS'(SLOTS - 1)};
  assign next_slot = (write_slot == SLOT_BITS'(SLOTS - 1)) ? SLOT_BITS'(0) : write_slot + SLOT_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_used <= '0;
      chunk_free <= '0;
      stored <= '0;
    end else if (clear) begin
      bin_used <= '0;
      chunk_free <= '0;
      stored <= '0;
    end else if (write) begin
      bin_used[kept_bin] <= 1'b1;
      chunk_free <= chunk_free + CHUNK_BITS'(fresh);
      stored <= stored + STORED_BITS'(1);
    end
  end

  // Keep each bin's chain and fill position
  // Every bin and every chunk link has its own clock gates, so a register is clocked only when
  // its bin or chunk is written.
  for (genvar bin = 0; bin < 16; bin++) begin : g_bin
    logic                  fill_write;
    logic                  first_write;
    logic                  fill_clk;
    logic                  first_clk;
    logic [CHUNK_BITS-1:0] first;
    logic [CHUNK_BITS-1:0] last;
    logic [3:0]            word;
    logic [SLOT_BITS-1:0]  slot;

    assign fill_write = write && (kept_bin == 4'(bin));
    assign first_write = fill_write && !bin_used[bin];

    trk_clock_gate u_fill_gate (
      .clk(clk),
      .enable(fill_write),
      .test_mode(test_mode),
      .gated_clk(fill_clk)
    );

    trk_clock_gate u_first_gate (
      .clk(clk),
      .enable(first_write),
      .test_mode(test_mode),
      .gated_clk(first_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        last <= '0;
        word <= '0;
        slot <= '0;
      end else begin
        last <= write_chunk;
        word <= next_word;
        slot <= next_slot;
      end
    end

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= '0;
      end else begin
        first <= chunk_free;
      end
    end

    assign bin_first[bin] = first;
    assign bin_last[bin] = last;
    assign bin_word[bin] = word;
    assign bin_slot[bin] = slot;
  end

  for (genvar chunk = 0; chunk < LINKS; chunk++) begin : g_chunk
    logic                  link_write;
    logic                  link_clk;
    logic [CHUNK_BITS-1:0] link;

    assign link_write = write && fresh && bin_used[kept_bin] && (bin_last[kept_bin] == CHUNK_BITS'(chunk));

    trk_clock_gate u_link_gate (
      .clk(clk),
      .enable(link_write),
      .test_mode(test_mode),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        link <= '0;
      end else begin
        link <= chunk_free;
      end
    end

    assign chunk_next[chunk] = link;
  end

  // Count candidates beyond the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop && drop_count != 8'hFF) begin
      drop_count <= drop_count + 8'd1;
    end
  end

  // Find the last word of the bin being read
  assign bin_last_word = (bin_slot[read_bin] == SLOT_BITS'(0)) ? 3'(bin_word[read_bin] - 4'd1) : bin_word[read_bin][2:0];
  assign bin_last_slots = (bin_slot[read_bin] == SLOT_BITS'(0)) ? 2'(SLOTS) : 2'(bin_slot[read_bin]);
  assign word_is_last = (read_chunk == bin_last[read_bin]) && (read_word == bin_last_word);
  assign word_slots = word_is_last ? bin_last_slots : 2'(SLOTS);

  // Find the next chunk of the chunk being read
  always_comb begin
    read_next_chunk = '0;
    for (int chunk = 0; chunk < LINKS; chunk++) begin
      if (read_chunk == CHUNK_BITS'(chunk)) begin
        read_next_chunk = chunk_next[chunk];
      end
    end
  end

  // Find the next bins that hold candidates
  assign later_bins = bin_used & (16'hFFFE << read_bin);

  always_comb begin
    later_found = 1'b0;
    later_bin = '0;
    first_found = 1'b0;
    first_bin = '0;
    for (int bin = 15; bin >= 0; bin--) begin
      if (later_bins[bin]) begin
        later_found = 1'b1;
        later_bin = 4'(bin);
      end
      if (bin_used[bin]) begin
        first_found = 1'b1;
        first_bin = 4'(bin);
      end
    end
  end

  // Read a word once the queue has room for it
  // Every word in flight holds room for a full word, so a read is never taken back and the test
  // needs only the count and the words in flight. With two slots a word the resolver needs a read
  // every second cycle, which a queue of 8 sustains.
  assign flights = 2'(flight_valid[0]) + 2'(flight_valid[1]) + 2'(flight_valid[2]);
  assign issue = reading && (32'(queue_count) + SLOTS * 32'(flights) + SLOTS <= QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_bin <= '0;
      read_chunk <= '0;
      read_word <= '0;
    end else if (clear) begin
      reading <= 1'b0;
    end else if (read_start) begin
      reading <= first_found;
      read_bin <= first_bin;
      read_chunk <= bin_first[first_bin];
      read_word <= '0;
    end else if (issue) begin
      if (word_is_last) begin
        reading <= later_found;
        read_bin <= later_bin;
        read_chunk <= bin_first[later_bin];
        read_word <= '0;
      end else if (read_word == 3'd7) begin
        read_chunk <= read_next_chunk;
        read_word <= '0;
      end else begin
        read_word <= read_word + 3'd1;
      end
    end
  end

  // Share the macro port
  // Writes come only in the search phase and reads only after it. With two banks the top address
  // bit selects the bank, and the engine returns the word of the bank that was read.
  assign mem_en = write | issue;
  assign mem_wr = write;
  assign mem_addr = write ? {write_chunk, write_word} : {read_chunk, read_word};
  assign mem_wr_data = 64'({SLOTS{kept_index}});

  always_comb begin
    mem_wr_mask = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      mem_wr_mask[INDEX_BITS*slot +: INDEX_BITS] = {INDEX_BITS{write_slot == SLOT_BITS'(slot)}};
    end
  end

  // Follow each read to the wrapper's output flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        flight_slots[stage] <= '0;
      end
    end else begin
      flight_valid <= {flight_valid[1:0], issue};
      flight_slots[0] <= word_slots;
      flight_slots[1] <= flight_slots[0];
      flight_slots[2] <= flight_slots[1];
    end
  end

  // Queue the word's candidates
  // The head stays in entry 0, so the resolver reads its index straight from a flop. Both
  // outcomes of the resolver's pop are prepared from the count, and the pop only selects one.
  assign push_count = flight_valid[2] ? flight_slots[2] : 2'd0;
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      push_slot[slot] = mem_rd_data[INDEX_BITS*slot +: INDEX_BITS];
    end
  end

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      unshifted_entry[entry] = queue[entry];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (entry == 32'(queue_count) + slot && slot < 32'(push_count)) begin
          unshifted_entry[entry] = push_slot[slot];
        end
      end
      shifted_entry[entry] = queue[(entry + 1) % QUEUE_DEPTH];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (entry + 1 == 32'(queue_count) + slot && slot < 32'(push_count)) begin
          shifted_entry[entry] = push_slot[slot];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_BITS'(push_count) - COUNT_BITS'(cand_pop);
    end
  end

  // Clock the entries only when a candidate enters or leaves
  trk_clock_gate u_queue_gate (
    .clk(clk),
    .enable(cand_pop | flight_valid[2]),
    .test_mode(test_mode),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue[entry] <= cand_pop ? shifted_entry[entry] : unshifted_entry[entry];
      end
    end
  end

  assign cand_valid = (queue_count != '0);
  assign cand_index = queue[0];
  assign read_busy = reading | (flight_valid != '0) | (queue_count != '0);

  // Tie off the spare bits
  logic unused_rd_data;
  assign unused_rd_data = ^mem_rd_data[63:SLOTS*INDEX_BITS];

endmodule
