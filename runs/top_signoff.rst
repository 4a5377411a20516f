Top: first whole sign-off run
=============================

Signoff-top-1 ran the sign-off command on the top's layout of commit f904ec1 (route-2: 75 um strip, the ingress
with skid registers, setup +21.7 ps and hold +12.8 ps in the flow), with the slice as a hardened block over its
routed views. It was recorded before it finished: these checks had reported (excerpt in
``export_unit_signoff.txt`` beside this file).

.. list-table::
   :header-rows: 1

   * - check
     - result on its own items
     - note
   * - lock, design, bench, coverage, size
     - pass
     - the bench of that commit, before the full-slice phases
   * - equiv, rtl
     - pass
     - compared with scan_en and test_mode at 0; the 42 scan outputs are not compared
   * - gatesim
     - pass
     - every run on the synthesized and the final netlist, three random starts and all ones
   * - lvs, placement
     - pass
     -
   * - drc
     - pass
     - 316 of the die's 1,580 windows; 230,240 markers in 17 rules that stock blocks also break, not judged;
       the wave table memories have no layout and stand as their LEF pins
   * - structure
     - 30 unread inputs
     - ``paddr[1:0]``, write data above bit 4 and ``launch_array[0]``, unread by the interface's own rules;
       now allowed with reasons
   * - mutants
     - 24 of 30, 13 of 20 in control
     - the bench of that commit; the later bench (24fa5d7) passes both bars in CI
   * - drc took 5,727 s
     -
     - the run spent most of its time there, as expected at a top

Not reached when recorded: crossings, macros, grid, routing, power, ir, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, levels, goals and record. The other FAIL lines in the excerpt are
pending rows under which nothing failed; the pending list now drops them. The layout also predates the
arbitration change of commit eb45b6d, so the top has to be rebuilt before its next whole run.

This pass: signoff-top-2 and the runs on route-7
------------------------------------------------

The top was rebuilt four times in this pass (route-3 to route-6, runs/flat_timing.rst). Signoff-top-2 ran the
command whole on route-6 (RTL of e962c73 then, layout rebuilt at 656e87e). Its first attempt, on the RTL of
e962c73, failed ``crossings``: with ``test_mode`` low, ``rst_n`` reached 4,234 endpoints and ``presetn`` 61
through the reset synchronizers' bypass, which synthesis had made one OA222 with a consensus term::

    fail reset/rst_n: rst_n reaches u_slice0.rst_n, which is no flip-flop, ... and 4224 more
    fail reset/presetn: presetn to u_control.u_apb_bridge.attached: stage 1 of 2 ... must feed one
         flip-flop of its own clock and nothing else

656e87e builds the bypass of four library cells (plan, Clocks and resets), and the rebuilt route-6 passed
``crossings`` (17 of 17). These checks of signoff-top-2 passed on route-6 before it was stopped:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, rebuilt, design, size, structure
     - pass
     - 30 unread inputs, each allowed with its reason
   * - bench, coverage
     - pass
     - 17 items; lines 98.5%, branches 94.9%
   * - mutants
     - pass
     - 29 of 30 and 17 of 20 in control; survivors in the slice's park pick, the APB reset bypass in test
       mode, the tracker's notice queue and two crossbar queue conditions
   * - equiv, rtl, gatesim
     - pass
     - compared with scan_en and test_mode at 0
   * - crossings, placement, grid
     - pass
     -

It was stopped at 51 minutes, before its power, IR, timing and DRC checks had reported, because the MBIST IR run on
the same layout had failed (runs/ir.rst) and the grid was changed. Route-7 (e653a20)
is that grid: 7 um M9 straps filling each bump's landing and 2 um M8 straps. On route-7 the layout and timing
checks, power and IR on both workloads, and DRC were run as separate partial runs (below); the function
checks do not depend on the layout and stand from signoff-top-2.

Route-7 (e653a20) was judged by partial runs from a clean clone of that commit:

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - layout and timing
     - lock, rebuilt, design, size, structure, equiv, rtl, gatesim, grid, placement, crossings, lvs, macros
     - pass
   * - layout and timing
     - parasitics, electrical, corners
     - pass
   * - layout and timing
     - slack
     - fails setup by 1.05 ps at 2 of 18,795 endpoints, in function and MBIST at SS:
       ``exp3_valid`` into ``g_port[3].u_ingress.skid_color[163]`` (TNS -1.2 ps); hold passes
   * - layout and timing
     - routing, clocks, sdc, constrained, exceptions, levels
     - not reported when the run was stopped at 80 minutes so that the session could land
   * - power and IR, export
     - power, ir
     - power passes (206.7 mW with each slice at its own 42.69 mW); ir fails only at the slices' load nodes
       (VDD 2.79%, VSS 2.62%), runs/ir.rst
   * - power and IR, MBIST
     - power, ir
     - power passes (195.0 mW); ir fails the same way (VDD 2.79%, VSS 2.61%)
   * - drc
     - drc
     - stopped at 80 of 316 windows so that the session could land; no result

The flow reads route-7 at setup +0.9 ps and hold +12.5 ps after routing with 0 router violations; flat timing
reads -23.8 ps of setup (runs/flat_timing.rst).

Signoff-top-3: the whole run on route-7
---------------------------------------

Signoff-top-3 ran the command whole on route-7 from a clean clone of 7b0973b (``-j 8 --record``). Lock,
rebuilt, size, design, structure, equiv, bench, coverage, rtl, gatesim, mutants, LVS and grid passed. DRC
failed on a rule that no stock block breaks::

    FAIL  drc          3 of 4 items passed, 3455 s
            fail rule/M9.W.5: 30 of 'Max. width of M9 : 2000nm' at (435.84, 96.66) in export_unit,
            (385.84, 96.66) in export_unit, (394.84, 96.66) in export_unit and 27 more; stock blocks have none

The cause is route-7's grid: one 7 um M9 strap for each rail under each bump column, where the rules allow
M9 wires 2 um wide at most. The run was stopped at its power check once route-9 had been built with a new
M9, so its timing, power and IR checks did not report.

Route-8 and route-9
-------------------

Route-8 (58f852e) answered the three timing items of route-7:

- The ECO stage's last repair now aims 5 ps past zero in setup at the top, since sign-off's extraction had
  read route-7 2 ps below the flow.
- The delay ahead of each slice's clock pin is chosen from the routed slice's measured insertion
  (runs/flat_timing.rst). Every slice now takes no buffer, and flat timing finds the slices' registers 4 to
  11 ps ahead of the top's, against 20 to 32 ps behind on route-7.
- The top's repairs bound the rbN_ready strip, which fell from 204.7 to 86 to 88 ps.

Route-9 (628220d) lays M9 as one mesh of 2 um straps, VSS and VDD in turn, 1.04 um apart (the spacing rule
for M9 of 1 um and wider), every 6.08 um over the die. Three stripe commands with 2 um straps at each bump
were tried first, but pdngen kept only some of the straps when several stripe commands shared M9. With the
mesh, each bump's 16 um landing covers two or three straps of its net (440 VDD and 392 VSS feed points), and
each rail has 16 um of M9 in every 50 um against 7 um on route-7. Everything below M9 and the slices is as
on route-8. The flow reads route-9 at setup +9.6 ps on the core clock (+6.2 ps on the share bounds, which
only the layout repairs see), hold +12.8 ps and 0 router violations.

Signoff-top-4: the whole run on route-9
---------------------------------------

Signoff-top-4 ran the command whole on route-9 from a clean clone of a822fee (``-j 8 --record``). Two
earlier starts on 628220d were stopped within three minutes: the first by mistake, the second to drop the
slack row from the pending list, since the flow read route-9's setup at +9.6 ps. Its
verdict is SIGNOFF FAIL, on the checks below; every other check passed or was open on its pending row.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, rebuilt, size, design, structure, equiv, rtl, gatesim, crossings
     - pass
     - crossings 17 of 17; equivalence with scan_en and test_mode at 0
   * - bench, coverage, goals
     - pass
     - lines 98.5%, branches 95.1%; 4.000 quads a cycle; head latency 11 cycles at most over all runs
   * - mutants
     - pass
     - 28 of 30 and 17 of 20 in control (this run's bench); 29 of 30 with the test of 586702a, below
   * - placement, macros, grid, routing, lvs, drc
     - pass
     - routing: 0 of 61,399 nets open, 0 shorts, 0 rule violations; DRC: 0 markers beyond the 17 rules that
       stock blocks break (316 of 1,580 windows)
   * - parasitics, electrical, corners, slack
     - pass
     - setup +7.2 ps (``exp2_valid`` into a skid register, function and MBIST at SS), hold +12.5 ps (FF),
       recovery and removal met, in all nine scenes
   * - power
     - pass
     - 206.7 mW, each slice at the 42.69 mW of its own run
   * - ir
     - open
     - fails only at the slices' load nodes (2.60% VDD, 2.62% VSS), the 'tool:' row; the top's own cells
       1.439% (runs/ir.rst)
   * - sdc, constrained, exceptions, clocks
     - error
     - not judged: the command's constraint audit was stopped (below)
   * - levels
     - fail
     - the slice's run signoff-5 predates the reset bypass of 656e87e in ``rtl/reset_sync.sv``, which the
       slice's design file lists; after the slice's whole run on the current RTL (signoff-6, SIGNOFF PASS),
       a partial run of levels passes

The constraint audit times each port's paths from the constraints as read, in every mode at SS. At the
slice it took 0.5 s a port (677 ports, twice). At the top it had reached 190 of the 2,627 ports of its first
pass in function mode after 45 minutes, about 11 s a port, which puts the three modes at about two days.
It was stopped there so that the run could finish and report the rest, and the four checks that read it
ended in error. Why each port takes twenty times longer at the top has not been found; the input delays of
both levels count from the registers' mean clock arrival in the same way. These four items are open in
signoff/pending. Flat timing (runs/flat_timing.rst) stands in for the clock arrival part of ``clocks``:
the top's port registers lie within 6.7 ps of their mean arrival in the flow's final timing, and the registers of both
levels within 24.9 ps.
Correction: the cause was found later on route-9 (the timer held 37.7 million paths with clock path
pessimism removal), and on the release layout the audit finishes in every mode and the four checks pass
(runs/constraint_audit.rst).

The timer itself answers each port's paths in milliseconds: on route-9, ``find_timing_paths`` from
``exp0_color[3]``, ``rb0_ready``, ``launch_valid`` and ``psel`` took 0 to 3 ms each in the place-and-route
tool, and all 20,903 setup ends took 0.5 s. Its own ``check_setup`` on the same layout, in every mode, finds
the 30 unread inputs that the configuration allows and the three reset inputs, which are bounded by
``set_max_delay`` in place of an input delay. In shift mode it also finds seven endpoints with no check:
``u_slice0/rst_n`` to ``u_slice3/rst_n``, the first stage of the bridge's core reset synchronizer and two
``settle[0]`` registers. These were not judged by the command, and ``constrained`` may fail on them once the
audit runs. An early run of the same command (``--early``) on the top's synthesized netlist, which has no
timing view of the slice and no parasitics, passes sdc, constrained and exceptions in 99 s (4f2aa67), so
the slice's timing view or the parasitics are where to look first.

The record line of the run::

    SIGNOFF FAIL export_unit (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions,
    levels; open: ir; not applicable: frozen, antenna, faults, record

Mutant 23 (the APB reset synchronizer's test bypass held off) survived this run's bench. 586702a adds a
test for it, and a partial run of the mutants on that bench catches 29 of 30 and 17 of 20. The other four
survivors were analysed on mutated copies of the RTL and have no test:

- 98, 101 and 108 act only when a slice's notice queue in the crossbar holds more than one entry. A slice's
  ``note_ready`` is high whenever a notice is pending, so the queue never holds more than one: a probe
  over all twelve bench runs found no exception, and coverage never reaches ``rtl/unit_crossbar.sv:92``.
  The notice hold and the queue's deeper entries are logic that no input reaches.
- 11 makes slot 7's parked list of slice 3 sit out while slot 15 is chosen, which slows two lists in
  exactly those slots from one quad a cycle to two in three, in the same order. Neither specification states
  a drain rate for several parked lists, so no test holds it.

Survivors of release 1.1
------------------------

Release-1.1b's top run left two control mutants: 96 (``u_control.u_core_reset_sync.reset_n_out`` stuck at 0
in the logic of ``u_tracker.notice_queue``, ``rtl/unit_launch_tracker.sv`` line 209) and 108
(``u_crossbar.queue_pop[2]`` stuck at 1 in the logic of ``u_crossbar.queue_entry``). Release-1.0 had both,
numbered 96 and 107 there; its third survivor, in the slice's park pick, is caught since the walk changed.

108 acts on the crossbar's notice queue entries beyond the first, which no input reaches (above). For 96,
a probe (mut96-probe) ran two readings of the mutant on a copy of the 1.1 RTL with the simulator. Entries
cleared in every cycle fail ``+test=random +seed=1`` (the run's watchdog), so that is not the mutant that
survived. Entries that keep their value through reset pass ``random`` with seed 1, ``reset_core`` and
``order``: read that way, the mutant changes only the reset value of notice entries, and each entry is
written before it is read, since ``note_valid`` comes from ``notice_count``, which the mutant leaves alone.
No two-state test can see it; the four-state run was not tried on it. Neither mutant has a test.

The netlist reading of 96 differs from both readings of mut96-probe. Mproof-1 proves 96, 99 and 108 equal
to the RTL outside MBIST (runs/mutant_proofs.rst).

The restructured ingress: route-10 to route-13 and signoff-top-5
----------------------------------------------------------------

Route-10 (939c346) kept route-9's placement and rebuilt the tree onward with the shift constraints that
time ``rst_n`` on the shift clock (runs/constraint_audit.rst). The flow read it at setup +6.5 ps and hold
+12.8 ps, and flat timing passed at +29.9 ps. It served as the fallback while the ingress was rebuilt.

The ingress and crossbar were then restructured (fca263c): one holding register per port, an exact ready
flop and grants decided a cycle ahead, so that no accepted export waits behind two arbitrations. Route-11
placed it at +77.8 ps and closed at +7.8 ps in the flow. A review of the changed specification found a
surplus export that could enter the slice as a quad of the next wave in its slot, and cb3fa5a drops such
lane entries. Route-12 is that RTL: setup +8.5 ps and hold +13.1 ps in the flow, 0 router violations, and
flat timing +24.5 ps with every boundary share met (strip 142.7 of 150 ps).

Signoff-top-5 ran the command whole on route-12 from a clean clone of cb3fa5a (``-j 8``, not recorded). Its
verdict is SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, rebuilt, size, structure, design, equiv, rtl, gatesim, crossings, grid
     - pass
     - crossings 17 of 17
   * - bench, coverage, goals
     - pass
     - this commit's bench: lines 98.6%, branches 95.1%, 4.000 quads a cycle, head latency 11 at most
   * - mutants
     - pass
     - 29 of 30 and 16 of 20 in control (this commit's bench); 30 of 30 with the bench of 82ed4bd (below)
   * - placement, macros, lvs, drc, power, parasitics
     - pass
     - DRC 0 markers beyond the 17 rules that stock blocks break (316 of 1,580 windows); power 207.2 mW
   * - slack, corners
     - pass
     - setup +20.6 ps (SS), hold +12.9 ps (FF), in all nine scenes
   * - electrical
     - fail
     - ``port_buffers: 1 ports meet logic with no buffer or pad between: exp3_valid``
   * - levels
     - fail
     - the slice's passing run (slice-extra) lists the top's RTL among its inputs, which changed since
   * - record
     - fail
     - synthesis cells 39,224 against the recorded 37,940; the run was not made with ``--record``
   * - ir
     - open
     - the tool row: 2.59% (VDD) and 2.62% (VSS) at the slices' load nodes
   * - sdc, constrained, exceptions, clocks
     - open
     - the tool rows. The shift audit finished in 39 minutes, both passes over every port. The MBIST and
       function audits were stopped after about two minutes and one minute, so that the run could end

The port buffer of ``exp3_valid`` was on the netlist after global placement, as a rebuffer that timing
repair had put in its place, and repair at placement then took it off: ``exp3_valid`` fans out to the
ingress's ready and grant logic of every port. From e8eb7c6 the top holds each input's buffer from global
placement on, and repairs buffer the net behind it.

Route-13 is that flow (e8eb7c6). Its slice was rebuilt from the floorplan on because the build folder was
copied, and came out bit for bit as before (final.odb equal; the GDS differs only in its date). The top
placed at +54.6 ps, but after routing the flow reads -17.9 ps on one of its own boundary bounds: the strip
path from ``u_slice3/rb_valid`` to ``rb3_valid`` runs through two repair buffers, the core reset gate and
two more buffers, 148.3 ps against the share of 150 ps less the flow's margin, and the ECO did not mend it.
Flat timing on route-13 reads the same path at 152.0 ps and fails the strip share (own-13). The
command's timing on route-13 is in the partial run partial-13 below. The cause is where the placer put the
core reset gate of ``rb3_valid`` (``_39532_``, an AND2x4): at x 589.4 um, y 134.2 um, about 119 um west of
``u_slice3``'s ``rb_valid`` pin and the ``rb3_valid`` port, which share the column at x 708 um. The gate
follows the core reset net's other loads, and the path doubles back across the strip. The flow read the
path at -102.2 ps after the tree, and repairs brought it to -17.9 ps. On route-12 the same path read
+13.3 ps at global route. Keeping each ``rbN_valid`` reset gate beside its port is the next work on the
layout, ahead of the release run.

Mutants on the current bench
----------------------------

Mutants-13 ran the command's bench, coverage and mutant checks on the bench of 82ed4bd: 30 of 30 drawn
mutants and 16 of 20 in control logic caught. Survivor 11 of signoff-top-5 (two parked lists of slice 3
draining at two quads in three cycles) is caught by the order run's drain-rate cases. The four control
survivors were each applied to a copy of the RTL and run through the bench:

- 108 (slice 2's parked-list pointer) changes the order in which lists take turns. The order run's
  drain-rate case now covers slice 2 and checks that a list waits at most one quad of each other list
  (39d8da8), and fails on the mutated copy (a list of wave 60 waited 32 quads of other lists).
- 96, 99 and 107 act only on a slice's notice queue beyond its first entry, on the lane head's notice hold
  (model decision M1), or on lane fields that nothing reads once the entry's record has arrived. A slice
  holds ``note_ready`` low only in its own reset and while MBIST owns the memories, and the tracker can hold
  no notice at either time, so every notice is taken in its first cycle and the queue never holds a second
  entry. All twelve runs pass on each mutated copy. The crossbar's assertion that no notice queue holds a
  second entry (cb46446) checks that premise in every run, and fails when a slice's ``note_ready`` is held
  low.

Mutants-14 ran the bench and mutant checks again on 39d8da8: 30 of 30 and 17 of 20 in control, with 108
caught and 96, 99 and 107 left as above.

Known weaknesses
----------------

- A lone eligible parked list drains one quad every other cycle, because a list that has just been walked
  sits out the next choice. Two or more eligible lists drain one a cycle. The interface states both rates;
  the specification asks for one quad a cycle while tile order allows, so the lone list falls short of that
  reading.
- The bench case for review finding T4 (``errors`` run) did not reproduce the fault on the RTL before the
  fix in these runs: in its closest round the surplus quad left the centre register one cycle too early.
  It now also sweeps the wave's exports close behind one parking port (in the test patch of release 1.1, eco/lone_list_walk_bench.patch), and the RTL before the
  fix fails 3 of those rounds with the surplus quad on ``rb0`` as a quad of the new wave, so the case tells
  the two RTLs apart.
- The hotspot run's directed case from the old proof counterexample follows one export; on the current RTL
  that export is accepted behind another quad for its slice and no longer meets the head latency condition,
  so its own check only notes that, and the bench's head latency check over every eligible export judges it.
- With other quads in the slice's drain, which the head latency condition excludes, an eligible quad took up
  to 15 cycles in the hotspot run's walking-list variant.
- Route-13 put a BUFx4 ahead of ``u_slice2``'s clock pin on the flow's estimate of +10.8 ps; flat timing
  reads that slice 20.0 ps behind the top's registers and the skew at 47.9 ps (33.7 ps on route-12). The
  flow's own slice-clock step chose it, because its finest move is a BUFx4 of about 30 ps and route-13's
  tree had left the slice about 20 ps ahead by the placement estimate, which fell 9.2 ps short of flat
  timing once the buffer stood (Slice clock buffer at the top).
- Signoff-top-5 was not run with ``--record``, so runs/signoff.csv still holds the figures of signoff-top-4.

Route-14
--------

1576875 puts each ``rbN_valid`` reset gate beside its port, just above its slice, before the placement
repairs. On route-14 the flow reads setup +6.0 ps and hold +11.9 ps with its own bounds met (the
``rb3_valid`` strip bound read -102 ps after the tree on route-13 and is now met from the tree on), and
flat timing passes (own-14: setup +22.1 ps, hold +11.9 ps, worst strip 144.1 of 150 ps, skew 28.9 ps). The
floorplan checks pass at both levels. The sign-off command has not yet run on route-14.
