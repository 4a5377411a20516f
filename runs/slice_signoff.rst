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
