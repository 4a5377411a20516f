Release 1.1
===========

Release run release-1.1b was ``make signoff`` in a clean clone of c5cf2c5 with an empty ``build/`` (a link
to an empty folder of a larger disk), on 15 cores. It started at 01:18 and ended at 04:15:44 by the
machine's clock, 177.5 minutes in all. Nothing in it was stopped. The slice's whole sign-off run took
16.2 minutes and its MBIST power and IR run 8.4; the top's whole run took 109.6 minutes, of which its
three constraint audits, one after another, took about 55, and its MBIST power and IR run 16.6. Release 1.0's levels and the ECO reached GDS in 20.6 minutes.

The run rebuilt release 1.0's slice and top from ``rtl/`` with the released flow, applied the patches of
``eco/`` to a copy of ``rtl/`` and ``tb/``, ran the ECO stage on the rebuilt slice, streamed the 1.1 slice's
GDS and wrote its views one corner a session, streamed the top's released DEF with the 1.1 slice's GDS, ran
the sign-off command whole on each level and on the MBIST workload's power and IR, and then ran the
project's own checks, the IR maps, the hand-off views and their check, and the four wait proofs.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - database
     - final DEF SHA-256
     - equals
   * - release 1.0's slice, rebuilt (the ECO's start)
     - 96892d66aec7a0948f5602702c596f2ef95573b53d2c48704e20585ccb18e450
     - release 1.0's slice
   * - release 1.1's slice, after the ECO
     - 313aaeb573859810988b6728854e60140b6ca03dcdfd3d08c2b341502d77e724
     - eco-6
   * - the top, rebuilt
     - df253fdb6a082c14a1d523ebb22baa5518df29bbc4572dac4dc11d6ac3d8d3c3
     - release 1.0's top

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - slice, whole
     - SIGNOFF PASS: 31 passed; antenna, levels and faults not applicable
     - setup +31.1 ps (SS), hold +16.3 ps (FF), power 42.78 mW (TT, export workload), IR 0.374% VDD and
       0.392% VSS, lines 100% of 431, branches 100% of 166, mutants 29 of 30 and 19 of 20 in control, DRC
       on 46 of 228 windows with no marker beyond the stock rules, LVS clean
   * - slice, MBIST power and IR
     - SIGNOFF PARTIAL (only power and ir asked): both pass
     - 40.03 mW, IR 0.374% VDD and 0.392% VSS
   * - top, whole
     - SIGNOFF OPEN: 30 passed; open: frozen, ir (both on 'tool:' rows); antenna and faults not applicable
     - setup +27.4 ps (SS), hold +11.5 ps (FF), power 207.2 mW, IR 2.6% VDD at u_slice1 and 2.627% VSS at
       u_slice0 (the tool row's load nodes), gate-level 24 of 24, bench 17 of 17, lines 98.63% of 1,095,
       branches 95.36% of 474, mutants 30 of 30 and 18 of 20 in control, crossings 17 of 17, DRC on 316 of
       1,580 windows with no marker beyond the stock rules, LVS clean
   * - top, MBIST power and IR
     - SIGNOFF PARTIAL (only power and ir asked): power passes, ir open on its 'tool:' row
     - 195.37 mW, IR 2.590% VDD at u_slice1 and 2.623% VSS at u_slice0 (the load nodes); over the top's own
       cells 0.928% VDD and 1.136% VSS (IR map)
   * - own checks, IR maps, views, proofs
     - all pass but flat timing, which fails on the strip share; each spoiled case fails as it must
     - floorplan check 28 of 28 at each level; four-state pass; MBIST on the routed netlists, clean and
       faulted, pass; flat timing setup +15.2 ps, hold +11.9 ps, skew 28.3 ps (SS) and 22.6 ps (FF) over
       35,533 registers, strip 154.0 of 150 ps on ``rb2_color[29]``; scan shift 8 of 8 (837 to 845) and 42
       of 42 (837 to 867); IR maps of the top's own cells 1.240% VDD and 1.402% VSS (export); views check 32
       of 32; wait proofs at 6 and 5 edges pass and at 4 edges fail with a trace

The report lines are in ``release11_slice.txt`` and ``release11_unit.txt`` beside this record, and the own
checks' output in ``release11_own_checks.txt``.

What changed from release 1.0
-----------------------------

- Drain rate: a lone eligible parked list of 16 quads moves 1.000 quads a cycle, against 0.516 on release
  1.0's RTL (``make walk-case-10``, walk10). The order run's lone list cases pass in the release run's bench
  at both levels.
- The ECO, by the slice's ``frozen`` check: 2,969 cells added, 949 removed, 1 resized, 0 moved, 7,885 nets
  rerouted. Ports, pins, pin order and outline unchanged, and no released cell moved; the 949 removed cells
  are listed under ``except`` (the released logic that the 1.1 netlist no longer needs).
- Slice timing: setup +31.1 ps (release 1.0: +45.7 ps), hold +16.3 ps (+17.1 ps). Power 42.78 mW on the
  export workload (42.69 mW) and 40.03 mW on MBIST (40.03 mW). IR 0.392% on both workloads (0.392%).
- Slice coverage: 100% of 431 lines and 166 branches (release 1.0: 100% and 100%; its counts are not in
  the committed excerpts). Mutants 29 of 30 and 19 of 20 in control, as in release 1.0.
- Top: setup +27.4 ps and hold +11.5 ps as in release 1.0, power 207.2 mW (206.8 mW), mutants 30 of 30 and
  18 of 20 in control (17 of 20): release 1.0's survivor in the slice's park pick (108 there) is caught.

The earlier release run
-----------------------

Release-1.1 was ``make signoff`` in a clean clone started at 0669d3a and brought to bd7a321 (which adds only
the slice's recorded figures and rows of the run table) once the slice's ``lock`` and ``rebuilt`` checks had
passed. Its layouts had the same three final DEFs, and its slice run ended SIGNOFF PASS with the same
figures. Its top run failed the gate-level run, 0 of 24: the top simulates its slices as RTL with every
register started at random, and the walk's assertions checked that state before the slice's first reset.
90ca3f4 starts those checks at the first reset and changes no netlist (gatesim13: 24 of 24). The machine
was restarted before the top's run had ended (its DRC, routing and constraint audit checks had not
reported), which ended that run without a verdict for the top.

Open items
----------

- ``ir`` at the top (tool row): the check loads each slice's whole power on one node at the slice's
  centre. The top's own cells stand in (``ir.rst``).
- ``frozen`` at the top (tool row): the check ends in error when the final DEF equals its start byte for
  byte, which is what release 1.1 asks of the top. The input table of the run gives the top's final DEF
  release 1.0's SHA-256.
- Flat timing fails on the drain's strip share, 154.0 ps against 150 ps on ``rb2_color[29]``, because the
  ECO's router rerouted that slice port net (19.5 fF to 22.7 fF) although its pins did not change. The path
  has +201.3 ps of slack. The stage's first detailed route moves 96 of the 688 port nets that the change
  leaves alone (eco-probe). Trials that held them with ``dont_touch`` (eco-hold) or capped their length at
  the released one (eco-cap) did not keep their wires, so the mend is still to be found.
- The slice's protocol model has no variant that finds a list marked known from a kept link that a read
  replaces in the same cycle, at the model's bounds; the bench's assertion holds that case.
- The top's control mutants 96 and 108 survive, as release 1.0's 96 and 107 did.
