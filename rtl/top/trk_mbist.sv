// Memory BIST controller

module trk_mbist #(
  parameter int MACROS = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Test access port
  input  logic        start_toggle,
  output logic        done,
  output logic [MACROS-1:0] status,

  // Macro collars
  output logic        bist_en,
  output logic [1:0]  bist_op,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [MACROS-1:0] fails,

  // Core
  output logic        track_rst_n,
  output logic        busy,
  output logic        finished
);

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam int LAST_ELEMENT = 5;
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  state_t     state;
  logic       start_seen;
  logic       start_synced;
  logic       start;
  logic       run_clear_n;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic [3:0] drain;

  logic       element_down;
  logic       element_pair;
  logic       first_value;
  logic       last_address;
  logic       last_op;
  logic       last_drain;
  logic       status_clk;

  // Take the start from the test clock
  trk_sync u_start (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_toggle),
    .q(start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_synced;
    end
  end

  assign start = (start_synced != start_seen);

  // Reset the track path for one cycle as a run starts
  // The run overwrites every memory, so the open slices, the engines' slices and the queued tracks
  // are discarded as a core reset discards them. Test mode passes the core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_clear_n <= 1'b0;
    end else begin
      run_clear_n <= !start;
    end
  end

  assign track_rst_n = test_mode ? rst_n : run_clear_n;

  // Describe the March C- elements
  // up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)
  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_pair = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
    first_value = (element == 3'd2) || (element == 3'd4);
    last_address = element_down ? (address == 9'd0) : (address == 9'd511);
    last_op = !element_pair || second_op;
  end

  // Step through the elements
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      drain <= '0;
    end else if (start) begin
      state <= STATE_CLEAR;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else begin
      case (state)
        STATE_CLEAR: begin
          state <= STATE_MARCH;
        end
        STATE_MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              state <= STATE_DRAIN;
              drain <= DRAIN_CYCLES;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end
        STATE_DRAIN: begin
          drain <= drain - 4'd1;
          if (drain == 4'd0) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Drive the collars' command
  // Element 0 writes only, element 5 reads only, the others read then write the other value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_op <= OP_IDLE;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (state != STATE_IDLE) || start;
      bist_clear <= start;
      bist_addr <= address;
      if (state == STATE_MARCH) begin
        if (element == 3'd0) begin
          bist_op <= OP_WRITE;
          bist_data <= 1'b0;
        end else if (element == 3'(LAST_ELEMENT)) begin
          bist_op <= OP_READ;
          bist_data <= 1'b0;
        end else begin
          bist_op <= second_op ? OP_WRITE : OP_READ;
          bist_data <= second_op ? !first_value : first_value;
        end
      end else begin
        bist_op <= OP_IDLE;
        bist_data <= 1'b0;
      end
    end
  end

  // Report the result
  assign last_drain = (state == STATE_DRAIN) && (drain == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        done <= 1'b0;
      end else if (last_drain) begin
        done <= 1'b1;
        finished <= 1'b1;
      end
    end
  end

  // Clock the status only when it is cleared or taken
  trk_clock_gate u_status_gate (
    .clk(clk),
    .enable(start || last_drain),
    .test_mode(test_mode),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (start) begin
      status <= '0;
    end else begin
      status <= fails;
    end
  end

  assign busy = (state != STATE_IDLE);

endmodule
