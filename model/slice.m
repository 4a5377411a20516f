-- Slice pipeline, one rule firing per clk cycle.

-- SIZES
const
  WAVE_SLOTS: 2;
  TILES: 2;
  QUAD_SLOTS: 6;
  BANKS: 2;               -- slot q lives in bank q % BANKS
  MAX_QUADS: 3;           -- every wave exports this many quads
  STREAM_DEPTH: 2;
  BUFFER_DEPTH: 2;        -- descriptor write buffer

type
  wave_t: 0..WAVE_SLOTS-1;
  tile_t: 0..TILES-1;
  slot_t: 0..QUAD_SLOTS-1;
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

  -- registered choice of the park pick
  choice: record
    valid: boolean;
    wave: wave_t;
    head: slot_t;
    last: boolean;        -- head is the list's only parked quad
    known: boolean;       -- the link on the descriptor port is the head's
    alone: boolean;
  end;

  link: slot_t;           -- descriptor read data, kept until the next read
  kept: 0..WAVE_SLOTS;    -- list whose head's next slot the link holds

  -- list whose new head arrives on the link in this cycle
  fresh: 0..WAVE_SLOTS;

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

  -- true successor of each parked slot, set when the successor parks
  successor: array [slot_t] of slot_t;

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

-- The newest entry for a slot wins.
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

-- Every read checks the write buffer first, and must return the slot's true successor.
function read_link(a: slot_t): slot_t;
var n: slot_t;
begin
  if isundefined(successor[a]) then
    error "link read before it is written or buffered";
  end;
  if buffered(a) then
    n := buffered_next(a);
  elsif isundefined(descriptor[a]) then
    error "link read before it is written or buffered";
  else
    n := descriptor[a];
  end;
  if n != successor[a] then
    error "link read from an earlier use of its slot";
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

function stored(): 0..QUAD_SLOTS;
var total: 0..QUAD_SLOTS;
begin
  total := 0;
  for q: slot_t do
    if store[q].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function queued_or_parked(): 0..QUAD_SLOTS;
var total: 0..QUAD_SLOTS;
begin
  total := stream.count;
  for w: wave_t do
    if wave[w].valid then
      total := total + wave[w].parked;
    end;
  end;
  return total;
end;

-- A list competes for the drain when its wave is eligible, has parked quads and none in the streaming queue.
function open(w: wave_t): boolean;
begin
  return wave[w].valid & wave[w].eligible & wave[w].parked > 0 & !streamed(w);
end;

procedure clear_wave(w: wave_t);
begin
  undefine wave[w];
  wave[w].valid := false;
end;

procedure clear_choice();
begin
  undefine choice;
  choice.valid := false;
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
    undefine successor[q];
  end;
  buffer.count := 0;
  undefine buffer.address;
  undefine buffer.next;
  last_was_write := false;
  stream.count := 0;
  undefine stream.slot;
  clear_choice();
  undefine link;
  kept := WAVE_SLOTS;
  fresh := WAVE_SLOTS;
  input.valid := false;
  undefine input.quad;
  in_ready := true;
  output.valid := false;
  undefine output.quad;
  undefine output.tile;
end;

-- CLOCK CYCLE
-- Inputs: a notice for the lowest free wave slot (notice), a quad from the crossbar (quad_wave), rb_ready
-- (ready), and whether a chosen list that can walk goes ahead of the streaming queue (parked_turn). The pick
-- takes the lowest open list, so the round robin's order among several lists is not covered.
ruleset notice: boolean; note_tile: tile_t;
        quad_wave: 0..WAVE_SLOTS; ready: boolean; parked_turn: boolean do
  rule "cycle"
    (!notice | (exists w: wave_t do !wave[w].valid end & reserved() + MAX_QUADS <= QUAD_SLOTS))
    & (quad_wave = WAVE_SLOTS | (in_ready & wave[quad_wave].valid & wave[quad_wave].sent < wave[quad_wave].quads))
  ==>
  var note: 0..WAVE_SLOTS;
      was_open: array [wave_t] of boolean;
      out_free: boolean;
      read_turn: boolean;
      held: boolean;
      walk_needs_read: boolean;
      walk_read_slot: slot_t;
      walk_uses_port: boolean;
      walk_ready: boolean;
      walking: boolean;
      streaming: boolean;
      read_slot: slot_t;
      walked: 0..WAVE_SLOTS;
      walked_parked: count_t;
      walked_known: boolean;
      port_read: boolean;
      link_read: boolean;
      link_slot: slot_t;
      link_next: slot_t;
      retiring: boolean;
      retired: wave_t;
      new_quad: quad_t;
      free_found: boolean;
      free_slot: slot_t;
      goes_stream: boolean;
      arrived: 0..WAVE_SLOTS;
      fresh_next: 0..WAVE_SLOTS;
      pick: 0..WAVE_SLOTS;
      others_open: boolean;
      kept_next: 0..WAVE_SLOTS;
  begin
    note := WAVE_SLOTS;
    if notice then
      for w: wave_t do
        if !wave[w].valid & note = WAVE_SLOTS then
          note := w;
        end;
      end;
    end;

    -- The pick and its alone flag see the lists as registered at the start of the cycle.
    for w: wave_t do
      was_open[w] := open(w);
    end;
    arrived := fresh;
    fresh_next := WAVE_SLOTS;
    kept_next := kept;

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

    -- WALK OR STREAM
    -- A read goes ahead when the write buffer is empty or the previous access was a write (S4). A link that
    -- is still buffered is taken from the buffer and needs no port cycle.
    read_turn := buffer.count = 0 | last_was_write;
    held := false;
    walk_ready := false;
    walk_needs_read := false;
    walk_uses_port := false;
    if choice.valid then
      held := !choice.last & !choice.known & choice.alone & buffer.count = 0 & !input.valid;
      if !choice.last then
        if choice.known then
          if wave[choice.wave].parked >= 3 then
            walk_needs_read := true;
            walk_read_slot := link;
          end;
        else
          walk_needs_read := true;
          walk_read_slot := choice.head;
        end;
      end;
      if walk_needs_read then
        walk_uses_port := !buffered(walk_read_slot);
      end;
      walk_ready := !held & out_free & (!walk_uses_port | read_turn);
    end;
    walking := walk_ready & (parked_turn | stream.count = 0);
    streaming := !walking & out_free & stream.count > 0;
    if walking then
      read_slot := choice.head;
    elsif streaming then
      read_slot := stream.slot[0];
    end;

    -- SLOT ALLOCATION
    -- When every free slot sits in the bank the drain reads, the drain gives way for the cycle (S1).
    free_found := false;
    if input.valid then
      for q: slot_t do
        if !store[q].valid & !free_found & (!(walking | streaming) | q % BANKS != read_slot % BANKS) then
          free_slot := q;
          free_found := true;
        end;
      end;
      if !free_found & (walking | streaming) then
        walking := false;
        streaming := false;
        for q: slot_t do
          if !store[q].valid & !free_found then
            free_slot := q;
            free_found := true;
          end;
        end;
      end;
      assert free_found "no free quad slot for an accepted quad";
    end;

    -- BANK READ, LIST WALK AND RETIRE
    port_read := false;
    link_read := false;
    walked := WAVE_SLOTS;
    retiring := false;
    if walking | streaming then
      assert store[read_slot].valid "quad read from a free slot";
      assert !input.valid | free_slot % BANKS != read_slot % BANKS "bank read and write collide";
      output.valid := true;
      output.quad := store[read_slot].quad;
    end;

    if streaming then
      output.tile := wave[output.quad.wave].tile;
      for i: 0..STREAM_DEPTH-1 do
        if i + 1 < stream.count then
          stream.slot[i] := stream.slot[i+1];
        end;
      end;
      stream.count := stream.count - 1;
      undefine stream.slot[stream.count];
    end;

    if walking then
      walked := choice.wave;
      walked_known := choice.known;
      output.tile := wave[walked].tile;
      alias w: wave[walked] do
        walked_parked := w.parked;
        if walk_needs_read then
          link_read := true;
          port_read := walk_uses_port;
          link_slot := walk_read_slot;
          link_next := read_link(walk_read_slot);
        end;

        -- A known walk's read ahead leaves on the link the slot after its new head. An unknown walk's read
        -- leaves the new head itself, and a walk that reads nothing moves the head past its kept link.
        if walk_needs_read then
          kept_next := choice.known ? walked : WAVE_SLOTS;
        elsif kept = walked then
          kept_next := WAVE_SLOTS;
        end;

        -- A known walk takes its next slot from the link, an unknown one from the read that returns in the
        -- next cycle, while the list sits out this cycle's pick.
        if choice.last then
          assert w.parked = 1 "parked quad dropped from its list";
          undefine w.head;
          undefine w.tail;
        elsif choice.known then
          w.head := link;
        else
          w.head := link_next;
          fresh_next := walked;
        end;
        w.parked := w.parked - 1;
      end;
    end;

    if walking | streaming then
      alias w: wave[output.quad.wave] do
        store[read_slot].valid := false;
        undefine store[read_slot].quad;
        undefine descriptor[read_slot];
        undefine successor[read_slot];
        w.drained := w.drained + 1;
        if w.drained = w.quads then
          retiring := true;
          retired := output.quad.wave;
          if w.has_next then
            wave[w.next].eligible := true;
          else
            tile_entry[w.tile].valid := false;
            undefine tile_entry[w.tile].tail;
          end;
        end;
      end;
    end;

    -- READ AHEAD
    -- A port cycle that no walk needs reads the link of a waiting choice, or of a head that has just
    -- arrived while no choice waits. Either read needs two parked quads.
    if !link_read then
      if choice.valid & !walking then
        if !choice.known & wave[choice.wave].parked >= 2 then
          link_slot := choice.head;
          link_read := true;
        end;
      elsif arrived != WAVE_SLOTS then
        if wave[arrived].parked >= 2 then
          link_slot := wave[arrived].head;
          link_read := true;
        end;
      end;
      if link_read then
        port_read := !buffered(link_slot);
        if port_read & !read_turn then
          link_read := false;
          port_read := false;
        else
          link_next := read_link(link_slot);
          kept_next := (choice.valid & !walking) ? choice.wave : arrived;
        end;
      end;
    end;

    -- DESCRIPTOR PORT
    if port_read then
      last_was_write := false;
    elsif buffer.count > 0 then
      pop_buffer();
      last_was_write := true;
    end;

    -- STREAM DECISION AND PARK
    -- A link is pushed in the cycle in which its slot's successor parks, after this cycle's reads.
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
            successor[w.tail] := free_slot;
          end;
          w.tail := free_slot;
          w.parked := w.parked + 1;
        end;
      end;
      input.valid := false;
      undefine input.quad;
    end;

    -- COVERAGE OF THE WALK
    cover "lone choice held for its head's link" held;
    cover "hold left out for a lone choice" walking & !choice.known & !choice.last & choice.alone;
    cover "walk with an unknown next slot" walking & !choice.known & !choice.last;
    cover "walk reads the slot after next" walking & choice.known & walked_parked >= 3;
    cover "two-quad list walks with its next slot known" walking & choice.known & walked_parked = 2;
    cover "walk waits out a write turn" choice.valid & !held & out_free & walk_uses_port & !read_turn;
    cover "link taken from the write buffer" link_read & !port_read;
    cover "known choice waits with its link" choice.valid & choice.known & !walking;
    cover "waiting choice reads its head's link" choice.valid & !walking & !held & link_read;
    cover "new head's link read at once" arrived != WAVE_SLOTS & link_read;
    cover "wave retires while a link is read ahead" retiring & link_read;

    -- PARK PICK
    -- A waiting choice stays and takes its flags afresh. Otherwise the pick takes the lowest open list
    -- other than the one walked in this cycle, which it takes again only after a known walk and when no
    -- other list waits.
    if choice.valid & !walking then
      if link_read & link_slot = choice.head then
        choice.known := true;
      end;
      others_open := false;
      for w: wave_t do
        if w != choice.wave & was_open[w] then
          others_open := true;
        end;
      end;
      choice.alone := !others_open;
      cover "quad parks behind a waiting lone head" choice.last & wave[choice.wave].parked > 1;
      choice.last := wave[choice.wave].parked = 1;
    else
      pick := WAVE_SLOTS;
      for w: wave_t do
        if pick = WAVE_SLOTS & was_open[w] & w != walked then
          pick := w;
        end;
      end;
      if pick = WAVE_SLOTS & walked != WAVE_SLOTS then
        if walked_known & walked_parked > 1 then
          pick := walked;
        end;
      end;
      clear_choice();
      if pick != WAVE_SLOTS then
        others_open := false;
        for w: wave_t do
          if w != pick then
            if w = walked then
              others_open := others_open | walked_parked > 1;
            else
              others_open := others_open | was_open[w];
            end;
          end;
        end;
        choice.valid := true;
        choice.wave := pick;
        choice.head := wave[pick].head;
        choice.last := wave[pick].parked = 1;
        -- A list other than the walked one also knows its next slot from a link kept since an earlier
        -- cycle, when no read replaces it in this one.
        choice.known := (link_read & link_slot = wave[pick].head
                         | !link_read & pick != walked & kept = pick) & !choice.last;
        cover "list known from a link kept since an earlier cycle" choice.known & !link_read;
        choice.alone := !others_open;
      end;
    end;

    cover "list chosen again with its next slot known"
      choice.valid & walked != WAVE_SLOTS & choice.wave = walked & choice.known;
    cover "another list chosen while the walked one keeps parked quads"
      choice.valid & walked != WAVE_SLOTS & choice.wave != walked & walked_parked > 1;
    cover "new head's list chosen with its next slot known"
      choice.valid & arrived != WAVE_SLOTS & choice.wave = arrived & choice.known;

    -- The link stays on the port until the next read, and counts only while it holds the slot after a
    -- list's head.
    kept := kept_next;
    if link_read then
      link := link_next;
    end;
    if kept = WAVE_SLOTS then
      undefine link;
    end;
    assert !(choice.valid & choice.known) | kept = choice.wave "known choice without its kept link";
    fresh := fresh_next;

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

invariant "every stored quad is queued or parked"
  stored() = queued_or_parked();

invariant "eligible only at the head of its tile"
  forall w: wave_t do
    (wave[w].valid & wave[w].eligible) ->
      forall v: wave_t do !(wave[v].valid & wave[v].has_next & wave[v].next = w) end
  end;

invariant "choice names its wave's head"
  choice.valid -> (wave[choice.wave].valid & wave[choice.wave].parked > 0 & choice.head = wave[choice.wave].head);

liveness "every wave retires"
  forall w: wave_t do !wave[w].valid end;
