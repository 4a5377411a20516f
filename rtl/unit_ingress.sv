// One export ingress port: holding register, exact ready and the port's kept wave table record.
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

  output logic [COLOR_BITS-1:0]                hold_color,
  output logic [MASK_BITS-1:0]                 hold_mask,
  output logic [WAVE_BITS-1:0]                 hold_wave,
  output logic [TILE_BITS-1:0]                 hold_tile,
  input  logic                                 hold_grant,      // the held export moves at this edge
  output logic                                 busy,            // an export held

  output logic                                 held_stays,      // the held export stays after this edge
  output logic [1:0]                           held_slice,
  output logic                                 held_sure,       // record certain for a grant next cycle
  input  logic                                 held_grant_next,
  output logic                                 new_accept,      // a new export is accepted at this edge
  output logic [1:0]                           new_slice,
  output logic                                 new_sure,
  input  logic                                 new_free,        // granted next cycle if its record is certain
  output logic                                 lookup_claim,    // counts on a lookup next cycle

  output logic                                 lookup_need,     // the held export needs a lookup now
  input  logic                                 lookup_grant,
  output logic                                 may_need_next,   // may need a lookup next cycle
  output logic                                 held_need_next,  // the held export stays and needs one
  input  logic                                 held_lookup_sure, // a lookup next cycle would be granted
  input  logic                                 new_lookup_sure,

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
  // room is set only when the holding register is certain to be free at the next edge: empty, or its
  // export granted for that cycle. An accepted export therefore never waits behind another one of its
  // port. The pins load the register whenever the port is ready, so that exp_valid reaches only the
  // valid bit and the next-cycle view below, and not the payload enables.
  logic room;
  logic accept;
  logic hold_valid;

  assign exp_ready = room && !reset && !mbist_own;
  assign accept = exp_valid && exp_ready;
  assign busy = hold_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_wave <= '0;
      hold_tile <= '0;
    end else begin
      hold_valid <= accept || (hold_valid && !hold_grant);
      if (exp_ready) begin
        hold_wave <= exp_wave;
        hold_tile <= exp_tile;
      end
    end
  end

  // Payload registers carry no reset.
  always_ff @(posedge clk) begin
    if (exp_ready) begin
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

  // LOOKUP NOW
  // The held export needs a lookup in this cycle when its record will not be kept after this edge.
  logic                 kept_next_valid;
  logic [WAVE_BITS-1:0] kept_next_wave;
  logic                 record_match;

  assign kept_next_valid = return_mine ? !return_killed : (kept_valid && !kept_killed);
  assign kept_next_wave = return_mine ? return_wave : kept_wave;
  assign record_match = kept_next_valid && (kept_next_wave == hold_wave);

  assign lookup_need = hold_valid && !record_match && !mbist_own;

  // NEXT CYCLE
  // The record that the port will keep after the next edge is known now: the lookup granted in this
  // cycle returns then, and otherwise the record kept after this edge stays. An admission or retirement
  // of its tag in the next cycle can still spoil it. The held export then looks the tag up again if it
  // gets the lookup, and its quad is dropped otherwise. A held export and a new one are presented
  // apart, so that the pins reach only the new export's terms. Both compares of the pins run beside the
  // lookup choice, which joins only through the select.
  logic stays;
  logic held_match;
  logic pin_match;

  assign stays = hold_valid && !hold_grant;
  assign held_match = lookup_grant || record_match;
  assign pin_match = lookup_grant ? (exp_wave == hold_wave)
                                  : (kept_next_valid && (kept_next_wave == exp_wave));

  assign held_stays = stays;
  assign held_slice = hold_tile[1:0];
  assign held_sure = held_match || held_lookup_sure;
  assign new_accept = accept;
  assign new_slice = exp_tile[1:0];
  assign new_sure = pin_match || new_lookup_sure;

  assign held_need_next = stays && !held_match;
  assign may_need_next = accept || held_need_next;
  assign lookup_claim = (accept && !pin_match && new_lookup_sure) || (held_need_next && held_lookup_sure);

  always_ff @(posedge clk) begin
    if (reset) room <= 1'b0;
    else if (accept) room <= new_sure && new_free;
    else room <= !stays || held_grant_next;
  end

  // RECORD FOR THE GRANTED EXPORT
  assign record_hit = return_mine ? return_hit : (kept_valid && kept_hit);
  assign record_tile = return_mine ? return_tile : kept_tile;
  assign record_slot = return_mine ? return_slot : kept_slot;

endmodule
