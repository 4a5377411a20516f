// APB registers of the unit in the core clock domain: control, status, errors and counters.
module unit_regfile (
  input  logic clk,
  input  logic reset,

  // ACCESS FROM THE BRIDGE
  input  logic request,              // pclk domain
  input  logic request_write,        // held while requested
  input  logic [9:0] request_address,
  input  logic [31:0] request_wdata,
  output logic acknowledge,
  output logic [31:0] response_rdata,
  output logic response_error,

  // EVENTS
  input  logic [3:0] event_quad_in,
  input  logic [3:0] event_quad_out,
  input  logic [3:0] event_retire,
  input  logic [3:0] event_stall,
  input  logic [3:0] event_drop,
  input  logic event_tag_reuse,
  input  logic event_bad_quads,
  input  logic event_export_drop,
  input  logic event_surplus,
  input  logic event_seq,

  // STATUS AND CONTROL
  input  logic [3:0] slice_busy,
  input  logic mbist_hold,
  input  logic mbist_own,
  output logic launch_enable
);

  import export_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4558_0100;
  localparam int COUNTER_KINDS = 5;

  // Word addresses (byte address / 4)
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_CLEAR = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_ERROR = 10'h004;
  localparam logic [3:0] COUNTER_PAGE = 4'h1;   // byte addresses 0x100 to 0x17F

  logic request_seen;
  logic [1:0] settle;
  logic armed;
  logic access;
  logic write;
  logic count_enable;
  logic [4:0] error;
  logic [4:0] error_event;
  logic [31:0] counter [SLICES][COUNTER_KINDS];
  logic [COUNTER_KINDS-1:0] counter_event [SLICES];
  logic clear_counters;
  logic counter_address;
  logic [1:0] counter_slice;
  logic [2:0] counter_kind;
  logic mapped;
  logic [31:0] read_value;

  sync_bit u_request_sync (
    .clk(clk),
    .reset(reset),
    .d(request),
    .q(request_seen)
  );

  // HANDSHAKE
  // The synchronizer reads low for two cycles after reset, so the request level is
  // trusted only once settled. A request already high then is answered with an error.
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

  assign access = settle[1] && request_seen && !acknowledge && armed;
  assign write = access && request_write;

  // DECODE
  assign counter_address = request_address[9:6] == COUNTER_PAGE;
  assign counter_slice = request_address[4:3];
  assign counter_kind = request_address[2:0];

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    if (request_address[5] == 1'b0 && counter_address) begin
      if (32'(counter_kind) < COUNTER_KINDS)
        read_value = counter[counter_slice][counter_kind];
      else
        mapped = 1'b0;
    end else begin
      unique case (request_address)
        ADDRESS_ID:     read_value = ID_VALUE;
        ADDRESS_CTRL:   read_value = {30'd0, count_enable, launch_enable};
        ADDRESS_CLEAR:  read_value = '0;
        ADDRESS_STATUS: read_value = {26'd0, mbist_own, mbist_hold, slice_busy};
        ADDRESS_ERROR:  read_value = {27'd0, error};
        default:        mapped = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      response_error <= 1'b1;
    end else if (settle[1] && request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
      response_rdata <= (armed && mapped && !request_write) ? read_value : '0;
      response_error <= !armed || !mapped;
    end else if (acknowledge && !request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      launch_enable <= 1'b1;
      count_enable <= 1'b1;
    end else if (write && request_address == ADDRESS_CTRL) begin
      launch_enable <= request_wdata[0];
      count_enable <= request_wdata[1];
    end
  end

  // ERRORS
  // A new error wins over the write that clears its bit.
  assign error_event = {event_seq, event_surplus, event_export_drop, event_bad_quads, event_tag_reuse};

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (error_event[bit_index])
          error[bit_index] <= 1'b1;
        else if (write && request_address == ADDRESS_ERROR && request_wdata[bit_index])
          error[bit_index] <= 1'b0;
      end
    end
  end

  // COUNTERS
  // A clear wins over an event in the same cycle.
  assign clear_counters = write && request_address == ADDRESS_CLEAR && request_wdata[0];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      counter_event[slice] = {event_drop[slice], event_stall[slice], event_retire[slice],
                              event_quad_out[slice], event_quad_in[slice]};
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
        if (reset || clear_counters)
          counter[slice][kind] <= '0;
        else if (count_enable && counter_event[slice][kind])
          counter[slice][kind] <= counter[slice][kind] + 32'd1;
      end
    end
  end

endmodule
