// Round-robin choice of the next parked list to walk, with an age bound against the streaming queue.
module slice_park_pick
  import export_pkg::*;
#(
  parameter int WAVES = WAVES_PER_SLICE,
  parameter int AGE_LIMIT = 2
) (
  input  logic clk,
  input  logic reset,

  // CANDIDATES
  input  logic [WAVES-1:0] request,
  input  logic [WAVES-1:0][QUAD_SLOT_BITS-1:0] head,
  input  logic [WAVES-1:0][MASK_BITS-1:0] head_mask,
  input  logic [WAVES-1:0] one_parked,
  input  logic [WAVES-1:0] one_left,
  input  logic walk,                              // the present choice is walked in this cycle

  // CHOICE FOR THE NEXT CYCLE
  output logic choice_valid,
  output logic [WAVE_SLOT_BITS-1:0] choice_slot,
  output logic [QUAD_SLOT_BITS-1:0] choice_head,
  output logic [MASK_BITS-1:0] choice_mask,
  output logic choice_one,
  output logic choice_last,
  output logic age_force,
  output logic waiting
);

  localparam int INDEX_BITS = $clog2(WAVES);
  localparam int AGE_BITS = $clog2(AGE_LIMIT + 1);

  logic [WAVES-1:0] open;
  logic [WAVES-1:0] upper;
  logic [WAVES-1:0] upper_grant;
  logic [WAVES-1:0] any_grant;
  logic [WAVES-1:0] grant;
  logic [WAVES-1:0] choice_grant;                 // one-hot copy of choice_slot
  logic held_request;
  logic held;
  logic [WAVE_SLOT_BITS-1:0] next_slot;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] any_index;
  logic upper_found;
  logic any_found;
  logic [WAVE_SLOT_BITS-1:0] pointer;
  logic [AGE_BITS-1:0] age;
  logic [QUAD_SLOT_BITS-1:0] grant_head;
  logic [MASK_BITS-1:0] grant_mask;

  // A walked choice sits out one round, so that the walk never meets the head it is moving.
  always_comb begin
    for (int w = 0; w < WAVES; w++) begin
      open[w] = request[w] && !(choice_valid && choice_slot == WAVE_SLOT_BITS'(w));
      upper[w] = open[w] && WAVE_SLOT_BITS'(w) >= pointer;
    end
  end

  slice_first_one #(
    .WIDTH(WAVES)
  ) u_upper (
    .request(upper),
    .found(upper_found),
    .grant(upper_grant),
    .index(upper_index)
  );

  slice_first_one #(
    .WIDTH(WAVES)
  ) u_any (
    .request(open),
    .found(any_found),
    .grant(any_grant),
    .index(any_index)
  );

  // A choice that was not walked stays until it is, so that the descriptor port's turns cannot keep
  // moving the round robin past one list.
  assign held_request = |(choice_grant & request);
  assign held = held_request && !walk;
  assign grant = held ? choice_grant : upper_found ? upper_grant : any_grant;
  assign next_slot = held ? choice_slot : WAVE_SLOT_BITS'(upper_found ? upper_index : any_index);
  assign waiting = held || any_found;

  // CHOSEN LIST
  always_comb begin
    grant_head = '0;
    grant_mask = '0;
    for (int w = 0; w < WAVES; w++) begin
      grant_head = grant_head | (grant[w] ? head[w] : '0);
      grant_mask = grant_mask | (grant[w] ? head_mask[w] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid <= 1'b0;
      choice_slot <= '0;
      choice_grant <= '0;
      choice_head <= '0;
      choice_mask <= '0;
      choice_one <= 1'b0;
      choice_last <= 1'b0;
      pointer <= '0;
    end else begin
      choice_valid <= waiting;
      choice_slot <= next_slot;
      choice_grant <= grant;
      choice_head <= grant_head;
      choice_mask <= grant_mask;
      choice_one <= |(grant & one_parked);
      choice_last <= |(grant & one_left);
      if (walk)
        pointer <= (choice_slot == WAVE_SLOT_BITS'(WAVES - 1)) ? '0 : choice_slot + 1'b1;
    end
  end

  // AGE BOUND
  // The age is the present choice's own wait. A list walked at most every other cycle then gets one drain
  // slot in AGE_LIMIT + 2 against a busy streaming queue.
  always_ff @(posedge clk) begin
    if (reset)
      age <= '0;
    else if (!held)
      age <= '0;
    else if (age != AGE_BITS'(AGE_LIMIT))
      age <= age + 1'b1;
  end

  assign age_force = age == AGE_BITS'(AGE_LIMIT);

endmodule
