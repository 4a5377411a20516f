Slice: first sign-off runs
==========================

Route-1 took the slice (commit a9a457f, 32,715 cells, 6,700 registers) from placement to GDS in about six minutes
after placement:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - note
   * - clock tree built
     - +25.6
     - -15.3
     - latency 165 to 175 ps, skew 9.9 ps, 300 buffers
   * - after repair at the tree
     - +32.0
     - +10.1
     - 56% utilization
   * - global route, before repair
     - -262.0
     - +3.9
     - no overflow
   * - global route, after repair
     - +10.7
     - +10.8
     -
   * - detailed route, ECO, final
     - +51.6
     - +9.9
     - 0 router violations, 0 wiring faults

Signoff-1 failed ``electrical`` on one real item::

    fail slew/func/SS: 9 pins over; worst rebuffer832/A 0.3906 ns (at most 0.32)

An INVx1 drove 26 fF on the ``scan_en`` tree. The flow holds ``scan_en`` and ``test_mode`` by case analysis in
every mode, so its timer saw no slew there, while sign-off lifts the case for the limits. The repair stages now
lift those two cases for one limits repair, and the final stage counts violations on the two trees (0).

Signoff-2 (same RTL) passed every check on its own items except these:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - gatesim
     - ``test=mbist_fault`` fails on both netlists: no fail bit
     - flattening names the macro ``\u_u_bank1.u_macro``; the models' path match missed it, so no fault was
       injected. The models now compare paths without escapes and ``u_`` (commit after a9a457f); not yet rerun
   * - structure
     - ``test_mode`` unread
     - nothing in the slice reads it; now allowed with its reason
   * - mutants
     - 24 of 30 caught (80%, at least 85)
     - survivors in high wave slots; more bench runs follow
   * - record
     - no ``runs/signoff.csv``
     - needs a recorded whole run

The other failures were pending rows under which nothing failed any more; the pending list now names the top for
those. Figures of signoff-2 (excerpt of ``export_slice_signoff.txt`` beside this file): setup slack +62.6 ps,
hold slack +10.5 ps, shift setup +3.72 ns, clock skew 12.2 ps, port skew 6.7 ps, clock slew 26.9 ps, IR drop
0.33% (fed over all the slice's M6 pins; the top's straps are not modelled at this level), DRC 0 markers beyond
the stock rules on 46 of 228 windows, 0 router violations, utilization 56.3%, power 42.5 mW on the workload run,
no wire on M7 to M9.

Route-3, signoff-3 and signoff-4
--------------------------------

Route-3 rebuilt the slice from the RTL of eb45b6d with its ports held to the 300 ps inside share (c3508ef) and
20 ps of hold margin (08c3f65). It reached GDS in nine minutes, with setup +41.1 ps and hold +18.2 ps in the
flow and 0 router violations; a second build from the same inputs gave the same DEF.

Signoff-3 (whole run at 9380da4 on that layout, recorded) passed every check except two that failed only on
their pending rows: gate simulation, whose memory fault run now finds its fault on both netlists, and record,
which that run wrote. Signoff-4 (e962c73, same layout) fed IR where the top's straps land on the slice's pins
(374 VDD and 396 VSS points, flow/slice_feeds.tcl) and passed 28 checks; it failed only record, on the two
MBIST window figures that the bench now prints and runs/signoff.csv did not yet hold. A recorded run follows.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (a9a457f)
     - signoff-3 and 4
   * - setup, func SS
     - +62.6 ps
     - +45.7 ps
   * - hold, FF
     - +10.5 ps
     - +17.1 ps
   * - clock latency, skew, port skew
     - 
     - 164.1 ps, 15.8 ps, 8.8 ps
   * - IR drop, export workload
     - 0.33%, all M6 pins
     - 0.387% (all M6 pins, signoff-3); see ir.rst for the landing points
   * - power, export workload
     - 42.5 mW
     - 42.7 mW (27.2 mW of it the memories' estimate)
   * - utilization
     - 56.3%
     - 56.7%
   * - mutants
     - 24 of 30
     - 26 of 30 and 16 of 20 in control
   * - DRC
     - 0 beyond stock rules
     - 0 beyond stock rules (46 of 228 windows, 22,394 stock markers)

Survivors of signoff-3's mutant draw are in ``slice_tile_order``, ``slice_wave_state``, ``slice_quad_alloc`` and
one MBIST collar's write enable; better tests for them are open work.

Signoff-6: the current RTL
--------------------------

The top's ``levels`` check failed in signoff-top-4 because signoff-5 predates the reset bypass of 656e87e in
``rtl/reset_sync.sv``, which the slice's design file lists. The slice was run whole again from a clean clone
of 7d4e9d6 (``-j 8 --record``) over the same layout: the flow rebuilds route-3 bit for bit (its GDS, DEF,
netlist, SPEF, LEF and three timing views compared equal by checksum). It gives SIGNOFF PASS, 28 checks,
with the figures of signoff-5: setup +45.7 ps, hold +17.1 ps, IR 0.392%, 42.7 mW, lines and branches 100%,
mutants 29 of 30 and 18 of 20 in control. The constraint audit, which the top's runs of that time
did not finish, took 11 minutes here. On the release layout the top's audit finishes too
(runs/constraint_audit.rst).
