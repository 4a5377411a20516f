// Checks that the netlist's scan flops stay in function for the whole run.
module mbist_test_pins (
  input logic clk,
  input logic scan_en,
  input logic test_mode
);

  int edges = 0;

  always @(posedge clk) begin
    edges++;
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      $error("scan_en %b, test_mode %b at clk edge %0d", scan_en, test_mode, edges);
  end

  final
    $display("test pins: scan_en and test_mode checked low at %0d clk edges", edges);

endmodule

bind export_unit mbist_test_pins u_test_pins (.clk(clk), .scan_en(scan_en), .test_mode(test_mode));
