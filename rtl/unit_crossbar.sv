// Export crossbar: round-robin grants decided a cycle ahead, record check and the center output register.
module unit_crossbar
  import export_pkg::*;
#(
  parameter int NOTICE_DEPTH = 3
) (
  input  logic                                                  clk,
  input  logic                                                  reset,
  input  logic                                                  mbist_own,

  input  logic [PORTS-1:0][COLOR_BITS-1:0]                      hold_color,
  input  logic [PORTS-1:0][MASK_BITS-1:0]                       hold_mask,
  input  logic [PORTS-1:0][WAVE_BITS-1:0]                       hold_wave,
  input  logic [PORTS-1:0][TILE_BITS-1:0]                       hold_tile,
  output logic [PORTS-1:0]                                      hold_grant,

  input  logic [PORTS-1:0]                                      held_stays,
  input  logic [PORTS-1:0][1:0]                                 held_slice,
  input  logic [PORTS-1:0]                                      held_sure,
  output logic [PORTS-1:0]                                      held_grant_next,
  input  logic [PORTS-1:0]                                      new_accept,
  input  logic [PORTS-1:0][1:0]                                 new_slice,
  input  logic [PORTS-1:0]                                      new_sure,
  output logic [PORTS-1:0]                                      new_free,    // slice open to its new export

  input  logic [PORTS-1:0]                                      record_hit,
  input  logic [PORTS-1:0][TILE_BITS-1:0]                       record_tile,
  input  logic [PORTS-1:0][WAVE_SLOT_BITS-1:0]                  record_slot,

  input  logic [SLICES-1:0][NOTICE_DEPTH-1:0]                   notice_live,
  input  logic [SLICES-1:0][NOTICE_DEPTH-1:0][WAVE_BITS-1:0]    notice_wave,

  input  logic [SLICES-1:0]                                     clear_valid,     // launch_done of the slice
  input  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]                 clear_slot,

  output logic [SLICES-1:0]                                     in_valid,
  input  logic [SLICES-1:0]                                     in_ready,
  output logic [SLICES-1:0][COLOR_BITS-1:0]                     in_color,
  output logic [SLICES-1:0][MASK_BITS-1:0]                      in_mask,
  output logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]                 in_slot,
  output logic [SLICES-1:0]                                     in_drop,

  output logic                                                  busy
);

  localparam int PORT_BITS = $clog2(PORTS);
  localparam int DEPTH = 3;            // granted exports per slice ahead of the output register

  typedef struct packed {
    logic [PORT_BITS-1:0]      port;
    logic [WAVE_BITS-1:0]      wave;
    logic [TILE_BITS-1:0]      tile;
    logic                      fresh;  // record still comes from the port
    logic [WAVE_SLOT_BITS-1:0] slot;
    logic                      drop;
  } entry_t;

  // QUEUE STATE
  // Each slice has a three-entry queue of granted exports. A grant is decided in the cycle before it,
  // so it needs a free entry after that cycle's push without counting that cycle's pop, and the slice's
  // in_ready never reaches the grant. The third entry keeps one grant a cycle at that count.
  entry_t [SLICES-1:0][DEPTH-1:0]                    queue_entry;
  logic [SLICES-1:0][DEPTH-1:0][COLOR_BITS-1:0]    queue_color;
  logic [SLICES-1:0][DEPTH-1:0][MASK_BITS-1:0]     queue_mask;
  logic [SLICES-1:0][1:0]                          queue_count;
  logic [SLICES-1:0][PORTS-1:0]                    grant;          // the held export moves at this edge
  logic [SLICES-1:0][PORT_BITS-1:0]                last_port;

  logic [SLICES-1:0]                               out_free;
  logic [SLICES-1:0]                               notice_hold;
  logic [SLICES-1:0]                               queue_pop;
  logic [SLICES-1:0]                               queue_push;
  logic [SLICES-1:0][1:0]                          count_next;

  // RETIRED SLOT
  // A lane carries the wave slot and not the tag. In the cycle after launch_done, every entry and the
  // output register that hold the retired slot are dropped, so that a surplus quad is not taken for the
  // slot's next wave. That wave's first record reaches the lane a cycle later, and a record that
  // arrives now was read after the tag was cleared and misses anyway.
  logic [SLICES-1:0]                               cleared_valid;
  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]           cleared_slot;
  logic [SLICES-1:0]                               out_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      cleared_valid <= '0;
      cleared_slot <= '0;
    end else begin
      cleared_valid <= clear_valid;
      cleared_slot <= clear_slot;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      out_stale[s] = cleared_valid[s] && (in_slot[s] == cleared_slot[s]);
    end
  end

  // RECORD CHECK
  // A quad is dropped when its tag has no admitted wave or its tile is not the launch's. The record
  // arrives in the cycle after the grant and is kept in the entry if the entry cannot leave then.
  logic [SLICES-1:0][DEPTH-1:0]                    entry_drop;
  logic [SLICES-1:0][DEPTH-1:0][WAVE_SLOT_BITS-1:0] entry_slot;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_drop[s][e] = queue_entry[s][e].drop
                           || (cleared_valid[s] && (queue_entry[s][e].slot == cleared_slot[s]));
        entry_slot[s][e] = queue_entry[s][e].slot;
        if (queue_entry[s][e].fresh) begin
          entry_drop[s][e] = !record_hit[queue_entry[s][e].port]
                             || (record_tile[queue_entry[s][e].port] != queue_entry[s][e].tile);
          entry_slot[s][e] = record_slot[queue_entry[s][e].port];
        end
      end
    end
  end

  // OUTPUT MOVE
  // The head waits while its wave's notice is still queued after this cycle, so that the slice never
  // sees a quad for a wave slot before the slot's notice.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      notice_hold[s] = 1'b0;
      for (int i = 0; i < NOTICE_DEPTH; i++) begin
        if (notice_live[s][i] && (notice_wave[s][i] == queue_entry[s][0].wave)) notice_hold[s] = 1'b1;
      end
      out_free[s] = !in_valid[s] || in_ready[s];
      queue_pop[s] = (queue_count[s] != 2'd0) && out_free[s] && !notice_hold[s];
      queue_push[s] = |grant[s];
      count_next[s] = queue_count[s] - 2'(queue_pop[s]) + 2'(queue_push[s]);
    end
  end

  // GRANT
  // The grants of a cycle are decided in the cycle before and registered, from the holding registers as
  // they will be after the edge, so that each port can set expN_ready exactly. A held export whose
  // record is certain goes before a new one, and within each class ports rank in round-robin order after
  // the slice's last grant. A new export that ranks first without a certain record leaves the slice idle
  // for that cycle, because the other ports' tag compares come too late to pass it over.
  logic [SLICES-1:0][PORTS-1:0]            grant_held;    // decided last cycle for this one
  logic [SLICES-1:0][PORT_BITS-1:0]        last_next;
  logic [SLICES-1:0]                       lane_room;
  logic [SLICES-1:0][PORTS-1:0]            held_rank;
  logic [SLICES-1:0][PORTS-1:0]            held_win;
  logic [SLICES-1:0]                       slot_free;     // no held export takes the slice
  logic [SLICES-1:0][PORTS-1:0][PORTS-1:0] ahead;         // port q ranks before port p
  logic [SLICES-1:0][PORTS-1:0]            new_win;

  always_comb begin
    hold_grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      grant[s] = mbist_own ? '0 : grant_held[s];
      hold_grant = hold_grant | grant[s];
    end
  end

  // HELD CLASS
  // Decided from registers alone, so that no pin reaches a held export's grant.
  always_comb begin
    held_grant_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      last_next[s] = last_port[s];
      for (int p = 0; p < PORTS; p++) begin
        if (grant[s][p]) last_next[s] = PORT_BITS'(p);
        held_rank[s][p] = held_stays[p] && (held_slice[p] == s[1:0]) && held_sure[p];
      end
      lane_room[s] = (3'(queue_count[s]) + 3'(|grant[s])) < 3'(DEPTH);
      held_win[s] = '0;
      for (int k = PORTS; k >= 1; k--) begin
        if (held_rank[s][PORT_BITS'(32'(last_next[s]) + k)]) begin
          held_win[s] = '0;
          held_win[s][PORT_BITS'(32'(last_next[s]) + k)] = lane_room[s] && !mbist_own;
        end
      end
      slot_free[s] = lane_room[s] && !mbist_own && !(|held_rank[s]);
      held_grant_next = held_grant_next | held_win[s];
    end
  end

  // NEW CLASS
  // Each port's slice decodes once, and the other ports' ranks at every slice are formed before the
  // port's own slice selects among them, so that each pin passes a few gates on its way to a ready.
  logic [SLICES-1:0][PORTS-1:0] new_rank;
  logic [SLICES-1:0][PORTS-1:0] open_to;       // no held export, and no new export ranked ahead

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < PORTS; q++) begin
        new_rank[s][q] = new_accept[q] && (new_slice[q] == s[1:0]);
        for (int p = 0; p < PORTS; p++) begin
          ahead[s][q][p] = (PORT_BITS'(q - 32'(last_next[s]) - 1) < PORT_BITS'(p - 32'(last_next[s]) - 1));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        open_to[s][p] = slot_free[s];
        for (int q = 0; q < PORTS; q++) begin
          if ((q != p) && new_rank[s][q] && ahead[s][q][p]) open_to[s][p] = 1'b0;
        end
        new_win[s][p] = new_rank[s][p] && new_sure[p] && open_to[s][p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      new_free[p] = open_to[new_slice[p]][p];
    end
  end

  // PAYLOAD SELECT
  // The grant is one-hot, so the port select is a plain AND-OR.
  logic [SLICES-1:0][COLOR_BITS-1:0] granted_color;
  logic [SLICES-1:0][MASK_BITS-1:0]  granted_mask;
  entry_t [SLICES-1:0]                 granted_entry;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      granted_color[s] = '0;
      granted_mask[s] = '0;
      granted_entry[s] = '0;
      granted_entry[s].fresh = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        granted_color[s] = granted_color[s] | (hold_color[p] & {COLOR_BITS{grant[s][p]}});
        granted_mask[s] = granted_mask[s] | (hold_mask[p] & {MASK_BITS{grant[s][p]}});
        granted_entry[s].wave = granted_entry[s].wave | (hold_wave[p] & {WAVE_BITS{grant[s][p]}});
        granted_entry[s].tile = granted_entry[s].tile | (hold_tile[p] & {TILE_BITS{grant[s][p]}});
        if (grant[s][p]) granted_entry[s].port = PORT_BITS'(p);
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_held <= '0;
      last_port <= '0;
      queue_count <= '0;
      queue_entry <= '0;
      in_valid <= '0;
      in_slot <= '0;
      in_drop <= '0;
    end else begin
      grant_held <= held_win | new_win;
      last_port <= last_next;
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (queue_push[s] && (2'(e) == queue_count[s] - 2'(queue_pop[s]))) begin
            queue_entry[s][e] <= granted_entry[s];
          end else if (queue_pop[s] && (e + 1 < DEPTH)) begin
            queue_entry[s][e] <= queue_entry[s][(e + 1) % DEPTH];
            queue_entry[s][e].fresh <= 1'b0;
            queue_entry[s][e].slot <= entry_slot[s][(e + 1) % DEPTH];
            queue_entry[s][e].drop <= entry_drop[s][(e + 1) % DEPTH];
          end else begin
            queue_entry[s][e].fresh <= 1'b0;
            queue_entry[s][e].slot <= entry_slot[s][e];
            queue_entry[s][e].drop <= entry_drop[s][e];
          end
        end
        queue_count[s] <= count_next[s];

        if (queue_pop[s]) begin
          in_valid[s] <= 1'b1;
          in_slot[s] <= entry_drop[s][0] ? '0 : entry_slot[s][0];
          in_drop[s] <= entry_drop[s][0];
        end else begin
          if (in_ready[s]) in_valid[s] <= 1'b0;
          if (out_stale[s]) begin
            in_slot[s] <= '0;
            in_drop[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Payload registers carry no reset.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (queue_push[s] && (2'(e) == queue_count[s] - 2'(queue_pop[s]))) begin
          queue_color[s][e] <= granted_color[s];
          queue_mask[s][e] <= granted_mask[s];
        end else if (queue_pop[s] && (e + 1 < DEPTH)) begin
          queue_color[s][e] <= queue_color[s][(e + 1) % DEPTH];
          queue_mask[s][e] <= queue_mask[s][(e + 1) % DEPTH];
        end
      end
      if (queue_pop[s]) begin
        in_color[s] <= queue_color[s][0];
        in_mask[s] <= queue_mask[s][0];
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (queue_count[s] != 2'd0 || in_valid[s]) busy = 1'b1;
    end
  end

  // NOTICE QUEUE CHECK
  // Every slice holds note_ready high while a notice is pending, so no notice waits behind another. The
  // queue's deeper entries and the lane heads' notice hold rest on this.
  for (genvar s = 0; s < SLICES; s++) begin : g_notice_check
    assert property (@(posedge clk) disable iff (reset) notice_live[s][NOTICE_DEPTH-1:1] == '0)
      else $error("slice %0d notice queue holds a second entry (notice_live %b)", s, notice_live[s]);
  end

endmodule
