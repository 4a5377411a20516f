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
