// Queue of streamed quads, in arrival order, waiting for their bank read.
module slice_stream_queue
  import export_pkg::*;
#(
  parameter int WAVES = WAVES_PER_SLICE,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,

  // PUSH
  input  logic push,
  input  logic [QUAD_SLOT_BITS-1:0] push_quad,
  input  logic [MASK_BITS-1:0] push_mask,
  input  logic [WAVE_SLOT_BITS-1:0] push_slot,
  input  logic push_last,

  // HEAD
  input  logic pop,
  output logic head_valid,
  output logic [QUAD_SLOT_BITS-1:0] head_quad,
  output logic [MASK_BITS-1:0] head_mask,
  output logic [WAVE_SLOT_BITS-1:0] head_slot,
  output logic head_last,

  output logic full,
  output logic [WAVES-1:0] holds                   // the queue has a quad of this wave
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0] used;
  logic [DEPTH-1:0][QUAD_SLOT_BITS-1:0] quad;
  logic [DEPTH-1:0][MASK_BITS-1:0] mask;
  logic [DEPTH-1:0][WAVE_SLOT_BITS-1:0] slot;
  logic [DEPTH-1:0] last;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      quad <= '0;
      mask <= '0;
      slot <= '0;
      last <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (pop) begin
        used[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        used[write_pointer] <= 1'b1;
        quad[write_pointer] <= push_quad;
        mask[write_pointer] <= push_mask;
        slot[write_pointer] <= push_slot;
        last[write_pointer] <= push_last;
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  assign head_valid = used[read_pointer];
  assign head_quad = quad[read_pointer];
  assign head_mask = mask[read_pointer];
  assign head_slot = slot[read_pointer];
  assign head_last = last[read_pointer];
  assign full = &used;

  // WAVES IN THE QUEUE
  always_comb begin
    holds = '0;
    for (int e = 0; e < DEPTH; e++)
      for (int w = 0; w < WAVES; w++)
        if (used[e] && slot[e] == WAVE_SLOT_BITS'(w))
          holds[w] = 1'b1;
  end

endmodule
