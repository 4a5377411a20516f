-- Slice pipeline, one rule firing per clk cycle.

-- SIZES
const
  WAVE_SLOTS: 3;
  TILES: 2;
  QUAD_SLOTS: 4;
  BANKS: 2;               -- slot q lives in bank q % BANKS
  MAX_QUADS: 2;           -- every wave exports this many quads
  STREAM_DEPTH: 2;
  BUFFER_DEPTH: 2;        -- descriptor write buffer

type
  wave_t: 0..WAVE_SLOTS-1;
  tile_t: 0..TILES-1;
  slot_t: 0..QUAD_SLOTS-1;
  bank_t: 0..BANKS-1;
  quads_t: 1..MAX_QUADS;
  count_t: 0..MAX_QUADS;
  index_t: 0..MAX_QUADS-1;

  quad_t: record
    wave: wave_t;
    index: index_t;
  end;

var
  -- per-wave state table
  wave: array [wave_t] of record
    valid: boolean;
    tile: tile_t;
    quads: quads_t;
    sent: count_t;        -- quads the crossbar has delivered
    drained: count_t;
    parked: count_t;
    head: slot_t;
    tail: slot_t;
    eligible: boolean;
    next: wave_t;         -- successor wave of the tile
    has_next: boolean;
  end;

  -- tile order tracker
  tile_entry: array [tile_t] of record
    valid: boolean;
    tail: wave_t;
  end;

  -- quad store and descriptors
  store: array [slot_t] of record
    valid: boolean;
    quad: quad_t;
  end;
  descriptor: array [slot_t] of slot_t;
  buffer: record
    count: 0..BUFFER_DEPTH;
    address: array [0..BUFFER_DEPTH-1] of slot_t;
    next: array [0..BUFFER_DEPTH-1] of slot_t;
  end;
  last_was_write: boolean;

  -- streaming queue
  stream: record
    count: 0..STREAM_DEPTH;
    slot: array [0..STREAM_DEPTH-1] of slot_t;
  end;

  -- pipeline registers
  input: record
    valid: boolean;
    quad: quad_t;
  end;
  in_ready: boolean;
  output: record
    valid: boolean;
    quad: quad_t;
    tile: tile_t;
  end;

  -- order check
  order: array [tile_t] of record
    count: 0..WAVE_SLOTS+1;
    entry: array [0..WAVE_SLOTS] of record
      wave: wave_t;
      quads: quads_t;
      delivered: count_t;
    end;
  end;

-- HELPERS
function streamed(w: wave_t): boolean;
begin
  for i: 0..STREAM_DEPTH-1 do
    if i < stream.count then
      if store[stream.slot[i]].quad.wave = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function buffered(a: slot_t): boolean;
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < buffer.count then
      if buffer.address[i] = a then
        return true;
      end;
    end;
  end;
  return false;
end;

function buffered_next(a: slot_t): slot_t;
var n: slot_t;
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < buffer.count then
      if buffer.address[i] = a then
        n := buffer.next[i];
      end;
    end;
  end;
  return n;
end;

procedure push_buffer(a: slot_t; n: slot_t);
begin
  assert buffer.count < BUFFER_DEPTH "descriptor write buffer overflow";
  buffer.address[buffer.count] := a;
  buffer.next[buffer.count] := n;
  buffer.count := buffer.count + 1;
end;

-- A link whose slot has drained while the link waited is never read, so it is dropped.
procedure pop_buffer();
begin
  if store[buffer.address[0]].valid then
    descriptor[buffer.address[0]] := buffer.next[0];
  else
    undefine descriptor[buffer.address[0]];
  end;
  for i: 0..BUFFER_DEPTH-1 do
    if i + 1 < buffer.count then
      buffer.address[i] := buffer.address[i+1];
      buffer.next[i] := buffer.next[i+1];
    end;
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.address[buffer.count];
  undefine buffer.next[buffer.count];
end;

function reserved(): 0..WAVE_SLOTS*MAX_QUADS;
var total: 0..WAVE_SLOTS*MAX_QUADS;
begin
  total := 0;
  for w: wave_t do
    if wave[w].valid then
      total := total + wave[w].quads - wave[w].drained;
    end;
  end;
  return total;
end;

procedure clear_wave(w: wave_t);
begin
  undefine wave[w];
  wave[w].valid := false;
end;

-- START
startstate
begin
  for w: wave_t do
    clear_wave(w);
  end;
  for t: tile_t do
    tile_entry[t].valid := false;
    undefine tile_entry[t].tail;
    order[t].count := 0;
    undefine order[t].entry;
  end;
  for q: slot_t do
    store[q].valid := false;
    undefine store[q].quad;
    undefine descriptor[q];
  end;
  buffer.count := 0;
  undefine buffer.address;
  undefine buffer.next;
  last_was_write := false;
  stream.count := 0;
  undefine stream.slot;
  input.valid := false;
  undefine input.quad;
  in_ready := true;
  output.valid := false;
  undefine output.quad;
  undefine output.tile;
end;

-- CLOCK CYCLE
-- Inputs: a notice for the lowest free wave slot (notice), a quad from the crossbar (quad_wave), rb_ready
-- (ready), and whether the drain serves the streaming queue or a parked list (parked_turn). The parked list
-- is the lowest eligible one, so the arbiter's age or round-robin order is not covered.
ruleset notice: boolean; note_tile: tile_t;
        quad_wave: 0..WAVE_SLOTS; ready: boolean; parked_turn: boolean do
  rule "cycle"
    (!notice | (exists w: wave_t do !wave[w].valid end & reserved() + MAX_QUADS <= QUAD_SLOTS))
    & (quad_wave = WAVE_SLOTS | (in_ready & wave[quad_wave].valid & wave[quad_wave].sent < wave[quad_wave].quads))
  ==>
  var note: 0..WAVE_SLOTS;
      pick: 0..WAVE_SLOTS;
      read_valid: boolean;
      read_slot: slot_t;
      read_wave: wave_t;
      from_stream: boolean;
      desc_read: boolean;
      retiring: boolean;
      retired: wave_t;
      advanced: boolean;
      advance: wave_t;
      new_quad: quad_t;
      free_found: boolean;
      free_slot: slot_t;
      goes_stream: boolean;
      next_head: slot_t;
      last_of_list: boolean;
      out_free: boolean;
  begin
    note := WAVE_SLOTS;
    if notice then
      for w: wave_t do
        if !wave[w].valid & note = WAVE_SLOTS then
          note := w;
        end;
      end;
    end;
    pick := WAVE_SLOTS;
    if parked_turn then
      for w: wave_t do
        if pick = WAVE_SLOTS & wave[w].valid & wave[w].eligible & wave[w].parked > 0 & !streamed(w) then
          pick := w;
        end;
      end;
    end;

    -- RENDER BACKEND TRANSFER
    out_free := !output.valid | ready;
    if output.valid & ready then
      alias o: order[output.tile] do
        assert o.count > 0 "quad left for a tile with no wave outstanding";
        assert o.entry[0].wave = output.quad.wave "wave left ahead of an earlier wave of its tile";
        assert o.entry[0].delivered = output.quad.index "quad left out of its wave's order";
        o.entry[0].delivered := o.entry[0].delivered + 1;
        if o.entry[0].delivered = o.entry[0].quads then
          for i: 0..WAVE_SLOTS do
            if i + 1 < o.count then
              o.entry[i] := o.entry[i+1];
            end;
          end;
          o.count := o.count - 1;
          undefine o.entry[o.count];
        end;
      end;
      output.valid := false;
      undefine output.quad;
      undefine output.tile;
    end;

    -- DRAIN CHOICE
    -- pick = WAVE_SLOTS takes the streaming queue head; any other value names a parked list.
    read_valid := false;
    from_stream := false;
    desc_read := false;
    if out_free then
      if pick = WAVE_SLOTS then
        if stream.count > 0 then
          read_valid := true;
          from_stream := true;
          read_slot := stream.slot[0];
          read_wave := store[read_slot].quad.wave;
        end;
      else
        read_slot := wave[pick].head;
        last_of_list := wave[pick].parked = 1;
        if last_of_list | buffered(read_slot) then
          read_valid := true;
        elsif buffer.count = 0 | last_was_write then
          read_valid := true;
          desc_read := true;
        end;
        read_wave := pick;
      end;
    end;

    -- SLOT ALLOCATION
    -- When every free slot sits in the bank the drain reads, the drain gives way for the cycle.
    free_found := false;
    if input.valid then
      for q: slot_t do
        if !store[q].valid & !free_found & (!read_valid | q % BANKS != read_slot % BANKS) then
          free_slot := q;
          free_found := true;
        end;
      end;
      if !free_found & read_valid then
        read_valid := false;
        desc_read := false;
        for q: slot_t do
          if !store[q].valid & !free_found then
            free_slot := q;
            free_found := true;
          end;
        end;
      end;
      assert free_found "no free quad slot for an accepted quad";
    end;

    -- BANK READ AND RETIRE
    retiring := false;
    advanced := false;
    if read_valid then
      assert !input.valid | free_slot % BANKS != read_slot % BANKS "bank read and write collide";
      output.valid := true;
      output.quad := store[read_slot].quad;
      output.tile := wave[read_wave].tile;
      store[read_slot].valid := false;
      undefine store[read_slot].quad;

      if from_stream then
        for i: 0..STREAM_DEPTH-1 do
          if i + 1 < stream.count then
            stream.slot[i] := stream.slot[i+1];
          end;
        end;
        stream.count := stream.count - 1;
        undefine stream.slot[stream.count];
      else
        alias w: wave[read_wave] do
          if w.parked > 1 then
            if buffered(read_slot) then
              next_head := buffered_next(read_slot);
            else
              next_head := descriptor[read_slot];
            end;
            w.head := next_head;
          else
            undefine w.head;
            undefine w.tail;
          end;
          w.parked := w.parked - 1;
        end;
      end;
      undefine descriptor[read_slot];

      alias w: wave[read_wave] do
        w.drained := w.drained + 1;
        if w.drained = w.quads then
          retiring := true;
          retired := read_wave;
          if w.has_next then
            advanced := true;
            advance := w.next;
            wave[w.next].eligible := true;
          else
            tile_entry[w.tile].valid := false;
            undefine tile_entry[w.tile].tail;
          end;
        end;
      end;
    end;

    -- DESCRIPTOR PORT
    if desc_read then
      last_was_write := false;
    elsif buffer.count > 0 then
      pop_buffer();
      last_was_write := true;
    end;

    -- STREAM DECISION AND PARK
    if input.valid then
      new_quad := input.quad;
      alias w: wave[new_quad.wave] do
        goes_stream := w.eligible & w.parked = 0 & stream.count < STREAM_DEPTH;
        store[free_slot].valid := true;
        store[free_slot].quad := new_quad;
        if goes_stream then
          stream.slot[stream.count] := free_slot;
          stream.count := stream.count + 1;
        else
          if w.parked = 0 then
            w.head := free_slot;
          else
            push_buffer(w.tail, free_slot);
          end;
          w.tail := free_slot;
          w.parked := w.parked + 1;
        end;
      end;
      input.valid := false;
      undefine input.quad;
    end;

    if retiring then
      clear_wave(retired);
    end;

    -- NOTICE LOAD
    -- A notice for a tile whose last wave retires in this cycle finds the entry free and starts it again.
    if note != WAVE_SLOTS then
      alias w: wave[note] do
        w.valid := true;
        w.tile := note_tile;
        w.quads := MAX_QUADS;
        w.sent := 0;
        w.drained := 0;
        w.parked := 0;
        w.has_next := false;
        if tile_entry[note_tile].valid then
          w.eligible := false;
          wave[tile_entry[note_tile].tail].has_next := true;
          wave[tile_entry[note_tile].tail].next := note;
        else
          w.eligible := true;
          tile_entry[note_tile].valid := true;
        end;
        tile_entry[note_tile].tail := note;
      end;
      alias o: order[note_tile] do
        o.entry[o.count].wave := note;
        o.entry[o.count].quads := MAX_QUADS;
        o.entry[o.count].delivered := 0;
        o.count := o.count + 1;
      end;
    end;

    -- CROSSBAR INPUT
    if quad_wave != WAVE_SLOTS then
      input.valid := true;
      input.quad.wave := quad_wave;
      input.quad.index := wave[quad_wave].sent;
      wave[quad_wave].sent := wave[quad_wave].sent + 1;
    end;

    -- in_ready is a register, so it looks one quad ahead: the quad now entering may park.
    in_ready := buffer.count + (input.valid ? 1 : 0) < BUFFER_DEPTH;
  end;
end;

-- PROPERTIES
invariant "quad slots owned once"
  forall q: slot_t do
    store[q].valid -> wave[store[q].quad.wave].valid
  end;

invariant "eligible only at the head of its tile"
  forall w: wave_t do
    (wave[w].valid & wave[w].eligible) ->
      forall v: wave_t do !(wave[v].valid & wave[v].has_next & wave[v].next = w) end
  end;
