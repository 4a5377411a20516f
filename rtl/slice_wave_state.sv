// Per-wave state of the slice, one entry per wave slot.
module slice_wave_state
  import export_pkg::*;
#(
  parameter int WAVES = WAVES_PER_SLICE,
  parameter int ENTRY_BITS = $clog2(TILES_PER_SLICE)
) (
  input  logic clk,
  input  logic reset,

  // NOTICE
  input  logic note_load,
  input  logic [WAVE_SLOT_BITS-1:0] note_slot,
  input  logic [WAVE_BITS-1:0] note_wave,
  input  logic [ENTRY_BITS-1:0] note_entry,
  input  logic [QUADS_BITS-1:0] note_quads,
  input  logic note_eligible,
  input  logic link_valid,
  input  logic [WAVE_SLOT_BITS-1:0] link_tail,

  // ARRIVAL
  input  logic arrive,
  input  logic [WAVE_SLOT_BITS-1:0] arrive_slot,
  input  logic park_new,
  input  logic park_append,
  input  logic [QUAD_SLOT_BITS-1:0] park_quad,
  input  logic [MASK_BITS-1:0] park_mask,

  // DRAIN
  input  logic drain,
  input  logic [WAVE_SLOT_BITS-1:0] drain_slot,
  input  logic drain_parked,
  input  logic head_load,
  input  logic [WAVE_SLOT_BITS-1:0] head_slot,
  input  logic [QUAD_SLOT_BITS-1:0] head_quad,
  input  logic [MASK_BITS-1:0] head_quad_mask,

  // ADVANCE
  input  logic advance,
  input  logic [WAVE_SLOT_BITS-1:0] advance_slot,
  input  logic advance_has_next,
  input  logic [WAVE_SLOT_BITS-1:0] advance_next,

  // STATE
  output logic [WAVES-1:0] valid,
  output logic [WAVES-1:0] eligible,
  output logic [WAVES-1:0][WAVE_BITS-1:0] wave,
  output logic [WAVES-1:0][ENTRY_BITS-1:0] entry,
  output logic [WAVES-1:0][QUADS_BITS-1:0] arrive_left,
  output logic [WAVES-1:0][QUADS_BITS-1:0] drain_left,
  output logic [WAVES-1:0][WAVE_SLOT_BITS-1:0] next,
  output logic [WAVES-1:0] has_next,
  output logic [WAVES-1:0][QUADS_BITS-1:0] parked,
  output logic [WAVES-1:0][QUAD_SLOT_BITS-1:0] head,
  output logic [WAVES-1:0][MASK_BITS-1:0] head_mask,
  output logic [WAVES-1:0][QUAD_SLOT_BITS-1:0] tail
);

  for (genvar w = 0; w < WAVES; w++) begin : g_wave
    logic noted;
    logic arrived;
    logic parked_here;
    logic drained;
    logic popped;
    logic headed;
    logic retired;
    logic woken;
    logic linked;

    assign noted = note_load && note_slot == WAVE_SLOT_BITS'(w);
    assign arrived = arrive && arrive_slot == WAVE_SLOT_BITS'(w);
    assign parked_here = arrived && (park_new || park_append);
    assign drained = drain && drain_slot == WAVE_SLOT_BITS'(w);
    assign popped = drained && drain_parked;
    assign headed = head_load && head_slot == WAVE_SLOT_BITS'(w);
    assign retired = advance && advance_slot == WAVE_SLOT_BITS'(w);
    assign woken = advance && advance_has_next && advance_next == WAVE_SLOT_BITS'(w);
    assign linked = link_valid && link_tail == WAVE_SLOT_BITS'(w);

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[w] <= 1'b0;
        eligible[w] <= 1'b0;
        wave[w] <= '0;
        entry[w] <= '0;
        arrive_left[w] <= '0;
        drain_left[w] <= '0;
        next[w] <= '0;
        has_next[w] <= 1'b0;
        parked[w] <= '0;
        head[w] <= '0;
        head_mask[w] <= '0;
        tail[w] <= '0;
      end else if (noted) begin
        valid[w] <= 1'b1;
        eligible[w] <= note_eligible;
        wave[w] <= note_wave;
        entry[w] <= note_entry;
        arrive_left[w] <= note_quads;
        drain_left[w] <= note_quads;
        has_next[w] <= 1'b0;
        parked[w] <= '0;
      end else begin
        // RETIRE AND ADVANCE
        if (retired) begin
          valid[w] <= 1'b0;
          eligible[w] <= 1'b0;
        end else if (woken) begin
          eligible[w] <= 1'b1;
        end
        if (linked) begin
          next[w] <= note_slot;
          has_next[w] <= 1'b1;
        end

        // COUNTS
        if (arrived)
          arrive_left[w] <= arrive_left[w] - 1'b1;
        if (drained)
          drain_left[w] <= drain_left[w] - 1'b1;
        if (parked_here && !popped)
          parked[w] <= parked[w] + 1'b1;
        else if (popped && !parked_here)
          parked[w] <= parked[w] - 1'b1;

        // PARKED LIST
        if (arrived && park_new) begin
          head[w] <= park_quad;
          head_mask[w] <= park_mask;
        end else if (headed) begin
          head[w] <= head_quad;
          head_mask[w] <= head_quad_mask;
        end
        if (parked_here)
          tail[w] <= park_quad;
      end
    end
  end

endmodule
