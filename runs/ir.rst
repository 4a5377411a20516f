Static IR on both workloads
===========================

The specification allows 3% of the supply at 1.25 times peak power, which is 2.4% at peak. The plan gives the top
1.8% (bumps to the slices' pins and to its own cells) and the slice 0.6% (its pins to its cells). Peak is the
higher of full-rate export (``+test=workload``) and concurrent MBIST on all 22 memories (``+test=mbist``,
counted from ``mbist_start_ns`` to ``mbist_end_ns``, which the bench prints once the March runs on every
memory). The sign-off command's power and IR checks run each workload from its own included file
(``-D workload=mbist`` for the second). Memory power is the specification's estimate per access cycle, so every
figure here is an estimate.

Feed points
-----------

- The top is fed at the bumps: 15 x 3 bumps at 50 um, each a set of points 2 um apart on its rail's M9
  straps within its 16 um landing (flow/bump_feeds.tcl, committed as signoff/export_unit.sources.toml).
  From route-9 M9 is a mesh of 2 um straps, so each landing covers two or three straps of its rail (440 VDD
  and 392 VSS points).
- The slice is fed where the top's M7 straps land on its M6 pins, taken over u_slice0 (374 VDD and 396 VSS
  points, flow/slice_feeds.tcl, committed as signoff/export_slice.sources.toml). The other slices sit at
  other offsets under the same 10.8 um strap pitch.

Results
-------

.. list-table::
   :header-rows: 1

   * - level, workload
     - power
     - worst drop
     - share
     - run
   * - slice, export
     - 42.7 mW (27.2 mW memories)
     - 2.74 mV, 0.392% (VSS; VDD 0.374%)
     - 0.6%
     - signoff-5, e962c73
   * - slice, MBIST
     - 40.0 mW (27.3 mW memories)
     - 2.74 mV, 0.392% (VSS; VDD 0.374%)
     - 0.6%
     - slice MBIST run at 1827afd, layout of route-3
   * - top, MBIST, 1.6 um M8 and M9 straps
     - 194.9 mW (170.8 mW the four slices)
     - 27.2 mV, 3.89% at u_slice3's load node; 12.6 mV, 1.80% at the top's own cells (VSS)
     - 1.8%
     - top MBIST run, route-6 (f8c0b2f)
   * - top, export, route-7 grid
     - 206.7 mW
     - 19.5 mV, 2.79% at u_slice3's load node; 10.3 mV, 1.465% at the top's own cells (VSS; VDD 1.251%)
     - 1.8%
     - partial run, route-7 (e653a20)
   * - top, MBIST, route-7 grid
     - 195.0 mW
     - 19.5 mV, 2.79% at u_slice3's load node; 8.4 mV, 1.204% at the top's own cells (VSS; VDD 0.833%)
     - 1.8%
     - partial run, route-7 (e653a20)
   * - top, export, route-9 mesh
     - 206.7 mW
     - 18.4 mV, 2.62% at u_slice0's load node; 10.1 mV, 1.439% at the top's own cells (VSS; VDD 1.211%)
     - 1.8%
     - signoff-top-4, route-9 (628220d)
   * - top, MBIST, route-9 mesh
     - 195.0 mW
     - 18.3 mV, 2.62% at u_slice0's load node; 8.4 mV, 1.206% at the top's own cells (VSS; VDD 0.866%)
     - 1.8%
     - partial run, route-9 (a822fee)
   * - top, export, route-13
     - 207.6 mW
     - 18.4 mV, 2.62% at u_slice0's load node; 9.9 mV, 1.414% at the top's own cells (VSS; VDD 1.260%)
     - 1.8%
     - ir-export-13, route-13 (e8eb7c6)
   * - top, MBIST, route-13
     - 195.2 mW
     - 18.3 mV, 2.62% at u_slice0's load node; 7.7 mV, 1.101% at the top's own cells (VSS; VDD 0.798%)
     - 1.8%
     - ir-mbist-13, route-13 (e8eb7c6)

At the slice both workloads give the same worst points, (4.7, 72.5) um for VDD and (149.4, 47.5) um for VSS,
because the memories' estimated power dominates and is the same in both. Export is the higher workload at
the top, and the configurations take it by default.

At the top each slice counts with the 42.69 mW of its own sign-off run, and the sign-off run puts that power
on one node at the slice's centre (``u_slice0`` to ``u_slice3`` at y 58.3 um in ``ir/VSS.voltage.csv``).
The slice draws it through its 374 VDD and 396 VSS strap landings, so the drop that the run reports at that
node is not a voltage that any cell sees, and its IR check fails on it (2.79% against 1.8% on route-7). That
item stays open with a reason that starts with 'tool:'. The figure that stands in for it is the worst drop
over the top's own cells in the same run (``flow/ir_map.py --exclude '^u_slice[0-3]$'``): 1.465% on route-7
and 1.439% on route-9. It is pessimistic near the slices, whose loads still sit on one node each. Added to
the slice's own 0.392%, the unit's worst drop is about 1.83% at peak on route-9, inside the 2.4% that the
specification allows at peak. The route-9 runs tried the check again with the same command (1.6d), which
still loads each slice on one node and fails there (2.60% VDD, 2.62% VSS).

The MBIST run of route-6 (1.6 um straps on M8 and M9, the pairs 3.5 um off their bumps) read 1.80% at the top's
own cells, at the strip's north edge over the crossbar, 35 to 45 um from the nearest bump row. Route-7 fills
each 16 um landing with a 7 um M9 strap, widens M8 to 2 um and centres the pairs, which takes the top's own
cells from 1.80% to 1.20% on MBIST. Route-7's single 7 um M9 straps broke the rule that M9 wires are 2 um
wide at most (M9.W.5). Route-9's mesh of 2 um straps every 6.08 um gives each rail more M9 than route-7 over
the whole die and reads 1.439% (export) and 1.206% (MBIST) at the top's own cells, both in the strip
over the crossbar.

The stand-in on the final layout
--------------------------------

Route-13 has route-9's grid and floorplan. Its runs (ir-export-13, ir-mbist-13, with each slice at the
42.69 mW of signoff-slice-7) give the sum as follows:

.. list-table::
   :header-rows: 1

   * - part
     - export
     - MBIST
     - run
   * - the top's own cells, worst rail (VSS)
     - 1.414%
     - 1.101%
     - ir-export-13, ir-mbist-13 (``flow/ir_map.py --exclude '^u_slice[0-3]$'``)
   * - the slice, fed at the top's strap landings
     - 0.392%
     - 0.392%
     - signoff-slice-7; the slice's MBIST run on the same layout
   * - sum at peak
     - 1.81%
     - 1.49%
     -

Export is the peak workload, and 1.81% lies inside the 2.4% that the specification allows at peak. The sum
adds the worst points of two levels that need not coincide, so it is an upper bound; the top's figure
is pessimistic near the slices, whose loads still sit on one node each. The command's own check reads the
slices' load nodes at 2.62% (VSS) and 2.60% (VDD) on route-13 and stays on its 'tool:' row.

Release 1.0
-----------

Release-1.0 ran both workloads again on the release layouts, which equal route-14's. The stand-in reads the
voltage tables of those runs with the slices' load nodes left out:

.. list-table::
   :header-rows: 1

   * - level, workload
     - power
     - worst drop, VDD and VSS
   * - top's own cells, export
     - 206.8 mW
     - 1.240% and 1.402%
   * - top's own cells, MBIST
     - 195.0 mW
     - 0.928% and 1.135%
   * - slice, export and MBIST
     - 42.7 mW and 40.0 mW
     - 0.374% and 0.392% on both
   * - sum at peak (export)
     -
     - about 1.79%

The command's own check read 2.594% (VDD, ``u_slice1``) and 2.622% (VSS, ``u_slice0``) in export and 2.584%
and 2.617% in MBIST, each at a slice's single load node, so the row stays on its 'tool:' line.

Release-1.1b (c5cf2c5), with the 1.1 slice under the top's release 1.0 layout, read the same picture. The
command read 2.6% (VDD, ``u_slice1``) and 2.627% (VSS, ``u_slice0``) in export and 2.590% and 2.623% in MBIST,
at the same load nodes. Over the top's own cells the maps read 1.240% (VDD) and 1.402% (VSS) in export and
0.928% and 1.136% in MBIST; the slice's own runs read 0.374% (VDD) and 0.392% (VSS) on both workloads.

Release-1.2 (e56aae0) lays the top out again over the same slice, and the command reads the same picture:
2.6043% (VDD, ``u_slice1``) and 2.6277% (VSS, ``u_slice0``) in export, at the same load nodes. Over the
top's own cells the maps read 1.249% (VDD) and 1.524% (VSS, 10.67 mV at (446.0, 176.0) um) in export, and the
slice's own runs read 0.374% (VDD) and 0.392% (VSS) on both workloads, so the sum at peak is about 1.92%.

Maps
----

``make ir-maps`` draws each rail of each level on both workloads from the runs' voltage tables
(flow/ir_map.py): each 2 um square shows its worst drop, on a scale from dark blue (none) to red at the level's
share, white above it; black squares hold no cell pin. The ``ir_*.png`` files beside this record are the
maps of release-1.2, drawn from its runs' voltage tables by ``flow/ir_map.py`` as ``make ir-maps`` does: the
slice's four and the top's export pair, and the top's MBIST pair where the record says so.
