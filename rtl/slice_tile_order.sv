// Tile order tracker: one entry per outstanding tile, holding its newest wave and next expected seq.
module slice_tile_order
  import export_pkg::*;
#(
  parameter int ENTRIES = TILES_PER_SLICE,
  parameter int ENTRY_BITS = $clog2(ENTRIES),
  parameter int ROOM = 4
) (
  input  logic clk,
  input  logic reset,

  // NOTICE
  input  logic note_valid,
  input  logic [WAVE_SLOT_BITS-1:0] note_slot,
  input  logic [TILE_BITS-1:0] note_tile,
  input  logic [SEQ_BITS-1:0] note_seq,
  output logic [ENTRY_BITS-1:0] note_entry,
  output logic note_eligible,                    // first outstanding wave of its tile
  output logic link_valid,                       // the notice follows link_tail
  output logic [WAVE_SLOT_BITS-1:0] link_tail,

  // ADVANCE
  input  logic advance,
  input  logic [WAVE_SLOT_BITS-1:0] advance_slot,
  input  logic advance_has_next,
  input  logic [ENTRY_BITS-1:0] advance_entry,

  // DRAIN LOOKUP
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [TILE_BITS-1:0] read_tile,

  output logic note_room,
  output logic error_seq
);

  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0][TILE_BITS-1:0] tile;
  logic [ENTRIES-1:0][SEQ_BITS-1:0] expect_seq;
  logic [ENTRIES-1:0][WAVE_SLOT_BITS-1:0] tail;

  logic [ENTRIES-1:0] match;
  logic hit;
  logic [ENTRY_BITS-1:0] hit_entry;
  logic [WAVE_SLOT_BITS-1:0] hit_tail;
  logic [SEQ_BITS-1:0] hit_expect;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [ENTRIES-1:0] free_grant;
  // verilator lint_off UNUSEDSIGNAL
  logic free_found;
  // verilator lint_on UNUSEDSIGNAL
  logic [ENTRIES-1:0] note_write;                // one-hot, the entry the notice writes
  logic release_entry;
  logic [ENTRY_BITS:0] free_count;

  // LOOKUP
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      match[e] = used[e] && tile[e] == note_tile;
  end

  assign hit = |match;

  always_comb begin
    hit_entry = '0;
    hit_tail = '0;
    hit_expect = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_entry = hit_entry | (match[e] ? ENTRY_BITS'(e) : '0);
      hit_tail = hit_tail | (match[e] ? tail[e] : '0);
      hit_expect = hit_expect | (match[e] ? expect_seq[e] : '0);
    end
  end

  slice_first_one #(
    .WIDTH(ENTRIES)
  ) u_free (
    .request(~used),
    .found(free_found),
    .grant(free_grant),
    .index(free_entry)
  );

  assign note_entry = hit ? hit_entry : free_entry;
  assign note_write = note_valid ? (hit ? match : free_grant) : '0;
  assign link_valid = note_valid && hit;
  assign link_tail = hit_tail;

  // A notice whose tile's newest wave retires in the same cycle is eligible at once.
  assign note_eligible = !hit || (advance && advance_slot == hit_tail);

  // The entry is released when its newest wave retires, unless a notice joins it now.
  assign release_entry = advance && !advance_has_next && !(link_valid && hit_entry == advance_entry);

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      tile <= '0;
      expect_seq <= '0;
      tail <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (note_write[e]) begin
          used[e] <= 1'b1;
          tile[e] <= note_tile;
          expect_seq[e] <= note_seq + 1'b1;
          tail[e] <= note_slot;
        end else if (release_entry && advance_entry == ENTRY_BITS'(e)) begin
          used[e] <= 1'b0;
        end
      end
    end
  end

  assign read_tile = tile[read_entry];

  // ROOM AND SEQUENCE ERROR
  // The room count leaves out a release in this cycle and counts the notice in hand as a new tile.
  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++)
      free_count = free_count + (ENTRY_BITS + 1)'(!used[e]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      note_room <= 1'b1;
      error_seq <= 1'b0;
    end else begin
      note_room <= free_count >= (ENTRY_BITS + 1)'(ROOM + (note_valid ? 1 : 0));
      error_seq <= link_valid && note_seq != hit_expect;
    end
  end

endmodule
