Release 1.2
===========

Release 1.2 mends three defects in the top's own logic and lays the top out again over release 1.1's slice,
which does not change.

Causes and mends
----------------

**Core reset across the crossings.** A core reset cleared the data that the other clock domain reads, on the
same ``clk`` edge as the acknowledge that qualifies them, while the other side still saw that acknowledge
high for up to two of its own edges. The TAP then took the cleared MBIST result as a finished run (done 1,
no fail bit: a clean pass for a part whose memory failed), and the APB bridge took the cleared response as
an OKAY read of 0. The bridge's command had the same form under the APB reset. The MBIST controller's
aborted bit and the register file's error bit now reset to 1, and the fail bits, the read data and the
command have no reset, so a reading in that window is refused or takes the whole answer from before the
reset.

**Launch rate at 5-quad waves.** ``launch_ready`` is set only when both wave table copies' write buffers can
take the launch held, the one accepted and the next one. The first export of a wave looks its tag up in
the very cycle in which its record would be written, and a lookup always won, so a record stayed in the
buffer and the ready fell in 2 of every 6 cycles. A lookup of the head entry's own tag now writes that
record in place of the read, and a register answers the lookup from it. With launches taken every cycle,
the backpressure run found that the tile entry check did not count a notice held in a slice's input
register; the launch tracker now counts it.

**Strip.** The repairs of the first layout of the mended RTL (top-12a) left chains of up to seven buffers
between a slice's ``rb_*`` pin and its ``rbN_*`` port, most of them within 10 um of the pin, and flat
timing read the strip at 169.7 ps against its 150 ps share. The top's ECO stage now keeps each chain's first
and last buffer only (top-12b: 1,827 buffers off 885 outputs, strip 124.3 ps). It also puts back the port
buffer that the repairs had taken off ``scan_out[2]`` (record-12, top-12c).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-1.1b)
     - release 1.2 (release-1.2)
   * - MBIST status captured 3 to 75 ns after ``rst_n`` falls, failing part
     - 9 of 9 read done, no fail bit (bench-12)
     - 0 of 9 read done, 9 of 9 aborted after release
   * - ID reads overtaken by a core reset
     - 14 of 61 OKAY with 0x00000000 (bench-12)
     - 30 ``pslverr``, 31 true ID
   * - 5-quad waves
     - 3.333 quads a cycle (bench-12)
     - 4.000 quads a cycle
   * - flat timing, strip
     - 154.0 ps, over the share
     - 124.3 ps (own-1.2)
   * - top's sign-off setup and hold
     - +27.4 ps, +11.5 ps
     - +13.2 ps, +12.3 ps
   * - top's power, export and MBIST (estimate)
     - 207.2 mW, 195.37 mW
     - 207.97 mW, 195.49 mW
   * - top's own cells, worst static drop on the export workload (VDD, VSS)
     - 1.240%, 1.402%
     - 1.249%, 1.524%
   * - top's cells, synthesized and placed
     - 39,224; 8,046 um2
     - 40,074; 8,357 um2

Release run
-----------

Release run release-1.2 was ``make signoff`` in a clean clone of e56aae0 with an empty ``build/`` (a link to
an empty folder of a larger disk), on 15 cores, with nothing stopped. It started at 22:44 and the top's whole run ended at 01:46.
Both levels reached GDS in 25 minutes, the slice's whole sign-off run took 24.8 minutes and its MBIST
power and IR run 9.1, and the top's whole run took 121 minutes, of which its three constraint audits, one after another, took about 59. The project's own checks,
the views and their check ran beside it on the working build of the same commit (own-1.2), whose final DEFs
equal the release run's.

.. list-table::
   :header-rows: 1

   * - database
     - final DEF SHA-256
     - equals
   * - release 1.0's slice, rebuilt (the ECO's start)
     - 96892d66aec7a0948f5602702c596f2ef95573b53d2c48704e20585ccb18e450
     - release 1.0's and release 1.1's
   * - the slice after the ECO
     - 313aaeb573859810988b6728854e60140b6ca03dcdfd3d08c2b341502d77e724
     - release 1.1's
   * - the top over it
     - 73180a149ee8b57c2b764107dd19bd9ebf4d1137ac448a1a95247160402e2ac5
     - own-1.2's (top-12c)

Verdicts and figures, from the report excerpts in ``runs/release12_slice.txt`` and
``runs/release12_unit.txt``:

- Slice: SIGNOFF PASS, 31 checks passed; every figure is release 1.1's (setup +31.1 ps, hold +16.3 ps,
  power 42.78 mW and 40.03 mW on MBIST, IR 0.392%, lines and branches 100%, mutants 29 of 30 and 19 of 20;
  ``frozen`` 2,969 cells added, 949 removed, 1 resized, 0 moved, 7,885 nets rerouted).
- Top: SIGNOFF FAIL, 29 checks passed. ``record`` fails on one figure::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 9209, recorded as 9235 (within 0.02)

  The APB bridge's command registers lost their asynchronous reset in 3b9786e, so the audit counts fewer
  endpoints under the reset's exceptions. record-12 renewed the top's other figures on this layout but left
  the audit out, and the row stands in ``signoff/pending`` until a recorded run of the audit renews it.
  ``ir`` is open on its 'tool:' row: 2.6043% (VDD, u_slice1) and 2.6277% (VSS, u_slice0) at the slices'
  load nodes. Setup +13.2 ps, hold +12.3 ps, power 207.97 mW, lines 98.6%, branches 95.5%, mutants 30 of
  30 and 17 of 20 (survivors 96, 99 and 108), gatesim 24 of 24, crossings 17 of 17, DRC 0 markers beyond
  the stock rules on 316 of 1,580 windows, LVS clean.

What failed or went unchecked:

- The top's ``record`` (above) and ``ir`` (its 'tool:' row).
- The release run's last step ended at 02:13. Four-state, MBIST on the netlists, flat timing, scan shift
  (8 of 8 and 42 of 42 chains), the views check and the four wait proofs pass, and each spoiled case fails.
  The floorplan check of the top failed on its own rule (``FAIL scan_flops: 16 plain flops left``), which
  counted the bridge's plain pclk flops as unscanned core flops, so make signoff ended in error; 5de1611
  counts the flops of ``clk`` alone, and the check passes on the same layout (own-1.2,
  ``runs/own12_checks.txt``).
- The top's MBIST power and IR run: 195.49 mW; the check again fails only at the slices' load nodes (2.5916% VDD, 2.6224% VSS), and the top's own cells read 0.998% and 1.261%.
- A core reset whose edge meets the very edge of a status capture or a response could leave the aborted or
  error bit undecided between the flops that read it; this is not tested.

Recorded figures and the top's run again
----------------------------------------

The release procedure asks for a recorded run of every check whose figures moved since the last record.
Record-12 renewed the top's figures on this layout but left out the constraint audit, whose counts moved
with 3b9786e: the APB bridge's command registers lost their asynchronous reset, so fewer endpoints sit
under the reset's exceptions. Release-1.2 then failed ``record`` on that one figure.

Record-12b ran the audit's four checks with ``--record`` on release-1.2's own build (at 743ce01, -j 8, 97
minutes). All four passed::

    PASS  clocks       33 of 33 items passed, 5789 s
    PASS  constrained  26 of 26 items passed, 5789 s
    PASS  exceptions   3 of 3 items passed, 5790 s
    PASS  sdc          31 of 31 items passed, 5793 s
    figures: timed_endpoints=61319 exceptions=49 excepted_endpoints=9209 max_delays_ns=8

.. list-table::
   :header-rows: 1

   * - recorded figure
     - before
     - after
   * - ``excepted_endpoints``
     - 9235
     - 9209
   * - ``timed_endpoints``
     - 61079
     - 61319
   * - ``exceptions``, ``max_delays_ns``
     - 49, 8
     - 49, 8

Its own ``record`` check failed only because the pending row still stood with nothing failing under it,
so 59e55c2 commits the figures and takes the row out. Top-1.2b then ran the top's whole sign-off in a clean
clone of 59e55c2 on the same build (-j 8, 141 minutes, nothing stopped)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN export_unit (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults

Every other line of its report is release-1.2's, figures and mutant survivors included
(``runs/top12b_unit.txt``). ``ir`` shows its 'tool:' row's cause again with the same drops (2.6043% VDD at
u_slice1, 2.6277% VSS at u_slice0), and ``flow/ir_map.py --exclude`` reads the top's own cells at 1.249%
and 1.524% from the same voltages. No clean ``make signoff`` of 59e55c2 has been run, and the top's MBIST
power and IR run was not repeated.
