// Export slice: parks each wave's quads until its tile's order allows, then drains them to one render backend channel.
// verilator lint_off VARHIDDEN
module export_slice
  import export_pkg::*;
#(
  parameter int WAVES_PER_SLICE = export_pkg::WAVES_PER_SLICE
) (
// verilator lint_on VARHIDDEN
  input  logic clk,
  input  logic rst_n,

  // QUAD INPUT
  input  logic in_valid,
  output logic in_ready,
  input  logic [COLOR_BITS-1:0] in_color,
  input  logic [MASK_BITS-1:0] in_mask,
  input  logic [WAVE_SLOT_BITS-1:0] in_slot,
  input  logic in_drop,

  // LAUNCH NOTICE
  input  logic note_valid,
  output logic note_ready,
  input  logic [WAVE_BITS-1:0] note_wave,
  input  logic [WAVE_SLOT_BITS-1:0] note_slot,
  input  logic [TILE_BITS-1:0] note_tile,
  input  logic [SEQ_BITS-1:0] note_seq,
  input  logic [QUADS_BITS-1:0] note_quads,
  output logic note_room,

  // DRAIN
  output logic rb_valid,
  input  logic rb_ready,
  output logic [COLOR_BITS-1:0] rb_color,
  output logic [MASK_BITS-1:0] rb_mask,
  output logic [WAVE_BITS-1:0] rb_wave,
  output logic [TILE_BITS-1:0] rb_tile,

  // RETIRE AND ERRORS
  output logic retire_valid,
  output logic [WAVE_BITS-1:0] retire_wave,
  output logic [WAVE_SLOT_BITS-1:0] retire_slot,
  output logic retire_free,
  output logic error_surplus,
  output logic error_seq,

  // MEMORY TEST
  input  logic mbist_en,
  input  logic mbist_clear,
  input  logic mbist_we,
  input  logic mbist_re,
  input  logic [MBIST_ADDR_BITS-1:0] mbist_addr,
  input  logic mbist_pol,
  output logic [SLICE_MACROS-1:0] mbist_fail,

  // SCAN
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int WAVES = WAVES_PER_SLICE;
  localparam int WAVE_INDEX_BITS = $clog2(WAVES);
  localparam int ENTRY_BITS = $clog2(TILES_PER_SLICE);
  localparam int BANKS = 4;
  localparam int BANK_INDEX_BITS = QUAD_SLOT_BITS - 2;
  localparam int OUTPUT_ENTRIES = 3;

  // RESET
  // rst_n is sampled once at the pin and the sample resets every other flop, so the tree has a whole cycle.
  // A second sample qualifies the pin valids, which keeps the reset tree off the stream decision.
  logic reset_pin_n;
  logic reset;
  logic pins_live;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    pins_live <= rst_n;
  end

  assign reset = !reset_pin_n;

  // PIN REGISTERS
  // No reset here, so that each input pin reaches its flop through the port buffer alone. The valids are
  // qualified with the registered reset below instead.
  logic quad_pin_valid;
  logic [COLOR_BITS-1:0] quad_color;
  logic [MASK_BITS-1:0] quad_mask;
  logic [WAVE_SLOT_BITS-1:0] quad_slot;
  logic quad_drop;
  logic notice_pin_valid;
  logic [WAVE_BITS-1:0] notice_wave;
  logic [WAVE_SLOT_BITS-1:0] notice_slot;
  logic [TILE_BITS-1:0] notice_tile;
  logic [SEQ_BITS-1:0] notice_seq;
  logic [QUADS_BITS-1:0] notice_quads;
  logic test_pin_en;
  logic test_pin_clear;
  logic test_pin_we;
  logic test_pin_re;
  logic [MBIST_ADDR_BITS-1:0] test_addr;
  logic test_pol;

  always_ff @(posedge clk) begin
    quad_pin_valid <= in_valid;
    quad_color <= in_color;
    quad_mask <= in_mask;
    quad_slot <= in_slot;
    quad_drop <= in_drop;
    notice_pin_valid <= note_valid;
    notice_wave <= note_wave;
    notice_slot <= note_slot;
    notice_tile <= note_tile;
    notice_seq <= note_seq;
    notice_quads <= note_quads;
    test_pin_en <= mbist_en;
    test_pin_clear <= mbist_clear;
    test_pin_we <= mbist_we;
    test_pin_re <= mbist_re;
    test_addr <= mbist_addr;
    test_pol <= mbist_pol;
  end

  // READY SAMPLES
  logic quad_open;
  logic notice_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_open <= 1'b0;
      notice_open <= 1'b0;
    end else begin
      quad_open <= in_ready;
      notice_open <= note_ready;
    end
  end

  // QUALIFIED VALIDS
  // A pin sample is a transfer only if ready was high in the cycle it was sampled and the slice is out of reset.
  logic quad_valid;
  logic notice_valid;
  logic test_en;
  logic test_clear;
  logic test_we;
  logic test_re;

  assign quad_valid = quad_pin_valid && quad_open && pins_live;
  assign notice_valid = notice_pin_valid && notice_open && pins_live;
  assign test_en = test_pin_en && pins_live;
  assign test_clear = test_pin_clear && pins_live;
  assign test_we = test_pin_we && pins_live;
  assign test_re = test_pin_re && pins_live;

  // WAVE STATE
  logic [WAVES-1:0] wave_valid;
  logic [WAVES-1:0] wave_eligible;
  logic [WAVES-1:0][WAVE_BITS-1:0] wave_tag;
  logic [WAVES-1:0][ENTRY_BITS-1:0] wave_entry;
  logic [WAVES-1:0][QUADS_BITS-1:0] arrive_left;
  logic [WAVES-1:0][QUADS_BITS-1:0] drain_left;
  logic [WAVES-1:0][WAVE_SLOT_BITS-1:0] wave_next;
  logic [WAVES-1:0] wave_has_next;
  logic [WAVES-1:0][QUADS_BITS-1:0] parked;
  logic [WAVES-1:0][QUAD_SLOT_BITS-1:0] list_head;
  logic [WAVES-1:0][MASK_BITS-1:0] list_head_mask;
  logic [WAVES-1:0][QUAD_SLOT_BITS-1:0] list_tail;

  // TILE ORDER
  logic [ENTRY_BITS-1:0] notice_entry;
  logic notice_eligible;
  logic link_valid;
  logic [WAVE_SLOT_BITS-1:0] link_tail;
  logic advance;
  logic [WAVE_SLOT_BITS-1:0] advance_slot;
  logic advance_has_next;
  logic [WAVE_SLOT_BITS-1:0] advance_next;
  logic [ENTRY_BITS-1:0] advance_entry;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [TILE_BITS-1:0] read_tile;

  slice_tile_order u_tile_order (
    .clk(clk),
    .reset(reset),
    .note_valid(notice_valid),
    .note_slot(notice_slot),
    .note_tile(notice_tile),
    .note_seq(notice_seq),
    .note_entry(notice_entry),
    .note_eligible(notice_eligible),
    .link_valid(link_valid),
    .link_tail(link_tail),
    .advance(advance),
    .advance_slot(advance_slot),
    .advance_has_next(advance_has_next),
    .advance_entry(advance_entry),
    .read_entry(read_entry),
    .read_tile(read_tile),
    .note_room(note_room),
    .error_seq(error_seq)
  );

  // DRAIN SOURCES
  logic stream_valid;
  logic [QUAD_SLOT_BITS-1:0] stream_quad;
  logic [MASK_BITS-1:0] stream_mask;
  logic [WAVE_SLOT_BITS-1:0] stream_slot;
  logic stream_last;
  logic stream_full;
  logic [WAVES-1:0] stream_holds;
  logic pick_valid;
  logic [WAVE_SLOT_BITS-1:0] pick_slot;
  logic age_force;
  logic park_waiting;
  logic write_turn;
  logic write_turn_next;
  logic [1:0] desc_fill_next;
  logic [1:0] output_held;
  logic read_valid;
  logic [BANKS-1:0] bank_free;
  logic [BANKS-1:0][BANK_INDEX_BITS-1:0] bank_first;
  logic head_load;
  logic [WAVE_SLOT_BITS-1:0] head_slot;
  logic [QUAD_SLOT_BITS-1:0] head_quad;
  logic [MASK_BITS-1:0] head_quad_mask;

  // DECISION SIGNALS
  logic current_valid;
  logic current_eligible;
  logic [QUAD_SLOT_BITS-1:0] current_tail;
  logic eligible_now;
  logic live;
  logic accept;
  logic surplus;
  logic pop_same;
  logic stream;
  logic park;
  logic park_new;
  logic park_append;
  logic [QUAD_SLOT_BITS-1:0] take_slot;

  // DRAIN ISSUE SIGNALS
  logic [QUAD_SLOT_BITS-1:0] pick_head;
  logic [MASK_BITS-1:0] pick_mask;
  logic pick_one;
  logic pick_last;
  logic credit;
  logic stream_blocked;
  logic pick_blocked;
  logic stream_ok;
  logic pick_ok;
  logic issue_park;
  logic issue_stream;
  logic issue;
  logic [QUAD_SLOT_BITS-1:0] drain_quad;
  logic [WAVE_SLOT_BITS-1:0] drain_slot;
  logic [MASK_BITS-1:0] drain_mask;
  logic drain_last;
  logic [BANKS-1:0] bank_reading;
  logic [WAVES-1:0] park_request;

  // WAVE STATE INDEXES
  logic [WAVE_INDEX_BITS-1:0] quad_index;
  logic [WAVE_INDEX_BITS-1:0] pick_index;
  logic [WAVE_INDEX_BITS-1:0] drain_index;

  assign quad_index = quad_slot[WAVE_INDEX_BITS-1:0];
  assign pick_index = pick_slot[WAVE_INDEX_BITS-1:0];
  assign drain_index = drain_slot[WAVE_INDEX_BITS-1:0];

  // PER-WAVE FLAGS
  // Compared per wave ahead of the slot muxes, so that only one bit comes through each mux.
  logic [WAVES-1:0] wave_open;
  logic [WAVES-1:0] last_arrival;
  logic [WAVES-1:0] none_parked;
  logic [WAVES-1:0] one_parked;
  logic [WAVES-1:0] one_left;
  logic [WAVES-1:0][QUAD_SLOT_BITS-1:0] head_now;
  logic [WAVES-1:0][MASK_BITS-1:0] head_mask_now;

  always_comb begin
    for (int w = 0; w < WAVES; w++) begin
      wave_open[w] = wave_valid[w] && arrive_left[w] != '0;
      last_arrival[w] = arrive_left[w] == QUADS_BITS'(1);
      none_parked[w] = parked[w] == '0;
      one_parked[w] = parked[w] == QUADS_BITS'(1);
      one_left[w] = drain_left[w] == QUADS_BITS'(1);
      head_now[w] = (head_load && head_slot == WAVE_SLOT_BITS'(w)) ? head_quad : list_head[w];
      head_mask_now[w] = (head_load && head_slot == WAVE_SLOT_BITS'(w)) ? head_quad_mask : list_head_mask[w];
    end
  end

  // DRAIN ISSUE
  // Only registered state decides the issue, so rb_ready never reaches the bank read.
  logic pick_one_taken;
  logic park_previous;
  logic [WAVE_SLOT_BITS-1:0] park_previous_slot;
  logic [WAVE_INDEX_BITS-1:0] stream_index;

  assign stream_index = stream_slot[WAVE_INDEX_BITS-1:0];

  // A quad parked behind the chosen list in the last cycle makes it longer than one.
  assign pick_one = pick_one_taken && !(park_previous && park_previous_slot == pick_slot);

  assign credit = {1'b0, output_held} + {1'b0, read_valid} < 3'(OUTPUT_ENTRIES);

  // The drain leaves a bank alone when the quad in hand could find a free slot nowhere else.
  assign stream_blocked = quad_valid && (bank_free & ~(BANKS'(1) << stream_quad[QUAD_SLOT_BITS-1-:2])) == '0;
  assign pick_blocked = quad_valid && (bank_free & ~(BANKS'(1) << pick_head[QUAD_SLOT_BITS-1-:2])) == '0;

  assign stream_ok = stream_valid && !stream_blocked;
  assign pick_ok = pick_valid && (pick_one || !write_turn) && !pick_blocked;
  assign issue_park = credit && pick_ok && (age_force || !stream_ok);
  assign issue_stream = credit && stream_ok && !issue_park;
  assign issue = issue_park || issue_stream;

  assign drain_quad = issue_park ? pick_head : stream_quad;
  assign drain_slot = issue_park ? pick_slot : stream_slot;
  assign drain_mask = issue_park ? pick_mask : stream_mask;
  assign drain_last = issue_park ? pick_last : stream_last;
  assign bank_reading = issue ? BANKS'(1) << drain_quad[QUAD_SLOT_BITS-1-:2] : '0;

  // TILE ADVANCE
  // The wave whose last quad is read now retires, and the stream decision below sees its successor as eligible.
  // Both drain sources are looked up and compared in parallel with the issue choice.
  logic stream_wakes;
  logic pick_wakes;

  assign advance = issue && drain_last;
  assign advance_slot = drain_slot;
  assign advance_next = issue_park ? wave_next[pick_index] : wave_next[stream_index];
  assign advance_has_next = issue_park ? wave_has_next[pick_index] : wave_has_next[stream_index];
  assign advance_entry = issue_park ? wave_entry[pick_index] : wave_entry[stream_index];

  assign stream_wakes = stream_last && wave_has_next[stream_index] && wave_next[stream_index] == quad_slot;
  assign pick_wakes = pick_last && wave_has_next[pick_index] && wave_next[pick_index] == quad_slot;

  // STREAM DECISION
  assign current_valid = wave_open[quad_index];
  assign current_eligible = wave_eligible[quad_index];
  assign current_tail = list_tail[quad_index];

  assign eligible_now = current_eligible || (issue_stream && stream_wakes) || (issue_park && pick_wakes);
  assign live = quad_valid && !quad_drop;
  assign accept = live && current_valid;
  assign surplus = live && !current_valid;

  // A parked list of one that drains in this cycle is empty for the quad behind it.
  assign pop_same = issue_park && pick_one && pick_slot == quad_slot;

  assign stream = accept && eligible_now && none_parked[quad_index] && !stream_full;
  assign park = accept && !stream;
  assign park_new = park && (none_parked[quad_index] || pop_same);
  assign park_append = park && !park_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      park_previous <= 1'b0;
      park_previous_slot <= '0;
    end else begin
      park_previous <= park;
      park_previous_slot <= quad_slot;
    end
  end

  // SLOT ALLOCATION
  slice_quad_alloc u_alloc (
    .clk(clk),
    .reset(reset),
    .take(accept),
    .bank_reading(bank_reading),
    .take_slot(take_slot),
    .give(issue),
    .give_slot(drain_quad),
    .bank_free(bank_free),
    .bank_first(bank_first)
  );

  // STREAMING QUEUE
  slice_stream_queue #(
    .WAVES(WAVES)
  ) u_stream_queue (
    .clk(clk),
    .reset(reset),
    .push(stream),
    .push_quad(take_slot),
    .push_mask(quad_mask),
    .push_slot(quad_slot),
    .push_last(last_arrival[quad_index]),
    .pop(issue_stream),
    .head_valid(stream_valid),
    .head_quad(stream_quad),
    .head_mask(stream_mask),
    .head_slot(stream_slot),
    .head_last(stream_last),
    .full(stream_full),
    .holds(stream_holds)
  );

  // PARKED LIST CHOICE
  // A wave's parked list competes only while the streaming queue holds none of its quads.
  assign park_request = wave_valid & wave_eligible & ~stream_holds & ~none_parked;

  slice_park_pick #(
    .WAVES(WAVES)
  ) u_park_pick (
    .clk(clk),
    .reset(reset),
    .request(park_request),
    .head(head_now),
    .head_mask(head_mask_now),
    .one_parked(one_parked),
    .one_left(one_left),
    .walk(issue_park),
    .choice_valid(pick_valid),
    .choice_slot(pick_slot),
    .choice_head(pick_head),
    .choice_mask(pick_mask),
    .choice_one(pick_one_taken),
    .choice_last(pick_last),
    .age_force(age_force),
    .waiting(park_waiting)
  );

  // DESCRIPTOR MEMORY PORT
  logic desc_ce;
  logic desc_we;
  logic [7:0] desc_address;
  logic [31:0] desc_wdata;
  logic [31:0] desc_rdata;

  slice_desc_buffer u_desc_buffer (
    .clk(clk),
    .reset(reset),
    .push(park_append),
    .push_address(current_tail),
    .push_next(take_slot),
    .push_mask(quad_mask),
    .read(issue_park && !pick_one),
    .read_address(pick_head),
    .read_slot(pick_slot),
    .read_waiting(park_waiting),
    .write_turn(write_turn),
    .write_turn_next(write_turn_next),
    .fill_next(desc_fill_next),
    .link_valid(head_load),
    .link_slot(head_slot),
    .link_next(head_quad),
    .link_mask(head_quad_mask),
    .mem_ce(desc_ce),
    .mem_we(desc_we),
    .mem_address(desc_address),
    .mem_wdata(desc_wdata),
    .mem_rdata(desc_rdata)
  );

  slice_wave_state #(
    .WAVES(WAVES)
  ) u_wave_state (
    .clk(clk),
    .reset(reset),
    .note_load(notice_valid),
    .note_slot(notice_slot),
    .note_wave(notice_wave),
    .note_entry(notice_entry),
    .note_quads(notice_quads),
    .note_eligible(notice_eligible),
    .link_valid(link_valid),
    .link_tail(link_tail),
    .arrive(accept),
    .arrive_slot(quad_slot),
    .park_new(park_new),
    .park_append(park_append),
    .park_quad(take_slot),
    .park_mask(quad_mask),
    .drain(issue),
    .drain_slot(drain_slot),
    .drain_parked(issue_park),
    .head_load(head_load),
    .head_slot(head_slot),
    .head_quad(head_quad),
    .head_quad_mask(head_quad_mask),
    .advance(advance),
    .advance_slot(advance_slot),
    .advance_has_next(advance_has_next),
    .advance_next(advance_next),
    .valid(wave_valid),
    .eligible(wave_eligible),
    .wave(wave_tag),
    .entry(wave_entry),
    .arrive_left(arrive_left),
    .drain_left(drain_left),
    .next(wave_next),
    .has_next(wave_has_next),
    .parked(parked),
    .head(list_head),
    .head_mask(list_head_mask),
    .tail(list_tail)
  );

  // INPUT READY
  // Room for one more quad two cycles on, even if every quad in between parks behind a list and no link is written.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
      note_ready <= 1'b0;
    end else begin
      in_ready <= !test_en && ({1'b0, desc_fill_next} + {1'b0, in_ready} <= 3'd1 + {2'b0, write_turn_next});
      note_ready <= !test_en;
    end
  end

  // QUAD BANKS
  // A bank that the drain does not read is addressed at its own first free slot, which the write takes if it goes there.
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][COLOR_BITS-1:0] bank_rdata;
  logic [BANKS-1:0] bank_fail;
  logic desc_fail;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_write[b] = accept && take_slot[QUAD_SLOT_BITS-1-:2] == 2'(b);
  end

  sram_64x256_wrap u_bank0 (
    .clk(clk),
    .reset(reset),
    .ce(bank_write[0] || bank_reading[0]),
    .we(bank_write[0]),
    .addr(bank_reading[0] ? drain_quad[BANK_INDEX_BITS-1:0] : bank_first[0]),
    .wdata(quad_color),
    .rdata(bank_rdata[0]),
    .mbist_en(test_en),
    .mbist_clear(test_clear),
    .mbist_we(test_we),
    .mbist_re(test_re),
    .mbist_addr(test_addr),
    .mbist_pol(test_pol),
    .mbist_fail(bank_fail[0])
  );

  sram_64x256_wrap u_bank1 (
    .clk(clk),
    .reset(reset),
    .ce(bank_write[1] || bank_reading[1]),
    .we(bank_write[1]),
    .addr(bank_reading[1] ? drain_quad[BANK_INDEX_BITS-1:0] : bank_first[1]),
    .wdata(quad_color),
    .rdata(bank_rdata[1]),
    .mbist_en(test_en),
    .mbist_clear(test_clear),
    .mbist_we(test_we),
    .mbist_re(test_re),
    .mbist_addr(test_addr),
    .mbist_pol(test_pol),
    .mbist_fail(bank_fail[1])
  );

  sram_64x256_wrap u_bank2 (
    .clk(clk),
    .reset(reset),
    .ce(bank_write[2] || bank_reading[2]),
    .we(bank_write[2]),
    .addr(bank_reading[2] ? drain_quad[BANK_INDEX_BITS-1:0] : bank_first[2]),
    .wdata(quad_color),
    .rdata(bank_rdata[2]),
    .mbist_en(test_en),
    .mbist_clear(test_clear),
    .mbist_we(test_we),
    .mbist_re(test_re),
    .mbist_addr(test_addr),
    .mbist_pol(test_pol),
    .mbist_fail(bank_fail[2])
  );

  sram_64x256_wrap u_bank3 (
    .clk(clk),
    .reset(reset),
    .ce(bank_write[3] || bank_reading[3]),
    .we(bank_write[3]),
    .addr(bank_reading[3] ? drain_quad[BANK_INDEX_BITS-1:0] : bank_first[3]),
    .wdata(quad_color),
    .rdata(bank_rdata[3]),
    .mbist_en(test_en),
    .mbist_clear(test_clear),
    .mbist_we(test_we),
    .mbist_re(test_re),
    .mbist_addr(test_addr),
    .mbist_pol(test_pol),
    .mbist_fail(bank_fail[3])
  );

  // DESCRIPTOR MEMORY
  sram_256x32_wrap u_desc (
    .clk(clk),
    .reset(reset),
    .ce(desc_ce),
    .we(desc_we),
    .addr(desc_address),
    .wdata(desc_wdata),
    .rdata(desc_rdata),
    .mbist_en(test_en),
    .mbist_clear(test_clear),
    .mbist_we(test_we),
    .mbist_re(test_re),
    .mbist_addr(test_addr),
    .mbist_pol(test_pol),
    .mbist_fail(desc_fail)
  );

  // READ STAGE
  // The bank answers in the next cycle; mask, tag and tile entry travel beside the read.
  logic [1:0] read_bank;
  logic [MASK_BITS-1:0] read_mask;
  logic [WAVE_BITS-1:0] read_wave;
  logic [WAVE_SLOT_BITS-1:0] read_slot;
  logic read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_bank <= '0;
      read_mask <= '0;
      read_wave <= '0;
      read_entry <= '0;
      read_slot <= '0;
      read_last <= 1'b0;
      retire_free <= 1'b0;
      error_surplus <= 1'b0;
    end else begin
      read_valid <= issue;
      read_bank <= drain_quad[QUAD_SLOT_BITS-1-:2];
      read_mask <= drain_mask;
      read_wave <= wave_tag[drain_index];
      read_entry <= wave_entry[drain_index];
      read_slot <= drain_slot;
      read_last <= drain_last;
      retire_free <= issue;
      error_surplus <= surplus;
    end
  end

  // DRAIN OUTPUT
  slice_drain_output u_drain_output (
    .clk(clk),
    .reset(reset),
    .fill(read_valid),
    .fill_color(bank_rdata[read_bank]),
    .fill_mask(read_mask),
    .fill_wave(read_wave),
    .fill_tile(read_tile),
    .fill_slot(read_slot),
    .fill_last(read_last),
    .held(output_held),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_color(rb_color),
    .rb_mask(rb_mask),
    .rb_wave(rb_wave),
    .rb_tile(rb_tile),
    .retire_valid(retire_valid),
    .retire_wave(retire_wave),
    .retire_slot(retire_slot)
  );

  // MEMORY TEST RESULT
  always_ff @(posedge clk) begin
    if (reset)
      mbist_fail <= '0;
    else
      mbist_fail <= {desc_fail, bank_fail};
  end

  // SCAN
  // Chains are stitched after synthesis; until then scan_out holds 0.
  assign scan_out = '0;

endmodule
