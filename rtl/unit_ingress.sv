// One export ingress port: holding register, skid register and the port's kept wave table record.
module unit_ingress
  import export_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 mbist_own,

  input  logic                                 exp_valid,
  output logic                                 exp_ready,
  input  logic [COLOR_BITS-1:0]                exp_color,
  input  logic [MASK_BITS-1:0]                 exp_mask,
  input  logic [WAVE_BITS-1:0]                 exp_wave,
  input  logic [TILE_BITS-1:0]                 exp_tile,

  output logic                                 hold_valid,
  output logic [COLOR_BITS-1:0]                hold_color,
  output logic [MASK_BITS-1:0]                 hold_mask,
  output logic [WAVE_BITS-1:0]                 hold_wave,
  output logic [TILE_BITS-1:0]                 hold_tile,
  input  logic                                 hold_grant,      // the held export moves at this edge
  output logic                                 busy,            // an export held or in the skid register
  output logic                                 skid_full,

  output logic                                 lookup_need,     // the held export needs a lookup now
  input  logic                                 lookup_grant,
  output logic                                 record_ready,    // its record is at the port next cycle

  input  logic                                 return_mine,     // this port's lookup comes back now
  input  logic [WAVE_BITS-1:0]                 return_wave,
  input  logic                                 return_hit,
  input  logic [TILE_BITS-1:0]                 return_tile,
  input  logic [WAVE_SLOT_BITS-1:0]            return_slot,

  output logic                                 record_hit,      // for the export granted last cycle
  output logic [TILE_BITS-1:0]                 record_tile,
  output logic [WAVE_SLOT_BITS-1:0]            record_slot,

  input  logic                                 admit_valid,
  input  logic [WAVE_BITS-1:0]                 admit_wave,
  input  logic [SLICES-1:0]                    clear_valid,
  input  logic [SLICES-1:0][WAVE_BITS-1:0]     clear_wave
);

  // HOLDING AND SKID REGISTERS
  // Grants and lookups act on the held export only, so the port pins reach nothing but these
  // registers. A new export can arrive while the held one has its first arbitration. If that
  // arbitration is lost, the new export waits in the skid register, and the port is not ready
  // again until the holding register has emptied.
  logic                  accept;
  logic                  hold_free;
  logic                  room;
  logic                  skid_valid;
  logic [COLOR_BITS-1:0] skid_color;
  logic [MASK_BITS-1:0]  skid_mask;
  logic [WAVE_BITS-1:0]  skid_wave;
  logic [TILE_BITS-1:0]  skid_tile;

  assign exp_ready = room && !reset && !mbist_own;
  assign accept = exp_valid && exp_ready;
  assign hold_free = !hold_valid || hold_grant;
  assign busy = hold_valid || skid_valid;
  assign skid_full = skid_valid;

  always_ff @(posedge clk) begin
    if (reset) room <= 1'b0;
    else room <= hold_free;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_wave <= '0;
      hold_tile <= '0;
      skid_valid <= 1'b0;
      skid_wave <= '0;
      skid_tile <= '0;
    end else begin
      if (hold_free) begin
        hold_valid <= skid_valid || accept;
        hold_wave <= skid_valid ? skid_wave : exp_wave;
        hold_tile <= skid_valid ? skid_tile : exp_tile;
      end
      skid_valid <= !hold_free && (skid_valid || accept);
      if (!hold_free && accept) begin
        skid_wave <= exp_wave;
        skid_tile <= exp_tile;
      end
    end
  end

  // Payload registers carry no reset.
  always_ff @(posedge clk) begin
    if (hold_free) begin
      hold_color <= skid_valid ? skid_color : exp_color;
      hold_mask <= skid_valid ? skid_mask : exp_mask;
    end
    if (!hold_free && accept) begin
      skid_color <= exp_color;
      skid_mask <= exp_mask;
    end
  end

  // KEPT RECORD
  logic                      kept_valid;
  logic [WAVE_BITS-1:0]      kept_wave;
  logic                      kept_hit;
  logic [TILE_BITS-1:0]      kept_tile;
  logic [WAVE_SLOT_BITS-1:0] kept_slot;
  logic                      kept_killed;
  logic                      return_killed;

  function automatic logic tag_ends(input logic [WAVE_BITS-1:0] wave,
                                    input logic admit, input logic [WAVE_BITS-1:0] admitted,
                                    input logic [SLICES-1:0] retire,
                                    input logic [SLICES-1:0][WAVE_BITS-1:0] retired);
    logic hit;
    hit = admit && (admitted == wave);
    for (int s = 0; s < SLICES; s++) begin
      if (retire[s] && (retired[s] == wave)) hit = 1'b1;
    end
    return hit;
  endfunction

  assign kept_killed = tag_ends(kept_wave, admit_valid, admit_wave, clear_valid, clear_wave);
  assign return_killed = tag_ends(return_wave, admit_valid, admit_wave, clear_valid, clear_wave);

  // An admission or retirement of a tag at this edge makes any record of it stale, including one
  // that is being read now, so neither is kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      kept_valid <= 1'b0;
      kept_wave <= '0;
      kept_hit <= 1'b0;
      kept_tile <= '0;
      kept_slot <= '0;
    end else if (return_mine) begin
      kept_valid <= !return_killed;
      kept_wave <= return_wave;
      kept_hit <= return_hit;
      kept_tile <= return_tile;
      kept_slot <= return_slot;
    end else if (kept_killed) begin
      kept_valid <= 1'b0;
    end
  end

  // LOOKUP AND RECORD READINESS
  // The held export can be granted now when its record will be at the port in the next cycle: kept
  // after this edge, or read from the memory at this edge.
  logic                 kept_next_valid;
  logic [WAVE_BITS-1:0] kept_next_wave;
  logic                 record_match;

  assign kept_next_valid = return_mine ? !return_killed : (kept_valid && !kept_killed);
  assign kept_next_wave = return_mine ? return_wave : kept_wave;
  assign record_match = kept_next_valid && (kept_next_wave == hold_wave);

  assign lookup_need = hold_valid && !record_match && !mbist_own;
  assign record_ready = record_match || lookup_grant;

  // RECORD FOR THE GRANTED EXPORT
  assign record_hit = return_mine ? return_hit : (kept_valid && kept_hit);
  assign record_tile = return_mine ? return_tile : kept_tile;
  assign record_slot = return_mine ? return_slot : kept_slot;

endmodule
