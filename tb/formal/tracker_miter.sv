// Launch tracker against its copy with mutant 96, with the slices' note_ready as their registers make it.
module tracker_miter
  import export_pkg::*;
#(
  // Leaves the MBIST enable free and checks only the outputs, so that note_ready can fall while a
  // notice waits. This must fail.
  parameter bit TEST_FREE = 0
) (
  input  logic                                      clk,
  input  logic                                      core_reset_in,
  input  logic                                      mbist_en_in,

  // Every other input of the tracker is left free.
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
  input  logic [SLICES-1:0]                         retire_free
);

  localparam int NOTICE_DEPTH = 3;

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

  // TRACKERS
  typedef struct packed {
    logic                                                launch_ready;
    logic [SLICES-1:0]                                   done_valid;
    logic [SLICES-1:0][WAVE_BITS-1:0]                    done_wave;
    logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]               done_slot;
    logic [WAVE_BITS-1:0]                                check_wave;
    logic                                                admit_valid;
    logic                                                admit_copy;
    logic [WAVE_BITS-1:0]                                admit_wave;
    logic [TILE_BITS-1:0]                                admit_tile;
    logic [WAVE_SLOT_BITS-1:0]                           admit_slot;
    logic [SLICES-1:0]                                   note_valid;
    logic [SLICES-1:0][WAVE_BITS-1:0]                    note_wave;
    logic [SLICES-1:0][WAVE_SLOT_BITS-1:0]               note_slot;
    logic [SLICES-1:0][TILE_BITS-1:0]                    note_tile;
    logic [SLICES-1:0][SEQ_BITS-1:0]                     note_seq;
    logic [SLICES-1:0][QUADS_BITS-1:0]                   note_quads;
    logic [SLICES-1:0][NOTICE_DEPTH-1:0]                 notice_live;
    logic [SLICES-1:0][NOTICE_DEPTH-1:0][WAVE_BITS-1:0]  notice_wave;
    logic                                                error_tag_reuse;
    logic                                                error_bad_quads;
    logic [SLICES-1:0]                                   slot_busy;
    logic                                                idle;
  } tracker_out_t;

  tracker_out_t original;
  tracker_out_t mutant;

  unit_launch_tracker #(
    .NOTICE_DEPTH     (NOTICE_DEPTH)
  ) u_original (
    .clk              (clk),
    .reset            (core_reset),
    .launch_valid     (launch_valid),
    .launch_ready     (original.launch_ready),
    .launch_wave      (launch_wave),
    .launch_tile      (launch_tile),
    .launch_seq       (launch_seq),
    .launch_quads     (launch_quads),
    .launch_array     (launch_array),
    .launch_done_valid(original.done_valid),
    .launch_done_wave (original.done_wave),
    .launch_done_slot (original.done_slot),
    .launch_enable    (launch_enable),
    .mbist_hold       (mbist_hold),
    .check_wave       (original.check_wave),
    .check_taken      (check_taken),
    .buffer_level     (buffer_level),
    .admit_valid      (original.admit_valid),
    .admit_copy       (original.admit_copy),
    .admit_wave       (original.admit_wave),
    .admit_tile       (original.admit_tile),
    .admit_slot       (original.admit_slot),
    .note_valid       (original.note_valid),
    .note_ready       (note_ready),
    .note_wave        (original.note_wave),
    .note_slot        (original.note_slot),
    .note_tile        (original.note_tile),
    .note_seq         (original.note_seq),
    .note_quads       (original.note_quads),
    .note_room        (note_room),
    .notice_live      (original.notice_live),
    .notice_wave      (original.notice_wave),
    .retire_valid     (retire_valid),
    .retire_wave      (retire_wave),
    .retire_slot      (retire_slot),
    .retire_free      (retire_free),
    .error_tag_reuse  (original.error_tag_reuse),
    .error_bad_quads  (original.error_bad_quads),
    .slot_busy        (original.slot_busy),
    .idle             (original.idle)
  );

  unit_launch_tracker_mutant #(
    .NOTICE_DEPTH     (NOTICE_DEPTH)
  ) u_mutant (
    .clk              (clk),
    .reset            (core_reset),
    .launch_valid     (launch_valid),
    .launch_ready     (mutant.launch_ready),
    .launch_wave      (launch_wave),
    .launch_tile      (launch_tile),
    .launch_seq       (launch_seq),
    .launch_quads     (launch_quads),
    .launch_array     (launch_array),
    .launch_done_valid(mutant.done_valid),
    .launch_done_wave (mutant.done_wave),
    .launch_done_slot (mutant.done_slot),
    .launch_enable    (launch_enable),
    .mbist_hold       (mbist_hold),
    .check_wave       (mutant.check_wave),
    .check_taken      (check_taken),
    .buffer_level     (buffer_level),
    .admit_valid      (mutant.admit_valid),
    .admit_copy       (mutant.admit_copy),
    .admit_wave       (mutant.admit_wave),
    .admit_tile       (mutant.admit_tile),
    .admit_slot       (mutant.admit_slot),
    .note_valid       (mutant.note_valid),
    .note_ready       (note_ready),
    .note_wave        (mutant.note_wave),
    .note_slot        (mutant.note_slot),
    .note_tile        (mutant.note_tile),
    .note_seq         (mutant.note_seq),
    .note_quads       (mutant.note_quads),
    .note_room        (note_room),
    .notice_live      (mutant.notice_live),
    .notice_wave      (mutant.notice_wave),
    .retire_valid     (retire_valid),
    .retire_wave      (retire_wave),
    .retire_slot      (retire_slot),
    .retire_free      (retire_free),
    .error_tag_reuse  (mutant.error_tag_reuse),
    .error_bad_quads  (mutant.error_bad_quads),
    .slot_busy        (mutant.slot_busy),
    .idle             (mutant.idle)
  );

  // OUTPUTS AS THEIR USERS SEE THEM
  // The slice registers note_* in every cycle but uses them only under notice_valid, its registered
  // note_valid && note_ready (export_slice.sv, QUALIFIED VALIDS, and note_write, link_valid and note_load
  // in its tile order and wave state). The crossbar reads notice_wave[s][i] only together with
  // notice_live[s][i] (unit_crossbar.sv, OUTPUT MOVE). So these fields are compared only where they count.
  tracker_out_t original_seen;
  tracker_out_t mutant_seen;

  always_comb begin
    original_seen = original;
    mutant_seen = mutant;
    for (int s = 0; s < SLICES; s++) begin
      if (!original.note_valid[s]) begin
        original_seen.note_wave[s] = '0;
        original_seen.note_slot[s] = '0;
        original_seen.note_tile[s] = '0;
        original_seen.note_seq[s] = '0;
        original_seen.note_quads[s] = '0;
      end
      if (!mutant.note_valid[s]) begin
        mutant_seen.note_wave[s] = '0;
        mutant_seen.note_slot[s] = '0;
        mutant_seen.note_tile[s] = '0;
        mutant_seen.note_seq[s] = '0;
        mutant_seen.note_quads[s] = '0;
      end
      for (int i = 0; i < NOTICE_DEPTH; i++) begin
        if (!original.notice_live[s][i]) original_seen.notice_wave[s][i] = '0;
        if (!mutant.notice_live[s][i]) mutant_seen.notice_wave[s][i] = '0;
      end
    end
  end

  always_comb begin
    if (started) begin
      outputs_equal: assert (original_seen == mutant_seen);
    end
  end

  // NOTICE QUEUE INVARIANTS
  // No notice waits while its slice's note_ready is low, so each queue holds at most one notice and
  // slice 1's entry 0 differs only while that queue is empty. A notice or a held launch needs a cycle
  // out of reset before it, which also raised the slice's reset sample, and the slice's mbist_en sample
  // stays low.
  if (!TEST_FREE) begin : g_invariants
    always_comb begin
      if (started) begin
        held_after_reset: assert (!u_original.held_valid || (&reset_sample_n));
        state_launch: assert (u_original.held_valid == u_mutant.held_valid
                              && u_original.held_wave == u_mutant.held_wave
                              && u_original.held_tile == u_mutant.held_tile
                              && u_original.held_seq == u_mutant.held_seq
                              && u_original.held_quads == u_mutant.held_quads
                              && u_original.held_copy == u_mutant.held_copy
                              && u_original.launch_ready == u_mutant.launch_ready);
        state_done: assert (u_original.done_valid == u_mutant.done_valid
                            && u_original.done_wave == u_mutant.done_wave
                            && u_original.done_slot == u_mutant.done_slot
                            && u_original.done_free == u_mutant.done_free
                            && u_original.notice_sent == u_mutant.notice_sent);
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice_check
      always_comb begin
        if (started) begin
          test_quiet: assert (!test_sample[s]);
          notice_quiet: assert (original.notice_live[s] == '0);
          queue_single: assert (u_original.notice_count[s] <= 2'd1);
          queue_after_reset: assert (u_original.notice_count[s] == '0 || reset_sample_n[s]);
          state_slots: assert (u_original.slot_used[s] == u_mutant.slot_used[s]
                               && u_original.free_slots[s] == u_mutant.free_slots[s]
                               && u_original.unreserved[s] == u_mutant.unreserved[s]
                               && u_original.notice_count[s] == u_mutant.notice_count[s]);
        end
      end

      for (genvar i = 0; i < NOTICE_DEPTH; i++) begin : g_entry_check
        always_comb begin
          if (started && !(s == 1 && i == 0 && u_original.notice_count[s] == '0)) begin
            state_queue: assert (u_original.notice_queue[s][i] == u_mutant.notice_queue[s][i]);
          end
        end
      end
    end
  end

endmodule
