// Descriptor memory port: a two-entry write buffer for list links and the list walk's reads.
module slice_desc_buffer
  import export_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // LINK WRITES
  input  logic push,
  input  logic [QUAD_SLOT_BITS-1:0] push_address,
  input  logic [QUAD_SLOT_BITS-1:0] push_next,
  input  logic [MASK_BITS-1:0] push_mask,

  // LIST WALK
  input  logic read,
  input  logic [QUAD_SLOT_BITS-1:0] read_address,
  input  logic [WAVE_SLOT_BITS-1:0] read_slot,
  input  logic read_waiting,                      // a parked list may want the port next cycle

  // PORT TURN
  output logic write_turn,
  output logic write_turn_next,
  output logic [1:0] fill_next,

  // LINK READ, ONE CYCLE AFTER THE WALK
  output logic link_valid,
  output logic [WAVE_SLOT_BITS-1:0] link_slot,
  output logic [QUAD_SLOT_BITS-1:0] link_next,
  output logic [MASK_BITS-1:0] link_mask,

  // MEMORY
  output logic mem_ce,
  output logic mem_we,
  output logic [7:0] mem_address,
  output logic [31:0] mem_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] mem_rdata
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int LINK_BITS = QUAD_SLOT_BITS + MASK_BITS;

  logic [1:0] entry_valid;
  logic [1:0][QUAD_SLOT_BITS-1:0] entry_address;
  logic [1:0][LINK_BITS-1:0] entry_link;
  logic [1:0] valid_next;
  logic [LINK_BITS-1:0] push_link;
  logic [1:0] hit;
  logic [LINK_BITS-1:0] hit_link;
  logic link_from_buffer;
  logic [LINK_BITS-1:0] link_held;

  assign push_link = {push_next, push_mask};

  // BUFFER
  // The oldest entry is written when the port is the buffer's; the newer one moves down.
  always_comb begin
    if (write_turn)
      valid_next = {entry_valid[1] && push, entry_valid[1] || push};
    else if (entry_valid[0])
      valid_next = {entry_valid[1] || push, 1'b1};
    else
      valid_next = {1'b0, push};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_address <= '0;
      entry_link <= '0;
    end else begin
      entry_valid <= valid_next;
      if (write_turn) begin
        if (entry_valid[1]) begin
          entry_address[0] <= entry_address[1];
          entry_link[0] <= entry_link[1];
          entry_address[1] <= push_address;
          entry_link[1] <= push_link;
        end else begin
          entry_address[0] <= push_address;
          entry_link[0] <= push_link;
        end
      end else if (entry_valid[0]) begin
        if (push) begin
          entry_address[1] <= push_address;
          entry_link[1] <= push_link;
        end
      end else if (push) begin
        entry_address[0] <= push_address;
        entry_link[0] <= push_link;
      end
    end
  end

  assign fill_next = {1'b0, valid_next[0]} + {1'b0, valid_next[1]};

  // PORT TURN
  // When a read and a write both wait, they take the port in turn.
  assign write_turn_next = valid_next[0] && !(read_waiting && write_turn);

  always_ff @(posedge clk) begin
    if (reset)
      write_turn <= 1'b0;
    else
      write_turn <= write_turn_next;
  end

  // WALK CHECKS THE BUFFER
  assign hit[0] = entry_valid[0] && entry_address[0] == read_address;
  assign hit[1] = entry_valid[1] && entry_address[1] == read_address;
  assign hit_link = hit[1] ? entry_link[1] : entry_link[0];

  // MEMORY PORT
  assign mem_ce = write_turn || (read && hit == 2'b00);
  assign mem_we = write_turn;
  assign mem_address = write_turn ? entry_address[0] : read_address;
  assign mem_wdata = {{(32 - LINK_BITS){1'b0}}, entry_link[0]};

  // LINK RESULT
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_slot <= '0;
      link_from_buffer <= 1'b0;
      link_held <= '0;
    end else begin
      link_valid <= read;
      link_slot <= read_slot;
      link_from_buffer <= hit != 2'b00;
      link_held <= hit_link;
    end
  end

  assign {link_next, link_mask} = link_from_buffer ? link_held : mem_rdata[LINK_BITS-1:0];

endmodule
