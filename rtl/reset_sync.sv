// Reset synchronizer: asserts at once, releases two clock edges later.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan controls the reset from the pin, so the synchronizer is bypassed.
  assign reset_n_out = test_mode ? reset_n_in : held;

endmodule
