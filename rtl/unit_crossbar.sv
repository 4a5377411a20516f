// Export crossbar: round-robin grant per slice, record check and the center output register.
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
  input  logic [PORTS-1:0]                                      hold_valid,
  input  logic [PORTS-1:0]                                      record_ready,
  input  logic [PORTS-1:0]                                      skid_full,
  output logic [PORTS-1:0]                                      hold_grant,

  input  logic [PORTS-1:0]                                      record_hit,
  input  logic [PORTS-1:0][TILE_BITS-1:0]                       record_tile,
  input  logic [PORTS-1:0][WAVE_SLOT_BITS-1:0]                  record_slot,

  input  logic [SLICES-1:0][NOTICE_DEPTH-1:0]                   notice_live,
  input  logic [SLICES-1:0][NOTICE_DEPTH-1:0][WAVE_BITS-1:0]    notice_wave,

  output logic [SLICES-1:0]                                     in_valid,
  input  logic [SLICES-1:0]                                     in_ready,
  output logic [SLICES-1:0][COLOR_BITS-1:0]                     in_color,
  output logic [SLICES-1:0][MASK_BITS-1:0]                      in_mask,
  output logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]                 in_slot,
  output logic [SLICES-1:0]                                     in_drop,

  output logic                                                  busy
);

  localparam int PORT_BITS = $clog2(PORTS);
  localparam int DEPTH = 2;            // granted exports per slice ahead of the output register

  typedef struct packed {
    logic [PORT_BITS-1:0]      port;
    logic [WAVE_BITS-1:0]      wave;
    logic [TILE_BITS-1:0]      tile;
    logic                      fresh;  // record still comes from the port
    logic [WAVE_SLOT_BITS-1:0] slot;
    logic                      drop;
  } entry_t;

  // QUEUE STATE
  // Each slice has a two-entry queue of granted exports. A grant needs a free entry before this
  // cycle's pop, so the slice's in_ready never reaches the grant.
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

  // RECORD CHECK
  // A quad is dropped when its tag has no admitted wave or its tile is not the launch's. The record
  // arrives in the cycle after the grant and is kept in the entry if the entry cannot leave then.
  logic [SLICES-1:0][DEPTH-1:0]                    entry_drop;
  logic [SLICES-1:0][DEPTH-1:0][WAVE_SLOT_BITS-1:0] entry_slot;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_drop[s][e] = queue_entry[s][e].drop;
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
  // Requests come from the ports' holding registers only, so an export enters arbitration in the
  // cycle after its acceptance and no port pin reaches the arbiter. A port whose skid register is
  // full goes first, because the export waiting there is delayed by every grant its port loses. A port
  // that lost the last cycle joins that first class too, so that two streaming ports with full skid
  // registers cannot starve a third port's single export.
  logic [SLICES-1:0][PORTS-1:0] request;
  logic [SLICES-1:0][PORTS-1:0] urgent;
  logic [SLICES-1:0][PORTS-1:0] contender;
  logic [PORTS-1:0]             requesting;
  logic [PORTS-1:0]             waited;          // requested last cycle and lost

  always_comb begin
    requesting = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[s][p] = hold_valid[p] && (hold_tile[p][1:0] == s[1:0]) && record_ready[p];
        urgent[s][p] = request[s][p] && (skid_full[p] || waited[p]);
        requesting[p] = requesting[p] | request[s][p];
      end
      contender[s] = (|urgent[s]) ? urgent[s] : request[s];
      grant[s] = '0;
      if ((queue_count[s] < 2'(DEPTH)) && !mbist_own) begin
        for (int k = PORTS; k >= 1; k--) begin
          if (contender[s][PORT_BITS'(32'(last_port[s]) + k)]) begin
            grant[s] = '0;
            grant[s][PORT_BITS'(32'(last_port[s]) + k)] = 1'b1;
          end
        end
      end
    end
    hold_grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      hold_grant = hold_grant | grant[s];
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
    if (reset)
      waited <= '0;
    else
      waited <= requesting & ~hold_grant;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_port <= '0;
      queue_count <= '0;
      queue_entry <= '0;
      in_valid <= '0;
      in_slot <= '0;
      in_drop <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (grant[s][p]) last_port[s] <= PORT_BITS'(p);
        end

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
        end else if (in_ready[s]) begin
          in_valid[s] <= 1'b0;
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

endmodule
