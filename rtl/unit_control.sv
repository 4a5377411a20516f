// Control block of the unit: resets, APB registers, JTAG access and the memory test controller.
module unit_control (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic tck,
  input  logic trst_n,
  input  logic test_mode,
  output logic core_reset,              // synchronized, active high, for every clk-domain flop

  // APB
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // JTAG
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // EVENTS, one-cycle pulses per slice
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

  // UNIT STATE
  input  logic [3:0] slice_busy,
  output logic launch_enable,
  input  logic unit_idle,               // no wave outstanding, no export or launch in flight
  output logic mbist_hold,              // launches stop: start requested, running or result held
  output logic mbist_own,               // the memories belong to MBIST: ingress not ready

  // MEMORY TEST BROADCAST
  output logic mbist_en,
  output logic mbist_clear,
  output logic mbist_we,
  output logic mbist_re,
  output logic [7:0] mbist_addr,
  output logic mbist_pol,
  input  logic [21:0] mbist_fail
);

  logic core_reset_n;
  logic apb_reset_n;

  logic apb_request;
  logic apb_request_write;
  logic [9:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic apb_acknowledge;
  logic [31:0] apb_response_rdata;
  logic apb_response_error;

  logic mbist_request;
  logic mbist_acknowledge;
  logic mbist_result_aborted;
  logic [21:0] mbist_result_fail;

  // RESETS
  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  assign core_reset = !core_reset_n;

  reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_n_out(apb_reset_n)
  );

  // APB
  unit_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_reset(core_reset),
    .request(apb_request),
    .request_write(apb_request_write),
    .request_address(apb_request_address),
    .request_wdata(apb_request_wdata),
    .acknowledge(apb_acknowledge),
    .response_rdata(apb_response_rdata),
    .response_error(apb_response_error)
  );

  unit_regfile u_regfile (
    .clk(clk),
    .reset(core_reset),
    .request(apb_request),
    .request_write(apb_request_write),
    .request_address(apb_request_address),
    .request_wdata(apb_request_wdata),
    .acknowledge(apb_acknowledge),
    .response_rdata(apb_response_rdata),
    .response_error(apb_response_error),
    .event_quad_in(event_quad_in),
    .event_quad_out(event_quad_out),
    .event_retire(event_retire),
    .event_stall(event_stall),
    .event_drop(event_drop),
    .event_tag_reuse(event_tag_reuse),
    .event_bad_quads(event_bad_quads),
    .event_export_drop(event_export_drop),
    .event_surplus(event_surplus),
    .event_seq(event_seq),
    .slice_busy(slice_busy),
    .mbist_hold(mbist_hold),
    .mbist_own(mbist_own),
    .launch_enable(launch_enable)
  );

  // JTAG AND MEMORY TEST
  unit_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_request(mbist_request),
    .mbist_acknowledge(mbist_acknowledge),
    .mbist_aborted(mbist_result_aborted),
    .mbist_fail(mbist_result_fail)
  );

  unit_mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .reset(core_reset),
    .request(mbist_request),
    .acknowledge(mbist_acknowledge),
    .result_aborted(mbist_result_aborted),
    .result_fail(mbist_result_fail),
    .unit_idle(unit_idle),
    .mbist_hold(mbist_hold),
    .mbist_own(mbist_own),
    .mbist_en(mbist_en),
    .mbist_clear(mbist_clear),
    .mbist_we(mbist_we),
    .mbist_re(mbist_re),
    .mbist_addr(mbist_addr),
    .mbist_pol(mbist_pol),
    .mbist_fail(mbist_fail)
  );

endmodule
