// Crossbar against its copy with mutant 99 or 108, fed by the launch tracker's notice queues, with the
// slices' note_ready as their registers make it.
module crossbar_miter
  import export_pkg::*;
#(
  // Leaves the MBIST enable free and checks only the outputs, so that note_ready can fall while a
  // notice waits. This must fail.
  parameter bit TEST_FREE = 0
) (
  input  logic                                      clk,
  input  logic                                      core_reset_in,
  input  logic                                      mbist_en_in,

  // Every other input of the tracker and the crossbar is left free.
  input  logic                                      launch_valid,
  input  logic [WAVE_BITS-1:0]                      launch_wave,
  input  logic [TILE_BITS-1:0]                      launch_tile,
  input  logic [SEQ_BITS-1:0]                       launch_seq,
  input  logic [QUADS_BITS-1:0]                     launch_quads,
  input  logic [ARRAY_BITS-1:0]                     launch_array,
  input  logic                                      launch_enable,
  input  logic                                      mbist_hold,
  input  logic [1:0]                                check_taken,
  input  logic [1:0][1:0]                           buffer_level,
  input  logic [SLICES-1:0]                         note_room,
  input  logic [SLICES-1:0]                         retire_valid,
  input  logic [SLICES-1:0][WAVE_BITS-1:0]          retire_wave,
  input  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]     retire_slot,
  input  logic [SLICES-1:0]                         retire_free,

  input  logic                                      mbist_own,
  input  logic [PORTS-1:0][COLOR_BITS-1:0]          hold_color,
  input  logic [PORTS-1:0][MASK_BITS-1:0]           hold_mask,
  input  logic [PORTS-1:0][WAVE_BITS-1:0]           hold_wave,
  input  logic [PORTS-1:0][TILE_BITS-1:0]           hold_tile,
  input  logic [PORTS-1:0]                          held_stays,
  input  logic [PORTS-1:0][1:0]                     held_slice,
  input  logic [PORTS-1:0]                          held_sure,
  input  logic [PORTS-1:0]                          new_accept,
  input  logic [PORTS-1:0][1:0]                     new_slice,
  input  logic [PORTS-1:0]                          new_sure,
  input  logic [PORTS-1:0]                          record_hit,
  input  logic [PORTS-1:0][TILE_BITS-1:0]           record_tile,
  input  logic [PORTS-1:0][WAVE_SLOT_BITS-1:0]      record_slot,
  input  logic [SLICES-1:0]                         clear_valid,
  input  logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]     clear_slot,
  input  logic [SLICES-1:0]                         in_ready
);

  localparam int NOTICE_DEPTH = 3;
  localparam int DEPTH = 3;
  localparam int MUTANT_SLICE = 2;

  // RESET
  // Core reset is asserted in the first cycle and is free after it, so it may come again at any time.
  logic started = 1'b0;
  logic core_reset;

  always_ff @(posedge clk) started <= 1'b1;

  assign core_reset = !started || core_reset_in;

  // SLICE NOTE READY
  // Out of test, mbist_en stays low: the MBIST controller raises it only in its RUN state.
  logic              mbist_en;
  logic [SLICES-1:0] note_ready;
  logic [SLICES-1:0] reset_sample_n;
  logic [SLICES-1:0] test_sample;

  assign mbist_en = TEST_FREE ? mbist_en_in : 1'b0;

  slice_note_ready u_note (
    .clk            (clk),
    .core_reset     (core_reset),
    .mbist_en       (mbist_en),
    .note_ready     (note_ready),
    .reset_sample_n (reset_sample_n),
    .test_sample    (test_sample),
    .test_live      ()
  );

  // LAUNCH TRACKER
  logic [SLICES-1:0]                                   note_valid;
  logic [SLICES-1:0][NOTICE_DEPTH-1:0]                 notice_live;
  logic [SLICES-1:0][NOTICE_DEPTH-1:0][WAVE_BITS-1:0]  notice_wave;

  unit_launch_tracker #(
    .NOTICE_DEPTH     (NOTICE_DEPTH)
  ) u_tracker (
    .clk              (clk),
    .reset            (core_reset),
    .launch_valid     (launch_valid),
    .launch_ready     (),
    .launch_wave      (launch_wave),
    .launch_tile      (launch_tile),
    .launch_seq       (launch_seq),
    .launch_quads     (launch_quads),
    .launch_array     (launch_array),
    .launch_done_valid(),
    .launch_done_wave (),
    .launch_done_slot (),
    .launch_enable    (launch_enable),
    .mbist_hold       (mbist_hold),
    .check_wave       (),
    .check_taken      (check_taken),
    .buffer_level     (buffer_level),
    .admit_valid      (),
    .admit_copy       (),
    .admit_wave       (),
    .admit_tile       (),
    .admit_slot       (),
    .note_valid       (note_valid),
    .note_ready       (note_ready),
    .note_wave        (),
    .note_slot        (),
    .note_tile        (),
    .note_seq         (),
    .note_quads       (),
    .note_room        (note_room),
    .notice_live      (notice_live),
    .notice_wave      (notice_wave),
    .retire_valid     (retire_valid),
    .retire_wave      (retire_wave),
    .retire_slot      (retire_slot),
    .retire_free      (retire_free),
    .error_tag_reuse  (),
    .error_bad_quads  (),
    .slot_busy        (),
    .idle             ()
  );

  // CROSSBARS
  typedef struct packed {
    logic [PORTS-1:0]                      hold_grant;
    logic [PORTS-1:0]                      held_grant_next;
    logic [PORTS-1:0]                      new_free;
    logic [SLICES-1:0]                     in_valid;
    logic [SLICES-1:0][WAVE_SLOT_BITS-1:0] in_slot;
    logic [SLICES-1:0]                     in_drop;
    logic                                  busy;
  } crossbar_out_t;

  crossbar_out_t original;
  crossbar_out_t mutant;

  unit_crossbar #(
    .NOTICE_DEPTH   (NOTICE_DEPTH)
  ) u_original (
    .clk            (clk),
    .reset          (core_reset),
    .mbist_own      (mbist_own),
    .hold_color     (hold_color),
    .hold_mask      (hold_mask),
    .hold_wave      (hold_wave),
    .hold_tile      (hold_tile),
    .hold_grant     (original.hold_grant),
    .held_stays     (held_stays),
    .held_slice     (held_slice),
    .held_sure      (held_sure),
    .held_grant_next(original.held_grant_next),
    .new_accept     (new_accept),
    .new_slice      (new_slice),
    .new_sure       (new_sure),
    .new_free       (original.new_free),
    .record_hit     (record_hit),
    .record_tile    (record_tile),
    .record_slot    (record_slot),
    .notice_live    (notice_live),
    .notice_wave    (notice_wave),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .in_valid       (original.in_valid),
    .in_ready       (in_ready),
    .in_color       (),
    .in_mask        (),
    .in_slot        (original.in_slot),
    .in_drop        (original.in_drop),
    .busy           (original.busy)
  );

  unit_crossbar_mutant #(
    .NOTICE_DEPTH   (NOTICE_DEPTH)
  ) u_mutant (
    .clk            (clk),
    .reset          (core_reset),
    .mbist_own      (mbist_own),
    .hold_color     (hold_color),
    .hold_mask      (hold_mask),
    .hold_wave      (hold_wave),
    .hold_tile      (hold_tile),
    .hold_grant     (mutant.hold_grant),
    .held_stays     (held_stays),
    .held_slice     (held_slice),
    .held_sure      (held_sure),
    .held_grant_next(mutant.held_grant_next),
    .new_accept     (new_accept),
    .new_slice      (new_slice),
    .new_sure       (new_sure),
    .new_free       (mutant.new_free),
    .record_hit     (record_hit),
    .record_tile    (record_tile),
    .record_slot    (record_slot),
    .notice_live    (notice_live),
    .notice_wave    (notice_wave),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .in_valid       (mutant.in_valid),
    .in_ready       (in_ready),
    .in_color       (),
    .in_mask        (),
    .in_slot        (mutant.in_slot),
    .in_drop        (mutant.in_drop),
    .busy           (mutant.busy)
  );

  // OUTPUTS AND PAYLOAD CONTROLS
  // The payload registers (queue_color, queue_mask, in_color, in_mask) are left out of the compare, because
  // the solver takes minutes over their 4,352 bits a copy. Their block reads only queue_push, queue_pop,
  // queue_count and grant besides the inputs and its own registers, and the mutant edits leave it alone
  // (the make rule checks this). Every entry that holds an export was pushed after the first reset, so
  // equal controls give equal payload wherever in_valid is high.
  logic [SLICES-1:0] original_push;
  logic [SLICES-1:0] mutant_push;
  logic [SLICES-1:0] original_pop;
  logic [SLICES-1:0] mutant_pop;
  logic [SLICES-1:0][PORTS-1:0] original_grant;
  logic [SLICES-1:0][PORTS-1:0] mutant_grant;

  assign original_push = u_original.queue_push;
  assign mutant_push = u_mutant.queue_push;
  assign original_pop = u_original.queue_pop;
  assign mutant_pop = u_mutant.queue_pop;
  assign original_grant = u_original.grant;
  assign mutant_grant = u_mutant.grant;

  always_comb begin
    if (started) begin
      outputs_equal: assert (original.hold_grant == mutant.hold_grant
                             && original.held_grant_next == mutant.held_grant_next
                             && original.new_free == mutant.new_free
                             && original.in_valid == mutant.in_valid
                             && original.in_slot == mutant.in_slot
                             && original.in_drop == mutant.in_drop
                             && original.busy == mutant.busy
                             && original_push == mutant_push
                             && original_pop == mutant_pop
                             && original_grant == mutant_grant);
    end
  end

  // NOTICE QUEUE INVARIANTS
  // No notice waits while its slice's note_ready is low, so no notice entry is live at the lane heads.
  // A notice or a held launch needs a cycle out of reset before it, which also raised the slice's reset
  // sample, and the slice's mbist_en sample stays low.
  if (!TEST_FREE) begin : g_invariants
    always_comb begin
      if (started) begin
        held_after_reset: assert (!u_tracker.held_valid || (&reset_sample_n));
        state_control: assert (u_original.grant_held == u_mutant.grant_held
                               && u_original.last_port == u_mutant.last_port
                               && u_original.queue_count == u_mutant.queue_count
                               && u_original.in_valid == u_mutant.in_valid
                               && u_original.in_slot == u_mutant.in_slot
                               && u_original.in_drop == u_mutant.in_drop
                               && u_original.cleared_valid == u_mutant.cleared_valid
                               && u_original.cleared_slot == u_mutant.cleared_slot);
      end
    end

    // LANE INVARIANTS
    // Port, wave and tile of an entry of the mutant's slice may differ once the entry is no longer
    // fresh. Port and tile are read only while it is fresh, and wave only against a live notice.
    for (genvar s = 0; s < SLICES; s++) begin : g_slice_check
      always_comb begin
        if (started) begin
          test_quiet: assert (!test_sample[s]);
          notice_quiet: assert (notice_live[s] == '0);
          queue_after_reset: assert (u_tracker.notice_count[s] == '0 || reset_sample_n[s]);
        end
      end

      for (genvar e = 0; e < DEPTH; e++) begin : g_entry_check
        always_comb begin
          if (started) begin
            state_record: assert (u_original.queue_entry[s][e].fresh == u_mutant.queue_entry[s][e].fresh
                                  && u_original.queue_entry[s][e].slot == u_mutant.queue_entry[s][e].slot
                                  && u_original.queue_entry[s][e].drop == u_mutant.queue_entry[s][e].drop);
            if (s != MUTANT_SLICE || u_original.queue_entry[s][e].fresh) begin
              state_tags: assert (u_original.queue_entry[s][e].port == u_mutant.queue_entry[s][e].port
                                  && u_original.queue_entry[s][e].wave == u_mutant.queue_entry[s][e].wave
                                  && u_original.queue_entry[s][e].tile == u_mutant.queue_entry[s][e].tile);
            end
          end
        end
      end
    end
  end

endmodule
