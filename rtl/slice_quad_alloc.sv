// Free map of the quad slots and the choice of a slot outside the bank that the drain reads.
module slice_quad_alloc
  import export_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int BANK_DEPTH = QUAD_SLOTS / BANKS,
  parameter int INDEX_BITS = $clog2(BANK_DEPTH),
  parameter int BANK_BITS = $clog2(BANKS)
) (
  input  logic clk,
  input  logic reset,

  // TAKE
  input  logic take,
  input  logic [BANKS-1:0] bank_reading,          // one-hot, the drain's bank in this cycle
  output logic [QUAD_SLOT_BITS-1:0] take_slot,

  // GIVE BACK
  input  logic give,
  input  logic [QUAD_SLOT_BITS-1:0] give_slot,

  output logic [BANKS-1:0] bank_free,
  output logic [BANKS-1:0][INDEX_BITS-1:0] bank_first    // the slot a write to that bank takes
);

  logic [BANKS-1:0][BANK_DEPTH-1:0] free_map;
  logic [BANKS-1:0][BANK_DEPTH-1:0] first_free;
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_grant;
  logic [BANK_BITS-1:0] bank_choice;
  // verilator lint_off UNUSEDSIGNAL
  logic bank_found;                               // a free slot exists whenever a quad is accepted
  // verilator lint_on UNUSEDSIGNAL

  // FIRST FREE SLOT PER BANK
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    slice_first_one #(
      .WIDTH(BANK_DEPTH)
    ) u_first (
      .request(free_map[b]),
      .found(bank_free[b]),
      .grant(first_free[b]),
      .index(bank_first[b])
    );
  end

  // BANK CHOICE
  assign bank_open = bank_free & ~bank_reading;

  slice_first_one #(
    .WIDTH(BANKS)
  ) u_bank_choice (
    .request(bank_open),
    .found(bank_found),
    .grant(bank_grant),
    .index(bank_choice)
  );

  assign take_slot = {bank_choice, bank_first[bank_choice]};

  // MAP UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < BANK_DEPTH; i++) begin
          if (take && bank_grant[b] && first_free[b][i])
            free_map[b][i] <= 1'b0;
          else if (give && give_slot == QUAD_SLOT_BITS'(b * BANK_DEPTH + i))
            free_map[b][i] <= 1'b1;
        end
      end
    end
  end

endmodule
