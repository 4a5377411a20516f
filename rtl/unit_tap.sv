// JTAG test access port with the memory test control and status registers.
module unit_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // MEMORY TEST HANDSHAKE
  output logic mbist_request,
  input  logic mbist_acknowledge,                         // from the clk domain
  input  logic mbist_aborted,                             // held while acknowledged
  input  logic [export_pkg::UNIT_MACROS-1:0] mbist_fail   // held while acknowledged
);

  import export_pkg::*;

  localparam logic [31:0] IDCODE_VALUE = 32'h1E0B_1001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam int STATUS_BITS = UNIT_MACROS + 4;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [5:0] dr_length;
  logic start;
  logic acknowledge_seen;
  logic run_finished;
  logic done;
  logic aborted;
  logic busy;
  logic [UNIT_MACROS-1:0] fail_seen;

  // STATE MACHINE
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The TAP leaves reset without a synchronizer: tms is high while trst_n rises.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        ir_shift <= 4'b0001;
      else if (state == SHIFT_IR)
        ir_shift <= {tdi, ir_shift[3:1]};

      if (state == TEST_LOGIC_RESET)
        instruction <= IR_IDCODE;
      else if (state == UPDATE_IR)
        instruction <= ir_shift;
    end
  end

  // MEMORY TEST STATUS
  // Result and fail bits are read only while the acknowledge is seen, which holds them steady.
  assign run_finished = mbist_request && acknowledge_seen;
  assign done = run_finished && !mbist_aborted;
  assign aborted = run_finished && mbist_aborted;
  assign busy = start && !run_finished;
  assign fail_seen = done ? mbist_fail : '0;

  // DATA REGISTERS
  always_comb begin
    dr_capture = '0;
    dr_length = 6'd1;
    unique case (instruction)
      IR_IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_length = 6'd32;
      end
      IR_MBIST_CTRL: begin
        dr_capture[0] = start;
      end
      IR_MBIST_STATUS: begin
        dr_capture[STATUS_BITS-1:0] = {fail_seen, |fail_seen, busy, aborted, done};
        dr_length = 6'(STATUS_BITS);
      end
      default: begin
        dr_capture = '0;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 32; i++) begin
        if (i == 32'(dr_length) - 1)
          dr_shift[i] <= tdi;
        else if (i < 31)
          dr_shift[i] <= dr_shift[i + 1];
        else
          dr_shift[i] <= 1'b0;
      end
    end
  end

  // START BIT AND REQUEST
  // A new request waits until the previous acknowledge has been seen low.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET)
        start <= 1'b0;
      else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL)
        start <= dr_shift[0];

      mbist_request <= start && (mbist_request || !acknowledge_seen);
    end
  end

  sync_bit_async u_acknowledge_sync (
    .clk(tck),
    .reset_n(trst_n),
    .d(mbist_acknowledge),
    .q(acknowledge_seen)
  );

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
