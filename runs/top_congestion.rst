Top: congestion in the strip
============================

Grt-1 took the top (commit 33c953b, 55 um strip) through the clock tree (setup -232.5 ps, TNS -5,048 ps, hold
+10.0 ps) and stopped in global routing::

    [WARNING GRT-1285] 2814 nets must cross the edge of the area from (353.4, 0.0) to (442.3, 173.3) um,
    but at these settings the router counts 1920 tracks across it, so the route can't finish.
    Macros there: u_slice1, u_slice2, u_wave_table0.u_macro and 1 more.
    [ERROR GRT-0116] Global routing finished with congestion.

The worst spot, 220% near (429.8, 115.1) um, is slice 2's ``in_*`` pin row under ``u_wave_table1``. Each wave
table (16.7 x 42 um, blocking M1 to M4) stands in the 55 um strip and leaves about 13 um of M2 and M4 for the
crossbar's horizontal lanes, about 600 wires each side of the center. A lower routing adjustment (0.05 for
0.25) gave 2,456 tracks and still failed.

A trial with a 75 um strip (same netlist) routed with no overflow and no router violation. After the ECO stage
setup was -63.6 ps (TNS -1,270.8 ps) and hold +12.7 ps; the misses were the export input paths that commit
14d7d47 removes. The merged GDS held the four slice instances.

Fix: the strip is 75 um (``settings(export_unit,strip_height)``), and the floorplan check holds it between 70
and 80 um. The unit's core grows from 779.5 x 173.3 to 779.5 x 192.2 um.

Route-2 (commit f904ec1, the fixed ingress RTL and the 75 um strip) ran the whole flow:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - note
   * - clock tree built
     - +23.1
     - -15.8
     - port registers within 5.4 ps of the mean arrival (369 ps)
   * - after repair at the tree
     - +21.2
     - +10.0
     -
   * - global route
     - +21.1
     - +12.2
     - no overflow
   * - detailed route, ECO, final
     - +21.7
     - +12.8
     - 0 router violations, 0 wiring faults, 64% of the core

The merged GDS holds the four slice instances.
