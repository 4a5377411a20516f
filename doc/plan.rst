Export ordering unit: specification
===================================

Design
------

The export ordering unit sits in each shader engine between the four shader arrays and the four render
backend channels, so the GPU carries eight of them. Pixel-shader waves finish out of order. The unit parks
the color exports of each wave until that wave holds the oldest raster sequence of its screen tile, and
then drains its quads to the render backend channel that owns the tile. Each channel takes one quad (four
pixels) a cycle, so the unit moves up to 16 pixels a cycle when tile order allows.

We build it in ASAP7 at 1.0 GHz as two levels. The slice serves one render backend channel and is hardened
once and placed four times. The top holds what the slices share: the four ingress ports, the crossbar, the
wave launch tracker with its wave table, the APB register file, the TAP and the MBIST controller.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - macros
   * - slice
     - ``export_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 33,000
     - 4 x ``fakeram7_64x256`` (``u_bank0`` to ``u_bank3``), 1 x ``fakeram7_256x32`` (``u_desc``)
   * - top
     - ``export_unit``
     - 1
     - 36,000 of its own
     - 2 x ``fakeram_256x64`` (``u_wave_table0``, ``u_wave_table1``)

At these sizes the unit is about 168,000 cells and 22 macros. Each macro sits in a wrapper as ``u_macro``,
and the top's control block is ``u_control``. The MBIST fault run addresses the macros by these names, so
they are fixed.

Ports, registers, order rules and what each reset does at the ports are given in *Export ordering unit:
interface*, and the sizes that both levels share come from ``export_pkg``. This note gives the design
behind them and the numbers that implementation and verification need beyond that note.

Function
--------

Launch and admission
~~~~~~~~~~~~~~~~~~~~

The launcher announces every wave before its first export: tag, tile, raster sequence, quad count and the
shader array whose port will carry it. The wave's slice is ``tile[1:0]``. Acceptance on the launch port is
admission, so a launch is never taken and then refused.

The launch is registered at the port and admitted in the next cycle. An accepted launch must be admitted
then, because its first export may arrive in that cycle. ``launch_ready`` is a register too, so when it is
set it has not yet seen two launches: the one held for admission and the one being accepted. It is set
only when every slice, and both wave table copies, can take both of them and the launch that the new ready
lets in, three in all, as 16-quad waves on top of everything already admitted:

- a free wave slot and 16 unreserved quad slots in the slice for each,
- room in the slice's notice queue and in the copy's write buffer, three entries each,
- free tile entries, which the slice reports on ``note_room``. A notice taken in the last cycle sits in the
  slice's input register, where ``note_room`` does not count it yet, so the top counts it with the queue.

The held launch is counted against every slice and both copies, because its fields never feed the ready.
The top counts wave slots, quad slots and queue entries itself. Tile entries live in the slice. The next value
of ``launch_ready`` is computed from registered state for both outcomes of the launch handshake, and the
accept only selects one of them, so ``launch_valid`` passes a single select on its way to the flop.

On admission the tracker:

- picks the lowest free wave slot of the wave's slice,
- reserves ``launch_quads`` quad slots in that slice,
- sets the tag's valid bit in the copy that serves ``launch_array`` and queues the record
  {tile, wave slot} in that copy's write buffer,
- clears every port's kept record of the tag,
- queues the notice {wave, slot, tile, seq, quads} for the slice.

A launch that names an outstanding tag, or a quad count of 0 or above 16, is not admitted and only sets its
error bit.

**Reservation rule.** An admitted wave owns ``quads`` quad slots of its slice from admission on. Each slot
comes back when one of the wave's quads has been read out of the quad store (``retire_free``), and the wave
slot comes back when the wave retires. Every accepted export therefore has a slot to go to, so no ingress
port can be blocked behind a quad that has nowhere to go, and the unit cannot deadlock on storage. An export
beyond the wave's count has no slot and is discarded as surplus.

Ingress and wave table
~~~~~~~~~~~~~~~~~~~~~~

Each port has one holding register, and its export pins load only that register. The register takes the
pins in every cycle in which the port is ready, and ``expN_valid`` sets only its valid bit, so the valid
does not fan out to the payload enables. ``expN_ready`` is a flop, gated with the core reset and with MBIST
ownership of the memories. It is set only when the holding register is certain to be free at the next
edge, either empty or holding an export that is already granted for that cycle. An accepted export
therefore never waits behind another export of its port. Grants are decided a cycle ahead (see Crossbar),
which lets the ready of a port that has just accepted an export follow whether that export moves in the
next cycle. No slice's ready reaches ``expN_ready`` across the strip.

Ports 0 and 1 look tags up in ``u_wave_table0``, ports 2 and 3 in ``u_wave_table1``, and the address comes
from a holding register through the lookup select. Each port keeps the last record it read. A port looks up
whenever its kept record is invalid or holds another tag (model decision M3). The record gives the quad its
wave slot, which travels with the quad to the slice. A quad is marked ``drop`` when its tag has no valid bit
in the copy or its tile differs from the record. A dropped quad carries slot 0, and the slice discards it at
its input and counts it.

One lookup per copy fits in a cycle. When both ports of a pair need one, the port with priority goes
first. Priority is set a cycle ahead: a port that counts on the lookup for a grant in that cycle takes it,
and otherwise the port that did not look up last. Two ports that start their waves in turn therefore each
find the lookup free. A grant needs the export's record in the cycle after it, so a grant is decided only
when the record is certain:

- the port will keep the record after the next edge, counting the lookup granted in this cycle, or
- the next cycle's lookup will go to the port, because it did not look up last or the other port of the
  pair cannot need a lookup then. For a held export the other port counts as unable only when it is not
  ready, so that no pin reaches the held exports' grants.

An admission or retirement of a tag in the cycle of the grant still spoils a kept record that the grant
counted on. The port then looks the tag up again in that cycle if the other port leaves it the lookup, and
the quad is dropped otherwise. Retirement of a tag that is still exported means a surplus quad, which is
dropped either way. Admission can meet only an export accepted no later than its launch's transfer, whose
tag an earlier lookup had found without an admitted wave.

Lookups win over writes. An admitted record waits in a three-entry write buffer, which every returning
lookup also searches, newest entry first, so that an export presented in the cycle after its launch finds
its record. The newest entry wins because a tag can be admitted again before its old record is written.
A lookup of the oldest waiting record's own tag does not hold the write back. The port writes that record
in place of the read, and a register returns it to the lookup in the next cycle. The first export of a wave
usually looks its tag up in the very cycle in which the wave's record would be written, and without this
the buffer would keep a record, the launch ready would fall, and waves of five quads could not reach the
launch rate that the Rates section asks for.

The valid bits are flops, one per tag and per copy (2 x 256). Admission sets the bit in its array's copy.
Retirement (the slice's retire pulse, by tag) and core reset clear it, together with every port's kept
record of that tag. The valid bit and every kept record of a tag are cleared no later than the cycle in
which its ``launch_done`` pulses (model decision M2), so a launch of the tag in the next cycle never meets a
stale record. An admission or retirement of a tag also spoils a record of it that is being read in that
cycle, and the port does not keep it. The SRAM record holds only {tile, wave slot}, 21 of its 64 bits, so
nothing that the SRAM still holds after a reset or an MBIST run can match an export.

Crossbar
~~~~~~~~

The crossbar steers by ``tile[1:0]``. Each slice's grant for a cycle is decided in the cycle before and held
in a flop, from the holding registers as they will be after the edge: the exports that stay held and the
new exports being accepted. A held export whose record is certain goes before any new export, and within
each class the ports rank in round-robin order after the slice's last grant.

- The held class is decided from registers alone.
- A new export is granted when its record is certain and no held export, and no new export ranked ahead
  of it, asks for its slice. When the first new export in that order has no certain record, the slice
  takes nothing in that cycle, because the other ports' tag compares come too late to pass it over.
- A new export that is not granted is a held export in the next cycle, so ports streaming into one slice
  take turns and a port's single export ranks ahead of their new exports.

A port's pins reach its own ready through its tag compare. They reach another port's ready only where its new
export may rank ahead at the same slice or, within a pair, may need the next lookup, and they never reach a
held export's grant. Each such path passes about eight gates. Synthesis of the top estimates -0.2 ps before
any repair on the worst input path (``exp1_valid`` to another port's ready) and -5.8 ps on the worst internal
one (a retiring tag through the kept record compare and the lookup choice to a ready). The ingress with skid
registers had +76 ps on its worst input path in the same estimate. The layout estimate of that synthesis still
finds the latest path in the ``rb_valid`` feedthrough, as before.

The crossbar output register sits at the center of the strip. It carries color, mask, wave slot and drop
(280 bits), because the slice takes wave and tile for ``rb_*`` from its own wave state.

Each slice's lane holds a three-entry queue of granted exports ahead of the center output register. A
grant is decided before its cycle's pop is known, so it counts the queue without that pop and with that
cycle's own push, and the slice's ``in_ready`` never reaches the grant. The third entry keeps one grant a
cycle at that count. A granted export's record arrives in the cycle after its grant and stays in its entry
until the entry leaves.

The slice must take a wave's notice before any quad of that wave can arrive (model decision M1). A quad of a
new wave therefore waits at the head of its slice's lane while that wave's notice is still queued.

A lane entry carries the wave slot and not the tag. A surplus quad that still waits in the lane when its
wave retires would therefore enter the slice as a quad of the next wave admitted into that slot, take
that wave's count and leave on ``rb_*`` with its tag and tile. In the cycle after ``launch_done`` pulses
for a slice, every entry of its lane and its center output register that holds the retired slot is marked
``drop``, so the quad sets ``ERROR.drop`` rather than ``ERROR.surplus``. No quad of a live wave is caught:

- every quad of the retiring wave has entered the slice,
- the slot can be admitted again in that cycle at the earliest, and the new wave's first record reaches
  the lane a cycle later,
- a record that arrives in that cycle was read after the tag was cleared, so it misses and drops its quad
  anyway.

A quad that leaves the center register in that cycle or earlier reaches the slice before the new wave's
notice, and the slice discards it as surplus. The compare takes 7 bits per entry against a copy of the
tracker's retire register held in the lane, so it starts from flops at both ends.

Slice
~~~~~

The slice registers every input at its pins and drives every output straight from a flop. It keeps:

- per-wave state, ``WAVES_PER_SLICE`` entries by wave slot, loaded from the notice: tag, tile entry,
  quads, arrived and drained counts, parked list head and tail, successor link and the eligible flag,
- 32 tile entries: tile, oldest outstanding wave, last wave (the tail), last seq and the count of
  outstanding waves,
- the quad store (four banks, 256 quad slots) and the descriptor SRAM that links parked quads,
- an eight-entry streaming queue of slots and masks.

**Pin registers and reset.** The pin registers have no reset, so that every input but ``rb_ready`` reaches
its register through the port buffer alone. ``rst_n`` is sampled at its pin, and that sample resets the
rest of the slice, which gives the reset tree a whole cycle. A second sample qualifies the registered
valids, so a pin sample counts as a transfer only when the slice is out of reset and its ready was high.
``rb_ready`` is the exception. The drain output register loads when ``rb_ready`` is high or the register
is empty (``rb_valid`` low), so ``rb_valid`` never waits for ``rb_ready``. A registered ready cannot keep
one quad a cycle moving while the output comes straight from a flop and ``rb_ready`` is free to change. ``note_room`` leaves reset high, since every tile entry is then free.

**Tile order.** A notice for a tile without an entry takes a free entry, and its wave is eligible at once.
A notice for a tile with outstanding waves is linked behind the tile's last wave. If its seq is not the last
seq plus one, ``ERROR.seq`` is raised and the wave is still ordered by launch order. Eligibility is a
per-wave flag. When a wave retires, the flag of its successor is set in the same cycle, and the stream
decision sees an advance made in that cycle. The entry is freed when the tile's last outstanding wave
retires. No 16-bit compare sits in this loop, which is the slice's tightest single-cycle path. Two cases
meet in one cycle (model decision S6):

- A notice that arrives in the cycle in which its predecessor retires makes the new wave eligible in that
  cycle.
- A notice for a tile whose only outstanding wave retires in that cycle keeps the entry, which restarts
  with the new wave eligible.

**Stream or park.** A quad streams when its wave is eligible, none of its wave's quads is parked, no older
quad of its wave is in flight and the streaming queue has room. The room is counted after this cycle's pop
(model decision S5). A streaming quad is written to a bank and read back in a later cycle, and its slot and
mask wait in the streaming queue, so it never touches the descriptor SRAM. Any other quad parks. It is
written to a bank and linked at its wave's tail through the descriptor SRAM, which holds the next slot and
the mask. A quad that parks in the cycle in which its wave's last parked quad drains becomes the head of the
list without a descriptor write (model decision S3).

**Slot choice.** The slot allocator never picks the bank that the drain reads in that cycle. When every
free slot is in the bank that the drain would read, the drain gives way for that cycle (model decision S1).

**Input ready.** ``in_ready`` is a register. It is low when the descriptor write buffer plus the quad
entering would reach two entries (model decision S2), so that a quad that parks always finds room for its
link.

**Descriptor port.** The list walk takes a link from the write buffer while it is still buffered, and
the last parked quad of a list needs no descriptor read. Otherwise a read goes ahead when the write buffer
is empty or the port wrote in the previous cycle (model decision S4), so that waiting reads and writes
alternate. A buffered link is written in the next cycle unless the port writes in this cycle and a list
waits. Only the walk of a list's only parked quad goes in a write turn. Every other walk waits it out,
also when it needs no read or its read would find the link in the write buffer.

**Drain.** The drain sends one quad a cycle on ``rb_*`` from its output register, with a two-entry skid
behind it for ``rb_ready``. It takes the streaming queue first. Parked lists of eligible waves follow in
round robin. A wave's parked list competes for the drain only when the streaming queue holds none of that
wave's quads, because its parked quads are younger than the ones in the queue. The chosen list stays
chosen until it is walked, and its own wait against the streaming queue is bounded at 2 cycles. A walk
that needs a descriptor read still waits out a write turn, so while the slice parks the bound can fall
on a write turn and the wait becomes 3 cycles. A lone eligible list therefore gets one drain slot in
three against a busy stream once it is chosen again at its walks (below), and at least one in four
before that. In the bench's order run an eligible 8-quad wave parked behind another tile's stream drained
30 cycles after it became eligible.

**List walk.** The pick chooses a list one cycle ahead of its walk and registers the choice: wave slot,
head slot and mask, whether the head is the list's only parked quad (``choice_one``) or the wave's last
quad (``choice_last``), whether the descriptor link holds the head's next slot (``choice_known``), and
whether the list was chosen alone (``choice_alone``). A list is chosen alone when no other list is open
and no other list walked in that cycle keeps parked quads. A list chosen again after its own walk is alone
when no other list waits. A choice that stays unwalked takes ``choice_alone``, ``choice_one`` and
``choice_last`` afresh in every cycle (model decision S8). A walk reads the head from its bank.

- When the next slot is known, the walk makes it the wave's head and reads that slot's own link in the
  same cycle, which gives the slot after next one cycle later. The pick chooses the list again when no
  other list waits, with the next slot as its head and the arriving link as its next slot. A lone list
  therefore walks in consecutive cycles.
- A list chosen alone whose next slot is not known and whose head is not its only parked quad is held for
  one cycle, in which the port reads its head's link. It then walks with its next slot known, so a lone
  list walks in consecutive cycles from its first quad to its last. A list of one parked quad needs no
  link and is never held.
- Otherwise the walk reads its head's link, which the descriptor memory returns in the next cycle as the
  list's new head. The walked list sits out the choice made in the walk's cycle, because the head that
  the pick sees then is still the one just walked. Several lists take turns this way, and the round robin
  loses no cycle at a turn.

The hold is left out while a link waits in the write buffer or a quad enters the slice, and the list
walks at once as in the last case. A quad that enters may park, and the write turn that follows would
take the cycle after the hold. Near the tail of a list that its own quads keep extending, hold and write
turns would then leave one walk in four cycles. A quad that streams instead fills the cycle in which the
walked list sits out. Both conditions come from registers, so the hold adds no path from the pick's
inputs to the walk. For the same reason no write turn ever follows a hold.

``choice_one`` and ``choice_last`` come from the wave's parked and drained counts in the cycle of the
choice, and a choice that waits takes them again in every cycle. A quad of the same wave that parks in the
cycle of the choice is not in those counts, so ``park_previous`` clears the walk's only flag. At every
walk the two flags that it uses therefore agree with the wave's counts in the walk's own cycle, and no
quad is left behind a list taken as empty. A quad that parks in the walk's own cycle behind a list of one
becomes the head without a descriptor write (model decision S3).

**Kept link.** The descriptor link stays on the port until the next read. In the cycle after a read of
the memory it is the memory's read data, which is valid only in that cycle. From then on, and for a link
taken from the write buffer at once, a slice register holds it. A link holds the slot after a list's
head when it was read for that head, by one of these:

- the read ahead of a known walk, whose list's head becomes the slot read,
- the read of a new head's link in the cycle in which that head arrives on the link,
- the read of a waiting choice's head, in a port cycle that no walk needs.

The pick records that list's wave slot with the read (``link_kept``, ``kept_slot``), and ends the record at
the next read or at a walk of that list that reads nothing, the only walk that moves the head past the
link without a read. A list with its next slot read has two quads parked or more, so no other event moves
its head. A choice is marked known when its list is the one whose next slot the link holds:

- the list chosen again at a known walk, from the read ahead of that walk,
- a new head's list taken in the cycle of its link's read, which happens when no choice waits or the walk
  in that cycle needs no read,
- a waiting choice, from its own read,
- a list taken afresh whose record stands and which no read replaces in that cycle. This is the list that
  walked with a read ahead while another list waited, and comes back after that list's walk. Without it
  the list would be chosen with its next slot not known, held alone for a read, and the drain would lose a
  cycle at the turn from a one-quad list of another tile to it (the order run's case of a list after a
  1-quad list, bench11).

While a known choice waits, no other read goes out, so a choice that the streaming queue, a write turn,
the skid or the slot allocator (model decision S1) holds back keeps its next slot until its walk. A read
ahead goes out only with a walk that reads its bank in that cycle, never in a cycle in which the drain
gives way. Any other link on the port marks nothing and is replaced by the next read: the link of a list
that sits out after its walk, a read ahead whose list the pick does not take, a link left by a wave that
has retired and one read before a reset.

A link is pushed into the write buffer in the cycle in which its slot's successor parks, so a slot's link
is read only when the successor parked in an earlier cycle. Counted in the wave's parked quads at the
read, a walk reads ahead only in a list of three quads or more, and the other reads need two. Every read
checks the write buffer first.

**Walk registers.** A core reset clears all of them, and reset takes priority over a link that returns
from a read of the last cycle before it. After the reset no choice is known and the kept link comes from
its cleared register and marks nothing, so the first list walks with a hold like any other. The
descriptor memory keeps its contents, which no walk reads before the slot's successor has parked and its
link has been pushed after the reset.

.. list-table::
   :header-rows: 1

   * - register
     - holds
     - after reset
   * - ``choice_valid``
     - a list is chosen for the next walk
     - 0
   * - ``choice_slot``, ``choice_grant``, ``choice_head``, ``choice_mask``
     - its wave slot (also one-hot), head slot and mask
     - 0
   * - ``choice_one``, ``choice_last``
     - only and last, as counted at the choice
     - 0
   * - ``choice_known``
     - the kept link holds the next slot of ``choice_head``
     - 0
   * - ``choice_alone``
     - the list was chosen alone
     - 0
   * - ``link_kept``, ``kept_slot``
     - the link holds the slot after the head of that wave slot's list
     - 0
   * - ``pointer``
     - round robin, the wave slot after the last walked list
     - 0
   * - ``age``
     - the chosen list's wait against the streaming queue
     - 0
   * - ``park_previous``, ``park_previous_slot``
     - a quad parked in the last cycle, and its wave slot
     - 0
   * - ``write_turn``
     - the port writes the oldest buffered link in this cycle
     - 0
   * - ``entry_valid``, ``entry_address``, ``entry_link``
     - the descriptor write buffer, two links
     - empty
   * - ``link_valid``, ``link_slot``
     - the link is the new head of that wave slot's list, in the cycle after its read
     - 0
   * - ``link_from_buffer``, ``link_held``
     - the kept link comes from its register, and its copy
     - 1, 0

A lone list of n quads leaves on ``rb_*`` in n consecutive cycles. Its wave becomes eligible in cycle e,
the cycle after the bank read of the last quad of the wave ahead of it in its tile, whose quad is then on
``rb_*`` in e + 1. For n of 2 or more, the list's first quad follows in e + 4 and its last in e + n + 3.
A list of one quad is walked in e + 1 and leaves in e + 3, as in release 1.0, so a tile whose waves each
park one quad drains one wave every 2 cycles. Release 1.0 had only the last kind of walk, so a lone list
sat out every other choice and its last quad left in e + 2n + 1. Without the hold, the first walk would
read the head's link and the list would sit out once, which leaves the last quad in the same cycle but an
idle cycle after the first. The cycles of a lone list of four quads or more, h0 being its head:

.. list-table::
   :header-rows: 1

   * - cycle
     - release 1.0
     - present walk
   * - e
     - the list is open and chosen with h0
     - the list is open and chosen alone with h0, next slot not known
   * - e + 1
     - walk of h0, read of h0's link, the list sits out the next choice
     - hold, read of h0's link
   * - e + 2
     - h1 arrives as the new head, no walk, the list is chosen with h1
     - walk of h0, h1 on the link becomes the head, read of h1's link, the list is chosen again with h1
   * - e + 3
     - walk of h1, read of h1's link, the list sits out; h0 on ``rb_*``
     - walk of h1, read of h2's link, chosen again with h2
   * - e + 4
     - no walk, the list is chosen with h2
     - walk of h2; h0 on ``rb_*``
   * - e + 5
     - walk of h2; h1 on ``rb_*``
     - walk of h3; h1 on ``rb_*``

A list of three reads ahead once, at the walk of h0 in e + 2, and walks h1 and h2 in e + 3 and e + 4
with no read. A list of two holds in e + 1, walks h0 with its next slot known in e + 2 and h1 as its only
quad in e + 3, and reads nothing at either walk. A lone list of n quads therefore reads n - 1 links, one
in each cycle from e + 1 to e + n - 1, and the walks of its last two quads read none.

**Descriptor turns of a walk.** Every quad that parks behind another quad of its wave costs a write in a
later cycle. A write pushed in a read turn takes the port in the next cycle, and the walk waits in that
cycle with its next slot kept on the link. While w such writes a cycle arrive, a lone list therefore
drains 1 - w quads a cycle. When the input parks at its full rate, read and write both wait in every
cycle and the turns alternate:

- read turn: the list is walked and its link read, and a quad parks and pushes its link,
- write turn: the buffer writes that link, and the list waits, or sits out with the new head's read
  ahead barred by the turn.

The list then drains half a quad a cycle and the input parks half a quad a cycle, held there by
``in_ready`` (model decision S2). That is the single port's limit, one access a cycle for two accesses a
quad. A list whose first walk meets parking quads starts without the hold and may lose one more cycle
at its start.

A quad that parks behind the chosen list's only parked quad, in the cycle of the choice or while the
choice waits, also costs one more cycle. The walk then needs the link of the old tail, which enters the
write buffer in that cycle and is written in the next, and the list reads it after the write, in a hold or
in a walk of the last kind.
For a lone list of three quads with a fourth quad of its wave parking in e + 3, the quads leave in e + 4,
e + 5, e + 8 and e + 9. A list that its own wave extends by up to half a quad a cycle still keeps pace
with it, each quad leaving a bounded number of cycles after it parks.

**Timing of a known walk.** A known walk adds a path within one cycle from the descriptor memory's read
data back to its own inputs. The link becomes the address of the read ahead, is compared with the write
buffer's addresses for the memory's enable, and becomes the wave's head and the pick's head. In a
placement of the slice synthesized with the RTL of the patch in ``eco/`` (walk-place, placement
parasitics, 4 threads) this path has +245.6 ps of
slack to the memory's address, +200.2 ps through the buffer compare to its enable, +184.9 ps to the wave
state's heads and +246.0 ps to the pick's head. Release 1.0's walk had no such loop, and its read data
reached the heads with +244.2 ps in the same kind of placement of release 1.0's RTL (walk-place). The compare, pick and advance loop keeps its
margin, +46.7 ps into the pick's registers against +47.3 ps for release 1.0, and the slice's worst path in that
placement is ``rb_ready`` to the drain output register at +44.5 ps. These figures are
estimates, because the memory has only its abstract timing view.

**Retire.** A wave retires at the bank read of its last quad (model decision S7). In that cycle the slice
advances the tile and frees the wave slot internally. ``retire_valid`` to the top is raised later, when that
quad is first shown on ``rb_*``, with the tag and slot on ``retire_*``. The top then frees the slot, clears
the tag's valid bits and kept records, and pulses ``launch_done`` for that lane. The quad can still be
waiting on ``rb_*`` (``rb_ready`` low) when the tag is launched again, so a wave is identified by its launch
and not by its tag.

Pipeline and latency
--------------------

The head latency of an eligible export is 7 cycles without contention, counted in ``clk`` edges from the
edge that accepts it at ``expN``:

.. list-table::
   :header-rows: 1

   * - edge
     - what happens at that edge
     - level
   * - 0
     - export accepted into the port's holding register
     - top
   * - 1
     - export granted from the holding register into its slice's lane by a grant decided in the cycle of
       its acceptance, and the wave table copy reads the tag unless the kept record serves
     - top
   * - 2
     - crossbar output register at the center
     - top
   * - 3
     - slice input register, after the wire stage from the center
     - slice
   * - 4
     - stream decision, slot allocation and bank write
     - slice
   * - 5
     - bank read
     - slice
   * - 6
     - read data through the bank select into the drain output register
     - slice
   * - 7
     - transfer on ``rbN``, through the port buffers and the strip's buffers only
     - top

The bank write and read are inside this count, so pipelining cannot buy slack on the path. The tile order
loop and the stream decision must fit between edges 3 and 4.

Contention at the ingress is any other export that the eligible one waits for: exports of other ports for
the same slice and a lookup of the other port of the pair. An export never waits behind an earlier export
of its own port, because a port is ready only when its holding register will be free.

A proof of the four ports, the wave table copies and the crossbar settles the count (``make proof-skid``
and its neighbours, k-induction with every slice ready, no notice queued and MBIST idle). It bounds the wait
of every export from its acceptance to its grant, and separately follows one export that meets the head
latency condition at its acceptance. The limit of 12 cycles leaves 6 edges for that, since the lane takes
one edge and the slice five more. The proof also checks that a port is ready only when its holding
register will be free, and that each granted export's record is at its port in the cycle after the grant.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - result
   * - ``proof-skid``, ``proof-skid-holding``
     - 6 edges, head latency limit
     - proved, depth 14, induction succeeds at step 9
   * - ``proof-skid-worst``
     - 5 edges, every export
     - proved, depth 14, induction succeeds at step 9
   * - ``proof-skid-tight``
     - 4 edges, every export
     - fails with a trace at step 7, as required

Every export is therefore granted within 5 edges, and an eligible one leaves within 11 cycles. In the
trace at 4 edges, three ports accept the first quad of a new wave for one idle slice in the same cycle,
among them both ports of one pair. The other port of the followed export's pair ranks first without a
certain record, so the slice idles for a cycle. That port, the third port and a fourth port whose export
arrives a cycle later then rank ahead of the followed export in round-robin order.

The skid proofs take the lane heads' notice hold as idle. It acts only while a notice waits with its
slice's ``note_ready`` low, and that never happens. The slice clears ``note_ready`` in reset and otherwise
registers ``!test_en``. After core reset it is high again from the second edge, and the tracker can queue
a notice at the third edge at the earliest. MBIST starts only with the tracker idle and launches stopped,
and launches restart more than 16 cycles after ``mbist_en`` falls. So every notice is taken in the cycle
after it is queued. ``make proof-notice-mbist`` proves this with the real MBIST controller.

Three control mutants of the top act only through this fact, or on fields that nothing reads. The testbench
cannot kill them, so a miter proves each equal to the RTL. It applies the mutant with a sed script to a copy
of its module and runs the copy beside the RTL on the same free inputs. The slices' ``note_ready`` is
modelled from their pin samples and register, and the MBIST enable is held low. The miter proves
``notice_live`` low and the outputs equal where the unit reads them. The slice reads ``note_*`` only with
``note_valid``, and the crossbar reads ``notice_wave`` only with ``notice_live``. The crossbar's payload
registers are compared through their controls, which are the only signals besides the inputs that they
read. Every failing case keeps the proof but drops its key input constraint (mproof-1, one thread each):

.. list-table::
   :header-rows: 1

   * - target
     - claim
     - result
   * - ``proof-notice-mbist``
     - no notice waits with ``note_ready`` low, MBIST runs included
     - proved, depth 2
   * - ``proof-notice-mbist-nohold``
     - the same with the tracker's ``mbist_hold`` free
     - fails with a trace at step 21, as required
   * - ``proof-mutant-96``
     - mutant 96 (slice 1's notice entry 0 keeps a notice that has been taken) matches the tracker
     - proved, depth 2
   * - ``proof-mutant-99``
     - mutant 99 (slice 2's lane head ignores the live flag of notice entry 0) matches the crossbar
     - proved, depth 2
   * - ``proof-mutant-108``
     - mutant 108 (entry 1 of slice 2's lane takes port, wave and tile of entry 2) matches the crossbar
     - proved, depth 2
   * - ``proof-mutant-96-mbist``, ``-99-mbist``, ``-108-mbist``
     - the same with the MBIST enable free
     - fail with traces at steps 6, 4 and 7, as required

The longest head latency that the testbench measures over all twelve runs is 11 cycles (``+test=hotspot``).
In its hotspot run (two arrangements, two streaming ports and a third with a single export every 20 to 40
cycles) every single export reaches ``rbN`` within 9 cycles of its acceptance, and the third port's ready
never falls.

Earlier ingress designs missed either timing or the limit. A first design decided grants and lookups a
cycle ahead from every port's pins with each port's tag compare in the path, and placement missed by
134 ps on 14 gates from ``exp3_valid`` to another port's ready. It was replaced by a holding register and a
skid register per port with grants from the holding registers only. An export in the skid register then
waited for its port's held export and again at its own slice, up to 9 edges (15 cycles), and three trials
that changed only the arbiter's priority classes did not bound it. The present ingress decides a cycle
ahead again, but the held exports' grants come from registers alone, a port's tag compare reaches only its
own ready, and a new export without a certain record idles its slice for a cycle instead of being passed
over. No export waits behind two arbitrations.

Memories and their access schedule
----------------------------------

Every macro is single-ported and registers its read data. Read data is valid only in the cycle after a read,
and the behavioral models drive it to X in every other cycle. The kit's model gives 218 ps clock to output
and 50 ps setup at SS. It is the only timing view the macros have, so paths through them are estimates.

.. list-table::
   :header-rows: 1

   * - memory
     - use
     - accesses a cycle
     - when two uses meet
   * - bank (``fakeram7_64x256``, 4 a slice)
     - quad color, one quad a word, 64 slots a bank
     - one write (input, edge 4) and one read (drain), never in the same bank
     - the allocator avoids the drain's bank, or the drain gives way (model decision S1)
   * - descriptor (``fakeram7_256x32``, 1 a slice)
     - next slot and mask of parked quads, by slot
     - one: a park costs a write, an unpark a read
     - a two-entry write buffer takes the write, the list walk reads links from it, and waiting reads and
       writes alternate (model decision S4)
   * - wave table (``fakeram_256x64``, 2 at the top)
     - {tile, wave slot} by tag, one copy per port pair
     - one: a lookup of either port, or a buffered record write
     - lookups go first, and the record waits in the three-entry write buffer that lookups search

The bank read data passes a 2:1 select in each pair's channel and a 2:1 select between the pairs before the
drain register. While MBIST owns the memories, each wrapper drives its macro from the collar's registered
command and the functional inputs are ignored.

Rates
-----

**Reservation bound.** Slots are reserved at launch, so by Little's law a slice moves at most 256 quads per
mean holding time of a slot. A slot is held from its wave's launch to its quad's drain. For waves that
drain in a burst the holding time is close to the wave lifetime L (launch to last drain), so we state the
bound as 256 / L quads a cycle per slice. One quad a cycle per slice needs L under 256 cycles, and at
L = 400 the bound is 0.64 (2.56 for the unit). Waves below 5.3 quads (256 / 48) hit the wave slots
first, because a slice holds at most ``WAVES_PER_SLICE`` waves, which at 48 and Q = 2 is 96 quads.

**Wave table.** With each port carrying a wave's quads together, a port looks up once per wave, which is 1/Q
lookups a cycle per port at full rate (Q the mean quad count). Four quads a cycle need 4/Q launches a cycle,
half of them written into each copy. A copy then carries 2/Q lookups and 2/Q writes, about 4/Q accesses a
cycle. That is 0.5 at Q = 8, 0.8 at Q = 5 and the whole port at Q = 4. We therefore promise four quads a
cycle for waves of five quads or more on average, less the cycles that waves of one quad cost, as
*Export ordering unit: interface* (Rates and latency) states. Below that the copies and the launch port
(one launch a cycle) hold the unit to about Q quads a cycle.

**Park and unpark.** The descriptor SRAM takes one access a cycle, and every parked quad costs one write and
one read. A slice whose quads park and unpark at once therefore moves half a quad a cycle each way.
Streaming quads do not touch it, which is why in-order traffic runs at one quad a cycle per slice. A lone
eligible list drains one quad a cycle while nothing parks, n quads in n consecutive cycles, and 1 - w
quads a cycle while w descriptor writes a cycle share the port (see List walk).

.. list-table::
   :header-rows: 1

   * - traffic
     - rate
     - set by
   * - streaming, Q of 5 or more, L under 256 cycles, ports on different slices
     - 4 quads a cycle for the unit, less the cost of one-quad waves (Wave table above)
     - slice input and drain, one quad each
   * - mean quad count Q under 5
     - about Q quads a cycle for the unit
     - wave table copies, launch port
   * - a lone eligible parked list, nothing streaming or parking
     - 1 quad a cycle per slice, n quads in n consecutive cycles
     - list walk
   * - a lone eligible list while w descriptor writes a cycle arrive
     - 1 - w quads a cycle per slice
     - descriptor SRAM turns
   * - parking and unparking at once
     - 0.5 quads a cycle each way per slice
     - descriptor SRAM
   * - mean lifetime L over 256 cycles
     - 256 / L per slice
     - reservation
   * - Q under 256 / ``WAVES_PER_SLICE``
     - ``WAVES_PER_SLICE`` x Q / L per slice
     - wave slots

The figure of four quads a cycle also needs the four ports to address four different slices in a cycle. A port
holds one export, so a port whose export lost its slice's arbitration waits with it. With
each quad's slice drawn at random, head-of-line blocking lowers a 4 x 4 input-queued switch to about 0.66 per
port at saturation, 2.6 quads a cycle.

**Measured rates.** The sustained workload that measures the rate and gives the activity for power is the
bench's workload run. It uses waves of 8 quads, each exported through its own array's port. Ports 0 and 2
trade slices 0 and 1 every two waves, and ports 1 and 3 trade slices 2 and 3 four cycles later, so that no
two ports meet at a slice and the two ports of a wave table copy never look up a new tag in the same
cycle. Every wave is eligible when its first quad arrives, ``rb_ready`` stays high, and the lifetime stays
well under 256 cycles. The run must measure at least 3.9 quads a cycle over its steady part. A slice that
parked in-order traffic would fall to half a quad a cycle, so the rate also shows that no quad parks.

.. list-table::
   :header-rows: 1

   * - traffic
     - bench run
     - measured
     - expected
   * - in-order workload, 8-quad waves
     - ``+test=workload``
     - 4.000 quads a cycle, head latency 7 cycles
     - at least 3.9, and 7
   * - one slice parking and unparking at once
     - ``+test=order``
     - 0.524 in and 0.500 out per cycle
     - 0.5 each way
   * - 16-quad waves, 400-cycle shader latency
     - ``+test=lifetime``
     - 0.542 quads a cycle per slice at a mean lifetime of 465.9 cycles
     - at most 256 / L = 0.549
   * - 4-quad waves in the workload's pattern
     - ``+test=hotspot``
     - 3.124 quads a cycle for the unit
     - about Q, below 4
   * - longest head latency over all twelve runs
     - ``+test=hotspot``
     - 11 cycles
     - at most 12, proved at most 11

Sizing
------

``WAVES_PER_SLICE`` sets the per-wave state and the top's slot bitmaps, and the top never overrides it. It
changes how much out-of-order latency a slice hides for small waves, never the peak rate, because a slice
holds the smaller of ``WAVES_PER_SLICE`` and 256 / Q waves (at 48 the two meet at Q = 5.3). The range was
48 to 96. The rule was to keep 64 when the tile order loop closes at 1 GHz at SS and the slice stays
within its planned 26,000 cells by 10%, and to lower it in steps of 16, down to 48, while either misses.
Trial synthesis of the slice gave:

.. list-table::
   :header-rows: 1

   * - ``WAVES_PER_SLICE``
     - slice cells (trial synthesis)
   * - 48
     - 29,581
   * - 64
     - 34,068
   * - 96
     - 45,528

The slice misses 28,600 cells (26,000 plus 10%) at 64, so ``WAVES_PER_SLICE`` is 48, the lowest
value allowed. A slice then holds 48 waves at Q = 2 and Q = 4, and 32 at Q = 8. The flow's own synthesis,
which keeps every register, gives 32,715 cells and 6,700 registers at 48. The slice stays above 26,000 cells
even at 48, so we plan 33,000 cells a slice.

The top's own logic is about 35,500 cells against the 16,000 first planned:

.. list-table::
   :header-rows: 1

   * - part
     - cells, rounded
   * - crossbar
     - 17,200
   * - launch tracker
     - 3,900
   * - four ingress ports
     - 4,900
   * - wave table logic
     - 4,600
   * - control block and collars
     - 4,700

The growth comes from choosing grants a cycle ahead and from each slice's crossbar lane, which holds a
two-entry queue of granted exports ahead of the center output register. We plan 36,000 cells for the top.

Clock domains, resets and crossings
-----------------------------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - reset
     - logic
   * - core
     - ``clk``, 1.0 GHz (100 MHz in scan shift)
     - ``rst_n`` through a two-flop synchronizer (asynchronous assertion, synchronous release, bypassed by
       ``test_mode``), and every flop takes its output as a synchronous active-high reset
     - everything but the two below
   * - APB
     - ``pclk``, 100 MHz
     - ``presetn`` through its own synchronizer
     - the ``pclk`` side of the APB bridge
   * - test
     - ``tck``, 25 MHz
     - ``trst_n`` directly, with no synchronizer
     - TAP state machine, instruction register, data registers, MBIST start bit

Both synchronizers take the pin in test mode through a bypass of four library cells (an inverter, two OR
gates and an AND) rather than a plain select. Synthesis had made the select one gate with a consensus term,
through which the reset pin still reached every flop behind the synchronizer while ``test_mode`` was low, so
the crossing check of the top's whole sign-off run on the layout of e962c73 found ``rst_n`` reaching 4,234
endpoints and ``presetn`` 61, nearly all through that gate. With the cells kept, the pin's branch is a
constant 1 outside test mode.

The core uses synchronous resets because the kit's scan flops have none of their own. The slice's
``rst_n`` pin is the synchronized core reset (active low, synchronous), and its fan-out is timed as an
ordinary ``clk`` path. Each reset must be held low for at least four cycles of its own clock, with that
clock running. The core reset synchronizer asserts its output as soon as ``rst_n`` falls, and the top
gates ``expN_ready``, ``launch_ready``, ``rbN_valid`` and ``launch_done_valid`` with that output at once.
The delay is in the wires from the west edge, where ``rst_n`` enters, to the ports across the unit. The
constraints bound it at two core periods, so every port stops taking and offering transfers within 2 ns of
``rst_n`` falling.

Each domain's reset acts alone. The outcomes at the ports are listed in *Export ordering unit: interface*
(Resets), and inside the unit they are these:

- A core reset clears waves, slots, valid bits, kept records, counters, errors and ``CTRL``, and stops a
  running MBIST. The APB bridge sees the core reset through a synchronizer and answers every access with
  ``pslverr`` without raising a request while it lasts.
- An APB reset clears the bridge and lowers its request. The core runs on. An access in flight may or may
  not have been carried out.
- A TAP reset clears the TAP state machine, the instruction register and the MBIST start bit
  asynchronously. The start request falls, so a running MBIST stops and the memories return to function.
  The host must hold ``tms`` high from before ``trst_n`` rises until after the next ``tck`` rising edge, so
  that the first edges keep the TAP in Test-Logic-Reset whether or not they meet the release. This is why
  the release needs no synchronizer.

Every request between domains is a four-phase level handshake. The sender raises a request level, the receiver
answers with an acknowledge level, and then both return low. Each side resets its own signal low, so a reset
on either side can never leave a false request behind. After its own reset, a receiver that finds the request
already high answers it with an error (or aborted) acknowledge and does not carry it out. A sender raises a
new request only after it has seen the acknowledge low. Data qualified by a request or an acknowledge is held
stable while that level is high, and only the two levels pass through synchronizers.

A reset drops its own side's level at once, but the other side still sees the level high for up to two
edges of its own clock, and reads the data in that time. The data must therefore stay true through the
reset. The register file's read data, the MBIST fail bits and the bridge's command have no reset, and the
register file's error bit and the controller's aborted bit reset to 1. A reading in that window then takes
an error or aborted answer, or the whole answer as it stood before the reset.

.. list-table::
   :header-rows: 1

   * - crossing
     - request and its data
     - acknowledge and its data
     - request found high after a core reset
   * - APB bridge, ``pclk`` to ``clk``
     - access from the bridge: address, write, write data
     - from the register file: read data, error
     - error acknowledge, so the access completes with ``pslverr`` and is not carried out
   * - MBIST start, ``tck`` to ``clk``
     - the TAP's start bit
     - from the controller: done or aborted, busy, the 22 fail bits
     - aborted acknowledge, and no run

An access in flight when the core reset begins completes with ``pslverr`` as soon as the bridge sees the
reset, or with its read data when the register file answered it before the reset began. Its request stays high until the core answers it with an error acknowledge after release, and the
first access after release waits for that answer to finish. A start written while the previous run's
acknowledge is still high takes effect once the acknowledge has been seen low.

Protocol models
---------------

The ordering rules are checked on two Murphi models, written apart from the RTL. ``make model`` runs them
with the Rumur model checker, and CI runs it on every landing:

- ``messages``, the launch, notice, export, drain, retire, done and slot credit messages, in which a
  message that a state does not expect is an error,
- ``slice``, the slice pipeline cycle by cycle with all its tables (wave state, tile entries, streaming
  queue, parked lists, descriptor write buffer, the park pick's registered choice and the descriptor link)
  and only the stalls and bypasses stated here.

The slice model also runs at a second size, ``slice_deep``, with the same rules and 4-quad waves. The make
include sets its constants in a copy of the model, and fails when one of them is not found there. It
reaches a case that 3-quad waves do not: a list taken afresh on its kept link in a cycle in which another
list's walk reads.

Both check ownership of wave slots and quad slots (one owner at a time, nothing freed twice, no tag reused
before its done), data (the quad that leaves is the quad that came in, with its mask), order within a wave
and per tile, and deadlock. Deadlock is checked in two ways. The checker looks for a state that no rule
can leave, and a liveness property of each model asks that every outstanding wave can still finish
(``messages``) or retire (``slice``). A field that no later step reads is undefined, and the checker stops
on any read of an undefined value, so a field undefined too early is an error too. A model is kept small
enough to end within five minutes, and a run that takes longer fails.

The slice model also checks every descriptor read, from the port or from the write buffer, against the
slot's true successor, which the model records when the successor parks. A link read before it is written
or buffered is therefore an error, and so is a link left from an earlier use of the slot. Its cover points
make the run fail unless every kind of walk is reached: the hold of a lone choice and the hold left out,
walks with the next slot known and not known, the read of the slot after next, a two-quad list, a walk
that waits out a write turn, links taken from the write buffer, the reads ahead of a waiting choice and of
a head that has just arrived, the same list chosen again and another list chosen in its place, a list
known from a link kept since an earlier cycle, a quad that parks behind a waiting lone head, and a wave that
retires while a link is read ahead. Both sizes of the slice model reach every cover point. The slice model
also asserts that a known choice is the list whose head's next slot the kept link holds.

The figures below are from run model-4, ``make model`` at the commit that added ``slice_deep``, with its
model output folder emptied first, Rumur 2025.02.02 (the Debian package rumur) and the make include's 4
threads. Neither model reports an error at any size.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - ``messages``
     - 3 tags, 2 tiles, 2 ports on one wave table copy, 4 quad slots, 2 wave slots, 1 or 2 quads a wave
     - 10,702,116
     - 30,176,712
     - 119 s
   * - ``slice``
     - 2 wave slots, 2 tiles, 6 quad slots in 2 banks, 3 quads a wave, streaming queue and descriptor
       write buffer 2 deep
     - 336,734
     - 4,338,752
     - 43 s
   * - ``slice_deep``
     - 2 wave slots, 2 tiles, 7 quad slots in 2 banks, 4 quads a wave, streaming queue and descriptor
       write buffer 1 deep
     - 878,438
     - 9,408,640
     - 101 s

The rest of each model's time after its search is the proof of each liveness property, which runs on one
thread, all but the first 24 s of ``slice_deep``'s 101 s. The whole of ``make model``, variants and
compiles included, took 335 s, of which ``slice_deep`` and its variant took about 113 s. Model-3 took 315 s
without them, with ``messages`` at 150 s against 119 s here. Memory was not measured in model-4 (0.65 GB at most in
model-2, before the kept link).

Each model also has wrong variants, each with one rule taken out by an edit in the make include, and
``make model`` fails unless every variant stops on the error named for it. In model-4 all eight did so, on
one thread, with the shortest counterexample:

.. list-table::
   :header-rows: 1

   * - variant
     - rule taken out
     - error
     - counterexample
   * - ``messages_kept``
     - kept records are cleared at admission and at done
     - quad steered to another wave's slot
     - 11 steps. Tag 0 is kept on port 0 with wave slot 0 and retires, tag 1 takes slot 0, and tag 0,
       launched again into slot 1, exports through the kept record to slot 0.
   * - ``slice_walk``
     - a parked list competes only while the streaming queue holds none of its wave's quads
     - quad left out of its wave's order
     - 9 cycles. The first two quads of a wave stream and fill the queue with a quad of another wave, and
       the third parks. The pick takes its list while the second quad still waits in the queue, and the
       walk sends the third quad ahead of the second.
   * - ``slice_known``
     - a choice is marked known only when the read serves the list that the pick takes
     - known choice without its kept link
     - 14 cycles. One list walks with its next slot not known and reads its head's link, and the pick takes
       another list in that cycle and marks it known, though the kept link is not that list's. Before
       the kept link was modelled (model-2) the same variant ran on for 17 cycles, until the second list's
       walk read its next slot from a slot that the first list had drained (quad read from a free slot).
   * - ``slice_ahead``
     - the walk reads ahead only in a list of three quads or more
     - link read before it is written or buffered
     - 9 cycles. A wave parks two quads behind another wave's full streaming queue, and its lone choice
       reads the head's link while it waits. The walk of the head then reads the second quad's link while
       the third quad is still in the slice's input register.
   * - ``slice_last``
     - a waiting choice takes its only-quad flag afresh (S8)
     - parked quad dropped from its list
     - 9 cycles. A wave's first quad parks and is chosen alone as the list's only quad. The second quad
       parks behind it while the choice waits for the drain output, and the walk, still taking the head for
       the only quad, would drop the second.
   * - ``slice_hold``
     - a waiting choice reads its head's link in a free port cycle
     - deadlock
     - 14 cycles. A wave parks three quads behind an earlier wave of its tile and is chosen alone when that
       wave retires. A new wave of the same tile parks its three quads behind it, which takes every slot.
       Once the write buffer has drained, the held choice never reads its link and nothing can move.

Added with the kept link:

.. list-table::
   :header-rows: 1

   * - variant
     - rule taken out
     - error
     - counterexample
   * - ``slice_moved``
     - a walk of the kept link's list that reads nothing ends the record
     - quad read from a free slot
     - 15 cycles. A lone list of two quads holds, reads its head's link and walks its first quad with the
       next slot known, reading nothing. A one-quad list of another tile walks next, and a quad parks behind
       the first list's remaining quad. The first list is then taken afresh on its stale record and marked
       known, and its walk takes the link, which is its present head, as the next slot and reads that slot
       again after it has drained.

Added with ``slice_deep``:

.. list-table::
   :header-rows: 1

   * - variant
     - rule taken out
     - error
     - counterexample
   * - ``slice_deep_replaced``
     - a list taken afresh is known from its kept link only when no read in that cycle replaces the link
     - known choice without its kept link
     - 18 cycles, at ``slice_deep``'s sizes. A wave of tile 0 streams two quads and parks its third behind
       the full queue. A wave of tile 1 parks three quads, its lone choice reads the head's link while it
       waits, and its known walk reads ahead, so the link is kept for a list of two quads. The first
       wave's list is taken next and walks with its next slot not known. Its read from the write buffer
       replaces the link in the cycle in which the pick takes the second list again and marks it known.

At the sizes of ``slice`` the same edit finds no error, because with 3-quad waves no list is taken afresh
on a link kept from an earlier cycle in a cycle in which a read replaces that link. At 4 quads a wave in 6
quad slots it finds none either (sizes-1). Until ``slice_deep`` only the slice bench held the case: with
that one condition taken out of the RTL, 10 of its 15 runs fail on the assertion that a known choice finds
its head's link as the port's last read (kept-probe).

The liveness property of the slice model was seen to fail on ``slice_hold`` when that variant was run
without the checker's own deadlock search and without the cover points (309,634 states, 86 s on one
thread), so it does not rest on the stuttering check alone.

What each model leaves out:

- ``messages`` has no cycle timing. Its crossbar and drain hold one entry each, the ingress register is
  folded into the lookup, credits are counted in the drain's step, and ``launch_done`` comes in the same
  step as the retire. Each tag has a fixed port, there is one slice and no launcher error, and seq wraps
  at 3.
- ``slice`` has two wave slots, so a tile holds at most two waves and at most two lists compete. With
  3-quad waves in 6 quad slots only two waves hold reservations at once, so a third wave slot would add
  states and no case. The pick takes the lowest open list other than the one just walked, so neither age
  order nor the round robin's order is covered. The drain's 2-cycle bound against the streaming queue is
  replaced by a free choice in every cycle in which both could go, so longer waits are covered too. There
  is no skid. The bank read goes straight into the drain output register, a cycle earlier than in the
  slice, and ``rb_ready`` is free in every cycle. The queues are 2 deep, not 8.
- In ``slice`` a link taken from the write buffer needs no port cycle and reaches the link a cycle later,
  as a port read does. The model checks no rate, so the n consecutive cycles of a lone list, its first
  quad in e + 4 and the 1 - w quads a cycle under descriptor writes are not checked by it. It has no
  MBIST, reset (so no reset in the middle of a walk), surplus quad or drop.
- ``slice_deep`` has the rules and limits of ``slice`` and these sizes besides. With 4-quad waves in 7
  quad slots, a second wave's notice waits until the first wave has drained a quad. Its write buffer holds
  one link, so the slice takes a quad at most every other cycle and never buffers two links, and its
  streaming queue holds one quad. The slots and queues are cut so that its run stays near 100 s, since its
  liveness proof runs on one thread. With 8 quad slots and both queues 2 deep, its search took 296 s for
  9.8 million states and its proof had not ended when it was stopped at 900 s (sizes-1).

Where the list walk's text leaves a choice, the slice model reads it as follows:

- A quad enters the slice when the slice's input register holds it, so the hold is left out in the cycle
  in which that quad parks or streams.
- The parked quads counted at a read are the wave's count at the start of the read's cycle, before that
  cycle's walk and park. Reads check the write buffer before the cycle's push. The newest entry for a
  slot would win, but a search of this model with a check for two entries of one slot met none.
- A read ahead takes the port only in a read turn (model decision S4), and a read turn that no read uses
  goes to the write buffer.
- In a cycle in which the choice is held or waits out a write turn, the streaming queue may take the
  drain. When the drain gives way to the slot allocator (model decision S1), neither goes.
- A list is open when its wave is eligible, has parked quads and none in the streaming queue, as
  registered at the start of the cycle. The list walked in the cycle counts for ``choice_alone`` only when
  it keeps parked quads, and never against itself.

The models forced these decisions, numbered M for the message model and S for the slice model. Each rule
is stated in full in its unit's section above, marked with its number.

.. list-table::
   :header-rows: 1

   * - id
     - decision
     - section
   * - M1
     - a wave's notice reaches the slice before any of its quads
     - Crossbar
   * - M2
     - a tag's valid bit and kept records are cleared by the cycle of its ``launch_done``
     - Ingress and wave table
   * - M3
     - when a port looks a tag up
     - Ingress and wave table
   * - S1
     - the drain gives way when the quad in hand has no other bank
     - Slice, slot choice
   * - S2
     - ``in_ready`` against the descriptor write buffer
     - Slice, input ready
   * - S3
     - a quad parked as its list empties becomes the head
     - Slice, stream or park
   * - S4
     - list walk and descriptor port turns
     - Slice, descriptor port
   * - S5
     - the stream decision counts the queue after its pop
     - Slice, stream or park
   * - S6
     - a notice in the cycle in which its tile's wave retires
     - Slice, tile order
   * - S7
     - a wave retires at the bank read of its last quad
     - Slice, retire
   * - S8
     - a choice that stays unwalked takes its only-quad flag afresh in every cycle, as it does
       ``choice_alone``
     - Slice, list walk

The models also showed that a tag can be launched again while its old wave's last quad still waits in the
drain output (``rb_ready`` low). Waves are therefore identified by launch, not by tag.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - what runs
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - traffic
   * - ``mbist``
     - 0
     - 0
     - 1.0 GHz
     - the MBIST controller and the 22 collars own the macros
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - scan chains shift through the core clock port, with the core reset synchronizer transparent

Capture runs at the shift clock with ``scan_en`` low, so no at-speed capture is timed. Each level has one
constraint file per mode (``constraints/LEVEL_MODE.sdc``).

MBIST
~~~~~

MBIST runs March C- on every macro, the march test that the in-system test notes describe for memories
(*In-system test practice*, section 3.2, and *Test strategy: DFT basics, scan chains and boundary scan,
BIST principles*, section 2.4.1). All 22 macros run at once at the core clock, one operation a cycle,
2,560 operations over addresses 0 to 255 (10 per address). The elements and the fail-bit order are in
*Export ordering unit: interface* (Memory test).

- The controller in ``u_control`` broadcasts a registered command {enable, clear, write, read, address,
  data polarity}. Each collar registers it again. The slices' collars sit behind more registers than the
  top's, which is harmless because each collar compares against its own copy of the command. Done waits
  for the deepest collar.
- A collar ignores addresses at or above its macro's depth, so a 64-word bank never sees the 256-word
  sweep alias onto it.
- A collar compares the read data in the cycle after the read and sets a sticky fail bit on any mismatch.
  ``mbist_clear`` resets the fail bits for one cycle at the start of a run.

A start request never takes the memories from live waves. On a start the unit lowers ``launch_ready``,
keeps accepting exports and draining until no wave is outstanding and no export or launch is in flight,
then lowers ``expN_ready`` and gives the memories to MBIST. After the run the memories return to function
and ``expN_ready`` rises again, but ``launch_ready`` stays low, and the result stays readable, until the
host clears start. With no wave outstanding, an export in that window is dropped.

MBIST must pass in simulation on the final netlist, and a run with a stuck-at-0 read bit in one macro's
model must set that macro's fail bit alone.

Scan
~~~~

Every ``clk`` flop is a scan flop on the ``clk`` tree. Each slice has 8 chains and the top 10 of its own
(``TOP_SCAN_CHAINS``), 42 in all. Slice N's chains are bits 8N to 8N+7 of ``scan_in`` and ``scan_out``, and
the top's own chains are bits 32 to 41. Chains stay within one level, and the top routes each slice's
chains to ports of its own. The notes on scan chain layout ask for balanced chains, all within 10% of each
other, and for every chain to stay in one clock domain (*Logic BIST architecture*, section 2.2).

Balance across the levels sets a ratio of flops. With F the scanned flops of a slice and T those of the
top, chain lengths are F / 8 and T / 10, and they are within 10% of each other only when T is between
1.14 F and 1.38 F. At the 6,700 registers of the flow's slice the top needs 7,610 to 9,210. It had 8,575
with the skid registers, and the third lane entry per slice that replaced them adds 54 registers in
synthesis. If the top falls outside this range, we change the split of chains in ``export_pkg``.

The chains are stitched by location after the first global placement of each level, and the floorplan
check walks every chain. They are 837 to 858 flops long, a spread of 2.5%. The scan shift simulation
passed on every chain of the placed and of the routed slice, and of the unit with the placed top. It
failed, as it should, on a netlist with one chain cut.

Not scanned, 112 flops of the top:

.. list-table::
   :header-rows: 1

   * - logic
     - clock
     - flops
     - reason
   * - ``pclk`` side of the APB bridge
     - ``pclk``
     - 59
     - another clock, and a chain of its own could not be balanced with the core chains
   * - TAP, instruction and data registers, MBIST start bit, status synchronizers
     - ``tck``
     - 49
     - as above, and cleared directly by ``trst_n``
   * - core and APB reset synchronizers
     - ``clk``, ``pclk``
     - 4
     - asynchronous assertion, bypassed in shift

The ``clk``-side stages of the crossings are scan flops, but no chain ends on a synchronizer's first stage,
so that ``scan_out`` is never driven from a possibly metastable flop. ``scan_en`` has a buffer tree of its
own. Each chain end is ANDed with ``test_mode`` at the top (in the RTL for the slices' chains, at the
stitch for the top's own), so ``scan_out`` is 0 in function and MBIST. Without the gate a slice's chain end
would cross about 750 um to the west edge inside the functional budget.

Floorplan
---------

Slice
~~~~~

The outline is a rectangle of about 1.6:1 at 54% utilization (cells and macros over the core area). The
mean cell area is taken from the flow's placed slice, whose core is about 185 x 116 um at 56% utilization
with 1.6:1. Its cells then cover about 5,440 um\ :sup:`2`, or about 0.166 um\ :sup:`2` for each of the
32,715 cells of its synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells, 33,000 at about 0.166 um\ :sup:`2` each
     - 5,480 um\ :sup:`2`
   * - banks, 4 x 33.25 x 46.8 um
     - 6,224 um\ :sup:`2`
   * - descriptor SRAM, 8.36 x 42.0 um
     - 351 um\ :sup:`2`
   * - core area at 54%
     - 22,320 um\ :sup:`2`
   * - outline at 1.6:1
     - about 189 x 118 um

The outline must stay at least as wide as the macro row, which is about 175 um (133 um of banks, two pair
channels of 18 um and 6 um of halos). That holds down to about 22,700 cells. Below that we narrow the
channels to 16 um or stack the pairs.

- The banks sit in a row along the south edge, mirrored in pairs (MY and R0), so that the pins of each
  pair face a shared channel of 16 to 20 um. The kit puts all of a bank's pins on its west edge.
- The descriptor SRAM sits north of a pair, with its pins toward the drain control.
- Write data fan-out and each pair's 2:1 read select sit in the bank channels. The select between pairs,
  the drain registers and the control sit between the banks and the north edge.
- Every pin is on the north (long) edge, on M5 and M3: ``in_*`` and ``rb_*`` in the render backend's bit
  order, then the notice, retire, MBIST and scan pins. Every port has a buffer.
- Signals use M1 to M6.

Unit
~~~~

The four slices sit in a row along the south edge with plain channels of 12 um between them, and a strip
of 75 um runs along the north edge for the top's logic. At the slice outline above, the unit is about
792 x 193 um (4 x 189 + 3 x 12 um wide, 118 + 75 um high). With the flow's slice of about 186 x 117 um the
unit's die is about 781 x 193 um.

The strip was first planned at 55 um. Each wave table SRAM blocks M1 to M4 and stands in the strip, and at
55 um it left about 13 um beside it for the crossbar's horizontal lanes. The top's global route overflowed
there, where 2,814 nets must cross the strip beside a wave table against about 1,920 tracks. A trial with
a 75 um strip routed with no overflow. The floorplan check holds the strip between 70 and 80 um.

- The strip holds the top's 36,000 cells (about 6,000 um\ :sup:`2` at the slice's mean cell area) and the two
  wave table SRAMs (16.72 x 42.0 um each), so it is set by its wires and the macros' height, not by cell
  area. The SRAMs are centred in it, with about 16 um above and below each for the horizontal lanes.
- The ingress ports and the crossbar sit at the center of the strip, the wave table SRAMs and the tracker
  beside them, and APB, TAP and MBIST controller at the west end.
- On the north edge the ``exp*`` pins sit at the center, each ``rbN_*`` group straight above slice N's
  ``rb_*`` pins, and ``launch_*`` beside the ingress. APB, JTAG, scan and resets are on the west edge.
- The edge between two drain groups is 155.4 um (the slice pitch less one group), and the export pins,
  the core clock and the launch pins need 162.3 um at the pin step of 0.128 um. The launch pins therefore
  interleave with the east end of the ``rb1_*`` group, over about 10 um.
- The crossbar outputs run horizontally in the strip on M4 and M6, about 600 wires on each side of the
  center. The drains cross the strip vertically on M5, about 75 um, with a buffer at each port and no
  register.
- Top signals use M1 to M7, with M7 only over the slices. M8 and M9 carry power only.

Clocking
--------

The unit has three clocks, asynchronous to each other. It has no clock gates, since the SRAM chip enables
do the gating, and no latches.

- ``clk`` enters at the center of the north edge. The top's tree drives its own flops and the four slice
  clock pins. The timing view gives only the earliest and latest paths of the slice's tree, so the slice's
  mean register insertion is measured on the routed slice at several pin slews, and once the top's tree
  stands each slice pin gets the buffer chain (none included) that brings the slice's mean nearest the
  top's. The paths between crossbar and slice then see only the skew that flat timing confirms.
- The memories' clock pins are taken off the net before the tree is built and hang on the register tree.
  Each memory gets a buffer of its own beside its clock pin, fed from the net of the nearest leaf buffer,
  so it is clocked at the registers' level. Left to the tree builder, the memories would get a tree of
  their own, clocked well ahead of the registers.
- ``pclk`` and ``tck`` enter on the west edge and drive small trees for the bridge and the TAP.
- Scan shift uses ``clk`` at 100 MHz.

Timing is signed off at SS (0.63 V, 100 C) for setup, and at SS and FF for hold, with 30 ps setup and 8 ps
hold uncertainty and 5% OCV on cells and nets. The macros get 10% because their only view is the kit's
single model. SLVT cells are at most 25% of the cells.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the unit
   * - ``exp*``
     - 0.55 ns, both directions
   * - ``rb*``
     - 0.40 ns, both directions
   * - ``launch*``
     - 0.45 ns, both directions
   * - APB
     - 45% of the ``pclk`` period (4.5 ns)
   * - ``tms``, ``tdi``
     - driven from the falling ``tck`` edge, 30 ns after the rising edge (10 ns left inside)
   * - ``tdo``
     - launched on the falling edge, 15 ns before the next rising edge (5 ns left inside)
   * - ``scan_in``, ``scan_out``
     - 4 ns of the 10 ns shift period, in ``shift``

Timing exceptions, each with its reason:

- Every path between two of the clocks has a maximum delay of one core period and no hold check. Each
  one ends in a synchronizer or in data held stable by a handshake, and the bound makes the held data
  settle before the synchronized level that qualifies it is seen.
- ``presetn`` and ``trst_n`` have the same one-period bound and no hold check. ``presetn`` only reaches
  its reset synchronizer, which retimes the release. ``trst_n`` is released with ``tms`` high, which keeps
  the TAP in Test-Logic-Reset whatever the first edge samples.
- ``rst_n`` has no hold check and a bound of two core periods. It has no cycle relation to ``clk``, and
  besides its synchronizer it reaches, through the synchronizer's output, the gates of the port handshakes
  on the far side of the unit. The bound limits how long a port can still signal after ``rst_n`` falls.
- ``test_mode`` and ``scan_en`` are held at 0 in ``func`` and ``mbist``, and ``test_mode`` at 1 in
  ``shift``.

Power grid
----------

Both levels run M1 and M2 followpin rails and M5 and M6 straps, over the macros too, since the macros' own
supply pins are on M4. The slice's supply pins are its M6 straps.

The top adds M8 and M9 straps over the whole unit, joined to the slices' M6 pins by via stacks through M7.
VDD and VSS bumps form a checkerboard at 50 um pitch over the unit, fixed by the package, with VDD where the
row and column indices add up to an even number. The grid is centred on the die, and over the flow's die
of about 781 x 193 um it has 15 columns of 3 bumps. M9 runs vertically as a mesh of 2 um straps, VDD and
VSS in turn, 1.04 um apart, every 6.08 um, so every bump's 16 um landing covers two or three straps of its
own rail, and each bump lands as a set of feed points 2 um apart on those straps. A script reads the
outline, the bump origin and the straps and writes the feed points.

M9 has 0.4 ohm a square, and its wires may be 2 um wide at most and must stand 1 um apart at that width.
The mesh gives each rail 16 um of M9 in every 50 um. M8 runs at its widest, 2 um. With 1.6 um straps on
both, the top's MBIST run on the layout of 656e87e dropped 1.80% of VSS at the top's own cells, against the
top's 1.8% share; the mesh drops 1.44% there at peak (signoff-top-4, route-9).

Budgets
-------

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times peak power. Static drop scales with current, so at peak power it is
3% / 1.25 = 2.4%, and the two levels' drops add:

.. list-table::
   :header-rows: 1

   * - part
     - share at peak
     - at 0.63 V
     - at 1.25 x peak
   * - top: bumps to the slice pins and to its own cells
     - 1.8%
     - 11.3 mV
     - 2.25%
   * - slice: its M6 pins to its cells
     - 0.6%
     - 3.8 mV
     - 0.75%
   * - unit
     - 2.4%
     - 15.1 mV
     - 3.0%

The slices and the top are analyzed together at the top.

Slice boundary
~~~~~~~~~~~~~~

Every slice input but ``rb_ready`` reaches a flop through its port buffer alone, and every slice output
leaves a flop through its port buffer alone. ``rb_ready`` is the drain output register's load enable (see
Slice above). Of the 1.0 ns period, the shares add up to 0.85 ns, which leaves 0.15 ns for 30 ps of
uncertainty, about 50 ps of OCV (5% of the period), the capturing flop's setup and the skew left between
the levels.

.. list-table::
   :header-rows: 1

   * - path
     - inside the slice
     - strip
     - outside
     - sum
   * - slice inputs and outputs other than ``rb_*``
     - 0.30 ns
     - 
     - 0.55 ns (the top)
     - 0.85 ns
   * - ``rb_*`` and ``rb_ready``
     - 0.30 ns
     - 0.15 ns
     - 0.40 ns (the render backend)
     - 0.85 ns

The slice alone is held to its own share: every port delay in its constraints is 0.67 ns, the period less
the 0.30 ns inside and the 30 ps of setup uncertainty, ``rb_*`` included. An earlier 0.55 ns (the outside
share alone) left the slice 0.42 ns, and flat timing then found outputs to ``rbN_*`` 312 ps and ``rb_ready``
318 ps inside the slice (runs/own_checks.txt). Flat timing checks the shares.

SRAM power and peak workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro models carry no power, so SRAM power for IR is an estimate per macro accessed every cycle:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - each (estimate)
     - total
   * - ``fakeram7_64x256``
     - 16
     - 3.0 mW
     - 48.0 mW
   * - ``fakeram7_256x32``
     - 4
     - 1.0 mW
     - 4.0 mW
   * - ``fakeram_256x64``
     - 2
     - 1.5 mW
     - 3.0 mW
   * - unit
     - 22
     -
     - 55.0 mW (13.0 mW a slice, about 87 mA at 0.63 V)

Test modes can draw more than function, and the grid must be planned for the worse of the two (*In-system
test practice*, section 6.1). The peak for the grid is therefore the higher of two simulated workloads:
full-rate export with every slice writing and draining (the workload run), and concurrent MBIST on all 22
macros (the MBIST run). Both apply the full macro figures above. This overstates MBIST for the banks, which
are idle at addresses 64 to 255. We expect the export workload to be the peak, because it switches four
294-bit data paths every cycle while MBIST switches only the collars. Both powers are measured, and the IR
analysis uses the higher. Until then the peak is not known, and every IR figure that rests on the SRAM
estimates is an estimate too.

Layout results
--------------

Both levels are routed to GDS and run through the sign-off command. We keep their figures in one place, the
table of targets in the repository's README, where each figure names the run and commit that made it, and
the run records beside it give the causes and fixes.
