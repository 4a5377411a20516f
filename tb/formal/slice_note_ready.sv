// Every slice's note_ready register and the pin samples that feed it, as export_slice builds them.
module slice_note_ready
  import export_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,     // drives rst_n of every slice through core_reset_n
  input  logic              mbist_en,       // the broadcast MBIST enable at the slices' pins
  output logic [SLICES-1:0] note_ready,
  output logic [SLICES-1:0] reset_sample_n, // the registered rst_n
  output logic [SLICES-1:0] test_sample,    // the registered mbist_en
  output logic [SLICES-1:0] test_live       // test_en, the sample qualified by pins_live
);

  // PIN SAMPLES
  // export_slice.sv, RESET:  reset_pin_n <= rst_n;  pins_live <= rst_n;  reset = !reset_pin_n
  // export_slice.sv, PIN REGISTERS:  test_pin_en <= mbist_en;
  // export_slice.sv, QUALIFIED VALIDS:  test_en = test_pin_en && pins_live
  // export_unit.sv connects rst_n to core_reset_n, which is !core_reset. None of these flops has a reset.
  logic [SLICES-1:0] pins_live;

  always_ff @(posedge clk) begin
    reset_sample_n <= {SLICES{!core_reset}};
    pins_live <= {SLICES{!core_reset}};
    test_sample <= {SLICES{mbist_en}};
  end

  assign test_live = test_sample & pins_live;

  // READY REGISTERS
  // export_slice.sv, INPUT READY:  if (reset) note_ready <= 1'b0;  else note_ready <= !test_en;
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!reset_sample_n[s]) note_ready[s] <= 1'b0;
      else note_ready[s] <= !test_live[s];
    end
  end

endmodule
