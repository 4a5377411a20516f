// 64x256 memory behind its test collar.
module sram_64x256_wrap (
  input  logic clk,
  input  logic reset,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic mbist_en,
  input  logic mbist_clear,
  input  logic mbist_we,
  input  logic mbist_re,
  input  logic [7:0] mbist_addr,
  input  logic mbist_pol,
  output logic mbist_fail
);

  logic macro_ce;
  logic macro_we;
  logic [5:0] macro_addr;
  logic [255:0] macro_wdata;

  mbist_collar #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_collar (
    .clk(clk),
    .reset(reset),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .mbist_en(mbist_en),
    .mbist_clear(mbist_clear),
    .mbist_we(mbist_we),
    .mbist_re(mbist_re),
    .mbist_addr(mbist_addr),
    .mbist_pol(mbist_pol),
    .mbist_fail(mbist_fail),
    .macro_ce(macro_ce),
    .macro_we(macro_we),
    .macro_addr(macro_addr),
    .macro_wdata(macro_wdata),
    .macro_rdata(rdata)
  );

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
