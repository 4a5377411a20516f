// No notice waits while a slice's note_ready is low, also across MBIST runs of the memory test controller.
module notice_mbist
  import export_pkg::*;
#(
  // Takes the tracker's mbist_hold from a free input instead of the controller, so that launches go on
  // while MBIST runs. This must fail.
  parameter bit HOLD_FREE = 0
) (
  input  logic                                      clk,
  input  logic                                      core_reset_in,
  input  logic                                      request,          // from the TAP, tck domain
  input  logic [UNIT_MACROS-1:0]                    mbist_fail,
  input  logic                                      others_quiet,     // ports, crossbar and write buffers
  input  logic                                      hold_in,

  // Every other input of the tracker is left free.
  input  logic                                      launch_valid,
  input  logic [WAVE_BITS-1:0]                      launch_wave,
  input  logic [TILE_BITS-1:0]                      launch_tile,
  input  logic [SEQ_BITS-1:0]                       launch_seq,
  input  logic [QUADS_BITS-1:0]                     launch_quads,
  input  logic [ARRAY_BITS-1:0]                     launch_array,
  input  logic                                      launch_enable,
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

  // MEMORY TEST CONTROLLER
  logic mbist_hold;
  logic mbist_own;
  logic mbist_en;
  logic unit_idle;

  unit_mbist_ctrl u_mbist (
    .clk            (clk),
    .reset          (core_reset),
    .request        (request),
    .acknowledge    (),
    .result_aborted (),
    .result_fail    (),
    .unit_idle      (unit_idle),
    .mbist_hold     (mbist_hold),
    .mbist_own      (mbist_own),
    .mbist_en       (mbist_en),
    .mbist_clear    (),
    .mbist_we       (),
    .mbist_re       (),
    .mbist_addr     (),
    .mbist_pol      (),
    .mbist_fail     (mbist_fail)
  );

  // SLICE NOTE READY
  logic [SLICES-1:0] note_ready;
  logic [SLICES-1:0] reset_sample_n;
  logic [SLICES-1:0] test_sample;
  logic [SLICES-1:0] test_live;

  slice_note_ready u_note (
    .clk            (clk),
    .core_reset     (core_reset),
    .mbist_en       (mbist_en),
    .note_ready     (note_ready),
    .reset_sample_n (reset_sample_n),
    .test_sample    (test_sample),
    .test_live      (test_live)
  );

  // LAUNCH TRACKER
  logic                                                launch_ready;
  logic [SLICES-1:0][NOTICE_DEPTH-1:0]                 notice_live;
  logic                                                tracker_idle;

  unit_launch_tracker #(
    .NOTICE_DEPTH     (NOTICE_DEPTH)
  ) u_tracker (
    .clk              (clk),
    .reset            (core_reset),
    .launch_valid     (launch_valid),
    .launch_ready     (launch_ready),
    .launch_wave      (launch_wave),
    .launch_tile      (launch_tile),
    .launch_seq       (launch_seq),
    .launch_quads     (launch_quads),
    .launch_array     (launch_array),
    .launch_done_valid(),
    .launch_done_wave (),
    .launch_done_slot (),
    .launch_enable    (launch_enable),
    .mbist_hold       (HOLD_FREE ? hold_in : mbist_hold),
    .check_wave       (),
    .check_taken      (check_taken),
    .buffer_level     (buffer_level),
    .admit_valid      (),
    .admit_copy       (),
    .admit_wave       (),
    .admit_tile       (),
    .admit_slot       (),
    .note_valid       (),
    .note_ready       (note_ready),
    .note_wave        (),
    .note_slot        (),
    .note_tile        (),
    .note_seq         (),
    .note_quads       (),
    .note_room        (note_room),
    .notice_live      (notice_live),
    .notice_wave      (),
    .retire_valid     (retire_valid),
    .retire_wave      (retire_wave),
    .retire_slot      (retire_slot),
    .retire_free      (retire_free),
    .error_tag_reuse  (),
    .error_bad_quads  (),
    .slot_busy        (),
    .idle             (tracker_idle)
  );

  // UNIT IDLE
  // export_unit.sv, EVENTS AND STATUS: quiet is the tracker's idle flag, no launch transfer and the other
  // blocks' terms, and unit_events registers it as unit_idle with a reset to 0. The other terms are free.
  logic quiet;

  assign quiet = tracker_idle && !(launch_valid && launch_ready && !core_reset) && others_quiet;

  always_ff @(posedge clk) begin
    if (core_reset) unit_idle <= 1'b0;
    else unit_idle <= quiet;
  end

  // PROPERTY
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_check
    always_comb begin
      if (started) begin
        notice_quiet: assert (notice_live[s] == '0);
      end
    end
  end

  // INVARIANTS
  // A notice or a held launch needs a cycle out of reset and outside MBIST before it. MBIST starts only
  // from an idle tracker with launches stopped, and launches restart only after FINISH has drained
  // 16 cycles past the fall of mbist_en.
  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    PREPARE,
    RUN,
    FINISH,
    DONE,
    REFUSE
  } state_t;

  logic [2:0] state;
  logic [4:0] timer;
  logic       waiting;
  logic       owned;

  assign state = u_mbist.state;
  assign timer = u_mbist.timer;
  assign waiting = u_tracker.held_valid || (u_tracker.notice_count[0] != '0) || (u_tracker.notice_count[1] != '0)
                   || (u_tracker.notice_count[2] != '0) || (u_tracker.notice_count[3] != '0);
  assign owned = (state == PREPARE) || (state == RUN) || (state == FINISH) || (state == DONE);

  if (!HOLD_FREE) begin : g_invariants
    always_comb begin
      if (started) begin
        waiting_after_reset: assert (!waiting || (&reset_sample_n));
        waiting_outside_test: assert (!waiting || (!mbist_en && test_sample == '0));
        idle_empty: assert (!unit_idle || !waiting);
        owned_stopped: assert (!owned || (mbist_hold && !launch_ready && !waiting));
        hold_stopped: assert (!(state == HOLD && timer != '0) || (mbist_hold && !launch_ready));
        enable_owned: assert (!mbist_en || (state == RUN) || (state == FINISH && timer == '0));
        sample_owned: assert (test_live == '0 || (state == RUN) || (state == FINISH && timer <= 5'd1));
        state_known: assert (state <= REFUSE);
      end
    end
  end

endmodule
