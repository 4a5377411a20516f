// Launch register, admission and the per-slice wave slot, quad slot and notice bookkeeping.
module unit_launch_tracker
  import export_pkg::*;
#(
  parameter int NOTICE_DEPTH = 3,
  parameter int BUFFER_DEPTH = 3
) (
  input  logic                                                  clk,
  input  logic                                                  reset,

  input  logic                                                  launch_valid,
  output logic                                                  launch_ready,
  input  logic [WAVE_BITS-1:0]                                  launch_wave,
  input  logic [TILE_BITS-1:0]                                  launch_tile,
  input  logic [SEQ_BITS-1:0]                                   launch_seq,
  input  logic [QUADS_BITS-1:0]                                 launch_quads,
  input  logic [ARRAY_BITS-1:0]                                 launch_array,
  output logic [SLICES-1:0]                                     launch_done_valid,
  output logic [SLICES-1:0][WAVE_BITS-1:0]                      launch_done_wave,
  output logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]                 launch_done_slot,

  input  logic                                                  launch_enable,
  input  logic                                                  mbist_hold,

  output logic [WAVE_BITS-1:0]                                  check_wave,
  input  logic [1:0]                                            check_taken,     // tag valid in copy 0, 1
  input  logic [1:0][1:0]                                       buffer_level,    // write buffer entries left this cycle
  output logic                                                  admit_valid,
  output logic                                                  admit_copy,
  output logic [WAVE_BITS-1:0]                                  admit_wave,
  output logic [TILE_BITS-1:0]                                  admit_tile,
  output logic [WAVE_SLOT_BITS-1:0]                             admit_slot,

  output logic [SLICES-1:0]                                     note_valid,
  input  logic [SLICES-1:0]                                     note_ready,
  output logic [SLICES-1:0][WAVE_BITS-1:0]                      note_wave,
  output logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]                 note_slot,
  output logic [SLICES-1:0][TILE_BITS-1:0]                      note_tile,
  output logic [SLICES-1:0][SEQ_BITS-1:0]                       note_seq,
  output logic [SLICES-1:0][QUADS_BITS-1:0]                     note_quads,
  input  logic [SLICES-1:0]                                     note_room,
  output logic [SLICES-1:0][NOTICE_DEPTH-1:0]                   notice_live,     // still waiting after this cycle
  output logic [SLICES-1:0][NOTICE_DEPTH-1:0][WAVE_BITS-1:0]    notice_wave,

  input  logic [SLICES-1:0]                                     retire_valid,
  input  logic [SLICES-1:0][WAVE_BITS-1:0]                      retire_wave,
  input  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]                 retire_slot,
  input  logic [SLICES-1:0]                                     retire_free,

  output logic                                                  error_tag_reuse,
  output logic                                                  error_bad_quads,
  output logic [SLICES-1:0]                                     slot_busy,
  output logic                                                  idle
);

  localparam int SLOT_INDEX_BITS = $clog2(WAVES_PER_SLICE);
  localparam int GROUP = 8;
  localparam int GROUPS = (WAVES_PER_SLICE + GROUP - 1) / GROUP;
  localparam int COUNT_BITS = $clog2(NOTICE_DEPTH + 1);
  localparam int UNRESERVED_BITS = QUAD_SLOT_BITS + 1;
  localparam int TILE_MARGIN = 4;        // free tile entries that note_room promises

  typedef struct packed {
    logic [WAVE_BITS-1:0]      wave;
    logic [WAVE_SLOT_BITS-1:0] slot;
    logic [TILE_BITS-1:0]      tile;
    logic [SEQ_BITS-1:0]       seq;
    logic [QUADS_BITS-1:0]     quads;
  } notice_t;

  // LAUNCH REGISTER
  logic                  accept;
  logic                  held_valid;
  logic [WAVE_BITS-1:0]  held_wave;
  logic [TILE_BITS-1:0]  held_tile;
  logic [SEQ_BITS-1:0]   held_seq;
  logic [QUADS_BITS-1:0] held_quads;
  logic                  held_copy;

  assign accept = launch_valid && launch_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      held_wave <= '0;
      held_tile <= '0;
      held_seq <= '0;
      held_quads <= '0;
      held_copy <= 1'b0;
    end else begin
      held_valid <= accept;
      if (accept) begin
        held_wave <= launch_wave;
        held_tile <= launch_tile;
        held_seq <= launch_seq;
        held_quads <= launch_quads;
        held_copy <= launch_array[ARRAY_BITS-1];
      end
    end
  end

  // ADMISSION CHECKS
  logic [1:0] held_slice;
  logic       quads_bad;
  logic       tag_taken;

  assign held_slice = held_tile[1:0];
  assign quads_bad = (held_quads == '0) || (held_quads > QUADS_BITS'(MAX_QUADS));
  assign tag_taken = |check_taken;
  assign check_wave = held_wave;

  assign admit_valid = held_valid && !quads_bad && !tag_taken;
  assign admit_copy = held_copy;
  assign admit_wave = held_wave;
  assign admit_tile = held_tile;
  assign error_tag_reuse = held_valid && tag_taken;
  assign error_bad_quads = held_valid && quads_bad;

  // RETIREMENT REGISTER
  logic [SLICES-1:0]                     done_valid;
  logic [SLICES-1:0][WAVE_BITS-1:0]      done_wave;
  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0] done_slot;
  logic [SLICES-1:0]                     done_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= '0;
      done_wave <= '0;
      done_slot <= '0;
      done_free <= '0;
    end else begin
      done_valid <= retire_valid;
      done_wave <= retire_wave;
      done_slot <= retire_slot;
      done_free <= retire_free;
    end
  end

  assign launch_done_valid = done_valid;
  assign launch_done_wave = done_wave;
  assign launch_done_slot = done_slot;

  // LOWEST FREE WAVE SLOT
  // Two levels of eight keep the search shallow: first the group, then the slot in it.
  logic [WAVES_PER_SLICE-1:0] slot_used [SLICES];
  logic [GROUP*GROUPS-1:0]    free_map;
  logic [GROUPS-1:0]          group_free;
  logic [GROUP-1:0]           group_bits [GROUPS];
  logic [$clog2(GROUPS)-1:0]  first_group;
  logic [$clog2(GROUP)-1:0]   first_bit [GROUPS];

  assign free_map = (GROUP*GROUPS)'(~slot_used[held_slice]);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_bits[g] = free_map[g*GROUP +: GROUP];
      group_free[g] = |group_bits[g];
      first_bit[g] = '0;
      for (int b = GROUP - 1; b >= 0; b--) begin
        if (group_bits[g][b]) first_bit[g] = b[$clog2(GROUP)-1:0];
      end
    end
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) first_group = g[$clog2(GROUPS)-1:0];
    end
    admit_slot = WAVE_SLOT_BITS'({first_group, first_bit[first_group]});
  end

  // SLOTS, QUADS AND NOTICES PER SLICE
  logic [WAVE_SLOT_BITS-1:0]  free_slots [SLICES];
  logic [UNRESERVED_BITS-1:0] unreserved [SLICES];
  notice_t                    notice_queue [SLICES][NOTICE_DEPTH];
  logic [COUNT_BITS-1:0]      notice_count [SLICES];
  logic [SLICES-1:0]          notice_take;
  logic [SLICES-1:0]          admit_here;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      admit_here[s] = admit_valid && (held_slice == s[1:0]);
      notice_take[s] = (notice_count[s] != '0) && note_ready[s];
    end
  end

  notice_t new_notice;
  assign new_notice = '{wave: held_wave, slot: admit_slot, tile: held_tile, seq: held_seq, quads: held_quads};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLICES; s++) begin
        slot_used[s] <= '0;
        free_slots[s] <= WAVE_SLOT_BITS'(WAVES_PER_SLICE);
        unreserved[s] <= UNRESERVED_BITS'(QUAD_SLOTS);
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (done_valid[s]) slot_used[s][done_slot[s][SLOT_INDEX_BITS-1:0]] <= 1'b0;
        if (admit_here[s]) slot_used[s][admit_slot[SLOT_INDEX_BITS-1:0]] <= 1'b1;
        free_slots[s] <= free_slots[s] - WAVE_SLOT_BITS'(admit_here[s]) + WAVE_SLOT_BITS'(done_valid[s]);
        unreserved[s] <= unreserved[s] - (admit_here[s] ? UNRESERVED_BITS'(held_quads) : '0)
                         + UNRESERVED_BITS'(done_free[s]);
      end
    end
  end

  // Notices wait in a short queue per slice. Its head drives note_*.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLICES; s++) begin
        notice_count[s] <= '0;
        for (int i = 0; i < NOTICE_DEPTH; i++) notice_queue[s][i] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < NOTICE_DEPTH; i++) begin
          if (admit_here[s] && (COUNT_BITS'(i) == notice_count[s] - COUNT_BITS'(notice_take[s])))
            notice_queue[s][i] <= new_notice;
          else if (notice_take[s] && (i + 1 < NOTICE_DEPTH))
            notice_queue[s][i] <= notice_queue[s][(i + 1) % NOTICE_DEPTH];
        end
        notice_count[s] <= notice_count[s] - COUNT_BITS'(notice_take[s]) + COUNT_BITS'(admit_here[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      note_valid[s] = notice_count[s] != '0;
      note_wave[s] = notice_queue[s][0].wave;
      note_slot[s] = notice_queue[s][0].slot;
      note_tile[s] = notice_queue[s][0].tile;
      note_seq[s] = notice_queue[s][0].seq;
      note_quads[s] = notice_queue[s][0].quads;
      for (int i = 0; i < NOTICE_DEPTH; i++) begin
        notice_live[s][i] = (COUNT_BITS'(i) < notice_count[s]) && !(i == 0 && note_ready[s]);
        notice_wave[s][i] = notice_queue[s][i].wave;
      end
    end
  end

  // NOTICES ON THEIR WAY
  // A notice taken in the last cycle sits in the slice's input register, where note_room does not count it yet.
  logic [SLICES-1:0] notice_sent;

  always_ff @(posedge clk) begin
    if (reset) notice_sent <= '0;
    else notice_sent <= notice_take;
  end

  // LAUNCH READY
  // The flop is set for the next cycle only when a 16-quad wave accepted then is certain to be admitted
  // in the cycle after, on top of the launch held now and the one being accepted. The held launch is
  // counted against every slice and both wave table copies, because its fields do not feed the ready.
  // Room is worked out for both outcomes of this cycle's launch handshake from registered state, and
  // the handshake only picks one, so launch_valid passes a single select on its way to the flop.
  logic [1:0] room;                      // [0] no launch accepted now, [1] one accepted

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      logic [1:0] needed;
      needed = 2'(held_valid) + 2'(taken) + 2'd1;
      room[taken] = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if (free_slots[s] < WAVE_SLOT_BITS'(needed)) room[taken] = 1'b0;
        if (unreserved[s] < UNRESERVED_BITS'({needed, 4'b0000})) room[taken] = 1'b0;
        if (3'(notice_count[s]) - 3'(notice_take[s]) + 3'(needed) > 3'(NOTICE_DEPTH)) room[taken] = 1'b0;
        if (!note_room[s] || (3'(notice_count[s]) + 3'(notice_sent[s]) + 3'(needed) > 3'(TILE_MARGIN)))
          room[taken] = 1'b0;
      end
      for (int c = 0; c < 2; c++) begin
        if (3'(buffer_level[c]) + 3'(needed) > 3'(BUFFER_DEPTH)) room[taken] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) launch_ready <= 1'b0;
    else launch_ready <= accept ? (room[1] && launch_enable && !mbist_hold)
                                : (room[0] && launch_enable && !mbist_hold);
  end

  // STATUS
  always_comb begin
    idle = !held_valid;
    for (int s = 0; s < SLICES; s++) begin
      slot_busy[s] = free_slots[s] != WAVE_SLOT_BITS'(WAVES_PER_SLICE);
      if (slot_busy[s] || notice_count[s] != '0) idle = 1'b0;
    end
  end

endmodule
