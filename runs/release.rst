Release 1.0
===========

Release 1.0 is commit 2fbc747. Its release run, release-1.0, was ``make signoff`` in a clean clone of that
commit with an empty ``build/``, started at 04:48 and ended at 08:52 by the machine's clock. It rebuilt both levels from the RTL
to GDS, ran the sign-off command whole on each level and on the MBIST workload's power and IR, and then ran
the project's own checks, the IR maps, the hand-off views and their check, and the four wait proofs.

Both layouts came out bit for bit as the ones built before the release. The final DEF and netlist of the
slice and of the top have the same SHA-256 as those of route-14, so the figures of route-14's runs
(own-14, record-14) apply to the release layouts too. The GDS files differ only in their time stamps.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - slice, whole
     - SIGNOFF PASS, 30 checks passed
     - setup +45.7 ps (SS), hold +17.1 ps (FF), power 42.69 mW, IR 0.392%, mutants 29 of 30 and 19 of 20
       in control, lines and branches 100%, DRC 0 beyond the stock rules (46 of 228 windows)
   * - slice, MBIST power and IR
     - SIGNOFF PARTIAL, 2 of 2 passed
     - power 40.03 mW, IR 0.392%
   * - top, whole
     - SIGNOFF FAIL on ``record``. Open on their pending rows: ``ir``, ``clocks``, ``sdc``,
       ``constrained``, ``exceptions``. 25 checks passed.
     - setup +27.4 ps (SS), hold +11.5 ps (FF), in all nine scenes. Power 206.8 mW. Mutants 30 of 30 and 17
       of 20 in control. Lines 98.6%, branches 95.1%. DRC 0 beyond the stock rules (316 of 1,580 windows),
       LVS clean, 0 router violations, electrical 19 of 19, levels passes.
   * - top, MBIST power and IR
     - SIGNOFF PARTIAL, power passed, ir open on its pending row
     - power 195.0 mW; the command's IR 2.584% (VDD) and 2.617% (VSS) at the slices' load nodes; the top's
       own cells 0.928% and 1.135%

The report lines of the whole runs and of the MBIST power and IR runs are in ``release_slice.txt`` and
``release_unit.txt`` beside this record, and the own
checks' output in ``release_own_checks.txt``. ``make signoff`` ended with exit status 2, because the top's
whole run ended SIGNOFF FAIL. Nothing else in it failed.

The record miss
---------------

The top's ``record`` check compares the run's main figures with runs/signoff.csv. One of 16 missed::

    fail setup_slack_ns: 0.027352, recorded as 0.007214 (within 0.02)

The recorded setup slack dates from signoff-top-4 on route-9. Record-14 renewed the synthesis cells, the
areas and the wire length of route-14 before the release, but not its slack, because the flat timing of
route-14 (+22.1 ps) lay within the 20 ps band of the recorded +7.2 ps. The command's own timing of the same
layout reads +27.4 ps, 0.1 ps beyond the band. The slack moved in the good direction, and nothing else in
the check failed. A recorded partial run of ``slack`` on the same layout (record-rel, on the build of route-14, whose
databases equal the release's) renewed the figure after the release run: 72 of 72 items passed, and it wrote
setup +27.4 ps and hold +11.5 ps into runs/signoff.csv, the same figures as the release run's. The release
run itself stays as it ended, SIGNOFF FAIL at the top. No whole run has been made since with the renewed
record.

The open rows
-------------

- ``ir``: the check loads each slice's whole power on one node at the slice's centre and fails there,
  2.594% (VDD, ``u_slice1``) and 2.622% (VSS, ``u_slice0``) against 1.8%. The stand-in on this run's
  voltage tables reads 1.240% (VDD) and 1.402% (VSS) at the top's own cells in the export workload
  (runs/ir.rst).
- ``clocks``, ``sdc``, ``constrained``, ``exceptions``: the shift audit finished in 31.7 minutes
  (07:14:18 to 07:45:59). The MBIST audit started at 07:46:03 and the function audit at 07:49:23, and each
  was stopped 120 s later by a shell loop run beside the release (not part of the project), before it had
  written a fact. Each takes about 6.6 hours, two passes of about 3.3 hours (runs/constraint_audit.rst), and
  it holds every later heavy step of the command, the routing tiles and the IR solves among them, until it
  ends. The four checks ended in error and stayed open on their 'tool:'
  rows.

  Correction. The 6.6 hours a mode came from a measurement on route-9's layout (audit-probe) and did not
  hold for the released one. On the release layout each mode's audit ends in 28 to 44 minutes and the four
  checks pass: in signoff-376072a (``make signoff`` in a clean clone of 376072a, 28, 30 and 32 minutes) and in
  record-audit (a recorded partial run of the four checks, 37.3, 43.9 and 38.9 minutes). Measured again on
  route-14 (audit-probe-14), a port's trace takes 0.6 to 0.8 s, against 6.7 to 11.1 s on route-9, because
  the timer holds 2.6 million paths there against 37.7 million (runs/constraint_audit.rst). The four rows
  were removed from the pending list.

Own checks
----------

Every own check passed, and each one's spoiled case failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan (``make check``)
     - 28 of 28 at each level; SLVT 8.4% (slice) and 3.2% (top); chains 837 to 867 over the unit (3.6%);
       channels 11.88 um
   * - four-state run
     - 13 control outputs known after both resets; the bad copy fails
   * - MBIST on the routed netlists
     - clean run passes, faulted run flags its macro alone
   * - flat timing
     - setup +22.1 ps, hold +11.9 ps, skew 28.9 ps over 35,493 registers, strip 144.1 of 150 ps; the 800 ps
       case fails. The output equals own-14's line for line.
   * - scan shift
     - 8 of 8 chains of the slice (1,740 cycles) and 42 of 42 of the unit (1,798 cycles); the cut chain fails
   * - IR maps
     - eight maps drawn from the release's voltage tables (runs/ir_*.png)
   * - hand-off views and their check
     - views of both levels with a manifest of 23 lines; views check 32 of 32; the moved pin and the dropped
       arc each fail it
   * - wait proofs
     - ``proof-skid``, ``-holding`` and ``-worst`` prove by k-induction; ``-tight`` fails at 4 edges with a
       trace, as it must

Correction: the top's verdict
-----------------------------

Release 1.0 ended with the top at SIGNOFF FAIL on ``record``, with ``ir`` and the constraint audit's four
checks open on 'tool:' rows. The audit rows rested on the route-9 measurement above. After the release:

- signoff-376072a, ``make signoff`` in a clean clone of 376072a with nothing stopped, took 283.7 minutes,
  the top's run 179 of them. The slice gave SIGNOFF PASS. The top gave SIGNOFF FAIL on ``record`` alone,
  since runs/signoff.csv held none of the audit's four figures, with ``ir`` open and 29 checks passed. Both
  final netlists and DEFs equalled route-14's.
- record-audit wrote the audit's figures (1ad1977), after the four rows were removed (80a68c4).
- top-open, a whole run of the top on the release layout from a clean clone, ends SIGNOFF OPEN with ``ir`` alone open and 30 checks passed, 226 minutes. The clone was made at 6ca7840 and brought to 1ad1977 while the run was in its timing, before its record check; the two commits differ only in runs/signoff.csv, whose four audit figures the record check then compared. The ``ir`` row's cause shows again on the same layout: the check fails at the slices' load nodes (2.594% VDD at u_slice1, 2.622% VSS at u_slice0) (runs/ir.rst).

The final DEF and netlist of the release layout, as rebuilt at 376072a in rebuild-rel, have these SHA-256
sums, which later rebuilds are compared with:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - export_slice final.def
     - ``96892d66aec7a0948f5602702c596f2ef95573b53d2c48704e20585ccb18e450``
   * - export_slice final.v
     - ``9b56c795776a541e29b86a9674448b370925943438c6ca6dc41a2ce9983a8ff6``
   * - export_unit final.def
     - ``df253fdb6a082c14a1d523ebb22baa5518df29bbc4572dac4dc11d6ac3d8d3c3``
   * - export_unit final.v
     - ``bad95a0d09d4fbc38eb0d444b586ebd8d0585dab8e1a8b3844a5e415134408c9``

Not run in the release
----------------------

- The protocol models (``make model``): the model checker's package rumur was not installed on the machine then. They
  first ran in model-1, after the release (runs table).
- CI ran on the release commit beforehand (ci-release: 8 of 8 in 17.1 minutes).
