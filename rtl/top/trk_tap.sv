// Test access port

module trk_tap #(
  parameter int MACROS = 18,
  parameter logic [31:0] IDCODE = 32'h2B7AC001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Memory BIST
  output logic        bist_start_toggle,
  input  logic        bist_done,
  input  logic [MACROS-1:0] bist_status,

  // Error counters
  output logic        count_request,
  input  logic        count_acknowledge,
  input  logic [31:0] count_hold
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_ERROR_COUNT = 4'b0110;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  logic        rst_n;
  logic        core_rst_tck_n;
  state_t      state;
  state_t      state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        bist_done_tck;
  logic        acknowledge_tck;
  logic        acknowledge_seen;
  logic [31:0] count_copy;

  // Release the reset in tck
  trk_reset_sync u_reset (
    .clk(tck),
    .rst_n(trst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n)
  );

  // Follow the controller state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IR_IDCODE;
        end
        CAPTURE_IR: begin
          instruction_shift <= {bist_done_tck, 3'b001};
        end
        SHIFT_IR: begin
          instruction_shift <= {tdi, instruction_shift[3:1]};
        end
        UPDATE_IR: begin
          instruction <= instruction_shift;
        end
        default: begin
        end
      endcase
    end
  end

  // Data registers
  // One shift register serves every data register. Its input bit sits at the selected
  // register's length, and TDO reads bit 0.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= IDCODE;
        IR_MBIST_CONTROL: data_shift <= {30'd0, bist_done_tck, 1'b0};
        IR_MBIST_STATUS: data_shift <= {(32 - MACROS)'(0), bist_status};
        IR_ERROR_COUNT: data_shift <= count_copy;
        default: data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= {tdi, data_shift[31:1]};
        IR_MBIST_CONTROL: data_shift <= {30'd0, tdi, data_shift[1]};
        IR_MBIST_STATUS: data_shift <= {(32 - MACROS)'(0), tdi, data_shift[MACROS-1:1]};
        IR_ERROR_COUNT: data_shift <= {tdi, data_shift[31:1]};
        default: data_shift <= {31'd0, tdi};
      endcase
    end
  end

  // Start memory BIST on Update-DR
  // The start toggle is cleared with the core, not with the test access port, so that it always
  // agrees with the core's copy and neither reset alone starts a run.
  trk_reset_sync u_core_reset (
    .clk(tck),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_tck_n)
  );

  always_ff @(posedge tck or negedge core_rst_tck_n) begin
    if (!core_rst_tck_n) begin
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CONTROL && data_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  trk_sync u_bist_done (
    .clk(tck),
    .rst_n(rst_n),
    .d(bist_done),
    .q(bist_done_tck)
  );

  // Copy the error counters on Update-IR
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      count_request <= 1'b0;
    end else if (state == UPDATE_IR && instruction_shift == IR_ERROR_COUNT) begin
      count_request <= !count_request;
    end
  end

  trk_sync u_count_acknowledge (
    .clk(tck),
    .rst_n(rst_n),
    .d(count_acknowledge),
    .q(acknowledge_tck)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_seen <= 1'b0;
      count_copy <= '0;
    end else if (acknowledge_tck != acknowledge_seen) begin
      acknowledge_seen <= acknowledge_tck;
      count_copy <= count_hold;
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
