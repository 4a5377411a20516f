// Memory test collar: takes over one macro for the March command and keeps its fail bit.
module mbist_collar #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic reset,

  // FUNCTIONAL SIDE
  input  logic ce,
  input  logic we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0] wdata,

  // TEST COMMAND
  input  logic mbist_en,
  input  logic mbist_clear,
  input  logic mbist_we,
  input  logic mbist_re,
  input  logic [7:0] mbist_addr,
  input  logic mbist_pol,
  output logic mbist_fail,

  // MACRO SIDE
  output logic macro_ce,
  output logic macro_we,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata
);

  logic test_en;
  logic test_clear;
  logic test_we;
  logic test_re;
  logic [7:0] test_addr;
  logic test_pol;
  logic test_in_range;
  logic compare_valid;
  logic compare_pol;
  logic mismatch;

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      test_en <= 1'b0;
      test_clear <= 1'b0;
      test_we <= 1'b0;
      test_re <= 1'b0;
      test_addr <= '0;
      test_pol <= 1'b0;
    end else begin
      test_en <= mbist_en;
      test_clear <= mbist_clear;
      test_we <= mbist_we;
      test_re <= mbist_re;
      test_addr <= mbist_addr;
      test_pol <= mbist_pol;
    end
  end

  assign test_in_range = 32'(test_addr) < DEPTH;

  // MACRO SELECT
  always_comb begin
    if (test_en) begin
      macro_ce = (test_we || test_re) && test_in_range;
      macro_we = test_we;
      macro_addr = test_addr[ADDR_BITS-1:0];
      macro_wdata = {WIDTH{test_pol}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  // COMPARE
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_pol <= 1'b0;
    end else begin
      compare_valid <= test_en && test_re && !test_we && test_in_range;
      compare_pol <= test_pol;
    end
  end

  assign mismatch = |(macro_rdata ^ {WIDTH{compare_pol}});

  always_ff @(posedge clk) begin
    if (reset || test_clear)
      mbist_fail <= 1'b0;
    else if (compare_valid && mismatch)
      mbist_fail <= 1'b1;
  end

endmodule
