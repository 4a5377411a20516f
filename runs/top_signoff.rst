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
