Runs
====

One row for each run that reached a stage worth recording. Slack is at the slow corner (SS, 0.63 V, 100 C)
in function mode unless the row says otherwise, with 5% derates (10% on the memories) and 30 ps setup
uncertainty; hold is at the fast corner. The memories have only a typical timing view, so every slack
through them is an estimate. Records of the runs that decided something are in the files named in the last
column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - sizing 48/64/96
     - f62b4e6
     - slice
     - synthesis
     - +1 / +6 / 0 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 10,255 / 10,917 / 12,310
     - sizing.rst
   * - place-1
     - e99a9fe
     - slice (64 waves)
     - placement
     - +45.1
     - 0
     - not run
     - not run
     - not run
     - 11,663 (synthesis)
     - none
   * - place-1
     - e99a9fe
     - top
     - placement
     - -261.8
     - -900
     - not run
     - not run
     - not run
     - 5,310 (synthesis)
     - top_input_paths.rst
   * - place-2
     - 3d6d6b0
     - top
     - placement
     - -222.7
     - -4,844.6
     - not run
     - not run
     - not run
     - 6,114 (synthesis)
     - top_input_paths.rst
   * - route-1
     - a9a457f
     - slice
     - GDS
     - +51.6
     - 0
     - +9.9
     - none
     - 0 router violations
     - 12,043 (cells)
     - slice_signoff.rst
   * - signoff-1
     - a9a457f
     - slice
     - whole sign-off run
     - slew on the scan_en tree
     -
     -
     -
     -
     -
     - slice_signoff.rst
   * - signoff-2
     - a9a457f
     - slice
     - whole sign-off run
     - +62.6
     - 0
     - +10.5
     - none
     - 0
     - 21,360 (core)
     - slice_signoff.rst
   * - grt-1
     - 33c953b
     - top, 55 um strip
     - global route, stopped
     - -232.5 (clock tree)
     - -5,048.4
     - +10.0
     - 2,814 nets over 1,920 tracks
     - not run
     - not run
     - top_congestion.rst
   * - route-tall
     - 33c953b with a 75 um strip
     - top
     - GDS
     - -63.6
     - -1,270.8
     - +12.7
     - none
     - 0 router violations
     - not recorded
     - top_congestion.rst
   * - route-2
     - f904ec1
     - slice
     - GDS
     - +51.6
     - 0
     - +9.9
     - none
     - 0 router violations
     - 12,043 (cells)
     - none (same figures as route-1)
   * - route-2
     - f904ec1
     - top, 75 um strip
     - GDS
     - +21.7
     - 0
     - +12.8
     - none
     - 0 router violations, 0 wiring faults
     - 96,337 (64% of the core, slices counted as macros)
     - top_congestion.rst
   * - ci-1
     - eb45b6d
     - both
     - CI on a clean clone: bench, mutants, slice flow to placement, proof, early checks
     - not timed
     -
     -
     -
     -
     -
     - 8 passed, 0 failed in 29 minutes; mutants pass at both levels
   * - ci-2
     - a5fd0d4
     - both
     - CI on a clean clone, function checks beside the flow
     - not timed
     -
     -
     -
     -
     -
     - 8 passed, 0 failed in 15.5 minutes
   * - signoff-top-1
     - f904ec1
     - top
     - whole sign-off run, recorded before its timing and power checks
     - not reached
     -
     -
     -
     - 0 beyond the stock rules (316 windows)
     -
     - top_signoff.rst
   * - route-3
     - c3508ef
     - slice
     - GDS (flow figures)
     - +41.1
     - 0
     - +18.2
     - none
     - 0 router violations
     - 5,460.7 (cells)
     - slice_signoff.rst
   * - signoff-3
     - 9380da4 (layout of route-3)
     - slice
     - whole sign-off run, recorded
     - +45.7
     - 0
     - +17.1
     - none
     - 0 beyond the stock rules (46 windows)
     - 5,460.7 (cells)
     - slice_signoff.rst
   * - signoff-4
     - e962c73 (layout of route-3)
     - slice
     - whole sign-off run, IR fed at the top's landings
     - +45.7
     - 0
     - +17.1
     - none
     - 0 beyond the stock rules (46 windows)
     - 5,460.7 (cells)
     - slice_signoff.rst
   * - route-3
     - 8a2a5d4
     - top
     - GDS; rbN_* repaired at 520 ps outside
     - +0.7 (flow)
     - 0
     - +12.5
     - none
     - 0 router violations
     - 96,473 with the slices
     - flat_timing.rst
   * - route-4
     - 9380da4
     - top
     - GDS; share bounds in the repairs
     - +13.2 (flat timing)
     - 0
     - +12.2 (flat timing)
     - none
     - 0 router violations
     - 96,305 with the slices
     - flat_timing.rst
   * - route-5
     - e962c73
     - top
     - GDS; bounds with 20 ps in hand, slice clock buffers
     - +1.2 (flat timing)
     - 0
     - +12.9 (flat timing)
     - none
     - 0 router violations
     - 96,191 with the slices
     - flat_timing.rst
   * - signoff-5
     - e962c73 (layout of route-3)
     - slice
     - whole sign-off run, recorded: SIGNOFF PASS
     - +45.7
     - 0
     - +17.1
     - none
     - 0 beyond the stock rules (46 windows)
     - 5,460.7 (cells)
     - slice_signoff.rst
   * - route-6
     - 656e87e
     - top
     - GDS; reset bypass of library cells
     - +2.4 (flat timing)
     - 0
     - +12.7 (flat timing)
     - none
     - 0 router violations
     - 96,096 with the slices
     - flat_timing.rst
   * - signoff-top-2
     - f8c0b2f (layout of route-6)
     - top
     - whole sign-off run, stopped after its function and logic checks
     - not reached
     -
     -
     -
     - not reached
     -
     - top_signoff.rst
   * - route-7, signoff-top-3
     - e653a20
     - top
     - GDS; 7 um M9 and 2 um M8 straps; partial sign-off runs, DRC stopped
     - -1.05 (sign-off, 2 endpoints)
     - -1.2
     - met (sign-off); +12.5 (flat timing)
     - none
     - 0 router violations; DRC not finished
     - 96,292 with the slices
     - top_signoff.rst, ir.rst
   * - signoff-top-3
     - 7b0973b (layout of route-7)
     - top
     - whole sign-off run, stopped at power once route-9 was built; DRC fails M9.W.5 (30 markers)
     - not reached
     -
     -
     -
     - M9.W.5: 30 (7 um M9 straps); none else beyond the stock rules (316 windows)
     -
     - top_signoff.rst
   * - route-8
     - 58f852e
     - top
     - GDS; slice clock pins sized from measured insertion, rbN_ready strip bound, ECO setup margin
     - +16.2 (flow, core clock); +15.7 (flat timing)
     - 0
     - +13.0 (flow and flat timing)
     - none over real capacity (326 gcell edges over the adjusted capacity, all with free tracks)
     - 0 router violations
     - not kept (its build folder became route-9)
     - flat_timing.rst
   * - route-9
     - 628220d
     - top
     - GDS; M9 as a mesh of 2 um straps
     - +9.6 (flow, core clock); +9.9 (flat timing)
     - 0
     - +12.8 (flow and flat timing)
     - none over real capacity (326 gcell edges over the adjusted capacity, all with free tracks)
     - 0 router violations
     - 96,284 with the slices
     - top_signoff.rst, flat_timing.rst
   * - signoff-top-4
     - a822fee (layout of route-9, 628220d)
     - top
     - whole sign-off run, recorded: SIGNOFF FAIL (constraint audit stopped; levels; ir open)
     - +7.2 (sign-off, all scenes)
     - 0
     - +12.5 (sign-off)
     - none
     - 0 beyond the stock rules (316 windows); routing check 0 violations
     - 7,956.7 (cells), 150,921 die
     - top_signoff.rst
   * - mutants-top-5
     - 586702a (bench with the test for mutant 23)
     - top
     - partial run, mutants only: 29 of 30, 17 of 20
     -
     -
     -
     -
     -
     -
     - top_signoff.rst
   * - signoff-6
     - 7d4e9d6 (layout of route-3, rebuilt identical)
     - slice
     - whole sign-off run on the current RTL, recorded: SIGNOFF PASS
     - +45.7
     - 0
     - +17.1
     - none
     - 0 beyond the stock rules
     - 5,460.7 (cells)
     - slice_signoff.rst
   * - levels-top-4
     - 06030c0
     - top
     - partial run, levels only, after signoff-6: pass
     -
     -
     -
     -
     -
     -
     - top_signoff.rst
   * - timing-top-8
     - 58f852e (layout of route-8)
     - top
     - partial run, timing only; stopped after 20 minutes, before it reported, once route-7's DRC called for a new grid
     - not reached
     -
     -
     -
     -
     -
     - none
   * - ir-top-mbist-3
     - a822fee (layout of route-9)
     - top
     - partial run, power and IR on MBIST: power passes (195.0 mW), IR open on its tool row (2.59% VDD, 2.62% VSS at the slices' nodes; 1.206% at the top's own cells)
     -
     -
     -
     -
     -
     -
     - ir.rst
   * - bench-top-9
     - 586702a's bench on route-9
     - top
     - partial run, bench and gatesim (rtl as a prerequisite): 17 of 17 and 24 of 24 pass
     -
     -
     -
     -
     -
     -
     - top_signoff.rst
   * - slice-extra
     - f2104a2's work tree (layout of route-3)
     - slice
     - whole run started by ``make -n signoff``, whose recipe calls make and so runs the command; SIGNOFF PASS, record 19 of 19 within 2%; stopped at the next level
     - +45.7
     - 0
     - +17.1
     -
     -
     -
     - none
   * - flat-1 to flat-7
     - 8a2a5d4 to 628220d
     - both
     - flat timing (make flat-timing) of the layouts above; flat-6 and flat-7 (route-8, route-9) pass
     - +16.2, +13.2, +1.2, +2.4, -23.8, +15.7, +9.9
     - 0, 0, 0, 0, -750.4, 0, 0
     - +10.6, +12.2, +12.9, +12.7, +12.5, +13.0, +12.8
     -
     -
     -
     - flat_timing.rst
   * - ir-slice-mbist
     - 1827afd (layout of route-3)
     - slice
     - power and IR on MBIST
     -
     -
     -
     -
     -
     - 40.0 mW, 0.392%
     - ir.rst
   * - ir-top-mbist-1
     - 2fca690 (layout of route-6)
     - top
     - power and IR on MBIST; IR fails (3.89% at a slice's load node, 1.80% at the top's cells)
     -
     -
     -
     -
     -
     - 194.9 mW
     - ir.rst
   * - ci-3
     - 656e87e and later docs
     - both
     - .ci/run on a clean clone, empty HOME, beside other runs
     -
     -
     -
     -
     -
     -
     - 8 passed, 0 failed in 17.4 minutes
   * - ci-4
     - efcf7f9
     - both
     - .ci/run on a clean clone, empty HOME, beside a sign-off run
     -
     -
     -
     -
     -
     -
     - 8 passed, 0 failed in 14.4 minutes
   * - audit-probe
     - a822fee
     - top
     - the constraint audit's steps timed in a timer session over signoff-top-4's database (route-9)
     -
     -
     -
     -
     -
     -
     - 6.7 to 11.1 s an input port, 0.15 to 0.20 s without path pessimism removal; constraint_audit.rst
   * - early-top-route9
     - 939c346
     - top
     - the command's early run on route-9's final DEF, with the shift constraints of that commit
     -
     -
     -
     -
     -
     -
     - sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 in 745 s; constraint_audit.rst
   * - route-10
     - 939c346
     - top
     - GDS; route-9's placement, new tree onward (shift constraints with rst_n on the shift clock)
     - +6.5 (flow); +29.9 (flat timing, flat-10)
     - 0
     - +12.8 (flow and flat timing)
     - 389 gcell edges over the adjusted capacity, router 0 violations
     - 0 router violations
     - 96,329 with the slices
     - flat_timing.rst
   * - route-11
     - fca263c (uncommitted until then)
     - top
     - GDS; the ingress with one holding register and grants decided a cycle ahead
     - +7.8 (flow); placement +77.8
     - 0
     - +11.3 (flow)
     - not read
     - 0 router violations
     - not kept (its build folder became route-12)
     - none
   * - route-12
     - cb3fa5a
     - top
     - GDS; route-11 with the lane drop of a retired slot
     - +8.5 (flow); +24.5 (flat timing, flat-12)
     - 0
     - +13.1 (flow); +12.7 (flat timing)
     - 839 gcell edges over the adjusted capacity, router 0 violations
     - 0 router violations
     - 96,422 with the slices
     - top_signoff.rst, flat_timing.rst
   * - own-12
     - cb3fa5a
     - both
     - floorplan checks, four-state, MBIST netlist, flat timing, scan shift on route-12, each with its failing case
     -
     -
     -
     -
     -
     -
     - all pass, failing cases fail; own_checks.txt
   * - bench-tb
     - eb118df and cb46446 (bench and assertion); a8aa55c (RTL before the ingress change)
     - top
     - --only bench on the new bench: current RTL and the RTL before fca263c; notice check with slice 2's note_ready held low
     - 17 of 17 (current); 16 of 17 on a8aa55c, hotspot 13 cycles of head latency; every run fails the notice assertion when note_ready is held low
     -
     -
     -
     -
     -
     - top_signoff.rst
   * - proof-12
     - cb46446
     - top
     - make proof-skid, -holding, -worst and -tight
     -
     -
     -
     -
     -
     -
     - 6 edges proved by k-induction (proof-skid, -holding), 5 edges proved for every export (-worst), a trace at 4 (-tight)
   * - views-12
     - cb3fa5a
     - both
     - make views, check-views and check-views-cases on route-12
     -
     -
     -
     -
     -
     -
     - 32 of 32 items of the views check pass; both spoiled views fail it; views.txt
   * - signoff-top-5
     - cb3fa5a (layout of route-12)
     - top
     - whole sign-off run: SIGNOFF FAIL (electrical: exp3_valid without a port buffer; levels; record); ir and the audit open on their tool rows
     - +20.6 (sign-off, all scenes)
     - 0
     - +12.9 (sign-off)
     - none
     - 0 beyond the stock rules (316 windows)
     - 8,094 (cells), 150,921 die
     - top_signoff.rst, export_unit_signoff.txt
   * - mutants-13
     - 82ed4bd (bench with the review cases)
     - top
     - --only bench,coverage,mutants
     - 30 of 30, 16 of 20 in control (survivors 96, 99, 107, 108)
     -
     -
     -
     -
     -
     - top_signoff.rst
   * - route-13
     - e8eb7c6
     - top (slice rebuilt from the floorplan, bit for bit)
     - GDS; every input's port buffer held from global placement on
     - -17.9 (flow, on its own rb3 strip bound); placement +54.6
     - -17.9
     - +13.0 (flow)
     - not read
     - 0 router violations
     - not read
     - top_signoff.rst
   * - own-13
     - e8eb7c6
     - both
     - floorplan checks, four-state, MBIST netlist, flat timing, scan shift on route-13
     - flat timing +12.7 setup, +13.0 hold, but the rb3 strip reads 152.0 of 150 ps
     -
     -
     -
     -
     -
     - flat timing fails (pending row flat_timing); the rest pass and their failing cases fail; own_checks.txt
   * - signoff-slice-7
     - e8eb7c6 (slice rebuilt from the floorplan, bit for bit)
     - slice
     - whole sign-off run: SIGNOFF PASS, 30 passed
     - +45.7 (sign-off)
     - 0
     - +17.1 (sign-off)
     - none
     - 0 beyond the stock rules
     - 5,460.7 (cells), 21,692 die
     - export_slice_signoff.txt
   * - partial-13
     - e8eb7c6 (route-13)
     - top
     - --only rebuilt, placement, routing, macros, grid, electrical, slack, corners, rtl, lvs
     - +16.1 (sign-off, all scenes)
     - 0
     - +12.2 (sign-off)
     -
     - LVS clean; electrical 19 of 19 (every port buffered)
     -
     - top_signoff.rst
   * - levels-13
     - e8eb7c6
     - top
     - --only levels, after signoff-slice-7
     -
     -
     -
     -
     -
     -
     - pass
   * - views-13
     - e8eb7c6
     - both
     - make views, check-views and check-views-cases on route-13
     -
     -
     -
     -
     -
     -
     - 32 of 32 items of the views check pass; both spoiled views fail it; views.txt
   * - ci-5
     - 8865524
     - both
     - .ci/run on a clean clone, empty HOME, beside two IR runs and a partial sign-off run
     -
     -
     -
     -
     -
     -
     - 8 passed, 0 failed in 16.1 minutes
   * - ir-export-13, ir-mbist-13
     - e8eb7c6 (route-13)
     - top
     - --only power,ir on each workload, after signoff-slice-7
     - power 207.6 mW (export), 195.2 mW (MBIST)
     -
     -
     -
     -
     -
     - the check fails at the slices' load nodes (2.62%, tool row); the top's own cells 1.414% and 1.101%; ir.rst
   * - mutants-14
     - 39d8da8 (bench with round-robin turns on all four slices)
     - top
     - --only bench,mutants
     - 30 of 30, 17 of 20 in control (survivors 96, 99, 107)
     -
     -
     -
     -
     -
     - top_signoff.rst
   * - route-14
     - 1576875
     - top
     - GDS; each rbN_valid reset gate put beside its port before the placement repairs
     - +6.0 (flow); +22.1 (flat timing, own-14)
     - 0
     - +11.9 (flow and flat timing)
     - not read
     - 0 router violations
     - not read
     - top_signoff.rst, flat_timing.rst
   * - own-14
     - 1576875
     - both
     - make flat-timing, flat-timing-tight and check on route-14
     - flat timing passes: strip 144.1 of 150 ps, skew 28.9 ps; the 800 ps case fails as it must
     -
     -
     -
     -
     -
     - floorplan checks 28 of 28 at each level; flat_timing.rst
   * - check-setup-9
     - 939c346 (constraints); layout of route-9
     - top
     - the flow's check_setup and report_disabled_edges in every mode, before and after the shift change of rst_n
     -
     -
     -
     -
     -
     -
     - shift listed 7 endpoints without a check, then only the 30 unread inputs; constraint_audit.rst
   * - ir-export-13 (first start)
     - e8eb7c6 (route-13)
     - top
     - --only power,ir, stopped after its power check
     -
     -
     -
     -
     -
     -
     - stopped: the slice's whole run was rewriting its report, so each slice counted only its Liberty power; run again after signoff-slice-7
   * - bench-refactor
     - 1077185 (queue_held in the bench); build of route-14
     - top
     - --only bench after folding 37 copies of the held-launch lines into one function
     - 17 of 17; every run ends with the cycles, quads and errors of mutants-14
     -
     -
     -
     -
     -
     - first try failed (backpressure: two reads of the removed plan variable), mended before the commit
   * - build-15
     - 1c28cd7 (one input loop in flow/gplace.tcl)
     - both
     - make gds from global placement
     -
     -
     -
     -
     -
     -
     - both levels' databases after global placement unchanged, so no later stage ran; route-14 stands
   * - record-14
     - e43f6a9; build of route-14
     - top
     - --only size,placement,routing --record
     - 3 passed; synthesis cells 39,224, cell area 8,046 um2, wire length 793,190 um written to signoff.csv
     -
     -
     -
     - 0 router violations
     - 8,046 (cells), 150,921 (die)
     - the slack was not renewed, and release-1.0's record check then missed on it (release.rst)
   * - ci-release
     - 2fbc747 (clean clone, empty HOME)
     - both
     - bash .ci/run
     -
     -
     -
     -
     -
     -
     - 8 passed, 0 failed in 17.1 minutes
   * - release-1.0
     - 2fbc747 (clean clone, empty build/)
     - both
     - make signoff: GDS, whole runs, MBIST power and IR, own checks, views
     - slice +45.7; top +27.4 (sign-off); +22.1 (flat timing)
     - 0
     - slice +17.1; top +11.5 (sign-off)
     - 0 router violations
     - 0 beyond the stock rules at both levels
     - 8,046 (top's cells), 150,921 (die)
     - slice SIGNOFF PASS; top SIGNOFF FAIL on record, ir and audit open on tool rows; layouts bit for bit route-14's; release.rst
   * - record-rel
     - 2fbc747; build of route-14, whose databases equal release-1.0's
     - top
     - --only slack --record
     - slack 72 of 72 in 2,859 s; setup +27.4 ps and hold +11.5 ps written to signoff.csv, the release run's figures
     -
     -
     -
     -
     -
     - renews the setup and hold slack in signoff.csv after release-1.0's record miss
   * - eco-4
     - cab7346 with eco/lone_list_walk.patch; build of release-1.0's slice
     - slice
     - make eco: the functional ECO of release 1.1 to GDS and views; --only frozen,equiv,rtl,slack
     - +17.5 (flow); +29.1 (sign-off)
     - 0
     - +18.2 (flow); +16.4 (sign-off, shift)
     - 0 router violations
     - not run
     - 12,217 (flow's design area, against 12,105 released)
     - 2,320 cells added, 1,101 removed, 5 resized, 0 moved, 6,929 nets rerouted; 4 of 4 checks pass; eco.rst
   * - eco-5
     - 7f03813, with the patch in which a lone list reads its link ahead (162a81a later adds assertions only, and the stage was not run on it); build of release-1.0's slice
     - slice
     - make eco; --only frozen,equiv,rtl,slack
     - +10.7 (flow); +28.1 (sign-off)
     - 0
     - +18.2 (flow); +16.3 (sign-off, shift)
     - 0 router violations
     - not run
     - 12,235 (flow's design area, against 12,105 released)
     - 2,570 cells added, 1,092 removed, 42 resized, 0 moved, 7,134 nets rerouted; 4 of 4 checks pass; eco.rst
   * - top11-gds
     - 4b6d999; build of release-1.0's top and eco-5's slice
     - top
     - make eco-unit-gds: release 1.0's final DEF streamed with the 1.1 slice's GDS
     -
     -
     -
     -
     -
     -
     - 6.4 minutes, 1.8 GB; the final DEF keeps release 1.0's SHA-256; eco.rst
   * - top11-try
     - 4b6d999; the same build
     - top
     - --only slack,electrical -j 4 over the 1.1 slice's views
     - +27.4 (sign-off)
     - 0
     - +11.5 (sign-off)
     -
     -
     -
     - 72 of 72 slack and 19 of 19 electrical items pass in 50.7 minutes (6.3 GB); at the slice pins setup +205.0 and hold +37.0 at FF, against +204.0 and +36.6 over the 1.0 views; eco.rst
   * - top11-frozen
     - 9000b81; the same build
     - top
     - --only frozen
     -
     -
     -
     -
     -
     -
     - error: the start is the final layout itself, as release 1.1 keeps the top's DEF; in signoff/pending; eco.rst
   * - top11-bench
     - 5fea661; the same build
     - top
     - --only bench on release 1.1's design
     -
     -
     -
     -
     -
     -
     - 16 of 17 runs pass; the core-reset case misses as at the slice (rb_valid 1101 at cycle 516); in signoff/pending; eco.rst
   * - eco-own
     - d82e56b and 9000b81; the same build
     - both
     - four-state, MBIST netlist, scan shift, views, views check, each with its spoiled case, on the 1.1 slice
     -
     -
     -
     -
     -
     -
     - all pass and every spoiled case fails; flat timing stopped at 9.8 GB and not run; eco.rst
   * - slice-clock-14
     - 376072a; build of route-14 in the release's build folder
     - top
     - the clock paths to the slice pins read from placed.odb to final.odb, timing of cts.odb and final.odb, a leaf-size what-if, flat timing
     - +22.1 (flat timing)
     - 0
     - +11.9 (flat timing)
     -
     -
     -
     - every slice pin behind the tree builder's leaf buffer alone, no slice-clock chain; slices 3.7 to 9.7 ps ahead, skew 28.9 ps; slice_clock_buffer.rst
   * - model-1
     - d608dd7 (clean clone)
     - both
     - make model, Rumur 2025.02.02 on 4 threads
     -
     -
     -
     -
     -
     -
     - messages 10,702,116 states in 148 s, slice 66,748 in 2 s, no error; messages_kept and slice_walk stop on their named errors; 177 s in all
   * - signoff-376072a
     - 376072a (clean clone)
     - both
     - make signoff with an empty build folder, nothing stopped from outside, 283.7 minutes
     - +27.4 (top, sign-off)
     - 0
     - +11.5 (top, sign-off)
     -
     - 0 beyond the stock rules
     -
     - slice SIGNOFF PASS; top SIGNOFF FAIL on record alone (the audit's four figures not in signoff.csv), ir open, 29 passed; audits 28, 30 and 32 minutes; release.rst
   * - rebuild-rel
     - 376072a (clean clone)
     - both
     - make gds with an empty build folder, 27 minutes
     -
     -
     -
     -
     -
     -
     - final DEF and netlist of both levels equal release 1.0's; their SHA-256 in release.rst
   * - slice-rel
     - 80a68c4 (clean clone)
     - slice
     - whole sign-off run on rebuild-rel
     - +45.7 (sign-off)
     - 0
     - +17.1 (sign-off)
     -
     - 0 beyond the stock rules
     - 21,692
     - SIGNOFF PASS, 30 passed; the levels check of the top reads it
   * - record-audit
     - 80a68c4 (clean clone)
     - top
     - --only clocks,sdc,constrained,exceptions --record on rebuild-rel, nothing stopped, 174 minutes
     -
     -
     -
     -
     -
     -
     - clocks 33 of 33, sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3; audits 37.3, 43.9 and 38.9 minutes; figures in signoff.csv (1ad1977); constraint_audit.rst
   * - audit-probe-14
     - e7c8ac2
     - top
     - make audit-probe over record-audit's database and SS parasitics
     -
     -
     -
     -
     -
     -
     - 0.61 to 0.80 s an input port, 0.15 to 0.18 s without path pessimism removal; 2,646,058 paths held against route-9's 37,658,055; constraint_audit.rst
   * - model-2
     - ae73051 (clean clone)
     - both
     - make model, Rumur 2025.02.02 on 2 threads
     -
     -
     -
     -
     -
     -
     - messages 10,702,116 states in 167 s, slice with the list walk of release 1.1 336,218 in 62 s, no error; all six wrong variants stop on their named errors; 317 s and 0.65 GB in all
   * - bench10
     - 2cfd8d2
     - slice
     - the bench of the release 1.1 test patch on release 1.0's RTL (--only bench)
     -
     -
     -
     -
     -
     -
     - order and reset_core fail: a lone list of 16 quads moves 0.516 quads a cycle (15 idle cycles) on slices 0, 1 and 2, and 2 quads take 3 cycles
   * - bench11
     - 2cfd8d2
     - both
     - --only design,bench on the release 1.1 design (both ECO patches)
     -
     -
     -
     -
     -
     -
     - slice 14 of 15, unit 16 of 17 runs pass; the order run's two cases of a list after a 1-quad list move 17 quads in 18 cycles and 25 in 26 (listed); the lone list cases pass
   * - cov-1.1
     - 2cfd8d2 (the release 1.1 design)
     - both
     - --only coverage,mutants
     -
     -
     -
     -
     -
     -
     - not judged at either level while the order run fails (pending rows)
   * - mutants-15
     - 2cfd8d2 (the release 1.1 design), with a copy of the bench that leaves out the order run's two failing cases
     - both
     - --only coverage,mutants
     - slice 29 of 30, 18 of 20 in control (survivors 29, 94, 106); unit 30 of 30, 17 of 20 (survivors 96, 99, 108)
     -
     -
     -
     -
     -
     - lines and branches: slice 100% and 100%, unit 98.59% and 95.22% (release 1.0: 98.55% and 95.11%); the stand-in of the pending coverage and mutant rows
   * - ci-1.1
     - 2cfd8d2 (clean clone, empty HOME)
     - both
     - bash .ci/run, beside the whole run top-open
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 8 minutes; bench, coverage and mutants OPEN on their pending rows; all six wrong model variants fail as they must
   * - top-open
     - 1ad1977 (clean clone made at 6ca7840, brought to 1ad1977 before its record check)
     - top
     - whole sign-off run on rebuild-rel, nothing stopped, 226 minutes
     - +27.4 (sign-off)
     - 0
     - +11.5 (sign-off)
     -
     - 0 beyond the stock rules (316 of 1,580 windows)
     - 150,921
     - SIGNOFF OPEN, 30 passed, ir alone open (VDD 2.594% at u_slice1, VSS 2.622% at u_slice0; the top's own cells 1.240% and 1.402%); audits 36.7, 36.5 and 37.2 minutes; record 20 of 20; export_unit_open.txt
   * - walk-place
     - 376072a, and 376072a with the list walk of eco/lone_list_walk.patch (without its later assertions)
     - slice
     - synthesis and placement at 4 threads (not the project's 6), for the walk's timing before and after
     - +47.3 (release 1.0's RTL), +46.7 into the pick (the walk), placement estimate
     - 0
     -
     -
     -
     - 10,928.7 and 10,954.9 um2 of cells (the walk before and after the hold of a lone choice)
     - the compare, pick and advance loop keeps its margin; the descriptor read data to its own address +245.6 ps (estimate); plan.rst, Timing of a known walk; not repeatable exactly at the project's thread count
   * - ci-1.1b
     - cbfdf2f (clean clone, empty HOME)
     - both
     - bash .ci/run after the CI script learned to install patch and a C compiler
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in about 7 minutes; bench, coverage and mutants OPEN on their pending rows
   * - bench12
     - 35b8e86 (the patch in a working copy before its commit)
     - both
     - --only design,bench on the release 1.1 design with the kept link
     -
     -
     -
     -
     -
     -
     - slice 15 of 15 and unit 17 of 17 runs pass, the order run's cases of a list after a 1-quad list among them; each level's 16th or 18th item asks to remove the order run's pending row, which was removed; walk_bench.rst
   * - kept-probe
     - 35b8e86 with one condition taken out of the pick in the built copy (a list known from its kept link although a read replaces the link in that cycle)
     - slice
     - --only design,bench
     -
     -
     -
     -
     -
     -
     - bench fails as it must: 10 of 15 runs stop on the assertion that a known choice finds its head's link as the port's last read
   * - cov12
     - 35b8e86
     - both
     - --only design,bench,coverage,mutants
     -
     -
     -
     -
     -
     -
     - slice lines 100% (419), branches 100% (160), mutants 29 of 30 and 19 of 20 in control (survivors 30 and 106: reset values loaded before use); unit lines 98.62% (1,068 of 1,083), branches 95.30% (446 of 468), mutants 30 of 30 and 17 of 20 (survivors 96, 99, 108 as in release 1.0)
   * - model-3
     - 5c23650 (working copy)
     - both
     - make model, Rumur 2025.02.02 on 4 threads
     -
     -
     -
     -
     -
     -
     - messages 10,702,116 states in 150 s, slice with the kept link 336,734 in 54 s, no error; all seven wrong variants stop on their named errors (slice_moved new, slice_known now on the kept link's check); 315 s in all; a variant without the same-cycle read condition finds no error at the model's bounds and is not listed
   * - eco-6
     - 0669d3a (working copy of the same content)
     - slice
     - make eco at the project's thread count, from release 1.0's rebuilt slice
     - +15.2 (flow, extracted)
     - 0
     - +18.2 (flow, function), +15.6 (shift)
     -
     - 0 router violations
     -
     - 10 registers added (choice_alone, choice_known, link_kept, kept_slot[0:6]); 2,969 cells added, 949 removed, 1 resized (one threshold swap on the routes), 0 moved; worst path u_wave_state.parked[60] to u_park_pick.choice_slot[0]; abstract equal to release 1.0's; 10.2 minutes; eco.rst
   * - frozen-retry
     - 0669d3a (working copy), release 1.0's rebuilt top
     - top
     - --only frozen, tried again
     -
     -
     -
     -
     -
     -
     - error as in top11-frozen: frozen.start is the final layout itself; the tool row stands
   * - slice11-rec
     - 0669d3a (working copy), eco-6's build
     - slice
     - whole sign-off run with --record on eco-6, whose final DEF (313aaeb5...) the release run's ECO later gave byte for byte
     - +31.1 (sign-off)
     - 0
     - +16.3 (sign-off)
     -
     - 0 beyond the stock rules (46 of 228 windows)
     - 21,692
     - SIGNOFF PASS, 30 passed, record written (17 figures: cells 5,641.7 um2, wire 418,405 um, power 42.78 mW, 33,231 synthesized cells, 44,528 timed endpoints); frozen allows 949 changes; 44.0 minutes
   * - flat-11
     - bd7a321 (working copy), eco-6's slice under release 1.0's top
     - both
     - make flat-timing over the 1.1 slice, 3 threads, 4.4 minutes
     - +15.2 (flat, function)
     - 0
     - +11.9 (flat, function)
     -
     -
     -
     - FLAT TIMING FAIL on one share: slice to rbN strip 154.0 ps against 150 (rb2_color[29]; release 1.0 144.1 ps), since the ECO's router rerouted the slice's net from output535 to rb_color[29] (19.5 fF to 22.7 fF); path slack +201.3 ps; skew 28.3 ps (SS), 22.6 ps (FF) over 35,533 registers; shift +247.2 and +11.9 ps
   * - walk10
     - working copy of the commit that adds make walk-case-10
     - slice
     - make walk-case-10: the test patch alone on release 1.0's RTL, --only design,bench
     -
     -
     -
     -
     -
     -
     - bench fails as it must (order and reset_core): lone lists of 16 quads at 0.516 quads a cycle on slices 0 to 2, 2 quads at 0.667, 3 quads at 0.600; 2.7 minutes
   * - walk10-bad
     - the same, with WALK10_PATCHES naming both patches
     - slice
     - make walk-case-10 on the 1.1 RTL, the spoiled case
     -
     -
     -
     -
     -
     -
     - the check fails as it must: the order run passes, so the bench did not fail
   * - bench13
     - 90ca3f4 (working copy)
     - slice
     - --only design,bench with the walk checks started at the first reset
     -
     -
     -
     -
     -
     -
     - 15 of 15 runs pass
   * - gatesim13
     - 90ca3f4 (working copy), release 1.0's top netlist (the release run's, byte for byte)
     - top
     - --only design,gatesim
     -
     -
     -
     -
     -
     -
     - 24 of 24 pass, where release-1.1's top run failed all 24 on the walk checks before the first reset
   * - kept-probe-2
     - 90ca3f4 with the same condition taken out of the pick as kept-probe
     - slice
     - --only design,bench
     -
     -
     -
     -
     -
     -
     - bench fails as it must: 10 of 15 runs stop on the kept link's assertion
   * - fn13
     - 90ca3f4 (working copy)
     - both
     - --only design,bench,coverage,mutants and gatesim (slice)
     -
     -
     -
     -
     -
     -
     - slice: bench 15 of 15, gatesim 24 of 24, lines 100% (431), branches 100% (166), mutants 29 of 30 and 19 of 20; unit: bench 17 of 17, lines 98.63% (1,080 of 1,095), branches 95.36% (452 of 474), mutants 30 of 30 and 17 of 20
   * - ci-1.1c
     - 90ca3f4 (clean clone, empty HOME)
     - both
     - bash .ci/run, beside the release run
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 17.8 minutes; both models and all seven wrong variants as they must
   * - own13
     - 90ca3f4 (working copy), the release layouts (eco-6's slice, release 1.0's top)
     - both
     - make -k own-checks, 7.9 minutes
     - +15.2 (flat, function)
     - 0
     - +11.9 (flat, function)
     -
     -
     -
     - four-state pass; MBIST on the routed netlists pass (clean and faulted); scan shift slice 8 of 8 (837 to 845), top 42 of 42 (837 to 867); flat timing FAIL on the strip share only (154.0 of 150 ps, as flat-11); each failing case fails as it must
   * - release-1.1
     - 0669d3a, brought to bd7a321 after the slice's lock and rebuilt checks (clean clone, empty build/)
     - both
     - make signoff, ended by a restart of the machine during the top's whole run
     - slice +31.1 (sign-off)
     - 0
     - slice +16.3 (sign-off)
     - 0 router violations
     - 0 beyond the stock rules (slice)
     - 5,641.7 (slice's cells)
     - slice SIGNOFF PASS (31 checks); top: gatesim 0 of 24 (the walk checks before the first reset, mended in 90ca3f4), ir and frozen open on their tool rows, 20 checks passed before the restart, no verdict; release11.rst
   * - release-1.1b
     - c5cf2c5 (clean clone, empty build/)
     - both
     - make signoff: release 1.0's GDS, the ECO, whole runs, MBIST power and IR, own checks, IR maps, views, proofs; 177.5 minutes
     - slice +31.1; top +27.4 (sign-off); +15.2 (flat timing)
     - 0
     - slice +16.3; top +11.5 (sign-off)
     - 0 router violations
     - 0 beyond the stock rules at both levels
     - 5,641.7 (slice's cells), 150,921 (die)
     - slice SIGNOFF PASS (31 checks); top SIGNOFF OPEN (30 passed, ir and frozen on tool rows); flat timing fails on the strip share (154.0 of 150 ps), all other own checks pass; final DEFs as release 1.0's rebuilt slice and top and eco-6's slice; release11.rst
   * - eco-hold
     - c5cf2c5 with a working change to flow/eco_function.tcl (not committed), build of release-1.1b
     - slice
     - make eco, with the 688 port nets whose pins the change leaves alone held under dont_touch from the incremental global route to the end of the route repair
     -
     -
     -
     -
     -
     -
     - the stage's database equals release-1.1b's byte for byte, so the hold kept no wire and rb_color[29] is rerouted as before; the change was dropped
   * - eco-probe
     - c5cf2c5 with a length probe of the port nets added to flow/eco_function.tcl (not committed), build of release-1.1b
     - slice
     - make eco
     -
     -
     -
     -
     -
     -
     - no port net's wire changes until the stage's first detailed route; that route changes the length of 96 of the 688 port nets whose pins the change leaves alone, rb_color[29] from 93.1 to 103.6 um; the route repair and the threshold swaps change none
   * - eco-cap
     - as eco-probe, with set_net_routing -max_length at each of 687 such port nets' released length plus 1 um before the incremental global route (not committed)
     - slice
     - make eco, to the first detailed route
     -
     -
     -
     - 0 router violations
     -
     -
     - 94 of 688 port nets still change length, rb_color[29] again to 103.6 um; the cap does not hold the released wires
   * - ci-1.1d
     - 9fd3332 (clean clone, empty HOME)
     - both
     - bash .ci/run
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 13 minutes; both models and all seven wrong variants as they must
   * - mut96-probe
     - c5cf2c5's 1.1 design (build/eco/src of release-1.1b), copied with unit_launch_tracker.sv changed by hand (not committed)
     - top
     - the simulator on the top's bench, two readings of control mutant 96
     -
     -
     -
     -
     -
     -
     - notice entries cleared every cycle: random seed 1 fails (watchdog); entries kept through reset: random seed 1, reset_core and order pass; top_signoff.rst
   * - ci-1.1e
     - de25d3a (clean clone, empty HOME)
     - both
     - bash .ci/run
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 14 minutes
   * - bench-12
     - 1fbb7f4 (tests) on the RTL of 0d55d8a
     - top
     - the simulator and the sign-off command's bench (Verilator), the three new tests
     -
     -
     -
     -
     -
     -
     - reset_status: 9 of 9 captures during a core reset read done (0x0000001, a clean pass for a failed part); reset_apb: 14 of 61 ID reads complete OKAY with 0x00000000; launch_rate5: 3.333 quads a cycle, 0.667 launches taken a cycle; all three fail, the other twelve runs pass
   * - top-12a
     - 3b9786e (mended RTL)
     - top
     - make export_unit-gds over the 1.1 slice, released flow
     - -6.8 (the flow's strip bound); grt -45.3, route -38.5
     - -6.8
     - +12.8
     - 0 router violations
     - not run
     - 96,685 (design, with the slices)
     - the last repair leaves rb3_color[91] against the flow's 130 ps strip bound; flat timing: setup +12.9, strip 169.7 ps on rb2_color[29] (over the 150 ps share), seven buffers on that chain, five of them within 10 um of the slice's pin
   * - top-12b
     - 3aba546
     - top
     - the top's ECO stage with the strip step: 1,827 buffers taken off 885 rbN_* outputs
     - +5.6 (the flow's bounds)
     - 0
     - +12.8
     - 0 router violations
     - not run
     - 96,685 (design, with the slices)
     - flat timing passes: setup +12.9 over 35,581 registers, skew 34.2 ps at SS, strip 124.3 ps (rb3_color[28]); the repairs had left scan_out[2] with no port buffer (record-12); top-12c (the next commit) buffers it again at the port, with every other result of the stage the same
   * - record-12
     - 3aba546 (the layout of top-12b)
     - top
     - signoff run --only design,bench,size,placement,routing,power,parasitics,corners,slack,electrical --record
     - +13.2 (sign-off)
     - 0
     - +12.3
     - 0
     - not run
     - 8,357.1 (top's cells), 150,921 (die)
     - electrical fails: scan_out[2] meets logic with no buffer; the other nine checks pass; figures renewed in signoff.csv but power, which this run read without the slices' own runs (36.85 mW), so release 1.1's 206.748 mW stays
   * - top-12c
     - e56aae0
     - top
     - the top's ECO stage with the strip step and the output port buffers restored (port_scan_out_2)
     - +5.6 (the flow's bounds)
     - 0
     - +12.8
     - 0 router violations
     - not run
     - 96,685 (design, with the slices)
     - final DEF 73180a14..., which release-1.2 rebuilt byte for byte; every output port that logic drives has a buffer
   * - ci-12a
     - 686c170 (clean clone, empty HOME)
     - both
     - bash .ci/run
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 19 minutes, beside record-12; the top's mutants leave 96, 99 and 108 in control (17 of 20)
   * - own-1.2
     - e56aae0 (working build; every final DEF equals release-1.2's), check at 5de1611
     - both
     - make check, own-checks, scan-shift, views, check-views, check-views-cases, beside release-1.2
     - +12.9 (flat timing)
     - 0
     - +12.8 (flat timing)
     -
     -
     -
     - all pass and each spoiled case fails, but the floorplan check of the top, which failed on its own rule (16 plain flops of pclk, which the plan leaves unscanned) until 5de1611 counted clk's alone; strip 124.3 ps; scan shift 8 of 8 and 42 of 42 chains (837 to 872); views check 32 of 32
   * - ci-12b
     - 5de1611 (clean clone, empty HOME)
     - both
     - bash .ci/run
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 17 minutes, beside release-1.2's top run
   * - release-1.2
     - e56aae0 (clean clone, empty build/)
     - both
     - make signoff: release 1.0's slice and the ECO rebuilt, the top over the 1.1 slice, whole runs, MBIST power and IR; 25 minutes to GDS, 34 for the slice's runs, 121 for the top's whole run
     - slice +31.1; top +13.2 (sign-off)
     - 0
     - slice +16.3; top +12.3 (sign-off)
     - 0 router violations
     - 0 beyond the stock rules at both levels
     - 5,641.7 (slice's cells), 8,357.2 (top's cells), 150,921 (die)
     - slice SIGNOFF PASS (31 checks); top SIGNOFF FAIL on record (excepted_endpoints 9209 against 9235), ir open on its tool row, 29 passed; final DEFs 96892d66 and 313aaeb5 (the slice's, as release 1.1's) and 73180a14 (the top's, as top-12c's); release12.rst
   * - sizes-1
     - f751831's slice model, sizes set by sed in a scratch folder
     - slice
     - the slice model at 4 quads a wave and 8, 7, 6 or 5 quad slots, one or two banks, queues 1 or 2 deep; the variant without the same-cycle read condition on one thread, the model as written on 4
     -
     -
     -
     -
     -
     -
     - the variant stops on the kept link's check from 7 quad slots up, and finds no error at 6; the model as written passes at 7 slots in 61 to 145 s, and at 8 slots with 2-deep queues its proof was stopped at 900 s; model4.rst
   * - model-4
     - 36a9f38 (working clone, build/model emptied)
     - both
     - make model, Rumur 2025.02.02 on 4 threads
     -
     -
     -
     -
     -
     -
     - messages 10,702,116 states in 119 s, slice 336,734 in 43 s, slice_deep (4 quads a wave, 7 slots, queues 1 deep) 878,438 in 101 s, no error; all eight wrong variants stop on their named errors (slice_deep_replaced new, 18 cycles); 335 s in all; model4.rst
   * - mproof-1
     - 8852c94
     - top
     - make proof-mutant-96, -99, -108, proof-notice-mbist and their four failing cases, one thread each
     -
     -
     -
     -
     -
     -
     - mutants 96, 99 and 108 proved equal to the RTL with MBIST off (64, 15 and 11 s), the notice queue quiet across MBIST runs (1 s); all four failing cases fail with traces (313, 7, 102 and 40 s); mutant_proofs.rst
   * - ci-13a
     - f751831 (clean clone, empty HOME)
     - both
     - bash .ci/run
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 17 minutes, beside record-12b; the top's early run counts 9209 excepted endpoints
   * - record-12b
     - 743ce01 (on release-1.2's own build: final DEFs 73180a14 and 313aaeb5)
     - top
     - signoff run --only clocks,sdc,constrained,exceptions --record -j 8, 97 minutes, nothing stopped
     -
     -
     -
     -
     -
     -
     - the four checks pass; excepted_endpoints 9235 to 9209 and timed_endpoints 61079 to 61319 written to signoff.csv, exceptions 49 and max_delays_ns 8 unchanged; record failed only on the pending row, which 59e55c2 removes; release12.rst
   * - mproof-2
     - 7b30502 (on release-1.2's build)
     - top
     - make -j 4 proof-mutant-96, -99, -108, proof-notice-mbist and their four failing cases
     -
     -
     -
     -
     -
     -
     - each proof proved and each failing case failed with its trace, 5.6 minutes in all
   * - ci-13b
     - 1d23159 (clean clone, empty HOME)
     - both
     - bash .ci/run
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 20 minutes, beside top-1.2b; make model with slice_deep: 115 s, and slice_deep_replaced fails on the kept link's check
   * - top-1.2b
     - 59e55c2 (clean clone, on release-1.2's own build: final DEFs 73180a14 and 313aaeb5)
     - top
     - signoff run signoff/export_unit.toml -j 8, the whole run, 141 minutes, nothing stopped
     - +13.2 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0 beyond the stock rules (316 of 1,580 windows)
     - 8,357.2 (top's cells), 150,921 (die)
     - SIGNOFF OPEN, 30 passed, record 20 of 20, ir open on its tool row (VDD 2.6043%, VSS 2.6277% at the slices' load nodes; the top's own cells 1.249% and 1.524% by flow/ir_map.py); every figure and every other report line as release-1.2's; top12b_unit.txt, release12.rst
   * - ci-13c
     - f0ed0ba (clean clone, empty HOME)
     - both
     - bash .ci/run
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 18 minutes; the top's early run counts 9209 excepted endpoints, as recorded
   * - mproof-3
     - 022c3ed (its working tree before the commit, on release-1.2's build)
     - top
     - make -k -j 6 over the four wait proofs, the three mutant proofs, the notice queue proof and their five failing cases
     -
     -
     -
     -
     -
     -
     - all twelve as expected in 7.6 minutes, with two tasks of one file at once; before the fix, make -j 4 had stopped proof-mutant-108 in sby's shared status database (FileNotFoundError), since prove99 and prove108 shared a prefix
   * - ci-13d
     - 7123230 (clean clone, empty HOME)
     - both
     - bash .ci/run
     -
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 20 minutes
