// The slice's note_ready register and the pin samples that feed it, as export_slice builds them.
module slice_note_ready (
  input  logic clk,
  input  logic core_reset,               // drives rst_n of the slice through core_reset_n
  input  logic mbist_en,                 // the broadcast MBIST enable at the slice's pin
  output logic note_ready
);

  // PIN SAMPLES
  // export_slice.sv, RESET:  reset_pin_n <= rst_n;  pins_live <= rst_n;  reset = !reset_pin_n
  // export_slice.sv, PIN REGISTERS:  test_pin_en <= mbist_en;
  // export_slice.sv, QUALIFIED VALIDS:  test_en = test_pin_en && pins_live
  // export_unit.sv connects rst_n to core_reset_n, which is !core_reset. None of these flops has a reset.
  logic reset_pin_n;
  logic pins_live;
  logic test_pin_en;
  logic test_en;

  always_ff @(posedge clk) begin
    reset_pin_n <= !core_reset;
    pins_live <= !core_reset;
    test_pin_en <= mbist_en;
  end

  assign test_en = test_pin_en && pins_live;

  // READY REGISTER
  // export_slice.sv, INPUT READY:  if (reset) note_ready <= 1'b0;  else note_ready <= !test_en;
  always_ff @(posedge clk) begin
    if (!reset_pin_n) note_ready <= 1'b0;
    else note_ready <= !test_en;
  end

endmodule
