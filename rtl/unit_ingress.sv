// One export ingress port: holding register and the port's kept wave table record.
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
  input  logic                                 hold_grant,      // registered grant: the export moves now
  input  logic                                 grant_next,      // the same for the next cycle

  output logic                                 next_valid,      // the holding register in the next cycle
  output logic [WAVE_BITS-1:0]                 next_wave,
  output logic [TILE_BITS-1:0]                 next_tile,
  output logic                                 next_lookup_need,
  input  logic                                 next_lookup_grant,
  output logic                                 next_record_ready,

  input  logic                                 lookup_mine,     // this port's lookup reads the memory now
  input  logic [WAVE_BITS-1:0]                 lookup_tag,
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

  // HOLDING REGISTER
  logic accept;

  // The room part of expN_ready is registered from the next-cycle view below, so the port sees one
  // gate after flops. It equals an empty holding register or a grant in this cycle.
  logic room;

  assign exp_ready = room && !reset && !mbist_own;
  assign accept = exp_valid && exp_ready;

  always_ff @(posedge clk) begin
    if (reset) room <= 1'b0;
    else room <= !next_valid || grant_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_wave <= '0;
      hold_tile <= '0;
    end else if (accept) begin
      hold_valid <= 1'b1;
      hold_wave <= exp_wave;
      hold_tile <= exp_tile;
    end else if (hold_grant) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_color <= exp_color;
      hold_mask <= exp_mask;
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

  // NEXT CYCLE
  // Grants and lookups are decided one cycle ahead and registered, so that expN_ready and the memory
  // address come almost straight from flops. The view below is the holding register and kept record as
  // they will be after this edge. The kept record counts only when no lookup of this port lands at the
  // next edge and replaces it.
  logic                 kept_next_valid;
  logic [WAVE_BITS-1:0] kept_next_wave;
  logic                 kept_match;
  logic                 return_match;

  assign next_valid = accept || (hold_valid && !hold_grant);
  assign next_wave = accept ? exp_wave : hold_wave;
  assign next_tile = accept ? exp_tile : hold_tile;

  assign kept_next_valid = return_mine ? !return_killed : (kept_valid && !kept_killed);
  assign kept_next_wave = return_mine ? return_wave : kept_wave;

  assign kept_match = kept_next_valid && !lookup_mine && (kept_next_wave == next_wave);
  assign return_match = lookup_mine && (lookup_tag == next_wave);
  assign next_lookup_need = next_valid && !kept_match && !return_match && !mbist_own;
  assign next_record_ready = kept_match || return_match || next_lookup_grant;

  // RECORD FOR THE GRANTED EXPORT
  assign record_hit = return_mine ? return_hit : (kept_valid && kept_hit);
  assign record_tile = return_mine ? return_tile : kept_tile;
  assign record_slot = return_mine ? return_slot : kept_slot;

endmodule
