// Wait bound of the ingress ports and the crossbar lanes, with every slice ready.
module skid_bound
  import export_pkg::*;
#(
  // Edges from acceptance to the grant out of the holding register. The head latency limit is 12
  // edges from acceptance to the transfer on rbN. Of these, the lane takes one edge from the grant to
  // the crossbar output register, and the slice five more up to the transfer (edges 2 to 7 of the
  // uncontended pipeline), so 12 - 1 - 5 = 6 edges are left for the port and its arbitration.
  parameter int WAIT_BOUND = 6,
  // The same bound for an export that meets the head latency condition at its acceptance.
  parameter int HEAD_BOUND = 6,
  // Follows only an export that goes straight into the holding register. Every export does, since a
  // port is ready only when its holding register will be free (ready_exact), so this leaves all in.
  parameter bit HOLDING_ONLY = 0
) (
  input  logic                                      clk,
  input  logic [PORTS-1:0]                          pick,          // follows this port's export

  // Senders are left free, the hold rule included. A sender that keeps the rule can raise valid
  // in exactly the cycles it is to be accepted, so it reaches every acceptance pattern a free one does.
  input  logic [PORTS-1:0]                          exp_valid,
  input  logic [PORTS-1:0][COLOR_BITS-1:0]          exp_color,
  input  logic [PORTS-1:0][MASK_BITS-1:0]           exp_mask,
  input  logic [PORTS-1:0][WAVE_BITS-1:0]           exp_wave,
  input  logic [PORTS-1:0][TILE_BITS-1:0]           exp_tile,

  input  logic                                      admit_valid,
  input  logic                                      admit_copy,
  input  logic [WAVE_BITS-1:0]                      admit_wave,
  input  logic [TILE_BITS-1:0]                      admit_tile,
  input  logic [WAVE_SLOT_BITS-1:0]                 admit_slot,
  input  logic [SLICES-1:0]                         clear_valid,
  input  logic [SLICES-1:0][WAVE_BITS-1:0]          clear_wave,
  input  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]     clear_slot,
  input  logic [1:0][63:0]                          ram_rdata      // memory read data, never steers a grant
);

  localparam int AGE_BITS = 4;
  localparam int NOTICE_DEPTH = 3;

  // RESET
  // The proof starts in core reset, which is released after the first edge and never asserted again.
  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) started <= 1'b1;

  assign reset = !started;

  // SLICE AND CONTROL INPUTS
  // Every slice holds in_ready and note_ready high. With note_ready high the tracker's notice queue
  // never holds a notice past the cycle of its admission, so no notice is live at the lane heads.
  // MBIST never owns the memories, because the ports take no export while it does.
  logic [SLICES-1:0]                                in_ready;
  logic [SLICES-1:0][NOTICE_DEPTH-1:0]              notice_live;
  logic [SLICES-1:0][NOTICE_DEPTH-1:0][WAVE_BITS-1:0] notice_wave;
  logic                                             mbist_own;

  assign in_ready = '1;
  assign notice_live = '0;
  assign notice_wave = '0;
  assign mbist_own = 1'b0;

  // INGRESS PORTS
  logic [PORTS-1:0]                     exp_ready;
  logic [PORTS-1:0]                     hold_valid;
  logic [PORTS-1:0][COLOR_BITS-1:0]     hold_color;
  logic [PORTS-1:0][MASK_BITS-1:0]      hold_mask;
  logic [PORTS-1:0][WAVE_BITS-1:0]      hold_wave;
  logic [PORTS-1:0][TILE_BITS-1:0]      hold_tile;
  logic [PORTS-1:0]                     hold_grant;
  logic [PORTS-1:0]                     held_stays;
  logic [PORTS-1:0][1:0]                held_slice;
  logic [PORTS-1:0]                     held_sure;
  logic [PORTS-1:0]                     held_grant_next;
  logic [PORTS-1:0]                     new_accept;
  logic [PORTS-1:0][1:0]                new_slice;
  logic [PORTS-1:0]                     new_sure;
  logic [PORTS-1:0]                     new_free;
  logic [PORTS-1:0]                     lookup_claim;
  logic [PORTS-1:0]                     may_need_next;
  logic [PORTS-1:0]                     held_need_next;
  logic [PORTS-1:0]                     held_lookup_sure;
  logic [PORTS-1:0]                     new_lookup_sure;
  logic [PORTS-1:0]                     lookup_need;
  logic [PORTS-1:0]                     lookup_grant;
  logic [PORTS-1:0]                     record_hit;
  logic [PORTS-1:0][TILE_BITS-1:0]      record_tile;
  logic [PORTS-1:0][WAVE_SLOT_BITS-1:0] record_slot;

  logic [1:0]                           return_valid;
  logic [1:0]                           return_port;
  logic [1:0][WAVE_BITS-1:0]            return_wave;
  logic [1:0]                           return_hit;
  logic [1:0][TILE_BITS-1:0]            return_tile;
  logic [1:0][WAVE_SLOT_BITS-1:0]       return_slot;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    unit_ingress u_ingress (
      .clk          (clk),
      .reset        (reset),
      .mbist_own    (mbist_own),
      .exp_valid    (exp_valid[p]),
      .exp_ready    (exp_ready[p]),
      .exp_color    (exp_color[p]),
      .exp_mask     (exp_mask[p]),
      .exp_wave     (exp_wave[p]),
      .exp_tile     (exp_tile[p]),
      .hold_color   (hold_color[p]),
      .hold_mask    (hold_mask[p]),
      .hold_wave    (hold_wave[p]),
      .hold_tile    (hold_tile[p]),
      .hold_grant   (hold_grant[p]),
      .busy         (hold_valid[p]),
      .held_stays   (held_stays[p]),
      .held_slice   (held_slice[p]),
      .held_sure    (held_sure[p]),
      .held_grant_next(held_grant_next[p]),
      .new_accept   (new_accept[p]),
      .new_slice    (new_slice[p]),
      .new_sure     (new_sure[p]),
      .new_free     (new_free[p]),
      .lookup_claim (lookup_claim[p]),
      .lookup_need  (lookup_need[p]),
      .lookup_grant (lookup_grant[p]),
      .may_need_next(may_need_next[p]),
      .held_need_next(held_need_next[p]),
      .held_lookup_sure(held_lookup_sure[p]),
      .new_lookup_sure(new_lookup_sure[p]),
      .return_mine  (return_valid[p/2] && (return_port[p/2] == p[0])),
      .return_wave  (return_wave[p/2]),
      .return_hit   (return_hit[p/2]),
      .return_tile  (return_tile[p/2]),
      .return_slot  (return_slot[p/2]),
      .record_hit   (record_hit[p]),
      .record_tile  (record_tile[p]),
      .record_slot  (record_slot[p]),
      .admit_valid  (admit_valid),
      .admit_wave   (admit_wave),
      .clear_valid  (clear_valid),
      .clear_wave   (clear_wave)
    );
  end

  // WAVE TABLE LOOKUP
  // The memories are left out and their read data is free, because it carries only the record.
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][63:0] ram_wdata;
  logic [1:0]       check_taken;
  logic [1:0][1:0]  buffer_level;
  logic [1:0]       buffer_empty;

  for (genvar c = 0; c < 2; c++) begin : g_table
    unit_wave_table u_table (
      .clk          (clk),
      .reset        (reset),
      .mbist_own    (mbist_own),
      .lookup_need  (lookup_need[2*c +: 2]),
      .lookup_wave  ({hold_wave[2*c+1], hold_wave[2*c]}),
      .lookup_grant (lookup_grant[2*c +: 2]),
      .port_ready   (exp_ready[2*c +: 2]),
      .may_need_next(may_need_next[2*c +: 2]),
      .held_need_next(held_need_next[2*c +: 2]),
      .lookup_claim (lookup_claim[2*c +: 2]),
      .held_lookup_sure(held_lookup_sure[2*c +: 2]),
      .new_lookup_sure(new_lookup_sure[2*c +: 2]),
      .return_valid (return_valid[c]),
      .return_port  (return_port[c]),
      .return_wave  (return_wave[c]),
      .return_hit   (return_hit[c]),
      .return_tile  (return_tile[c]),
      .return_slot  (return_slot[c]),
      .admit_valid  (admit_valid && (admit_copy == c[0])),
      .admit_wave   (admit_wave),
      .admit_tile   (admit_tile),
      .admit_slot   (admit_slot),
      .clear_valid  (clear_valid),
      .clear_wave   (clear_wave),
      .check_wave   (admit_wave),
      .check_taken  (check_taken[c]),
      .buffer_level (buffer_level[c]),
      .buffer_empty (buffer_empty[c]),
      .ram_ce       (ram_ce[c]),
      .ram_we       (ram_we[c]),
      .ram_addr     (ram_addr[c]),
      .ram_wdata    (ram_wdata[c]),
      .ram_rdata    (ram_rdata[c])
    );
  end

  // CROSSBAR
  logic [SLICES-1:0]                     in_valid;
  logic [SLICES-1:0][COLOR_BITS-1:0]     in_color;
  logic [SLICES-1:0][MASK_BITS-1:0]      in_mask;
  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0] in_slot;
  logic [SLICES-1:0]                     in_drop;
  logic                                  crossbar_busy;

  unit_crossbar #(
    .NOTICE_DEPTH (NOTICE_DEPTH)
  ) u_crossbar (
    .clk          (clk),
    .reset        (reset),
    .mbist_own    (mbist_own),
    .hold_color   (hold_color),
    .hold_mask    (hold_mask),
    .hold_wave    (hold_wave),
    .hold_tile    (hold_tile),
    .hold_grant   (hold_grant),
    .held_stays   (held_stays),
    .held_slice   (held_slice),
    .held_sure    (held_sure),
    .held_grant_next(held_grant_next),
    .new_accept   (new_accept),
    .new_slice    (new_slice),
    .new_sure     (new_sure),
    .new_free     (new_free),
    .record_hit   (record_hit),
    .record_tile  (record_tile),
    .record_slot  (record_slot),
    .notice_live  (notice_live),
    .notice_wave  (notice_wave),
    .clear_valid  (clear_valid),
    .clear_slot   (clear_slot),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_color     (in_color),
    .in_mask      (in_mask),
    .in_slot      (in_slot),
    .in_drop      (in_drop),
    .busy         (crossbar_busy)
  );

  // PORT OCCUPANCY AND AGE
  // Exports accepted and not yet granted, and the edges since the held one's acceptance. The count is
  // kept apart from the port's own registers, so that it would also count an export accepted into a
  // holding register that is not free.
  logic [PORTS-1:0][1:0]                  waiting;
  logic [PORTS-1:0][AGE_BITS-1:0]         age;
  logic [PORTS-1:0]                       accept;

  assign accept = exp_valid & exp_ready;

  function automatic logic [AGE_BITS-1:0] older(input logic [AGE_BITS-1:0] value);
    return (value == '1) ? value : value + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      age <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [1:0] kept;
        kept = waiting[p] - 2'(hold_grant[p]);
        waiting[p] <= kept + 2'(accept[p]);
        if (kept == 2'd0) age[p] <= '0;
        else age[p] <= older(age[p]);
      end
    end
  end

  // ADMISSION AND RETIREMENT
  // A tag is admitted at the edge after its launch transfer, and its first export can be accepted at
  // that edge at the earliest. It retires only after its last quad has been read out of the slice and
  // is not launched again before that. So no admission or retirement names the tag of an export that
  // sits in a port. Any other tag may be admitted or retired in any cycle. An export beyond its wave's
  // quad count can still meet its tag's retirement, and that error case is left out.
  for (genvar p = 0; p < PORTS; p++) begin : g_tags
    always_comb begin
      if (!reset && hold_valid[p]) begin
        assume (!(admit_valid && (admit_wave == hold_wave[p])));
        for (int s = 0; s < SLICES; s++) assume (!(clear_valid[s] && (clear_wave[s] == hold_wave[p])));
      end
    end
  end

  // LANE OCCUPANCY
  // Exports granted to a slice and not yet in its crossbar output register. With in_ready high,
  // in_valid in a cycle means that the output register was loaded at the edge before.
  logic [SLICES-1:0][2:0] grants;
  logic [SLICES-1:0]      granted;
  logic [SLICES-1:0]      granted_last;
  logic [SLICES-1:0][1:0] pending;

  always_comb begin
    grants = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (hold_grant[p]) grants[hold_tile[p][1:0]] = grants[hold_tile[p][1:0]] + 3'd1;
    end
    for (int s = 0; s < SLICES; s++) granted[s] = grants[s] != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_last <= '0;
      pending <= '0;
    end else begin
      granted_last <= granted;
      for (int s = 0; s < SLICES; s++) begin
        pending[s] <= pending[s] + 2'(granted_last[s]) - 2'(in_valid[s]);
      end
    end
  end

  // PORT PROPERTIES
  // An accepted export never waits behind another export of its port: the port is ready only when its
  // holding register is empty or its export moves at that edge.
  for (genvar p = 0; p < PORTS; p++) begin : g_port_check
    always_comb begin
      if (!reset) begin
        occupancy: assert (waiting[p] <= 2'd1);
        hold_tracks: assert (hold_valid[p] == (waiting[p] != 2'd0));
        ready_exact: assert (!exp_ready[p] || !hold_valid[p] || hold_grant[p]);
        grant_tracks: assert (!hold_grant[p] || hold_valid[p]);
        if (waiting[p] != 2'd0) begin
          wait_bound: assert (age[p] < AGE_BITS'(WAIT_BOUND));
        end
      end
    end
  end

  // RECORD ON TIME
  // A grant is decided a cycle ahead on the promise of the export's record, so the record must be at
  // the port in the cycle after the grant: kept, or returning from a lookup of that cycle's edge.
  logic [PORTS-1:0]                 port_granted;
  logic [PORTS-1:0][WAVE_BITS-1:0]  port_granted_wave;

  always_ff @(posedge clk) begin
    if (reset) port_granted <= '0;
    else port_granted <= hold_grant;
    port_granted_wave <= hold_wave;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_record_check
    logic returning;
    logic kept;

    assign returning = return_valid[p/2] && (return_port[p/2] == p[0])
                       && (return_wave[p/2] == port_granted_wave[p]);
    assign kept = g_port[p].u_ingress.kept_valid && (g_port[p].u_ingress.kept_wave == port_granted_wave[p]);

    always_comb begin
      if (!reset && port_granted[p]) begin
        record_on_time: assert (returning || kept);
      end
    end
  end

  // LANE PROPERTIES
  // Whatever was granted before the last edge reached the output register at that edge.
  for (genvar s = 0; s < SLICES; s++) begin : g_lane_check
    always_comb begin
      if (!reset) begin
        one_grant: assert (grants[s] <= 3'd1);
        lane_depth: assert (pending[s] <= 2'd1);
        lane_output: assert (in_valid[s] == (pending[s] == 2'd1));
      end
    end
  end

  // TRACKED EXPORT
  // The head latency limit counts an export whose slice has nothing else in flight at its acceptance:
  // no export for that slice in any port's holding register, in the crossbar's queue or in its output
  // register. One such export, chosen freely, is followed to its grant.
  localparam int PORT_BITS = $clog2(PORTS);

  logic [SLICES-1:0]       slice_busy;
  logic                    tracking;
  logic [PORT_BITS-1:0]    track_port;
  logic [AGE_BITS-1:0]     track_age;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_busy[s] = (u_crossbar.queue_count[s] != 2'd0) || in_valid[s];
      for (int q = 0; q < PORTS; q++) begin
        if (hold_valid[q] && (hold_tile[q][1:0] == s[1:0])) slice_busy[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tracking <= 1'b0;
      track_port <= '0;
      track_age <= '0;
    end else if (tracking) begin
      track_age <= older(track_age);
      if (hold_grant[track_port]) tracking <= 1'b0;
    end else begin
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (pick[p] && accept[p] && !slice_busy[exp_tile[p][1:0]]
            && (!HOLDING_ONLY || (waiting[p] - 2'(hold_grant[p])) == 2'd0)) begin
          tracking <= 1'b1;
          track_port <= PORT_BITS'(p);
          track_age <= '0;
        end
      end
    end
  end

  always_comb begin
    if (!reset && tracking) begin
      tracked_held: assert (hold_valid[track_port]);
      head_bound: assert (track_age < AGE_BITS'(HEAD_BOUND));
    end
  end

endmodule
