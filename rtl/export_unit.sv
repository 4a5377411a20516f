// Export ordering unit: ingress, wave table, launch tracker and crossbar around four slices.
module export_unit
  import export_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic                      tck,
  input  logic                      trst_n,

  input  logic                      exp0_valid,
  output logic                      exp0_ready,
  input  logic [COLOR_BITS-1:0]     exp0_color,
  input  logic [MASK_BITS-1:0]      exp0_mask,
  input  logic [WAVE_BITS-1:0]      exp0_wave,
  input  logic [TILE_BITS-1:0]      exp0_tile,

  input  logic                      exp1_valid,
  output logic                      exp1_ready,
  input  logic [COLOR_BITS-1:0]     exp1_color,
  input  logic [MASK_BITS-1:0]      exp1_mask,
  input  logic [WAVE_BITS-1:0]      exp1_wave,
  input  logic [TILE_BITS-1:0]      exp1_tile,

  input  logic                      exp2_valid,
  output logic                      exp2_ready,
  input  logic [COLOR_BITS-1:0]     exp2_color,
  input  logic [MASK_BITS-1:0]      exp2_mask,
  input  logic [WAVE_BITS-1:0]      exp2_wave,
  input  logic [TILE_BITS-1:0]      exp2_tile,

  input  logic                      exp3_valid,
  output logic                      exp3_ready,
  input  logic [COLOR_BITS-1:0]     exp3_color,
  input  logic [MASK_BITS-1:0]      exp3_mask,
  input  logic [WAVE_BITS-1:0]      exp3_wave,
  input  logic [TILE_BITS-1:0]      exp3_tile,

  output logic                      rb0_valid,
  input  logic                      rb0_ready,
  output logic [COLOR_BITS-1:0]     rb0_color,
  output logic [MASK_BITS-1:0]      rb0_mask,
  output logic [WAVE_BITS-1:0]      rb0_wave,
  output logic [TILE_BITS-1:0]      rb0_tile,

  output logic                      rb1_valid,
  input  logic                      rb1_ready,
  output logic [COLOR_BITS-1:0]     rb1_color,
  output logic [MASK_BITS-1:0]      rb1_mask,
  output logic [WAVE_BITS-1:0]      rb1_wave,
  output logic [TILE_BITS-1:0]      rb1_tile,

  output logic                      rb2_valid,
  input  logic                      rb2_ready,
  output logic [COLOR_BITS-1:0]     rb2_color,
  output logic [MASK_BITS-1:0]      rb2_mask,
  output logic [WAVE_BITS-1:0]      rb2_wave,
  output logic [TILE_BITS-1:0]      rb2_tile,

  output logic                      rb3_valid,
  input  logic                      rb3_ready,
  output logic [COLOR_BITS-1:0]     rb3_color,
  output logic [MASK_BITS-1:0]      rb3_mask,
  output logic [WAVE_BITS-1:0]      rb3_wave,
  output logic [TILE_BITS-1:0]      rb3_tile,

  input  logic                      launch_valid,
  output logic                      launch_ready,
  input  logic [WAVE_BITS-1:0]      launch_wave,
  input  logic [TILE_BITS-1:0]      launch_tile,
  input  logic [SEQ_BITS-1:0]       launch_seq,
  input  logic [QUADS_BITS-1:0]     launch_quads,
  input  logic [ARRAY_BITS-1:0]     launch_array,
  output logic [SLICES-1:0]         launch_done_valid,
  output logic [4*WAVE_BITS-1:0]    launch_done_wave,

  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  input  logic                      tms,
  input  logic                      tdi,
  output logic                      tdo,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [UNIT_SCAN_CHAINS-1:0] scan_in,
  output logic [UNIT_SCAN_CHAINS-1:0] scan_out
);

  localparam int NOTICE_DEPTH = 3;

  // CONTROL BLOCK
  logic                      core_reset;
  logic                      core_reset_n;
  logic                      launch_enable;
  logic                      mbist_hold;
  logic                      mbist_own;
  logic                      mbist_en;
  logic                      mbist_clear;
  logic                      mbist_we;
  logic                      mbist_re;
  logic [MBIST_ADDR_BITS-1:0] mbist_addr;
  logic                      mbist_pol;
  logic [UNIT_MACROS-1:0]    mbist_fail;

  logic [SLICES-1:0]         event_quad_in;
  logic [SLICES-1:0]         event_quad_out;
  logic [SLICES-1:0]         event_retire;
  logic [SLICES-1:0]         event_stall;
  logic [SLICES-1:0]         event_drop;
  logic                      event_tag_reuse;
  logic                      event_bad_quads;
  logic                      event_export_drop;
  logic                      event_surplus;
  logic                      event_seq;
  logic [SLICES-1:0]         slice_busy;
  logic                      unit_idle;

  assign core_reset_n = !core_reset;

  // RESET GATING AT THE PORTS
  // The synchronizer asserts core_reset as soon as rst_n falls, while the flops behind these ports clear only
  // at the next edges, so the ports are gated with it to take and offer no transfer during the reset.
  logic                      launch_ready_q;
  logic [SLICES-1:0]         done_valid;

  assign launch_ready = launch_ready_q && !core_reset;
  assign launch_done_valid = done_valid & {SLICES{!core_reset}};

  unit_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .tck              (tck),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .core_reset       (core_reset),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .event_quad_in    (event_quad_in),
    .event_quad_out   (event_quad_out),
    .event_retire     (event_retire),
    .event_stall      (event_stall),
    .event_drop       (event_drop),
    .event_tag_reuse  (event_tag_reuse),
    .event_bad_quads  (event_bad_quads),
    .event_export_drop(event_export_drop),
    .event_surplus    (event_surplus),
    .event_seq        (event_seq),
    .slice_busy       (slice_busy),
    .launch_enable    (launch_enable),
    .unit_idle        (unit_idle),
    .mbist_hold       (mbist_hold),
    .mbist_own        (mbist_own),
    .mbist_en         (mbist_en),
    .mbist_clear      (mbist_clear),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_pol        (mbist_pol),
    .mbist_fail       (mbist_fail)
  );

  // PORT BUNDLES
  logic [PORTS-1:0]                   exp_valid;
  logic [PORTS-1:0]                   exp_ready;
  logic [PORTS-1:0][COLOR_BITS-1:0]   exp_color;
  logic [PORTS-1:0][MASK_BITS-1:0]    exp_mask;
  logic [PORTS-1:0][WAVE_BITS-1:0]    exp_wave;
  logic [PORTS-1:0][TILE_BITS-1:0]    exp_tile;
  logic [SLICES-1:0]                  rb_valid;
  logic [SLICES-1:0]                  rb_ready;
  logic [SLICES-1:0][COLOR_BITS-1:0]  rb_color;
  logic [SLICES-1:0][MASK_BITS-1:0]   rb_mask;
  logic [SLICES-1:0][WAVE_BITS-1:0]   rb_wave;
  logic [SLICES-1:0][TILE_BITS-1:0]   rb_tile;

  assign exp_valid[0] = exp0_valid;
  assign exp0_ready = exp_ready[0] && !core_reset;
  assign exp_color[0] = exp0_color;
  assign exp_mask[0] = exp0_mask;
  assign exp_wave[0] = exp0_wave;
  assign exp_tile[0] = exp0_tile;

  assign exp_valid[1] = exp1_valid;
  assign exp1_ready = exp_ready[1] && !core_reset;
  assign exp_color[1] = exp1_color;
  assign exp_mask[1] = exp1_mask;
  assign exp_wave[1] = exp1_wave;
  assign exp_tile[1] = exp1_tile;

  assign exp_valid[2] = exp2_valid;
  assign exp2_ready = exp_ready[2] && !core_reset;
  assign exp_color[2] = exp2_color;
  assign exp_mask[2] = exp2_mask;
  assign exp_wave[2] = exp2_wave;
  assign exp_tile[2] = exp2_tile;

  assign exp_valid[3] = exp3_valid;
  assign exp3_ready = exp_ready[3] && !core_reset;
  assign exp_color[3] = exp3_color;
  assign exp_mask[3] = exp3_mask;
  assign exp_wave[3] = exp3_wave;
  assign exp_tile[3] = exp3_tile;

  assign rb0_valid = rb_valid[0] && !core_reset;
  assign rb_ready[0] = rb0_ready;
  assign rb0_color = rb_color[0];
  assign rb0_mask = rb_mask[0];
  assign rb0_wave = rb_wave[0];
  assign rb0_tile = rb_tile[0];

  assign rb1_valid = rb_valid[1] && !core_reset;
  assign rb_ready[1] = rb1_ready;
  assign rb1_color = rb_color[1];
  assign rb1_mask = rb_mask[1];
  assign rb1_wave = rb_wave[1];
  assign rb1_tile = rb_tile[1];

  assign rb2_valid = rb_valid[2] && !core_reset;
  assign rb_ready[2] = rb2_ready;
  assign rb2_color = rb_color[2];
  assign rb2_mask = rb_mask[2];
  assign rb2_wave = rb_wave[2];
  assign rb2_tile = rb_tile[2];

  assign rb3_valid = rb_valid[3] && !core_reset;
  assign rb_ready[3] = rb3_ready;
  assign rb3_color = rb_color[3];
  assign rb3_mask = rb_mask[3];
  assign rb3_wave = rb_wave[3];
  assign rb3_tile = rb_tile[3];

  // LAUNCH TRACKER
  logic                                                   admit_valid;
  logic                                                   admit_copy;
  logic [WAVE_BITS-1:0]                                   admit_wave;
  logic [TILE_BITS-1:0]                                   admit_tile;
  logic [WAVE_SLOT_BITS-1:0]                              admit_slot;
  logic [WAVE_BITS-1:0]                                   check_wave;
  logic [1:0]                                             check_taken;
  logic [1:0][1:0]                                        buffer_level;
  logic [1:0]                                             buffer_empty;
  logic [SLICES-1:0][WAVE_BITS-1:0]                       done_wave;
  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]                  done_slot;
  logic [SLICES-1:0]                                      note_valid;
  logic [SLICES-1:0]                                      note_ready;
  logic [SLICES-1:0][WAVE_BITS-1:0]                       note_wave;
  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]                  note_slot;
  logic [SLICES-1:0][TILE_BITS-1:0]                       note_tile;
  logic [SLICES-1:0][SEQ_BITS-1:0]                        note_seq;
  logic [SLICES-1:0][QUADS_BITS-1:0]                      note_quads;
  logic [SLICES-1:0]                                      note_room;
  logic [SLICES-1:0][NOTICE_DEPTH-1:0]                    notice_live;
  logic [SLICES-1:0][NOTICE_DEPTH-1:0][WAVE_BITS-1:0]     notice_wave;
  logic [SLICES-1:0]                                      retire_valid;
  logic [SLICES-1:0][WAVE_BITS-1:0]                       retire_wave;
  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]                  retire_slot;
  logic [SLICES-1:0]                                      retire_free;
  logic                                                   error_tag_reuse;
  logic                                                   error_bad_quads;
  logic [SLICES-1:0]                                      slot_busy;
  logic                                                   tracker_idle;

  unit_launch_tracker #(
    .NOTICE_DEPTH     (NOTICE_DEPTH)
  ) u_tracker (
    .clk              (clk),
    .reset            (core_reset),
    .launch_valid     (launch_valid),
    .launch_ready     (launch_ready_q),
    .launch_wave      (launch_wave),
    .launch_tile      (launch_tile),
    .launch_seq       (launch_seq),
    .launch_quads     (launch_quads),
    .launch_array     (launch_array),
    .launch_done_valid(done_valid),
    .launch_done_wave (done_wave),
    .launch_done_slot (done_slot),
    .launch_enable    (launch_enable),
    .mbist_hold       (mbist_hold),
    .check_wave       (check_wave),
    .check_taken      (check_taken),
    .buffer_level     (buffer_level),
    .admit_valid      (admit_valid),
    .admit_copy       (admit_copy),
    .admit_wave       (admit_wave),
    .admit_tile       (admit_tile),
    .admit_slot       (admit_slot),
    .note_valid       (note_valid),
    .note_ready       (note_ready),
    .note_wave        (note_wave),
    .note_slot        (note_slot),
    .note_tile        (note_tile),
    .note_seq         (note_seq),
    .note_quads       (note_quads),
    .note_room        (note_room),
    .notice_live      (notice_live),
    .notice_wave      (notice_wave),
    .retire_valid     (retire_valid),
    .retire_wave      (retire_wave),
    .retire_slot      (retire_slot),
    .retire_free      (retire_free),
    .error_tag_reuse  (error_tag_reuse),
    .error_bad_quads  (error_bad_quads),
    .slot_busy        (slot_busy),
    .idle             (tracker_idle)
  );

  assign launch_done_wave = done_wave;

  // INGRESS PORTS
  logic [PORTS-1:0][COLOR_BITS-1:0]   hold_color;
  logic [PORTS-1:0][MASK_BITS-1:0]    hold_mask;
  logic [PORTS-1:0][WAVE_BITS-1:0]    hold_wave;
  logic [PORTS-1:0][TILE_BITS-1:0]    hold_tile;
  logic [PORTS-1:0]                   hold_grant;
  logic [PORTS-1:0]                   port_busy;
  logic [PORTS-1:0]                   held_stays;
  logic [PORTS-1:0][1:0]              held_slice;
  logic [PORTS-1:0]                   held_sure;
  logic [PORTS-1:0]                   held_grant_next;
  logic [PORTS-1:0]                   new_accept;
  logic [PORTS-1:0][1:0]              new_slice;
  logic [PORTS-1:0]                   new_sure;
  logic [PORTS-1:0]                   new_free;
  logic [PORTS-1:0]                   lookup_claim;
  logic [PORTS-1:0]                   may_need_next;
  logic [PORTS-1:0]                   held_need_next;
  logic [PORTS-1:0]                   held_lookup_sure;
  logic [PORTS-1:0]                   new_lookup_sure;
  logic [PORTS-1:0]                   lookup_need;
  logic [PORTS-1:0]                   lookup_grant;
  logic [PORTS-1:0]                   record_hit;
  logic [PORTS-1:0][TILE_BITS-1:0]    record_tile;
  logic [PORTS-1:0][WAVE_SLOT_BITS-1:0] record_slot;

  logic [1:0]                         return_valid;
  logic [1:0]                         return_port;
  logic [1:0][WAVE_BITS-1:0]          return_wave;
  logic [1:0]                         return_hit;
  logic [1:0][TILE_BITS-1:0]          return_tile;
  logic [1:0][WAVE_SLOT_BITS-1:0]     return_slot;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    unit_ingress u_ingress (
      .clk          (clk),
      .reset        (core_reset),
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
      .busy         (port_busy[p]),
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
      .clear_valid  (done_valid),
      .clear_wave   (done_wave)
    );
  end

  // WAVE TABLE
  logic [1:0]                         ram_ce;
  logic [1:0]                         ram_we;
  logic [1:0][7:0]                    ram_addr;
  logic [1:0][63:0]                   ram_wdata;
  logic [1:0][63:0]                   ram_rdata;

  unit_wave_table u_table0 (
    .clk          (clk),
    .reset        (core_reset),
    .mbist_own    (mbist_own),
    .lookup_need  (lookup_need[1:0]),
    .lookup_wave  ({hold_wave[1], hold_wave[0]}),
    .lookup_grant (lookup_grant[1:0]),
    .port_ready   (exp_ready[1:0]),
    .may_need_next(may_need_next[1:0]),
    .held_need_next(held_need_next[1:0]),
    .lookup_claim (lookup_claim[1:0]),
    .held_lookup_sure(held_lookup_sure[1:0]),
    .new_lookup_sure(new_lookup_sure[1:0]),
    .return_valid (return_valid[0]),
    .return_port  (return_port[0]),
    .return_wave  (return_wave[0]),
    .return_hit   (return_hit[0]),
    .return_tile  (return_tile[0]),
    .return_slot  (return_slot[0]),
    .admit_valid  (admit_valid && (admit_copy == 1'b0)),
    .admit_wave   (admit_wave),
    .admit_tile   (admit_tile),
    .admit_slot   (admit_slot),
    .clear_valid  (done_valid),
    .clear_wave   (done_wave),
    .check_wave   (check_wave),
    .check_taken  (check_taken[0]),
    .buffer_level (buffer_level[0]),
    .buffer_empty (buffer_empty[0]),
    .ram_ce       (ram_ce[0]),
    .ram_we       (ram_we[0]),
    .ram_addr     (ram_addr[0]),
    .ram_wdata    (ram_wdata[0]),
    .ram_rdata    (ram_rdata[0])
  );

  sram_256x64_wrap u_wave_table0 (
    .clk          (clk),
    .reset        (core_reset),
    .ce           (ram_ce[0]),
    .we           (ram_we[0]),
    .addr         (ram_addr[0]),
    .wdata        (ram_wdata[0]),
    .rdata        (ram_rdata[0]),
    .mbist_en     (mbist_en),
    .mbist_clear  (mbist_clear),
    .mbist_we     (mbist_we),
    .mbist_re     (mbist_re),
    .mbist_addr   (mbist_addr),
    .mbist_pol    (mbist_pol),
    .mbist_fail   (mbist_fail[20])
  );
  unit_wave_table u_table1 (
    .clk          (clk),
    .reset        (core_reset),
    .mbist_own    (mbist_own),
    .lookup_need  (lookup_need[3:2]),
    .lookup_wave  ({hold_wave[3], hold_wave[2]}),
    .lookup_grant (lookup_grant[3:2]),
    .port_ready   (exp_ready[3:2]),
    .may_need_next(may_need_next[3:2]),
    .held_need_next(held_need_next[3:2]),
    .lookup_claim (lookup_claim[3:2]),
    .held_lookup_sure(held_lookup_sure[3:2]),
    .new_lookup_sure(new_lookup_sure[3:2]),
    .return_valid (return_valid[1]),
    .return_port  (return_port[1]),
    .return_wave  (return_wave[1]),
    .return_hit   (return_hit[1]),
    .return_tile  (return_tile[1]),
    .return_slot  (return_slot[1]),
    .admit_valid  (admit_valid && (admit_copy == 1'b1)),
    .admit_wave   (admit_wave),
    .admit_tile   (admit_tile),
    .admit_slot   (admit_slot),
    .clear_valid  (done_valid),
    .clear_wave   (done_wave),
    .check_wave   (check_wave),
    .check_taken  (check_taken[1]),
    .buffer_level (buffer_level[1]),
    .buffer_empty (buffer_empty[1]),
    .ram_ce       (ram_ce[1]),
    .ram_we       (ram_we[1]),
    .ram_addr     (ram_addr[1]),
    .ram_wdata    (ram_wdata[1]),
    .ram_rdata    (ram_rdata[1])
  );

  sram_256x64_wrap u_wave_table1 (
    .clk          (clk),
    .reset        (core_reset),
    .ce           (ram_ce[1]),
    .we           (ram_we[1]),
    .addr         (ram_addr[1]),
    .wdata        (ram_wdata[1]),
    .rdata        (ram_rdata[1]),
    .mbist_en     (mbist_en),
    .mbist_clear  (mbist_clear),
    .mbist_we     (mbist_we),
    .mbist_re     (mbist_re),
    .mbist_addr   (mbist_addr),
    .mbist_pol    (mbist_pol),
    .mbist_fail   (mbist_fail[21])
  );

  // CROSSBAR
  logic [SLICES-1:0]                      in_valid;
  logic [SLICES-1:0]                      in_ready;
  logic [SLICES-1:0][COLOR_BITS-1:0]      in_color;
  logic [SLICES-1:0][MASK_BITS-1:0]       in_mask;
  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]  in_slot;
  logic [SLICES-1:0]                      in_drop;
  logic                                   crossbar_busy;

  unit_crossbar #(
    .NOTICE_DEPTH (NOTICE_DEPTH)
  ) u_crossbar (
    .clk          (clk),
    .reset        (core_reset),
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
    .clear_valid  (done_valid),
    .clear_slot   (done_slot),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_color     (in_color),
    .in_mask      (in_mask),
    .in_slot      (in_slot),
    .in_drop      (in_drop),
    .busy         (crossbar_busy)
  );

  // SLICES
  logic [SLICES-1:0]                      error_surplus;
  logic [SLICES-1:0]                      error_seq;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  export_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .in_valid     (in_valid[0]),
    .in_ready     (in_ready[0]),
    .in_color     (in_color[0]),
    .in_mask      (in_mask[0]),
    .in_slot      (in_slot[0]),
    .in_drop      (in_drop[0]),
    .note_valid   (note_valid[0]),
    .note_ready   (note_ready[0]),
    .note_wave    (note_wave[0]),
    .note_slot    (note_slot[0]),
    .note_tile    (note_tile[0]),
    .note_seq     (note_seq[0]),
    .note_quads   (note_quads[0]),
    .note_room    (note_room[0]),
    .rb_valid     (rb_valid[0]),
    .rb_ready     (rb_ready[0]),
    .rb_color     (rb_color[0]),
    .rb_mask      (rb_mask[0]),
    .rb_wave      (rb_wave[0]),
    .rb_tile      (rb_tile[0]),
    .retire_valid (retire_valid[0]),
    .retire_wave  (retire_wave[0]),
    .retire_slot  (retire_slot[0]),
    .retire_free  (retire_free[0]),
    .error_surplus(error_surplus[0]),
    .error_seq    (error_seq[0]),
    .mbist_en     (mbist_en),
    .mbist_clear  (mbist_clear),
    .mbist_we     (mbist_we),
    .mbist_re     (mbist_re),
    .mbist_addr   (mbist_addr),
    .mbist_pol    (mbist_pol),
    .mbist_fail   (mbist_fail[4:0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (slice_scan_out[0])
  );
  export_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .in_valid     (in_valid[1]),
    .in_ready     (in_ready[1]),
    .in_color     (in_color[1]),
    .in_mask      (in_mask[1]),
    .in_slot      (in_slot[1]),
    .in_drop      (in_drop[1]),
    .note_valid   (note_valid[1]),
    .note_ready   (note_ready[1]),
    .note_wave    (note_wave[1]),
    .note_slot    (note_slot[1]),
    .note_tile    (note_tile[1]),
    .note_seq     (note_seq[1]),
    .note_quads   (note_quads[1]),
    .note_room    (note_room[1]),
    .rb_valid     (rb_valid[1]),
    .rb_ready     (rb_ready[1]),
    .rb_color     (rb_color[1]),
    .rb_mask      (rb_mask[1]),
    .rb_wave      (rb_wave[1]),
    .rb_tile      (rb_tile[1]),
    .retire_valid (retire_valid[1]),
    .retire_wave  (retire_wave[1]),
    .retire_slot  (retire_slot[1]),
    .retire_free  (retire_free[1]),
    .error_surplus(error_surplus[1]),
    .error_seq    (error_seq[1]),
    .mbist_en     (mbist_en),
    .mbist_clear  (mbist_clear),
    .mbist_we     (mbist_we),
    .mbist_re     (mbist_re),
    .mbist_addr   (mbist_addr),
    .mbist_pol    (mbist_pol),
    .mbist_fail   (mbist_fail[9:5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (slice_scan_out[1])
  );
  export_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .in_valid     (in_valid[2]),
    .in_ready     (in_ready[2]),
    .in_color     (in_color[2]),
    .in_mask      (in_mask[2]),
    .in_slot      (in_slot[2]),
    .in_drop      (in_drop[2]),
    .note_valid   (note_valid[2]),
    .note_ready   (note_ready[2]),
    .note_wave    (note_wave[2]),
    .note_slot    (note_slot[2]),
    .note_tile    (note_tile[2]),
    .note_seq     (note_seq[2]),
    .note_quads   (note_quads[2]),
    .note_room    (note_room[2]),
    .rb_valid     (rb_valid[2]),
    .rb_ready     (rb_ready[2]),
    .rb_color     (rb_color[2]),
    .rb_mask      (rb_mask[2]),
    .rb_wave      (rb_wave[2]),
    .rb_tile      (rb_tile[2]),
    .retire_valid (retire_valid[2]),
    .retire_wave  (retire_wave[2]),
    .retire_slot  (retire_slot[2]),
    .retire_free  (retire_free[2]),
    .error_surplus(error_surplus[2]),
    .error_seq    (error_seq[2]),
    .mbist_en     (mbist_en),
    .mbist_clear  (mbist_clear),
    .mbist_we     (mbist_we),
    .mbist_re     (mbist_re),
    .mbist_addr   (mbist_addr),
    .mbist_pol    (mbist_pol),
    .mbist_fail   (mbist_fail[14:10]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (slice_scan_out[2])
  );
  export_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .in_valid     (in_valid[3]),
    .in_ready     (in_ready[3]),
    .in_color     (in_color[3]),
    .in_mask      (in_mask[3]),
    .in_slot      (in_slot[3]),
    .in_drop      (in_drop[3]),
    .note_valid   (note_valid[3]),
    .note_ready   (note_ready[3]),
    .note_wave    (note_wave[3]),
    .note_slot    (note_slot[3]),
    .note_tile    (note_tile[3]),
    .note_seq     (note_seq[3]),
    .note_quads   (note_quads[3]),
    .note_room    (note_room[3]),
    .rb_valid     (rb_valid[3]),
    .rb_ready     (rb_ready[3]),
    .rb_color     (rb_color[3]),
    .rb_mask      (rb_mask[3]),
    .rb_wave      (rb_wave[3]),
    .rb_tile      (rb_tile[3]),
    .retire_valid (retire_valid[3]),
    .retire_wave  (retire_wave[3]),
    .retire_slot  (retire_slot[3]),
    .retire_free  (retire_free[3]),
    .error_surplus(error_surplus[3]),
    .error_seq    (error_seq[3]),
    .mbist_en     (mbist_en),
    .mbist_clear  (mbist_clear),
    .mbist_we     (mbist_we),
    .mbist_re     (mbist_re),
    .mbist_addr   (mbist_addr),
    .mbist_pol    (mbist_pol),
    .mbist_fail   (mbist_fail[19:15]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (slice_scan_out[3])
  );

  // EVENTS AND STATUS
  // Idle also needs no transfer at this edge, because the flop reports it one cycle late. The port
  // handshakes join last, so that they pass only a few gates on their way to the flop.
  logic quiet;
  logic held_quiet;

  assign held_quiet = tracker_idle && !(|port_busy) && !crossbar_busy && (&buffer_empty);
  assign quiet = held_quiet && !(launch_valid && launch_ready) && !(|(exp_valid & exp_ready));

  unit_events u_events (
    .clk              (clk),
    .reset            (core_reset),
    .transfer         (in_valid & in_ready),
    .transfer_drop    (in_drop),
    .drain_valid      (rb_valid),
    .drain_ready      (rb_ready),
    .retired          (launch_done_valid),
    .surplus          (error_surplus),
    .seq_broken       (error_seq),
    .tag_reuse        (error_tag_reuse),
    .bad_quads        (error_bad_quads),
    .slot_busy        (slot_busy),
    .quiet            (quiet),
    .event_quad_in    (event_quad_in),
    .event_quad_out   (event_quad_out),
    .event_retire     (event_retire),
    .event_stall      (event_stall),
    .event_drop       (event_drop),
    .event_tag_reuse  (event_tag_reuse),
    .event_bad_quads  (event_bad_quads),
    .event_export_drop(event_export_drop),
    .event_surplus    (event_surplus),
    .event_seq        (event_seq),
    .slice_busy       (slice_busy),
    .unit_idle        (unit_idle)
  );

  // SCAN
  // Each slice's chains pass through on their own ports, gated with test_mode. The chain ends cross the
  // unit, and the gate holds the ports at 0 in function and MBIST, so those modes time a constant there.
  // The top's chains are stitched after synthesis.
  for (genvar s = 0; s < SLICES; s++) begin : g_scan
    assign scan_out[s*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS] = slice_scan_out[s] & {SLICE_SCAN_CHAINS{test_mode}};
  end

  assign scan_out[UNIT_SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [UNIT_SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[UNIT_SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS];

endmodule
