// APB3 slave on pclk that hands every access to the core clock domain.
module unit_apb_bridge (
  input  logic pclk,
  input  logic reset_n,                 // synchronized presetn

  // APB
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,            // byte offset ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // CORE SIDE
  input  logic core_reset,              // clk domain
  output logic request,
  output logic request_write,           // held while requested
  output logic [9:0] request_address,
  output logic [31:0] request_wdata,
  input  logic acknowledge,             // clk domain
  input  logic [31:0] response_rdata,   // held while acknowledged
  input  logic response_error
);

  logic core_in_reset;
  logic acknowledge_seen;
  logic [1:0] settle;
  logic started;                        // the present access is being served
  logic attached;                       // the request in flight belongs to the present access
  logic access_phase;
  logic request_start;

  sync_bit_async u_core_reset_sync (
    .clk(pclk),
    .reset_n(reset_n),
    .d(core_reset),
    .q(core_in_reset)
  );

  sync_bit_async u_acknowledge_sync (
    .clk(pclk),
    .reset_n(reset_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign access_phase = psel && penable && !pready;

  // An access during a core reset completes at once with an error. A request already
  // in flight then stays up until the core side answers it after its own reset, but
  // the access is no longer waiting for that answer.
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      settle <= '0;
      started <= 1'b0;
      attached <= 1'b0;
      request <= 1'b0;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      pready <= 1'b0;

      // APB transfer ends at this edge
      if (pready)
        started <= 1'b0;

      // REQUEST ANSWERED
      if (request && acknowledge_seen) begin
        request <= 1'b0;
        if (attached) begin
          attached <= 1'b0;
          prdata <= response_rdata;
          pslverr <= response_error;
          pready <= 1'b1;
        end
      end else if (attached && core_in_reset) begin
        attached <= 1'b0;
        prdata <= '0;
        pslverr <= 1'b1;
        pready <= 1'b1;
      end

      // NEW ACCESS
      // A new request waits until the previous acknowledge has been seen low.
      if (access_phase && !started && settle[1]) begin
        if (core_in_reset) begin
          started <= 1'b1;
          prdata <= '0;
          pslverr <= 1'b1;
          pready <= 1'b1;
        end else if (!request && !acknowledge_seen) begin
          started <= 1'b1;
          attached <= 1'b1;
          request <= 1'b1;
        end
      end
    end
  end

  // COMMAND
  // The command has no reset, so that it stays as it was while a request that the APB reset has dropped
  // can still be seen in the core clock domain.
  assign request_start = access_phase && !started && settle[1] && !core_in_reset && !request && !acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (request_start) begin
      request_write <= pwrite;
      request_address <= paddr[11:2];
      request_wdata <= pwdata;
    end
  end

endmodule
