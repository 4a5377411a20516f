// Memory test controller: takes the unit from traffic and runs March C- on every macro.
module unit_mbist_ctrl (
  input  logic clk,
  input  logic reset,

  // REQUEST FROM THE TAP
  input  logic request,                                   // tck domain
  output logic acknowledge,
  output logic result_aborted,                            // held while acknowledged
  output logic [export_pkg::UNIT_MACROS-1:0] result_fail, // held while acknowledged

  // UNIT HANDOVER
  input  logic unit_idle,
  output logic mbist_hold,
  output logic mbist_own,

  // BROADCAST COMMAND
  output logic mbist_en,
  output logic mbist_clear,
  output logic mbist_we,
  output logic mbist_re,
  output logic [7:0] mbist_addr,
  output logic mbist_pol,
  input  logic [export_pkg::UNIT_MACROS-1:0] mbist_fail
);

  import export_pkg::*;

  // Launches have stopped before idle is trusted, and lookups of exports taken
  // just before ingress closed have finished before the collars take over.
  localparam int HOLD_CYCLES = 4;
  localparam int OWN_CYCLES = 8;
  // The command passes the slice input register and the collar register, and the
  // fail bit may be registered twice more on its way back.
  localparam int DRAIN_CYCLES = 16;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    PREPARE,
    RUN,
    FINISH,
    DONE,
    REFUSE
  } mbist_state_t;

  mbist_state_t state;
  logic request_seen;
  logic [1:0] settle;
  logic armed;
  logic [4:0] timer;
  logic completed;

  // March position: element, operation within the element, address
  logic [2:0] element;
  logic second_operation;
  logic [7:0] address;
  logic two_operations;
  logic descending;
  logic read_pol;
  logic write_pol;
  logic operation_is_read;
  logic last_address;
  logic [2:0] element_next;

  sync_bit u_request_sync (
    .clk(clk),
    .reset(reset),
    .d(request),
    .q(request_seen)
  );

  // STALE REQUEST GUARD
  // The synchronizer reads low for two cycles after reset, so the request level is
  // trusted only once settled. A request already high then is refused.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !request_seen)
        armed <= 1'b1;
    end
  end

  // MARCH C- SEQUENCE
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_pol = element == 3'd2 || element == 3'd4;
  assign write_pol = element == 3'd1 || element == 3'd3;
  assign operation_is_read = element != 3'd0 && !second_operation;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign element_next = element + 3'd1;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      timer <= '0;
      completed <= 1'b0;
      acknowledge <= 1'b0;
      result_aborted <= 1'b1;
      mbist_hold <= 1'b0;
      mbist_own <= 1'b0;
      mbist_en <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_we <= 1'b0;
      mbist_re <= 1'b0;
      mbist_addr <= '0;
      mbist_pol <= 1'b0;
      element <= '0;
      second_operation <= 1'b0;
      address <= '0;
    end else begin
      mbist_clear <= 1'b0;
      mbist_we <= 1'b0;
      mbist_re <= 1'b0;

      unique case (state)
        IDLE: begin
          timer <= '0;
          if (settle[1] && request_seen) begin
            if (armed) begin
              mbist_hold <= 1'b1;
              state <= HOLD;
            end else begin
              result_aborted <= 1'b1;
              result_fail <= '0;
              acknowledge <= 1'b1;
              state <= REFUSE;
            end
          end
        end

        HOLD: begin
          if (timer != 5'(HOLD_CYCLES))
            timer <= timer + 5'd1;
          if (!request_seen) begin
            mbist_hold <= 1'b0;
            state <= IDLE;
          end else if (timer == 5'(HOLD_CYCLES) && unit_idle) begin
            mbist_own <= 1'b1;
            timer <= '0;
            state <= PREPARE;
          end
        end

        PREPARE: begin
          timer <= timer + 5'd1;
          if (!request_seen) begin
            completed <= 1'b0;
            timer <= '0;
            state <= FINISH;
          end else if (timer == 5'(OWN_CYCLES)) begin
            mbist_en <= 1'b1;
            mbist_clear <= 1'b1;
            element <= '0;
            second_operation <= 1'b0;
            address <= '0;
            state <= RUN;
          end
        end

        RUN: begin
          if (!request_seen) begin
            mbist_en <= 1'b0;
            completed <= 1'b0;
            timer <= '0;
            state <= FINISH;
          end else begin
            mbist_re <= operation_is_read;
            mbist_we <= !operation_is_read;
            mbist_pol <= operation_is_read ? read_pol : write_pol;
            mbist_addr <= address;

            if (two_operations && !second_operation) begin
              second_operation <= 1'b1;
            end else begin
              second_operation <= 1'b0;
              if (!last_address) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
              end else if (element != LAST_ELEMENT) begin
                element <= element_next;
                address <= (element_next == 3'd3 || element_next == 3'd4) ? 8'd255 : 8'd0;
              end else begin
                completed <= 1'b1;
                timer <= '0;
                state <= FINISH;
              end
            end
          end
        end

        // The last operation is registered with mbist_en still high, so the enable
        // can fall in the next cycle.
        FINISH: begin
          mbist_en <= 1'b0;
          timer <= timer + 5'd1;
          if (timer == 5'(DRAIN_CYCLES)) begin
            mbist_own <= 1'b0;
            if (completed && request_seen) begin
              result_aborted <= 1'b0;
              result_fail <= mbist_fail;
              acknowledge <= 1'b1;
              state <= DONE;
            end else begin
              mbist_hold <= 1'b0;
              state <= IDLE;
            end
          end
        end

        DONE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            mbist_hold <= 1'b0;
            state <= IDLE;
          end
        end

        REFUSE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
