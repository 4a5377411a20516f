// 256x64 memory behind its test collar.
module sram_256x64_wrap (
  input  logic clk,
  input  logic reset,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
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
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;

  mbist_collar #(
    .DEPTH(256),
    .WIDTH(64)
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

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
