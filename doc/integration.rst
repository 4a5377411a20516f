Export ordering unit: integration notes
=======================================

The export ordering unit, ``export_unit``, is handed to shader engine integration as a hard macro and is
placed once in each of the eight shader engines. It takes color exports from the four shader arrays on
``exp0`` to ``exp3``, holds each wave's quads until the wave is the oldest of its screen tile, and drains
them on ``rb0`` to ``rb3``, one quad a cycle per render backend channel. Inside, four copies of the slice
``export_slice`` sit in a row along the south edge, one per render backend channel, and the top's own
logic fills a strip along the north edge. The functions of every port and register are given in *Export
ordering unit: interface*, and the design behind them in *Export ordering unit: specification*.

The layout described here is that of release 1.2, whose release run is release-1.2. Every figure names the
run of the run table that made it. Release 1.2 mends the top's RTL at the reset crossings of the MBIST
status and of the APB response and command, in the wave table's write buffer and in the launch tracker's
count of tile entries (*Export ordering unit: specification*, sections Launch and admission, Ingress and
wave table, and Clock domains, resets and crossings). It lays the top out again with the released flow over
the slice of release 1.1, which does not change. The slice's layout, abstract and views are release 1.1's,
and its final DEF is rebuilt byte for byte (SHA-256 313aaeb5...). The top's outline, pins, power grid and
bump feeds come from the same floorplan and grid scripts as in releases 1.0 and 1.1, which have not
changed. A shader engine that holds the views of release 1.1 must take every view of release 1.2, the
abstract and GDS included (see Hand-off views).

The slice is signed off (SIGNOFF PASS in release-1.2). The unit is not signed off: its whole run on the
layout of release 1.2 ends SIGNOFF OPEN (top-1.2b), because the sign-off command cannot check the top's IR
drop. The open items are listed at the end.

Outline and pins
----------------

The die is 780.678 x 193.320 um (150,921 um\ :sup:`2`), with its origin at the lower left corner
in R0. Pins are on the north and west edges only. The east and south edges have none.

.. list-table::
   :header-rows: 1

   * - object
     - lower left corner (um)
     - size or extent (um)
   * - ``u_slice0`` to ``u_slice3``, R0
     - (0.576 + 197.856 N, 0.576)
     - 185.976 x 116.640 each, 11.88 um channels between them
   * - strip of the top's own logic
     - y 117.72
     - up to y 192.78 (75.06 um)
   * - ``u_wave_table0.u_macro``, FN
     - (337.608, 134.208)
     - 16.72 x 42.0
   * - ``u_wave_table1.u_macro``, N
     - (426.330, 134.208)
     - 16.72 x 42.0

Signals are routed on M2 to M7, and M8 and M9 carry the unit's power grid over the whole outline. The unit
leaves no layer free for chip-level wiring over it. The pins are these:

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layers
     - extent (um)
     - order, west to east or north to south
   * - ``rb0_*``
     - north
     - M5 and M3 in turn, 0.144 um apart
     - x 72.25 to 114.74
     - color[0] to [255], mask, wave, tile, valid, ready
   * - ``rb1_*``
     - north
     - as ``rb0``
     - x 270.11 to 312.61
     - as ``rb0``
   * - ``launch_*``, ``launch_done_*``
     - north
     - M5 and M3 in turn, 0.128 um apart
     - x 302.84 to 313.37
     - valid, ready, wave, tile, seq, quads, array, done_valid, done_wave
   * - ``exp0_*``, ``exp1_*``
     - north
     - M3 and M5 in turn, 0.128 um apart
     - x 314.47 to 390.11
     - color, mask, wave, tile, valid, ready for each port
   * - ``clk``
     - north
     - M3
     - x 390.25
     -
   * - ``exp2_*``, ``exp3_*``
     - north
     - M3 and M5 in turn, 0.128 um apart
     - x 390.40 to 466.03
     - as ``exp0``
   * - ``rb2_*``
     - north
     - as ``rb0``
     - x 467.96 to 510.45
     - as ``rb0``
   * - ``rb3_*``
     - north
     - as ``rb0``
     - x 665.82 to 708.31
     - as ``rb0``
   * - resets, APB, JTAG, ``scan_en``, ``test_mode``
     - west
     - M4 and M6 in turn, about 0.42 um apart
     - y 192.30 down to 154.48
     - ``rst_n``, ``presetn``, ``pclk``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``, ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``scan_en``,
       ``test_mode``
   * - ``scan_in[41:0]``, ``scan_out[41:0]``
     - west
     - M4 and M6 in turn
     - y 154.06 down to 119.15
     - ``scan_in`` above ``scan_out``
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - 128 straps each, full height
     - see Power

Each ``rbN`` group lies straight above slice N's own ``rb_*`` pins, at the same x and on the same layer, and
the drain crosses the strip with a buffer at each end and no register. The render backend
channels therefore line up with the slices from west (``rb0``) to east (``rb3``), each 42.5 um wide at the
slice pitch of 197.856 um. The exports and the clock sit at the centre of the north edge, where the
crossbar is.

Note that the launch group is interleaved with the east end of ``rb1``. Between x 302.84 and 312.61 um the
``launch_*`` pins alternate with ``rb1_color[228]`` to ``rb1_ready``. The wiring from the launcher and from
render backend channel 1 must therefore share that 10 um of edge.

The inputs ``paddr[1:0]``, ``pwdata[31:5]`` and ``launch_array[0]`` are not read inside the unit, by the
interface's own rules.

Clocks
------

The unit has three clocks, asynchronous to each other: ``clk`` at 1.0 GHz (100 MHz in scan shift), ``pclk``
at 100 MHz and ``tck`` at 25 MHz. It has no clock gates and no latches. ``clk`` drives one tree from the
north pin to the top's registers and to the four slices' clock pins. Each slice's pin takes the buffer chain
that brings its registers' mean arrival nearest the top's. In release 1.2 no slice takes a buffer.

.. list-table:: Clock arrival, own-1.2
   :header-rows: 1

   * - corner
     - ``clk`` pin to the registers, over all 35,581 registers of both levels (flat timing)
     - ``clk`` skew (flat timing)
     - mean arrival of ``clk`` at the top's registers (views)
     - the same for ``pclk``
     - the same for ``tck``
   * - SS, 0.63 V, 100 C
     - 347.0 to 381.1 ps, latest arrival
     - 34.2 ps
     - 315.71 ps
     - 148.00 ps
     - 138.81 ps
   * - TT
     - not measured
     - not measured
     - 240.31 ps
     - 116.11 ps
     - 110.95 ps
   * - FF
     - 185.2 to 201.8 ps, earliest arrival
     - 16.7 ps
     - 198.22 ps
     - 97.58 ps
     - 95.01 ps

Flat timing takes the latest arrival at SS and the earliest at FF, with the 5% derates. The mean that the
budgets count from lies midway between early and late. At SS the mean arrival over each slice's registers
lies from 8.5 ps ahead of the top's to 4.4 ps behind it (``u_slice3`` at 356.4 ps and ``u_slice1`` at
369.3 ps, against 364.9 ps for the top's registers, own-1.2). The views' means are taken in
one-corner sessions and differ from the flow's, which times both corners together. The slice's own views
give its registers a mean arrival of 146.91 ps at SS, 109.70 ps at TT and 88.57 ps at FF after its clock
pin (own-1.2, as in release-1.1b). The chip's ``clk`` tree must treat the unit's pin as a sink
with the insertion of the unit's views, so that the neighbours' registers are clocked with the unit's.

In scan shift, ``clk`` runs at 100 MHz through the same pin and the same tree, with ``test_mode`` and
``scan_en`` high. Shift timing passes with +146.5 ps of setup at SS and +12.8 ps of hold at FF in flat timing
(own-1.2). Capture runs at the shift clock with ``scan_en`` low, so no capture is timed at speed.

Resets
------

Each clock has its own active-low reset, and each reset acts alone:

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - path inside
     - what it does alone
   * - ``rst_n``
     - ``clk``
     - two-flop synchronizer, asserted at once and released on ``clk``, bypassed by ``test_mode``
     - ``expN_ready``, ``launch_ready``, ``rbN_valid`` and ``launch_done_valid`` fall within 2 ns, with no
       edge needed. Waves, slots, counters, errors and ``CTRL`` return to reset values and a running MBIST
       stops with its result aborted. APB accesses complete with ``pslverr`` and do nothing.
   * - ``presetn``
     - ``pclk``
     - its own synchronizer, bypassed by ``test_mode``
     - ``pready`` is low and the APB bridge returns to idle. The core runs on. An access in flight may or may
       not have been carried out.
   * - ``trst_n``
     - ``tck``
     - direct, no synchronizer
     - The TAP goes to Test-Logic-Reset with IDCODE selected and the MBIST start bit cleared. A running
       MBIST stops and traffic goes on.

At power-up we expect this sequence:

#. Start all three clocks, with ``test_mode``, ``scan_en`` and every ``scan_in`` low.
#. Hold each reset low for at least four cycles of its own clock, with the clock running, and hold ``tms``
   high.
#. Release the resets in any order. ``tms`` must stay high from before ``trst_n`` rises until after the next
   rising edge of ``tck``, and the next ``tms`` of 0 then enters Run-Test/Idle.
#. ``launch_ready`` and ``expN_ready`` are first sampled high at the 4th rising edge of ``clk`` after
   ``rst_n`` rises. A transfer may be presented from the first cycle after release.
#. Configure over APB after ``rst_n`` has been released, because accesses during a core reset are refused.
   ``CTRL`` leaves reset at 0x3, so traffic needs no write to start.

The same rules hold for a reset of one domain in mid-traffic. The interface note gives the outcome at every
port (*Export ordering unit: interface*, Resets).

Port budgets
------------

Every budget below is the delay outside the unit, counted from the mean arrival of the port's clock at the
unit's registers, with a minimum of 0 on every input and output. Every input is timed as driven by a
``BUFx4_ASAP7_75t_L`` and every output as loading 5 fF, so a chip-level wire longer than that load allows
needs a buffer near the pin. Every output that logic drives has a buffer at its port. Setup uncertainty
is 30 ps and hold uncertainty 8 ps on every clock.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` and ``mbist`` (1 ns)
     - ``shift`` (10 ns)
     - at the boundary
   * - ``expN_valid``, ``expN_color``, ``expN_mask``, ``expN_wave``, ``expN_tile``
     - 550 ps
     - 550 ps
     - the port's holding register, through the port buffer
   * - ``expN_ready``
     - 550 ps
     - 550 ps
     - a flop, ANDed with the core reset synchronizer's output
   * - ``rbN_valid``, ``rbN_color``, ``rbN_mask``, ``rbN_wave``, ``rbN_tile``
     - 400 ps
     - 400 ps
     - the slice's drain output register, through the port and strip buffers only (``rbN_valid`` ANDed
       with the core reset)
   * - ``rbN_ready``
     - 400 ps
     - 400 ps
     - the load enable of the slice's drain output register, through the strip
   * - ``launch_valid`` and the launch payload
     - 450 ps
     - 450 ps
     - the launch holding register, and ``launch_valid`` also passes one select into the ``launch_ready``
       flop
   * - ``launch_ready``, ``launch_done_valid``, ``launch_done_wave``
     - 450 ps
     - 450 ps
     - flops, the two valids ANDed with the core reset
   * - APB inputs and outputs
     - 4.5 ns (45% of ``pclk``)
     - 4.5 ns
     - the bridge's registers, ``prdata``, ``pready`` and ``pslverr`` from flops
   * - ``tms``, ``tdi``
     - 30 ns, driven from the falling edge of ``tck``
     - 30 ns
     - TAP flops on the rising edge
   * - ``tdo``
     - 15 ns before the next rising edge
     - 15 ns
     - a flop on the falling edge
   * - ``scan_in``
     - held at 0
     - 4 ns
     - chain heads
   * - ``scan_out``
     - 400 ps, holds 0
     - 4 ns
     - chain ends, ANDed with ``test_mode``

The resets have no budget outside the unit and no hold check, so they may come from any clock domain.
Inside, ``rst_n`` is bounded at 2 ns from its pin to the synchronizer and the port gates (5 ns in shift, where
the tester holds it steady), and ``presetn`` and ``trst_n`` at 1 ns to their own flops. ``test_mode`` and
``scan_en`` are constant in each mode (see Test).

The export inputs have the least margin. Flat timing passes in every mode (own-1.2). Its worst setup
path runs from ``exp1_tile[1]`` into the ``room`` flop of port 3's ingress with +12.9 ps at SS, and its
worst hold is +12.8 ps at FF. The top's sign-off gives +13.2 ps of setup at SS and +12.3 ps of
hold at FF (release-1.2). The registers behind every port lie within 10.7 ps of the flow's mean arrival of
340.4 ps at SS and within 6.9 ps of 207.7 ps at FF (release-1.2).

The drain crosses the strip as its own share of the slice's boundary budget. The top's ECO stage cuts the
buffer chain of each strip, from a slice's ``rb_*`` pin to the unit's ``rbN_*`` pin, back to its first
buffer, which takes the slow edge at the slice's pin, and its last, at the port. Flat timing measures the
shares, and every one is met (own-1.2):

.. list-table::
   :header-rows: 1

   * - path
     - inside the slice (share 300 ps)
     - strip (share 150 ps)
     - outside the unit
   * - slice to ``rbN_*``
     - 228.0 ps
     - 124.3 ps (``rb3_color[28]``)
     - 400 ps
   * - ``rbN_ready`` to the slice
     - 203.6 ps
     - 101.6 ps
     - 400 ps

Power
-----

The package fixes VDD and VSS bumps in a checkerboard at 50 um pitch over the unit. The grid was designed
for the checkerboard centred on the die, which gives 15 columns of 3 bumps. Bump (column c,
row r) lies at (40.339 + 50 c, 46.660 + 50 r) um from the unit's origin and is VDD where c + r is even. The
unit's origin must therefore fall 40.339 um west and 46.660 um south of a VDD bump of the package's grid,
with the unit in R0. Each bump lands on a square of 16 um.

M9 runs vertically over the whole die as a mesh of 2 um straps, VSS and VDD in turn, 1.04 um apart. VSS
straps are centred at x 1.54 + 6.08 k um and VDD straps at x 4.58 + 6.08 k um, 128 of each, from y 0.53 to
192.79 um. Every landing covers two or three straps of its own rail, fed at points 2 um apart, which gives
440 VDD and 392 VSS feed points. Below M9 run M8 straps 2 um wide, a pair every 10.8 um, M7 straps that
land on the slices' M6 supply pins, and M5 and M6 straps over the cells and memories. The unit's supply pins
are its M9 straps.

Peak power for the grid is the higher of two workloads, full-rate export (``+test=workload``) and MBIST on
all 22 memories at once (``+test=mbist``). Power and IR are run at the typical corner, and drops are given
as a share of its 0.7 V.

.. list-table::
   :header-rows: 1

   * - level, workload
     - power
     - worst drop, VDD and VSS
     - level's share
     - run
     - maps
   * - unit, export
     - 208.0 mW, each slice counted at 42.78 mW
     - 1.249% and 1.524% (10.67 mV) at the top's own cells
     - 1.8%
     - release-1.2
     - ``runs/ir_export_unit_export_VDD.png``, ``runs/ir_export_unit_export_VSS.png``
   * - unit, MBIST
     - 195.5 mW
     - 0.998% and 1.261% (8.83 mV) at the top's own cells
     - 1.8%
     - release-1.2
     - ``runs/ir_export_unit_mbist_VDD.png``, ``runs/ir_export_unit_mbist_VSS.png``
   * - slice, export
     - 42.8 mW
     - 0.374% and 0.392% (2.74 mV)
     - 0.6%
     - release-1.2
     - ``runs/ir_export_slice_export_VDD.png``, ``runs/ir_export_slice_export_VSS.png``
   * - slice, MBIST
     - 40.0 mW
     - 0.374% and 0.392% (2.74 mV)
     - 0.6%
     - release-1.2
     - ``runs/ir_export_slice_mbist_VDD.png``, ``runs/ir_export_slice_mbist_VSS.png``

The slice is fed at the 374 VDD and 396 VSS points where the top's M7 straps land on its pins. The drops of
the two levels add. Their shares, 1.8% and 0.6%, make up the 2.4% at peak that the limit of 3% at 1.25 times
peak power allows. The top's maps show the strip only, since the sign-off run loads each slice on a single
node (see Open items). Each 2 um square shows its worst drop, from dark blue (none) to red
at the level's share, and white above it.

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
     - the MBIST controller owns the 22 memories
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - the 42 scan chains shift, with both reset synchronizers transparent

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001. It has no boundary-scan
register, and unused codes select BYPASS. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0b0001
     - ``IDCODE``, selected in Test-Logic-Reset
     - 32 bits, 0x1E0B1001
   * - 0b0100
     - ``MBIST_CTRL``
     - 1 bit, ``start``, written in Update-DR and read back in Capture-DR
   * - 0b0101
     - ``MBIST_STATUS``
     - 26 bits captured in Capture-DR: [0] done, [1] aborted, [2] busy, [3] any fail, [25:4] fail by macro
   * - 0b1111
     - ``BYPASS``
     - 1 bit, captures 0

MBIST runs March C- on all 22 memories at once at the core clock, one operation a cycle. A run goes as
follows:

#. Select ``MBIST_CTRL`` and write 1 in Update-DR. ``busy`` reads 1 and ``launch_ready`` falls.
#. Exports and drains go on until no wave is outstanding. Then ``expN_ready`` falls and the controller takes
   the memories.
#. The March runs 2,560 operations, 10 for each of the addresses 0 to 255. With the controller's 8 cycles
   before the first operation and 16 cycles for the last reads to return, it holds the memories for about
   2,590 core cycles (about 2.6 us).
#. Select ``MBIST_STATUS`` and capture it until ``done`` is 1. In its fail field, bit 5N + B is bank B of
   slice N, bit 5N + 4 slice N's descriptor memory, and bits 20 and 21 the two wave table copies.
#. Write 0 into ``MBIST_CTRL``. The status reads 0 again, and launches and exports resume.

The result stays readable until ``start`` is cleared. A core reset during a run aborts it, and a TAP reset
stops it without a result. Clean and faulted runs pass on the routed netlists of the top and its four
routed slices (own-1.2, ``make mbist-netlist``).

Every ``clk`` flop outside the reset synchronizers is a scan flop. The unit has 42 chains, each within one
level and one clock domain:

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops per chain
   * - slice N, 8 chains
     - ``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]``
     - 837 to 845 (own-1.2)
   * - top, 10 chains
     - ``scan_in[41:32]``, ``scan_out[41:32]``
     - 871 or 872 (own-1.2)

The lengths lie within 4.2% of each other. A load takes 872 shift cycles, 8.72 us at 100 MHz. ``scan_en``
has a buffer tree of its own, and ``test_mode`` makes both reset synchronizers transparent, so ``rst_n`` and
``presetn`` must be held high while the clock shifts. The scan shift simulation through all 42 chains of the
routed unit passes on all 42 chains, 1,808 cycles (own-1.2, ``make scan-shift``).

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
     - another clock, and a chain of its own could not be balanced with the others
   * - TAP, its registers, the MBIST start bit, status synchronizers
     - ``tck``
     - 49
     - as above, and cleared directly by ``trst_n``
   * - core and APB reset synchronizers
     - ``clk``, ``pclk``
     - 4
     - asynchronous assertion, bypassed in shift

Estimates
---------

- The memories are the kit's ``fakeram`` macros. Their one timing view is typical, read at every corner with
  a 10% derate, so every path through a memory is an estimate.
- Their models carry no power. Each memory is counted at a fixed power per access cycle (3.0 mW for each
  64x256 bank, 1.0 mW for each 256x32 descriptor memory and 1.5 mW for each 256x64 wave table copy), so
  every power and IR figure above is an estimate.
- The memories have no layout. The GDS holds them as empty cells, and DRC sees them only as their LEF pins.
  DRC runs on a sample of the die's windows, drawn by a seed.
- Parasitics come from one set of RC rules at every corner, so the wire capacitance is the same at SS, TT
  and FF.

Open items
----------

The unit is not signed off. The one open item of the pending list stands with its figure:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - IR at the top
     - the sign-off command loads each slice's whole power on one node at its centre and fails there with
       2.6043% (VDD, ``u_slice1``) and 2.6277% (VSS, ``u_slice0``) against 1.8%. The top's own cells stand in (see Power).
     - release-1.2, top-1.2b

Hand-off views
--------------

``make views`` builds the views of each level into ``build/views/<level>/`` from its final database:

- GDS, with the slices' layout merged into the unit's,
- a LEF abstract,
- Liberty timing views at the slow, typical and fast corners, each written in a session of its own, because
  a session with several corners loaded gives every view the slow corner's clock to output,
- the final Verilog netlist, with the scan chains stitched,
- SPEF, one file, since the kit has one set of extraction rules for every corner,
- SDC for each mode (``func``, ``shift`` and ``mbist``), with each port budget written as a delay from the
  clock's edge at the port, the slow corner's mean register arrival for the maximum and the fast corner's
  for the minimum,
- each clock's mean register arrival at each corner,
- a manifest with every file's size and SHA-256.

``make check-views`` places the unit's abstract in a small wrapper with registers outside 14 of its ports
and times those paths at the slow corner against the budgets, and checks the abstract's pin sides and its M9
supply pins. ``make check-views-cases`` spoils a copy of one view (a pin moved to the west edge, an arc
dropped) and requires the check to fail on each.
