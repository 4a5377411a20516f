// Registered event pulses and status toward the control block.
module unit_events
  import export_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic [SLICES-1:0]       transfer,          // crossbar output taken by the slice
  input  logic [SLICES-1:0]       transfer_drop,
  input  logic [SLICES-1:0]       drain_valid,
  input  logic [SLICES-1:0]       drain_ready,
  input  logic [SLICES-1:0]       retired,           // already registered
  input  logic [SLICES-1:0]       surplus,
  input  logic [SLICES-1:0]       seq_broken,
  input  logic                    tag_reuse,
  input  logic                    bad_quads,
  input  logic [SLICES-1:0]       slot_busy,
  input  logic                    quiet,             // nothing held, queued or allocated in the top

  output logic [SLICES-1:0]       event_quad_in,
  output logic [SLICES-1:0]       event_quad_out,
  output logic [SLICES-1:0]       event_retire,
  output logic [SLICES-1:0]       event_stall,
  output logic [SLICES-1:0]       event_drop,
  output logic                    event_tag_reuse,
  output logic                    event_bad_quads,
  output logic                    event_export_drop,
  output logic                    event_surplus,
  output logic                    event_seq,
  output logic [SLICES-1:0]       slice_busy,
  output logic                    unit_idle
);

  // DROP BACKLOG
  // A dropped transfer and a surplus discard can land on one slice in one cycle. The second waits in a
  // small count, so DROPS sees both within a few cycles.
  logic [SLICES-1:0][2:0] drop_backlog;
  logic [SLICES-1:0][3:0] drop_total;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      drop_total[s] = 4'(drop_backlog[s]) + 4'(transfer[s] && transfer_drop[s]) + 4'(surplus[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_backlog <= '0;
      event_quad_in <= '0;
      event_quad_out <= '0;
      event_stall <= '0;
      event_drop <= '0;
      event_tag_reuse <= 1'b0;
      event_bad_quads <= 1'b0;
      event_export_drop <= 1'b0;
      event_surplus <= 1'b0;
      event_seq <= 1'b0;
      slice_busy <= '0;
      unit_idle <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        event_drop[s] <= drop_total[s] != 4'd0;
        drop_backlog[s] <= (drop_total[s] == 4'd0) ? 3'd0 : 3'(drop_total[s] - 4'd1);
      end
      event_quad_in <= transfer & ~transfer_drop;
      event_quad_out <= drain_valid & drain_ready;
      event_stall <= drain_valid & ~drain_ready;
      event_tag_reuse <= tag_reuse;
      event_bad_quads <= bad_quads;
      event_export_drop <= |(transfer & transfer_drop);
      event_surplus <= |surplus;
      event_seq <= |seq_broken;
      slice_busy <= slot_busy;
      unit_idle <= quiet;
    end
  end

  assign event_retire = retired;

endmodule
