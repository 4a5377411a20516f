Release 1.1 as a functional ECO
===============================

Release 1.1 changes the slice's list walk so that a lone eligible parked list drains one quad a cycle. The
change is the patch in ``eco/`` and is built as an ECO on release 1.0's routed slice, which make rebuilds
from ``rtl/`` and ``tb/`` as released. ``make eco`` applies the patches to a copy of both in
``build/eco/src``, synthesizes the slice from the copy with the released script and settings, runs
``flow/eco_function.tcl`` on the released final database, closes it with the released finish stage, and
streams the GDS and writes the views as for the released slice. The runs below used 4 threads
(``PNR_THREADS=4 SYNTH_THREADS=4``). The synthesis of the unpatched copy at 4 threads gave release 1.0's
netlist byte for byte.

The stage
---------

- The registers of both netlists are matched by name. On the present patch (eco-5) release 1.1 has 6,702,
  with two added (``u_park_pick.choice_alone`` and ``u_park_pick.choice_known``) and none removed.
- The layout tool's update (``take_netlist`` in ``tools/eco_steps.tcl``) gives registers, macros and ports
  the signals of the 1.1 netlist and keeps the cells that still serve. It reads the 1.1 netlist with every
  flop as its scan twin in the released chains, the registers under their names in the database, and every
  gate and net number of synthesis prefixed.
- The chain order comes from the netlist written right after stitching, because later repairs feed some SI
  pins from other nets of the same value (``u_bank1.u_collar.test_pol`` reads an inverter of a repaired net).
- Each new flop joins the chain of the nearest released flop right after it and takes that flop's clock
  leaf (eco-5: ``choice_alone`` after ``u_park_pick.choice_grant[22]`` in chain 3, 1.6 um away, and
  ``choice_known`` after ``choice_grant[21]`` in chain 2, 1.0 um away). The chains hold 837 to 839 flops.
- Released cells are locked around detailed placement and held during repair, and so are the nets that the
  change left alone. Global routing runs incrementally around the edits, and the detailed router wires the
  nets that lost their wires.
- Where setup still misses, released cells may take a faster threshold flavour of the same footprint, in
  place and on the same wires.

What failed on the way
----------------------

A throwaway patch (two registers added and two removed, never committed) served first. Comparing each
register's fan-in in the two netlists by structure marked 6,031 of 6,700 registers as changed, since synthesis
builds unchanged logic differently in the new netlist (``mbist_fail[1]`` comes from an AND2 in one and from a
NOR2 of inverted inputs in the other). The equivalence tool, register by register, gave no answer on the
unmatched registers and named 2,902 points behind the new ones. Copying the fan-in of all those registers
would have rebuilt most of the slice. The stage therefore leaves the matching to the layout tool's update,
which pairs logic by function. Fed the unchanged netlist in the same form, the update changes nothing.

Fed the plain 1.1 netlist, the update swapped all 6,698 scan flops back to plain flops and tied the scan
outputs low. Hence the netlist with the chains.

In eco-1 the update paired 1.1 gates with released gates of the same number, which synthesis gives afresh,
and so resized 232 released gates and moved 293. It also built 73 registers anew (``choice_grant``,
``choice_mask``, ``choice_head`` and ``link_from_buffer``), since their flop's suffix had changed. With the
numbers prefixed and the registers named as in the database (eco-2), no released cell was resized or moved.

Timing
------

Runs eco-1 to eco-4 carried the first state of the change, without ``u_park_pick.choice_alone``. Run eco-5
carries the present patch, in which a lone list also reads its head's link before its first walk. Slack is
the flow's own, on extracted wires where the row says so, at SS for setup and FF for hold, in
function mode.

.. list-table::
   :header-rows: 1

   * - run and step
     - setup (ps)
     - TNS (ps)
     - hold (ps)
   * - release 1.0, routed
     - +41.1
     - 0
     - +18.2
   * - eco-2, new cells placed (global routes)
     - -693.9
     - -291,504
     - +18.8
   * - eco-2, repaired (global routes)
     - -35.3
     - -505
     - +18.5
   * - eco-2, routed (extracted)
     - -17.6
     - -157
     - +18.0
   * - eco-3, threshold swaps aimed at 20 ps
     - +20.3
     - 0
     - +18.2
   * - eco-4, threshold swaps aimed at 10 ps, final
     - +17.5
     - 0
     - +18.2
   * - eco-5, new cells placed (global routes)
     - -484.4
     - -177,412
     - +18.8
   * - eco-5, repaired (global routes)
     - -36.9
     - -276
     - +18.3
   * - eco-5, routed (extracted)
     - -35.9
     - -81
     - +17.8
   * - eco-5, threshold swaps aimed at 10 ps, final
     - +10.7
     - 0
     - +18.2

After routing, eco-2 missed on 19 endpoints, all ``u_wave_state.head`` and ``head_mask`` bits. The worst path
runs from ``u_stream_queue.slot[26]`` through the park choice to ``u_wave_state.head[334]`` (-17.6 ps). It is
released logic but for four new cells between ``_48076_`` and ``rebuffer2632``, an inverter, a NAND2, a
buffer and an inverter, which gate the select of the head update, 58.8 ps in all. The repair on the
routes, with released cells held, undid its one round (setup -24.7 ps). Swapping the threshold of five
released cells on that path in place (``_35206_``, ``_48071_``, ``_48075_``, ``_48076_``, ``rebuffer2553``)
closed it. After the swaps the worst path is the same head update at +17.5 ps, and the choice registers of
the park pick follow at +20.3 ps. SLVT cells are 3,172 of 39,435 (8.0%).

After routing, eco-5 missed on 8 endpoints, all in the compare, pick and advance loop, which the plan
names as the slice's first timing risk: ``u_park_pick.choice_last`` (-35.9 ps), ``choice_known`` (-12.1 ps), ``choice_mask[6]`` and
``choice_head[7]`` (-10.3 and -10.1 ps), and four bits of ``u_wave_state.parked`` (-7.9 ps to -0.9 ps).
The worst path runs from ``u_wave_state.parked[191]`` through the park choice to ``choice_last``. Of its 24
cells only the last gate (``remap11383``) is new. The repair on the routes undid its one round for too
little gain. Threshold swaps of 42 released cells in place closed the loop at +10.7 ps, on the path from
``u_wave_state.parked[62]`` to ``choice_mask[6]``, with ``u_wave_state.parked[164]`` at +11.0 ps and
``choice_head[7]`` at +14.4 ps. SLVT cells are 3,113 of 39,694 (7.8%).

Sign-off
--------

``signoff run signoff/export_slice.toml --only frozen,equiv,rtl,slack`` on eco-5 (18.6 minutes)::

    PASS  frozen       6 of 6 items passed, 181 s
            note: placement: frozen.except allows 1092 changes
    PASS  equiv        6 of 6 items passed, 605 s
    PASS  slack        54 of 54 items passed, 847 s
    PASS  rtl          7 of 7 items passed, 1108 s
            note: not a full proof: 18 of 21531 compare points rest on 20000 random cycles (park_previous,
            u_stream_queue.last[0], u_stream_queue.last[1] and 15 more)
    figures: period_ns=1 setup_slack_ns=0.028145 hold_slack_ns=0.016319

.. list-table::
   :header-rows: 1

   * - figure
     - eco-4
     - eco-5
   * - cells added
     - 2,320
     - 2,570
   * - cells removed
     - 1,101
     - 1,092
   * - cells resized
     - 5
     - 42
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 6,929
     - 7,134
   * - setup (SS, function and MBIST)
     - +29.1 ps
     - +28.1 ps
   * - hold (FF)
     - +16.4 ps (shift)
     - +16.3 ps (shift), +17.1 ps (function)

In release 1.0's run 16 points rested on random cycles. In eco-5 the 18 are ``park_previous``,
``u_stream_queue.last[0]`` to ``last[7]``, ``u_stream_queue.mask[0]`` and ``mask[100]`` to ``mask[106]``, and
``u_tile_order.note_room``. On eco-3 the same four checks passed with setup +34.0 ps and hold +16.4 ps. The
abstract of eco-5 equals release 1.0's byte for byte, and the mean clock arrival at SS moved from 145.25 ps
to 146.6 ps. ``flow/eco_frozen.py`` writes the stage's removed and moved cells into the except list.

Run times of eco-5: synthesis of the copy 15 s, the ECO stage 8.1 minutes (3.6 GB), finishing 51 s, the GDS
109 s, the three views 41 s (``make eco``, 11.9 minutes in all).

Not run
-------

- ``make signoff`` from a clean clone. The frozen list names released cells, so it holds for release 1.0's
  database as rebuilt at the released thread counts.
- The rest of the sign-off on the ECO, the project's own checks on its netlist (the scan shift among them,
  for which the stage writes ``scan_chains.txt``), and the top over the 1.1 views, which its configuration
  does not yet read. Of the function checks only the bench ran (eco-bench, on the patches of eco-4 and
  eco-5): 14 of 15 runs pass, and the core-reset case stands in ``signoff/pending``. Coverage and mutants
  on the 1.1 design did not run.
- A bad input for the stage's 10% chain check. A patch that does not apply stops ``make eco-source``, and a
  chain whose traced length differs from the stitch's report stops the chain reading.
