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

  // TEST BYPASS
  // Scan controls the reset from the pin. The bypass is built of library cells, because synthesis made the
  // plain select a gate with a consensus term, through which the pin still reached every flop that the
  // synchronized reset clears while test_mode was low. Here the pin's branch is a constant 1 in that case.
  logic test_mode_n;
  logic pin_branch;
  logic held_branch;

  INVx1_ASAP7_75t_R u_mode_inv (.A(test_mode), .Y(test_mode_n));
  OR2x2_ASAP7_75t_R u_pin_branch (.A(reset_n_in), .B(test_mode_n), .Y(pin_branch));
  OR2x2_ASAP7_75t_R u_held_branch (.A(held), .B(test_mode), .Y(held_branch));
  AND2x2_ASAP7_75t_R u_bypass (.A(pin_branch), .B(held_branch), .Y(reset_n_out));

endmodule
