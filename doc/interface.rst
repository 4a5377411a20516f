Export ordering unit: interface
===============================

This note gives what is seen at the ports and registers of ``export_unit`` and of its hardened slice,
``export_slice``. It is written to verify from. Sizes that both levels share come from ``export_pkg``.

Conventions
-----------

- Every ``clk`` port is sampled on the rising edge of ``clk``. A transfer on a valid/ready interface
  happens at a rising edge at which both valid and ready are high.
- Once valid is high, the sender holds valid and the payload steady until the transfer. Ready may change
  at any time and never depends on valid in the same cycle.
- A cycle count "N cycles after" an event counts rising edges of ``clk`` after the edge of the event.
- Fields of a transfer are {color, mask, wave, tile} (294 bits). ``color[64*p+63:64*p]`` and
  ``mask[4*p+3:4*p]`` belong to pixel p of the quad.

Top ports
---------

N is 0 to 3. C is ``UNIT_SCAN_CHAINS`` (42).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz in function and MBIST, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - APB clock (100 MHz) and its reset, active low
   * - ``tck``, ``trst_n``
     - in
     - 1
     -
     - JTAG clock (25 MHz) and its reset, active low
   * - ``expN_valid``, ``expN_ready``
     - in, out
     - 1
     - clk
     - export from shader array N
   * - ``expN_color``, ``expN_mask``, ``expN_wave``, ``expN_tile``
     - in
     - 256, 16, 8, 14
     - clk
     - export payload
   * - ``rbN_valid``, ``rbN_ready``
     - out, in
     - 1
     - clk
     - drain to render backend channel N
   * - ``rbN_color``, ``rbN_mask``, ``rbN_wave``, ``rbN_tile``
     - out
     - 256, 16, 8, 14
     - clk
     - drain payload
   * - ``launch_valid``, ``launch_ready``
     - in, out
     - 1
     - clk
     - wave launch
   * - ``launch_wave``, ``launch_tile``, ``launch_seq``, ``launch_quads``, ``launch_array``
     - in
     - 8, 14, 16, 5, 2
     - clk
     - launch payload
   * - ``launch_done_valid``
     - out
     - 4
     - clk
     - bit N pulses when slice N retires a wave
   * - ``launch_done_wave``
     - out
     - 32
     - clk
     - bits 8N+7 to 8N give the retired tag of lane N
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - pclk
     - APB3 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB3 response
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - clk
     - both low in function and MBIST
   * - ``scan_in``, ``scan_out``
     - in, out
     - C
     - clk
     - scan chains, stitched after synthesis

Launch
------

A launch names a wave and what it will export: tag ``launch_wave``, screen tile ``launch_tile``, raster
sequence ``launch_seq`` within the tile, quad count ``launch_quads`` (1 to 16) and the shader array
``launch_array`` whose export port will carry the wave's quads. The wave's slice is ``launch_tile[1:0]``.

Acceptance is admission. ``launch_ready`` is a register. It is high only when every slice, and both wave
table copies, can take two more waves of 16 quads on top of every admitted wave, counting free wave slots,
unreserved quad slots, tile entries and the entries of the notice queue and the wave table write buffer. The
two are the launch held for admission, when there is one, and the one that the ready may accept. It is low while the core is
in reset, while MBIST is requested or running, and while ``CTRL.launch_enable`` is 0. It never depends on
the fields of the presented launch.

The launcher must keep these rules:

- Each tile's waves are launched in raster order, so that each launch of a tile carries the previous
  launch's ``launch_seq`` plus one (modulo 2^16).
- A tag is not launched again before its ``launch_done`` pulse. From the cycle after that pulse it can be.
- The first export of a wave can be presented in the cycle after its launch transfer, not earlier.

A launch that breaks a rule is accepted and handled as follows:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tag still outstanding
     - not admitted, ``ERROR.tag_reuse`` set; the outstanding wave is not disturbed
   * - ``launch_quads`` 0 or above 16
     - not admitted, ``ERROR.bad_quads`` set
   * - seq not the previous seq of its tile plus one, while that tile has waves outstanding in the slice
     - admitted and ordered after the tile's earlier waves; ``ERROR.seq`` set
   * - both of the first two
     - not admitted, both bits set

Exports
-------

Each ingress port holds one export, in its holding register. ``expN_ready`` is a register. It is high in a
cycle only when the holding register will be free at the edge that ends the cycle: empty, or holding an
export that moves on at that edge. An accepted export therefore never waits behind another export of its
port. A port accepts one export per cycle while each export it accepts moves on in the cycle after its
acceptance. When an accepted export has to wait for its slice or its wave table lookup, ``expN_ready`` is
low from the cycle after the acceptance up to the cycle in which that export moves on, and high again in
that cycle. ``expN_ready`` is low in core reset and while MBIST owns the memories.

An export is matched to its wave by tag, through the wave table copy of its port (ports 0 and 1 share one
copy, 2 and 3 the other). It is dropped when the tag has no admitted wave in that copy, or when its tile
differs from the launch's. A dropped export is accepted, takes no quad slot, never appears at ``rbN``, sets
``ERROR.drop`` and counts in ``DROPS`` of slice ``expN_tile[1:0]``. An export beyond its wave's quad count
is discarded and counts in ``DROPS`` too. When it leaves the crossbar no later than the cycle after its
wave's ``launch_done`` pulse, the slice discards it, and it sets ``ERROR.surplus`` and also counts in
``QUADS_IN``. Otherwise its wave slot may already hold the slice's next wave, so it is dropped at its
lookup or in the crossbar lane and sets ``ERROR.drop``. A checker accepts either bit for a surplus export,
because the choice depends on how long the export waits inside the unit.

All quads of one wave must come through the port ``launch_array`` names. An export of a wave through
another port is matched against the other copy and is dropped there, unless that copy holds the tag by
chance of an unrelated wave, in which case the outcome is not specified.

Drains and order
----------------

Slice N drives ``rbN``. Its order rules are:

- Quads of one wave leave in the order their port accepted them.
- Waves of one tile leave in launch order: no quad of a wave leaves before every quad of each earlier
  wave of its tile has left.
- Any other order between quads is free.

``rbN_valid`` is low in core reset. Once raised with a quad, it stays high with that quad until the
transfer. ``rbN_ready`` may be held low for any time; the slice then parks what arrives.

A wave retires when its last quad has been read out of the quad store. The slice then frees the wave's
slot and ``launch_done_valid[N]`` pulses for one cycle with the tag on ``launch_done_wave[8N+7:8N]``. The
pulse comes no earlier than the cycle in which the wave's last quad is first presented on ``rbN`` and at
most 6 cycles after that quad's transfer. One lane pulses at most once a cycle. The pulse can come while
the last quad still waits on ``rbN`` with ``rbN_ready`` low, and the tag can then be launched again before
that quad leaves, so a checker must tell waves apart by launch and not by tag.

Rates and latency
-----------------

Each slice takes one quad a cycle and drains one, so the unit moves four quads a cycle when each slice
receives a quarter of the traffic, tile order allows, and waves average five quads or more. A wave of one
quad can cost its port and the other port of its wave table copy one cycle each, because its port looks up
two tags in consecutive cycles. Below five quads a wave, the wave table copies bound the rate at about Q
quads a cycle per copy pair (Q the mean quad count). A slice whose quads park and unpark at once moves
half a quad a cycle each way. Quad slots are reserved at launch, so each slice moves at most 256 quads per
mean wave lifetime (launch to last drain).

Parked lists drain at the full rate of the slice. While one or more waves of a slice have parked quads
and are eligible (every earlier wave of their tiles has drained), nothing streams or parks on the slice
and ``rbN_ready`` is high, ``rbN`` transfers one quad in every cycle from the first quad of those lists
to the last, with no idle cycle when the drain turns from one list to the next. A lone list of n quads
therefore takes n consecutive cycles. Its first quad transfers in the third cycle after the last quad of
the wave ahead of it in its tile, so two cycles stay idle between the two waves. A list of one quad
transfers in the second cycle after it, with one idle cycle.

While the same slice also parks quads, the lone list shares the descriptor memory's single port with the
links of the parked quads. Every quad that parks behind another quad of its wave costs one write. While w
such writes a cycle arrive, the lone list drains 1 - w quads a cycle, and one more cycle can be lost at
its start and for each quad that its own wave parks behind its only parked quad. When the slice's input
parks at its full rate, reads and writes take the port in turn, and the list drains 0.5 quads a cycle
while the input parks 0.5 quads a cycle.

Against a busy streaming queue, the queue goes first and a parked list waits at most 2 cycles once the
drain has chosen it. A lone eligible list therefore gets one drain slot in three while its next slot is
known at each walk, which is the case while nothing parks, and at least one in four otherwise. While the
slice also parks, a descriptor write can take the last cycle of that wait and adds one cycle to it.

Head latency is counted for an export whose wave is eligible when it is accepted: every earlier wave of
its tile has drained, every earlier quad of its wave has left, and the slice's drain holds no other quad.
With ``rbN_ready`` high from the acceptance on, such an export transfers on ``rbN`` at most 12 cycles
after the edge that accepted it, and 7 cycles after it without contention at the ingress. Contention at
the ingress includes exports of other ports for the same slice and a lookup of the other port that shares
the wave table copy.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - during the reset
     - after release
   * - ``rst_n`` (core)
     - ``expN_ready``, ``launch_ready``, ``rbN_valid``, ``launch_done_valid`` are low from at most 2 ns (two
       core periods) after ``rst_n`` falls, with no edge needed. A transfer at an edge inside those 2 ns may
       or may not take place, and an export or launch taken then is cleared by the reset. Waves, slots,
       counters, errors and ``CTRL`` return to reset values. APB accesses complete with ``pslverr`` and do
       nothing. The TAP reads MBIST as not done. A running MBIST stops, and its result reads aborted.
     - Released through a two-flop synchronizer. ``launch_ready`` and ``expN_ready`` are first sampled
       high at the 4th rising edge of ``clk`` after ``rst_n`` rises, so a transfer can happen at that edge. A transfer presented from the first cycle after release is
       taken when ready rises. Nothing that was requested before the reset is carried out afterwards.
   * - ``presetn`` (APB)
     - ``pready`` is low. The core keeps running.
     - An access that was in flight when ``presetn`` fell may or may not have been carried out. The first
       access after release completes normally.
   * - ``trst_n`` (TAP)
     - The TAP is in Test-Logic-Reset with IDCODE selected and the MBIST start bit cleared. A running
       MBIST stops and the memories return to function. Traffic goes on.
     - The TAP leaves reset without a synchronizer. ``tms`` must be high while ``trst_n`` rises, so the
       state after the first edge is Test-Logic-Reset again, and the next ``tms`` = 0 enters Run-Test/Idle.

Every request between clock domains is a four-phase handshake: a request level, then an acknowledge
level, then both return low. Each side resets its own signal low. After its own reset a receiver that
finds the request already high answers it with an error and does not carry it out. A sender raises a new
request only after it has seen the acknowledge low.

APB registers
-------------

APB3 with ``paddr[11:2]`` as the word address (``paddr[1:0]`` ignored). Every access waits for the core
clock domain, so ``pready`` rises some pclk cycles after the access phase starts. An unmapped address
completes with ``pslverr`` and no effect. A write to a read-only register is ignored, with no error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x45580100
     - unit identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - [0] ``launch_enable``, [1] ``count_enable``
   * - 0x008
     - ``CLEAR``
     - WO
     - 0
     - [0] write 1 to clear every counter; reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [3:0] slice N has a wave outstanding, [4] MBIST holds the unit, [5] MBIST owns the memories
   * - 0x010
     - ``ERROR``
     - W1C
     - 0
     - [0] ``tag_reuse``, [1] ``bad_quads``, [2] ``drop``, [3] ``surplus``, [4] ``seq``
   * - 0x100 + 0x20 N
     - ``QUADS_IN``
     - RO
     - 0
     - quads slice N took in, drops excluded
   * - 0x104 + 0x20 N
     - ``QUADS_OUT``
     - RO
     - 0
     - transfers on ``rbN``
   * - 0x108 + 0x20 N
     - ``WAVES_RETIRED``
     - RO
     - 0
     - ``launch_done`` pulses of lane N
   * - 0x10C + 0x20 N
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles with ``rbN_valid`` high and ``rbN_ready`` low
   * - 0x110 + 0x20 N
     - ``DROPS``
     - RO
     - 0
     - exports for slice N that were dropped or discarded

Counters are 32 bits and wrap. They count only while ``CTRL.count_enable`` is 1. ``QUADS_IN`` and
``DROPS`` count an export when it enters its slice, which can be many cycles after its ``expN`` transfer
while that slice's input waits. Every other event counts within 4 cycles of its port transfer. When a clear and an event fall in one cycle, the clear wins. When
an error and a W1C write of its bit fall in one cycle, the bit stays set.

JTAG test access port
---------------------

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction register that captures 0b0001.
There is no boundary-scan register. Unused instruction codes select BYPASS.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0b0001
     - ``IDCODE`` (selected in Test-Logic-Reset)
     - 32 bits, 0x1E0B1001
   * - 0b0100
     - ``MBIST_CTRL``
     - 1 bit, ``start``; Update-DR writes it, Capture-DR reads it back, and Test-Logic-Reset clears it,
       whether it is entered through ``trst_n`` or through ``tms``
   * - 0b0101
     - ``MBIST_STATUS``
     - 26 bits, captured in Capture-DR: [0] done, [1] aborted, [2] busy, [3] any fail, [25:4] fail by macro
   * - 0b1111
     - ``BYPASS``
     - 1 bit, captures 0

Data registers shift from ``tdi`` toward ``tdo``, least significant bit first. ``tdo`` is 0 outside
Shift-IR and Shift-DR.

Memory test
-----------

MBIST runs March C- on all 22 memories at once, at the core clock, with solid backgrounds:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). One operation is issued per cycle
over addresses 0 to 255. A 64-word bank ignores addresses 64 and above, and the run ends after the
256-word memories. Fail bits by macro: slice N's banks 0 to 3 are bits 5N to 5N+3, its descriptor memory
bit 5N+4, and the wave table copies bits 20 and 21.

A run goes as follows:

1. The host sets ``MBIST_CTRL.start``. ``busy`` reads 1, and ``launch_ready`` falls within two ``tck``
   periods of the Update-DR that sets ``start``.
2. Exports and drains go on until no wave is outstanding and no export is in flight. Then ``expN_ready``
   falls and MBIST owns the memories.
3. March C- runs (2,560 operations and a few cycles of pipeline), the memories return to function, and
   ``done`` reads 1 with the fail bits. They stay readable until the host clears ``start``.
4. The host clears ``start``. ``done`` and the fail bits read 0 again, and traffic resumes.

A core reset during a run aborts it: after release, ``aborted`` reads 1 (with ``done`` 0) until the host
clears ``start``. A start written during a core reset is either refused as aborted or run after release. A
start refused as aborted after a core reset does not hold ``launch_ready`` or ``expN_ready`` low. A TAP reset during a run stops it without a result. The contents of every memory are
undefined after a run, which is harmless because no wave is outstanding.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are high and ``clk`` runs at 100 MHz. ``test_mode`` holds the
core reset synchronizer transparent. Every ``clk`` flop is on a chain, and every chain of the unit is within
10% of every other in length. Chains ``scan_in[8N+7:8N]`` to ``scan_out[8N+7:8N]`` run through slice N, and
chains 32 to 41 through the top's own logic. The ``pclk`` bridge, the TAP and the reset synchronizers are not
scanned. ``scan_out`` holds 0 in function and MBIST.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - several ports with exports for one slice
     - round-robin grant per slice, an export held since an earlier cycle going before one accepted at
       the last edge; order between ports is free, order within a port is kept
   * - both ports of a copy need a wave table lookup in one cycle
     - one waits a cycle
   * - a lookup and an admitted record on one wave table copy
     - the lookup wins, and the record waits in a write buffer that lookups also match, so an export
       presented in the cycle after its launch's transfer finds it; a lookup of the oldest waiting record's
       tag takes that record as it is written
   * - a quad written into a bank that the drain reads in that cycle
     - cannot happen: the slot allocator avoids the drain's bank, and when every free slot is in that bank
       the drain waits a cycle
   * - a parked list and the streaming queue at the drain
     - the streaming queue goes first, and a parked list's wait is bounded, so every eligible list drains
       (the bound and the list's share are given in Rates and latency)
   * - a descriptor write (park) and a descriptor read (unpark) in one cycle
     - a two-entry write buffer takes the write; when both wait, they alternate
   * - a tag launched again in the cycle after its ``launch_done``
     - the new wave is admitted; exports seen from then on belong to it
   * - a counter event and ``CLEAR`` in one cycle
     - the counter reads 0 afterwards
   * - an error and its W1C write in one cycle
     - the bit stays set
   * - an APB access during a core reset
     - completes with ``pslverr``, has no effect, and is not carried out after the reset
   * - MBIST start during traffic
     - launches stop, outstanding waves drain, then exports stop and the test runs

Slice ports
-----------

``export_slice`` has ``WAVES_PER_SLICE`` (48) wave slots and is clocked by the top's ``clk``. Every
output leaves a register through its port buffer alone, and every input but ``rb_ready`` reaches a
register through its port buffer alone. The input registers have no reset. The registered ``rst_n``
qualifies the valids instead. S is ``WAVE_SLOT_BITS`` (7) and K is ``SLICE_SCAN_CHAINS`` (8).

``rb_ready`` is the one exception. It is the load enable of the drain output register, which also loads
whenever it is empty, so ``rb_valid`` never waits for ``rb_ready``. A registered ready cannot move one quad
a cycle while ``rb_valid`` and the payload come straight from a flop and ``rbN_ready`` is free to change. Its path inside the slice is therefore the port buffer and the enable
of that register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; reset, active low, synchronous, from the top's synchronizer
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - quad from the crossbar
   * - ``in_color``, ``in_mask``
     - in
     - 256, 16
     - quad payload
   * - ``in_slot``
     - in
     - S
     - the wave's slot in this slice
   * - ``in_drop``
     - in
     - 1
     - the ingress check failed: discard the quad
   * - ``note_valid``, ``note_ready``
     - in, out
     - 1
     - launch notice
   * - ``note_wave``, ``note_slot``, ``note_tile``, ``note_seq``, ``note_quads``
     - in
     - 8, S, 14, 16, 5
     - the admitted wave
   * - ``note_room``
     - out
     - 1
     - at least 4 tile entries are free, counting notices already taken; high when the slice leaves reset
   * - ``rb_valid``, ``rb_ready``
     - out, in
     - 1
     - drain
   * - ``rb_color``, ``rb_mask``, ``rb_wave``, ``rb_tile``
     - out
     - 256, 16, 8, 14
     - drain payload
   * - ``retire_valid``, ``retire_wave``, ``retire_slot``
     - out
     - 1, 8, S
     - a wave retired and its wave slot is free; raised when the wave's last quad is first shown on
       ``rb_*``
   * - ``retire_free``
     - out
     - 1
     - one quad slot was freed
   * - ``error_surplus``, ``error_seq``
     - out
     - 1
     - pulses: a quad was discarded as surplus; a notice broke its tile's sequence
   * - ``mbist_en``, ``mbist_clear``, ``mbist_we``, ``mbist_re``, ``mbist_addr``, ``mbist_pol``
     - in
     - 1, 1, 1, 1, 8, 1
     - registered March command from the top's controller
   * - ``mbist_fail``
     - out
     - 5
     - sticky fail bits: banks 0 to 3, then the descriptor memory
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, K, K
     - scan

The slice takes wave and tile for ``rb_*`` from its wave state, so the crossbar does not carry them.
``in_ready`` and ``note_ready`` are registers: when high they guarantee room for a transfer in that cycle.
The top holds a notice until ``note_ready``, and never sends a quad for a slot before its notice.
