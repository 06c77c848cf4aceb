// Track buffer

module trk_track_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Merger
  input  logic        track_valid,
  input  logic [63:0] track_data,
  output logic [2:0]  free,

  // Track port
  output logic        trk_valid,
  output logic [63:0] trk_data,
  input  logic        trk_ready,

  // Macro
  output logic        mem_en,
  output logic        mem_wr,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wr_data,
  input  logic [63:0] mem_rd_data
);

  localparam int QUEUE_DEPTH = 6;

  // Input queue
  logic [QUEUE_DEPTH-1:0][63:0] queue;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_valid;
  logic        queue_take;

  // Macro FIFO
  logic [8:0]  stored;
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic [2:0]  reading;
  logic [1:0]  reads_in_flight;
  logic        last_was_read;
  logic        read_wanted;
  logic        write_wanted;
  logic        do_read;
  logic        do_write;

  // Output stage
  logic [63:0] second_data;
  logic        second_valid;
  logic [1:0]  staged;
  logic        depart;
  logic        bypass;
  logic        arriving;
  logic [63:0] arriving_data;
  logic        bypass_open;
  logic        stage_move;
  logic        first_clk;
  logic        second_clk;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Hold the merger's tracks
  // The merger starts a track only when this queue has room for it and every track already in
  // its pipeline. Each word is clocked only when it is written, and the words are a packed array,
  // so that they stay plain flops and are not taken for a memory with six write clocks.
  for (genvar word = 0; word < QUEUE_DEPTH; word++) begin : g_word
    logic word_write;
    logic word_clk;

    assign word_write = track_valid && (queue_tail == 3'(word));

    trk_clock_gate u_word_gate (
      .clk(clk),
      .enable(word_write),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      queue[word] <= track_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (track_valid) begin
        queue_tail <= advance(queue_tail);
      end
      if (queue_take) begin
        queue_head <= advance(queue_head);
      end
      queue_count <= queue_count + {2'b00, track_valid} - {2'b00, queue_take};
    end
  end

  assign queue_valid = (queue_count != '0);
  assign free = 3'(QUEUE_DEPTH) - queue_count;

  // Choose between bypass, write and read
  // A track passes the macro only while the macro is empty and no read is on its way. When a
  // write and a read are both wanted, the read wins if the output stage is empty, otherwise the
  // two take turns.
  assign depart = trk_valid && trk_ready;
  assign reads_in_flight = 2'({1'b0, reading[0]} + {1'b0, reading[1]} + {1'b0, reading[2]});
  assign bypass = queue_valid && (stored == '0) && (reading == '0) && (staged != 2'd2 || depart);
  assign read_wanted = (stored != '0) && ({1'b0, staged} + {1'b0, reads_in_flight} < 3'd2 + {2'b00, depart});
  assign write_wanted = queue_valid && !bypass && !stored[8];

  always_comb begin
    do_read = 1'b0;
    do_write = 1'b0;
    if (read_wanted && write_wanted) begin
      if (staged == 2'd0 || !last_was_read) begin
        do_read = 1'b1;
      end else begin
        do_write = 1'b1;
      end
    end else begin
      do_read = read_wanted;
      do_write = write_wanted;
    end
  end

  assign queue_take = bypass || do_write;

  assign mem_en = do_read || do_write;
  assign mem_wr = do_write;
  assign mem_addr = do_write ? write_addr : read_addr;
  assign mem_wr_data = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      write_addr <= '0;
      read_addr <= '0;
      reading <= '0;
      last_was_read <= 1'b0;
    end else begin
      stored <= stored + {8'd0, do_write} - {8'd0, do_read};
      if (do_write) begin
        write_addr <= write_addr + 8'd1;
      end
      if (do_read) begin
        read_addr <= read_addr + 8'd1;
      end
      reading <= {reading[1:0], do_read};
      if (do_read || do_write) begin
        last_was_read <= do_read;
      end
    end
  end

  // Fill the two-word output stage
  // A read word is in the wrapper's output flop in the third cycle after its request.
  assign arriving = bypass || reading[2];
  assign arriving_data = reading[2] ? mem_rd_data : queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (!trk_valid || (depart && !second_valid)) begin
      trk_valid <= arriving;
    end else if (depart) begin
      second_valid <= arriving;
    end else if (arriving) begin
      second_valid <= 1'b1;
    end
  end

  // Clock the stage's words only while a word may move
  // A word arrives only by the bypass or from a read, and the second word moves only when it is
  // held. The gates leave the track port's ready out, as it comes from a pin, so the words still
  // choose by it behind them.
  assign bypass_open = queue_valid && (stored == '0) && (reading == '0);
  assign stage_move = bypass_open || reading[2] || second_valid;

  trk_clock_gate u_first_gate (
    .clk(clk),
    .enable(stage_move),
    .test_mode(test_mode),
    .gated_clk(first_clk)
  );

  trk_clock_gate u_second_gate (
    .clk(clk),
    .enable(bypass_open || reading[2]),
    .test_mode(test_mode),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!trk_valid || (depart && !second_valid)) begin
      if (arriving) begin
        trk_data <= arriving_data;
      end
    end else if (depart) begin
      trk_data <= second_data;
    end
  end

  always_ff @(posedge second_clk) begin
    if (trk_valid && !(depart && !second_valid) && arriving) begin
      second_data <= arriving_data;
    end
  end

  assign staged = 2'({1'b0, trk_valid} + {1'b0, second_valid});

endmodule
