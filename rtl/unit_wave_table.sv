// One wave table copy: valid bits, write buffer and lookup arbitration in front of its memory.
module unit_wave_table
  import export_pkg::*;
#(
  parameter int BUFFER_DEPTH = 3
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 mbist_own,

  input  logic [1:0]                           lookup_need,     // the held exports of the pair
  input  logic [1:0][WAVE_BITS-1:0]            lookup_wave,
  output logic [1:0]                           lookup_grant,
  input  logic [1:0]                           port_ready,      // the ports' expN_ready
  input  logic [1:0]                           may_need_next,   // may need a lookup next cycle
  input  logic [1:0]                           held_need_next,  // the held export stays and needs one
  input  logic [1:0]                           lookup_claim,    // counts on a lookup next cycle
  output logic [1:0]                           held_lookup_sure, // a lookup next cycle would be granted
  output logic [1:0]                           new_lookup_sure,

  output logic                                 return_valid,    // a lookup issued last cycle
  output logic                                 return_port,
  output logic [WAVE_BITS-1:0]                 return_wave,
  output logic                                 return_hit,
  output logic [TILE_BITS-1:0]                 return_tile,
  output logic [WAVE_SLOT_BITS-1:0]            return_slot,

  input  logic                                 admit_valid,
  input  logic [WAVE_BITS-1:0]                 admit_wave,
  input  logic [TILE_BITS-1:0]                 admit_tile,
  input  logic [WAVE_SLOT_BITS-1:0]            admit_slot,
  input  logic [SLICES-1:0]                    clear_valid,
  input  logic [SLICES-1:0][WAVE_BITS-1:0]     clear_wave,

  input  logic [WAVE_BITS-1:0]                 check_wave,
  output logic                                 check_taken,
  output logic [1:0]                           buffer_level,
  output logic                                 buffer_empty,

  output logic                                 ram_ce,
  output logic                                 ram_we,
  output logic [7:0]                           ram_addr,
  output logic [63:0]                          ram_wdata,
  input  logic [63:0]                          ram_rdata
);

  localparam int TAGS = 1 << WAVE_BITS;
  localparam int RECORD_BITS = TILE_BITS + WAVE_SLOT_BITS;
  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  typedef struct packed {
    logic [WAVE_BITS-1:0]      wave;
    logic [TILE_BITS-1:0]      tile;
    logic [WAVE_SLOT_BITS-1:0] slot;
  } entry_t;

  // VALID BITS
  logic [TAGS-1:0] tag_valid;
  logic [TAGS-1:0] tag_cleared;

  always_comb begin
    tag_cleared = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (clear_valid[s]) tag_cleared[clear_wave[s]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) tag_valid <= '0;
    else begin
      tag_valid <= tag_valid & ~tag_cleared;
      if (admit_valid) tag_valid[admit_wave] <= 1'b1;
    end
  end

  assign check_taken = tag_valid[check_wave];

  // LOOKUP ARBITRATION
  // The lookup of this cycle is chosen from the held exports, which are registers, and reads at this
  // edge. When both ports ask, the port with priority goes first. Priority is set a cycle ahead: a port
  // that counts on the lookup for a grant in that cycle takes it, and otherwise the port that did not
  // look up last. Lookups always beat the write buffer.
  logic                 priority_port;
  logic                 reserve_port;
  logic                 reserve_next;
  logic                 lookup_valid;
  logic [WAVE_BITS-1:0] lookup_tag;

  assign lookup_grant[0] = lookup_need[0] && (!lookup_need[1] || !priority_port);
  assign lookup_grant[1] = lookup_need[1] && (!lookup_need[0] || priority_port);
  assign lookup_valid = |lookup_need;
  assign lookup_tag = lookup_grant[1] ? lookup_wave[1] : lookup_wave[0];

  // A port is sure of a lookup next cycle when it holds the reserve or the other port cannot need one.
  // For a held export the other port counts as idle only when it is not ready, so that no pin reaches
  // the held exports' grants.
  assign reserve_next = lookup_valid ? !lookup_grant[1] : reserve_port;
  assign new_lookup_sure[0] = !reserve_next || !may_need_next[1];
  assign new_lookup_sure[1] = reserve_next || !may_need_next[0];
  assign held_lookup_sure[0] = !reserve_next || (!port_ready[1] && !held_need_next[1]);
  assign held_lookup_sure[1] = reserve_next || (!port_ready[0] && !held_need_next[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_port <= 1'b0;
      reserve_port <= 1'b0;
      return_valid <= 1'b0;
      return_port <= 1'b0;
      return_wave <= '0;
    end else begin
      reserve_port <= reserve_next;
      if (lookup_claim[0]) priority_port <= 1'b0;
      else if (lookup_claim[1]) priority_port <= 1'b1;
      else priority_port <= reserve_next;
      return_valid <= lookup_valid;
      return_port <= lookup_grant[1];
      return_wave <= lookup_tag;
    end
  end

  // WRITE BUFFER
  entry_t                buffer [BUFFER_DEPTH];
  logic [COUNT_BITS-1:0] buffer_count;
  logic                  drain;
  logic                  head_match;

  // A lookup of the head entry's own tag takes its record from the buffer, so the port writes that record
  // instead of reading it, and the written record answers the lookup in the next cycle.
  assign head_match = lookup_grant[1] ? lookup_wave[1] == buffer[0].wave : lookup_wave[0] == buffer[0].wave;
  assign drain = (buffer_count != '0) && (!lookup_valid || head_match) && !mbist_own;
  assign buffer_level = 2'(buffer_count - COUNT_BITS'(drain));
  assign buffer_empty = buffer_count == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
      for (int i = 0; i < BUFFER_DEPTH; i++) buffer[i] <= '0;
    end else begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (admit_valid && (COUNT_BITS'(i) == buffer_count - COUNT_BITS'(drain)))
          buffer[i] <= '{wave: admit_wave, tile: admit_tile, slot: admit_slot};
        else if (drain && (i + 1 < BUFFER_DEPTH))
          buffer[i] <= buffer[(i + 1) % BUFFER_DEPTH];
      end
      buffer_count <= buffer_count - COUNT_BITS'(drain) + COUNT_BITS'(admit_valid);
    end
  end

  // MEMORY PORT
  assign ram_ce = lookup_valid || drain;
  assign ram_we = drain;
  assign ram_addr = lookup_valid ? lookup_tag : buffer[0].wave;
  assign ram_wdata = 64'({buffer[0].tile, buffer[0].slot});

  // RETURNING RECORD
  // The buffer is searched in the cycle the memory data arrives, so a record admitted at the read edge
  // is found too. The newest matching entry wins, since a tag can be admitted again before its old
  // record has been written.
  logic [RECORD_BITS-1:0] buffer_record;
  logic                   return_written;
  logic [RECORD_BITS-1:0] written_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_written <= 1'b0;
    end else begin
      return_written <= lookup_valid && drain;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && drain) written_record <= {buffer[0].tile, buffer[0].slot};
  end

  always_comb begin
    buffer_record = return_written ? written_record : ram_rdata[RECORD_BITS-1:0];
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if ((COUNT_BITS'(i) < buffer_count) && (buffer[i].wave == return_wave)) begin
        buffer_record = {buffer[i].tile, buffer[i].slot};
      end
    end
  end

  assign return_hit = tag_valid[return_wave];
  assign {return_tile, return_slot} = buffer_record;

  // The record fills the low bits of the word. The rest is written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:RECORD_BITS] spare_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign spare_bits = ram_rdata[63:RECORD_BITS];

endmodule
