// Station link FIFO

module trk_link_fifo (
  input  logic        link_clk,
  input  logic        test_mode,
  input  logic        write_rst_n,
  input  logic        write_open,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_ready,
  input  logic        core_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        read_open,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_take
);

  // Keep the words in a packed array, so that each gated word stays plain flops and is not
  // taken for a memory with sixteen write clocks.
  logic [15:0][31:0] storage;

  logic [4:0] write_count;
  logic [4:0] write_gray;
  logic [4:0] read_gray_link;
  logic [4:0] read_count_link;
  logic       push;
  logic [4:0] write_count_next;
  logic       full_next;
  logic [15:0] word_write;

  logic [4:0] read_count;
  logic [4:0] read_gray;
  logic [4:0] write_gray_core;
  logic [4:0] write_count_core;
  logic       head_loaded;
  logic       word_waiting;
  logic       load;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // Write side
  assign push = link_valid && link_ready;
  assign write_count_next = write_count + {4'd0, push};
  assign read_count_link = from_gray(read_gray_link);
  assign full_next = (write_count_next[4] != read_count_link[4]) && (write_count_next[3:0] == read_count_link[3:0]);

  // Clock each word only while it is the one to be written
  // The gate opens on the ready flop rather than on the link's valid, so that its enable comes from
  // a register and not from the port. A word taken while no word arrives lies beyond the write
  // pointer, and the next push overwrites it before the read side can see it.
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic word_clk;

    assign word_write[word] = link_ready && (write_count[3:0] == 4'(word));

    trk_clock_gate u_word_gate (
      .clk(link_clk),
      .enable(word_write[word]),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage[word] <= link_data;
    end
  end

  always_ff @(posedge link_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      link_ready <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
      link_ready <= write_open && !full_next;
    end
  end

  trk_sync #(.WIDTH(5)) u_read_pointer (
    .clk(link_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_link)
  );

  // Read side
  // The head register stands between the pointers and the slicer. A write pointer cleared by a
  // link reset can reach it one cycle before the reset itself, so the head is offered only while
  // the read side is open.
  trk_sync #(.WIDTH(5)) u_write_pointer (
    .clk(core_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign write_count_core = from_gray(write_gray_core);
  assign word_waiting = write_count_core != read_count;
  assign load = read_open && word_waiting && (!head_loaded || head_take);

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
      head_loaded <= 1'b0;
    end else if (read_clear) begin
      read_count <= '0;
      read_gray <= '0;
      head_loaded <= 1'b0;
    end else if (load) begin
      read_count <= read_count + 5'd1;
      read_gray <= to_gray(read_count + 5'd1);
      head_loaded <= 1'b1;
    end else if (head_take) begin
      head_loaded <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      head_data <= storage[read_count[3:0]];
    end
  end

  assign head_valid = head_loaded && read_open;

endmodule
