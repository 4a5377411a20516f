// Drain output register with a two-entry skid behind it for rb_ready.
module slice_drain_output
  import export_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // READ DATA
  input  logic fill,
  input  logic [COLOR_BITS-1:0] fill_color,
  input  logic [MASK_BITS-1:0] fill_mask,
  input  logic [WAVE_BITS-1:0] fill_wave,
  input  logic [TILE_BITS-1:0] fill_tile,
  input  logic [WAVE_SLOT_BITS-1:0] fill_slot,
  input  logic fill_last,
  output logic [1:0] held,                        // quads in the output register and the skid

  // DRAIN
  output logic rb_valid,
  input  logic rb_ready,
  output logic [COLOR_BITS-1:0] rb_color,
  output logic [MASK_BITS-1:0] rb_mask,
  output logic [WAVE_BITS-1:0] rb_wave,
  output logic [TILE_BITS-1:0] rb_tile,

  // RETIRE, WHEN A WAVE'S LAST QUAD IS FIRST PRESENTED
  output logic retire_valid,
  output logic [WAVE_BITS-1:0] retire_wave,
  output logic [WAVE_SLOT_BITS-1:0] retire_slot
);

  localparam int PAYLOAD_BITS = COLOR_BITS + MASK_BITS + WAVE_BITS + TILE_BITS;
  localparam int ENTRY_BITS = PAYLOAD_BITS + WAVE_SLOT_BITS + 1;

  logic [ENTRY_BITS-1:0] incoming;
  logic [PAYLOAD_BITS-1:0] out_entry;
  logic [1:0][ENTRY_BITS-1:0] skid;
  logic [1:0] skid_used;
  logic skid_write;
  logic skid_read;
  logic [ENTRY_BITS-1:0] next_entry;
  logic next_valid;
  logic load;

  assign incoming = {fill_last, fill_slot, fill_tile, fill_wave, fill_mask, fill_color};

  // SKID
  // A fill is copied into the free skid entry whatever rb_ready does; only the pointers depend on it.
  // The credit check ahead of the bank read keeps the skid from overflowing.
  assign next_valid = skid_used[skid_read] || fill;
  assign next_entry = skid_used[skid_read] ? skid[skid_read] : incoming;
  assign load = !rb_valid || rb_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid <= '0;
      skid_used <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      if (fill)
        skid[skid_write] <= incoming;
      if (load && skid_used[skid_read]) begin
        skid_used[skid_read] <= 1'b0;
        skid_read <= !skid_read;
      end
      if (fill && !(load && !skid_used[skid_read])) begin
        skid_used[skid_write] <= 1'b1;
        skid_write <= !skid_write;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rb_valid <= 1'b0;
      out_entry <= '0;
      retire_valid <= 1'b0;
      retire_wave <= '0;
      retire_slot <= '0;
    end else begin
      if (load)
        rb_valid <= next_valid;
      if (load && next_valid)
        out_entry <= next_entry[PAYLOAD_BITS-1:0];
      retire_valid <= load && next_valid && next_entry[ENTRY_BITS-1];
      retire_wave <= next_entry[COLOR_BITS+MASK_BITS+:WAVE_BITS];
      retire_slot <= next_entry[PAYLOAD_BITS+:WAVE_SLOT_BITS];
    end
  end

  assign held = {1'b0, rb_valid} + {1'b0, skid_used[0]} + {1'b0, skid_used[1]};
  assign {rb_tile, rb_wave, rb_mask, rb_color} = out_entry;

endmodule
