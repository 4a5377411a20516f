-- Launch, notice, export, drain, retire, done and slot credit messages of one slice.

-- SIZES
const
  TAGS: 3;
  TILES: 2;
  PORTS: 2;
  QUAD_SLOTS: 4;
  WAVE_SLOTS: 2;
  MAX_QUADS: 2;
  SEQS: 3;                -- seq wraps here, above the waves a tile can have outstanding
  CROSSBAR_DEPTH: 1;
  DRAIN_DEPTH: 1;

type
  tag_t: 0..TAGS-1;
  tile_t: 0..TILES-1;
  port_t: 0..PORTS-1;
  quad_slot_t: 0..QUAD_SLOTS-1;
  wave_slot_t: 0..WAVE_SLOTS-1;
  quads_t: 1..MAX_QUADS;
  count_t: 0..MAX_QUADS;
  index_t: 0..MAX_QUADS-1;
  seq_t: 0..SEQS-1;
  credit_t: 0..QUAD_SLOTS;

  quad_t: record
    tag: tag_t;           -- carried for checking only
    index: index_t;       -- carried for checking only
    slot: wave_slot_t;
  end;

  drained_t: record
    tag: tag_t;
    tile: tile_t;
    index: index_t;
  end;

  order_t: record
    tag: tag_t;
    quads: quads_t;
    delivered: count_t;
  end;

-- LAUNCHER AND INGRESS
var
  launched: array [tag_t] of record
    busy: boolean;        -- launched and no done seen yet
    quads: quads_t;
    port: port_t;
    sent: count_t;
  end;
  next_seq: array [tile_t] of seq_t;

  kept: array [port_t] of record
    valid: boolean;
    tag: tag_t;
    slot: wave_slot_t;
  end;

-- TRACKER AND WAVE TABLE
var
  table_valid: array [tag_t] of boolean;
  table_record: array [tag_t] of wave_slot_t;
  write_buffer: record
    valid: boolean;
    tag: tag_t;
    slot: wave_slot_t;
  end;
  slot_busy: array [wave_slot_t] of boolean;
  unreserved: credit_t;

-- CHANNELS
var
  crossbar: record
    count: 0..CROSSBAR_DEPTH;
    entry: array [0..CROSSBAR_DEPTH-1] of quad_t;
  end;
  retires: record
    count: 0..WAVE_SLOTS;
    slot: array [0..WAVE_SLOTS-1] of wave_slot_t;
    tag: array [0..WAVE_SLOTS-1] of tag_t;
  end;

-- SLICE
var
  wave: array [wave_slot_t] of record
    valid: boolean;
    tag: tag_t;
    tile: tile_t;
    seq: seq_t;
    quads: quads_t;
    arrived: count_t;
    drained: count_t;
    parked: 0..MAX_QUADS;
    list: array [0..MAX_QUADS-1] of quad_slot_t;
  end;
  tile_entry: array [tile_t] of record
    valid: boolean;
    oldest: seq_t;
    last: seq_t;
    outstanding: 0..WAVE_SLOTS;
  end;
  store: array [quad_slot_t] of record
    valid: boolean;
    tag: tag_t;
    index: index_t;
  end;
  drain: record
    count: 0..DRAIN_DEPTH;
    entry: array [0..DRAIN_DEPTH-1] of drained_t;
  end;

-- ORDER CHECK
var
  tile_order: array [tile_t] of record
    count: 0..TAGS+1;
    entry: array [0..TAGS] of order_t;
  end;

-- HELPERS
function launch_ready(): boolean;
begin
  if write_buffer.valid | unreserved < MAX_QUADS then
    return false;
  end;
  return exists s: wave_slot_t do !slot_busy[s] end;
end;

procedure clear_kept(tag: tag_t);
begin
  for p: port_t do
    if kept[p].valid & kept[p].tag = tag then
      kept[p].valid := false;
      undefine kept[p].tag;
      undefine kept[p].slot;
    end;
  end;
end;

procedure load_notice(slot: wave_slot_t; tag: tag_t; tile: tile_t; seq: seq_t; quads: quads_t);
begin
  assert !wave[slot].valid "notice for a wave slot that is still in use";
  wave[slot].valid := true;
  wave[slot].tag := tag;
  wave[slot].tile := tile;
  wave[slot].seq := seq;
  wave[slot].quads := quads;
  wave[slot].arrived := 0;
  wave[slot].drained := 0;
  wave[slot].parked := 0;

  if tile_entry[tile].valid then
    assert seq = (tile_entry[tile].last + 1) % SEQS "notice out of raster order";
    tile_entry[tile].outstanding := tile_entry[tile].outstanding + 1;
  else
    tile_entry[tile].valid := true;
    tile_entry[tile].oldest := seq;
    tile_entry[tile].outstanding := 1;
  end;
  tile_entry[tile].last := seq;
end;

function eligible(slot: wave_slot_t): boolean;
begin
  return wave[slot].valid & wave[slot].seq = tile_entry[wave[slot].tile].oldest;
end;

-- START
startstate
begin
  for t: tag_t do
    launched[t].busy := false;
    undefine launched[t].quads;
    undefine launched[t].port;
    undefine launched[t].sent;
    table_valid[t] := false;
    undefine table_record[t];
  end;
  for t: tile_t do
    next_seq[t] := 0;
    tile_entry[t].valid := false;
    undefine tile_entry[t].oldest;
    undefine tile_entry[t].last;
    tile_entry[t].outstanding := 0;
    tile_order[t].count := 0;
    undefine tile_order[t].entry;
  end;
  for p: port_t do
    kept[p].valid := false;
    undefine kept[p].tag;
    undefine kept[p].slot;
  end;
  write_buffer.valid := false;
  undefine write_buffer.tag;
  undefine write_buffer.slot;
  for s: wave_slot_t do
    slot_busy[s] := false;
    wave[s].valid := false;
    undefine wave[s];
    wave[s].valid := false;
  end;
  unreserved := QUAD_SLOTS;
  crossbar.count := 0;
  undefine crossbar.entry;
  retires.count := 0;
  undefine retires.slot;
  undefine retires.tag;
  for q: quad_slot_t do
    store[q].valid := false;
    undefine store[q].tag;
    undefine store[q].index;
  end;
  drain.count := 0;
  undefine drain.entry;
end;

-- LAUNCH AND ADMISSION
-- Each tag exports through a fixed port, so that the ports still share tags.
ruleset tag: tag_t; tile: tile_t; quads: quads_t do
  rule "launch"
    !launched[tag].busy & launch_ready()
  ==>
  var slot: wave_slot_t;
      port: port_t;
  begin
    port := tag % PORTS;
    launched[tag].busy := true;
    launched[tag].quads := quads;
    launched[tag].port := port;
    launched[tag].sent := 0;
    alias o: tile_order[tile] do
      o.entry[o.count].tag := tag;
      o.entry[o.count].quads := quads;
      o.entry[o.count].delivered := 0;
      o.count := o.count + 1;
    end;

    assert !table_valid[tag] "admission of a tag whose old wave is still valid in the wave table";
    for s: wave_slot_t do
      if !slot_busy[s] then
        slot := s;
      end;
    end;
    for s: wave_slot_t do
      if !slot_busy[s] & s < slot then
        slot := s;
      end;
    end;
    slot_busy[slot] := true;
    unreserved := unreserved - quads;
    table_valid[tag] := true;
    write_buffer.valid := true;
    write_buffer.tag := tag;
    write_buffer.slot := slot;
    clear_kept(tag);

    -- The notice reaches the slice ahead of any export of the wave, so it is taken here.
    load_notice(slot, tag, tile, next_seq[tile], quads);
    next_seq[tile] := (next_seq[tile] + 1) % SEQS;
  end;
end;

rule "wave table write"
  write_buffer.valid
==>
begin
  table_record[write_buffer.tag] := write_buffer.slot;
  write_buffer.valid := false;
  undefine write_buffer.tag;
  undefine write_buffer.slot;
end;

-- EXPORTS
-- The holding register is folded into the grant, because the crossbar depth already gives each port a queue.
ruleset tag: tag_t do
  rule "export, lookup and grant"
    launched[tag].busy & launched[tag].sent < launched[tag].quads & crossbar.count < CROSSBAR_DEPTH
  ==>
  var p: port_t;
      slot: wave_slot_t;
  begin
    p := launched[tag].port;
    if kept[p].valid & kept[p].tag = tag then
      slot := kept[p].slot;
    else
      assert table_valid[tag] "export of an admitted wave dropped at the ingress check";
      if write_buffer.valid & write_buffer.tag = tag then
        slot := write_buffer.slot;
      else
        slot := table_record[tag];
      end;
      kept[p].valid := true;
      kept[p].tag := tag;
      kept[p].slot := slot;
    end;

    crossbar.entry[crossbar.count].tag := tag;
    crossbar.entry[crossbar.count].index := launched[tag].sent;
    crossbar.entry[crossbar.count].slot := slot;
    crossbar.count := crossbar.count + 1;
    launched[tag].sent := launched[tag].sent + 1;
  end;
end;

-- SLICE INPUT
rule "slice input"
  crossbar.count > 0
==>
var quad: quad_t;
    free: quad_slot_t;
    found: boolean;
begin
  quad := crossbar.entry[0];
  for i: 0..CROSSBAR_DEPTH-1 do
    if i + 1 < crossbar.count then
      crossbar.entry[i] := crossbar.entry[i+1];
    end;
  end;
  crossbar.count := crossbar.count - 1;
  undefine crossbar.entry[crossbar.count];

  alias w: wave[quad.slot] do
    assert w.valid "quad for a wave slot without a notice";
    assert w.tag = quad.tag "quad steered to another wave's slot";
    assert w.arrived < w.quads "quad beyond the wave's count";

    found := false;
    for q: quad_slot_t do
      if !store[q].valid then
        free := q;
        found := true;
      end;
    end;
    assert found "no free quad slot for an accepted quad";

    store[free].valid := true;
    store[free].tag := quad.tag;
    store[free].index := quad.index;
    w.list[w.parked] := free;
    w.parked := w.parked + 1;
    w.arrived := w.arrived + 1;
  end;
end;

-- DRAIN AND RETIRE
ruleset s: wave_slot_t do
  rule "drain"
    eligible(s) & wave[s].parked > 0 & drain.count < DRAIN_DEPTH
  ==>
  var q: quad_slot_t;
  begin
    alias w: wave[s] do
      q := w.list[0];
      for i: 0..MAX_QUADS-2 do
        if i + 1 < w.parked then
          w.list[i] := w.list[i+1];
        end;
      end;
      w.parked := w.parked - 1;
      undefine w.list[w.parked];

      drain.entry[drain.count].tag := store[q].tag;
      drain.entry[drain.count].tile := w.tile;
      drain.entry[drain.count].index := store[q].index;
      drain.count := drain.count + 1;
      store[q].valid := false;
      undefine store[q].tag;
      undefine store[q].index;
      unreserved := unreserved + 1;
      w.drained := w.drained + 1;

      if w.drained = w.quads then
        alias e: tile_entry[w.tile] do
          e.oldest := (e.oldest + 1) % SEQS;
          e.outstanding := e.outstanding - 1;
          if e.outstanding = 0 then
            e.valid := false;
            undefine e.oldest;
            undefine e.last;
          end;
        end;
        retires.slot[retires.count] := s;
        retires.tag[retires.count] := w.tag;
        retires.count := retires.count + 1;
        undefine w;
        w.valid := false;
      end;
    end;
  end;
end;

rule "render backend transfer"
  drain.count > 0
==>
var d: drained_t;
begin
  d := drain.entry[0];
  for i: 0..DRAIN_DEPTH-1 do
    if i + 1 < drain.count then
      drain.entry[i] := drain.entry[i+1];
    end;
  end;
  drain.count := drain.count - 1;
  undefine drain.entry[drain.count];

  alias o: tile_order[d.tile] do
    assert o.count > 0 "quad left for a tile with no wave outstanding";
    assert o.entry[0].tag = d.tag "wave left ahead of an earlier wave of its tile";
    assert o.entry[0].delivered = d.index "quad left out of its wave's order";
    o.entry[0].delivered := o.entry[0].delivered + 1;
    if o.entry[0].delivered = o.entry[0].quads then
      for i: 0..TAGS-1 do
        if i + 1 < o.count then
          o.entry[i] := o.entry[i+1];
        end;
      end;
      o.count := o.count - 1;
      undefine o.entry[o.count];
    end;
  end;
end;

-- TRACKER RETURNS

rule "retire"
  retires.count > 0
==>
var slot: wave_slot_t;
    tag: tag_t;
begin
  slot := retires.slot[0];
  tag := retires.tag[0];
  for i: 0..WAVE_SLOTS-2 do
    if i + 1 < retires.count then
      retires.slot[i] := retires.slot[i+1];
      retires.tag[i] := retires.tag[i+1];
    end;
  end;
  retires.count := retires.count - 1;
  undefine retires.slot[retires.count];
  undefine retires.tag[retires.count];

  -- The valid bit and the kept records go in the cycle the done is raised, never later.
  table_valid[tag] := false;
  undefine table_record[tag];
  clear_kept(tag);
  slot_busy[slot] := false;

  assert launched[tag].busy "done for a tag that is not outstanding";
  launched[tag].busy := false;
  undefine launched[tag].quads;
  undefine launched[tag].port;
  undefine launched[tag].sent;
end;

-- PROPERTIES
function reserved(): credit_t;
var total: credit_t;
begin
  total := 0;
  for s: wave_slot_t do
    if wave[s].valid then
      total := total + wave[s].quads - wave[s].drained;
    end;
  end;
  return total;
end;

function stored(): credit_t;
var total: credit_t;
begin
  total := 0;
  for q: quad_slot_t do
    if store[q].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function parked(): credit_t;
var total: credit_t;
begin
  total := 0;
  for s: wave_slot_t do
    if wave[s].valid then
      total := total + wave[s].parked;
    end;
  end;
  return total;
end;

invariant "slot credits balance"
  unreserved + reserved() = QUAD_SLOTS;

invariant "quad slots owned once"
  stored() = parked();

invariant "wave slots agree"
  forall s: wave_slot_t do
    wave[s].valid -> slot_busy[s]
  end;

liveness "every outstanding wave finishes"
  forall t: tag_t do !launched[t].busy end;
