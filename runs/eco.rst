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

The kept link (eco-6)
---------------------

The patch was changed once more after eco-5: a list taken afresh knows its next slot from the kept link (the
order run's cases of a list after a 1-quad list of another tile, bench11 and bench12). The pick gains
``link_kept`` and ``kept_slot``. eco-6 ran the whole stage on it with ``make eco`` at the project's thread
count, from release 1.0's slice as make rebuilds it, and the release run's ECO later gave its final DEF byte
for byte (SHA-256 313aaeb5...).

- The registers: 6,710 in release 1.1, with ten added (``choice_alone``, ``choice_known``, ``link_kept`` and
  ``kept_slot[0]`` to ``[6]``) and none removed. Each joined the chain of the nearest released flop and took
  its clock leaf, 0.2 to 2.4 um away; the chains hold 837 to 845 flops.
- Against release 1.0's routed slice: 2,969 cells added, 949 removed, 1 resized and 0 moved, 5,805 nets with
  new pins; 3,443 of 40,236 cells are SLVT (8.6%).

Timing of the compare, pick and advance loop, the flow's own figures at SS in function mode:

.. list-table::
   :header-rows: 1

   * - step of eco-6
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - worst path
   * - release 1.0, routed
     - +41.1
     - 0
     - +18.2
     -
   * - new cells placed (global routes)
     - -995.8
     - -607,097
     - +18.8
     - the new logic before repair
   * - repaired (global routes)
     - +10.5
     - 0
     - +18.0
     - ``u_wave_state.parked[191]`` to ``u_park_pick.choice_head[7]``
   * - routed (extracted)
     - +8.3
     - 0
     - +15.6 (shift)
     - ``choice_known`` the one endpoint inside the repair's margin
   * - one threshold swap on the routes, final
     - +15.2
     - 0
     - +18.2
     - ``u_wave_state.parked[60]`` to ``u_park_pick.choice_slot[0]``

The loop keeps its place as the slice's worst path, as the plan names it, and closes with one swap where eco-5
needed 42. ``choice_known``, which now also reads the kept link, is at +16.5 ps in the final database.

The whole sign-off run with ``--record`` on eco-6's build (slice11-rec, 44.0 minutes) passed::

    SIGNOFF PASS export_slice: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       6 of 6 items passed, 274 s
            note: placement: frozen.except allows 949 changes
    PASS  rtl          7 of 7 items passed, 1568 s
            note: not a full proof: 18 of 21555 compare points rest on 20000 random cycles (park_previous,
            u_stream_queue.last[0], u_stream_queue.last[1] and 15 more)
    figures: ... setup_slack_ns=0.031074 hold_slack_ns=0.016332 timed_endpoints=44528

The frozen check's own figures in that run: cells added 2,969, removed 949, resized 1, moved 0, nets
rerouted 7,885.

Its layout picture replaces eco-5's in ``runs/export_slice_eco_layout.png``, drawn the same way.

The top over the 1.1 slice
--------------------------

The top keeps release 1.0's layout. Make builds it with the released flow from the released slice's views,
and its final DEF keeps release 1.0's SHA-256 (df253fdb...). ``make eco-unit-gds`` streams that DEF with
the 1.1 slice's GDS into ``build/export_unit_eco/final.gds`` (top11-gds, 6.4 minutes, 1.8 GB). The top's
sign-off configuration reads the 1.1 slice's abstract, its three timing views and its GDS, and the design
from the patched copy (``build/eco/export_unit.json``).

``signoff run signoff/export_unit.toml --only slack,electrical -j 4`` on that build (top11-try, 50.7 minutes,
6.3 GB at most)::

    PASS  electrical   19 of 19 items passed, 3038 s
    PASS  slack        72 of 72 items passed, 3040 s
            note: timed by the project's Liberty views as given, not flat: export_slice
    figures: period_ns=1 setup_slack_ns=0.027352 hold_slack_ns=0.0115

The worst setup and hold paths lie inside the top and have not moved. At the slice pins we compared the
run's endpoint tables with those of a whole run on the same layout over the 1.0 views, made in release 1.0's
build folder at the same time. A path counts as at the slice pins when it ends at a slice pin or its worst
path to an endpoint starts at one.

.. list-table::
   :header-rows: 1

   * - figure (function mode)
     - 1.0 views
     - 1.1 views
   * - setup, whole top (SS)
     - +27.4 ps
     - +27.4 ps
   * - hold, whole top (FF)
     - +11.5 ps
     - +11.5 ps
   * - setup at the slice pins (SS), ``rb1_ready`` to ``u_slice1/rb_ready``
     - +204.0 ps
     - +205.0 ps
   * - hold at the slice pins (SS), ``u_slice2/retire_slot[2]`` to ``u_tracker.done_slot[16]``
     - +86.8 ps
     - +87.4 ps
   * - hold at the slice pins (FF), the same path
     - +36.6 ps
     - +37.0 ps

Of 37,945 endpoints, 2,921 moved at SS, by -16.6 ps to +7.8 ps. The most is on the paths from each slice's
``in_ready`` into ``u_events`` (``event_quad_in[1]`` from +488.9 ps to +472.3 ps). No slice pin misses, so the
top needs no ECO stage of its own.

The top's ``[frozen]`` table keeps netlist, placement, pins, outline and base layers against release 1.0's
final DEF. ``--only frozen`` (top11-frozen) ends in error, ``frozen.start is the final layout itself``, also
with the final DEF copied into another folder: the check judges a change, and the top has none. The row
stands in ``signoff/pending`` with the DEF's SHA-256 from the run's own input table.

Since the top's design now comes from the patched copy, its bench runs on release 1.1 too. ``--only bench``
(top11-bench, 204 s) passes 16 of 17 runs and gives the slice's core-reset miss (``rb_valid 1101`` at cycle
516), which stands in ``signoff/pending`` for the top as well.

Own checks and views on release 1.1
-----------------------------------

The own checks read the slice from ``SLICE_RELEASE`` (``build/export_slice_eco``) and the sources from the
patched copy. The top keeps its released netlist and chains. Runs on this build (eco-own):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - spoiled case
   * - four-state (``make four-state four-state-bad``)
     - pass: reset_core and reset_side, no control output unknown
     - fails: pslverr unknown in both runs
   * - MBIST netlist
     - pass: mbist in 10 s, mbist_fault in 13 s, on the 1.1 slice's final netlist
     - the fault run finds its injected fault (``MBIST_STATUS 0x0008009``) and passes only then
   * - scan shift
     - pass: slice 8 of 8 chains (837 to 839 flops), top 42 of 42 (837 to 867)
     - fails: chain 0 cut at ``quad_color[42]``
   * - flat timing
     - not run: stopped by its memory watch at 9.8 GB while reading the constraints
     - not run
   * - views check
     - pass: 32 of 32 items
     - fails: ``views_arc_dropped`` (arc_exp0_valid), ``views_pin_west`` (pin_sides)

The hand-off views take the slice's GDS, abstract, timing views, netlist, parasitics and clock arrivals from
the ECO. The top keeps its released netlist and parasitics, and gets the re-merged GDS. Its abstract, timing
views and clock arrivals are written from its released database over the 1.1 slice's view of each corner
(``build/export_unit_eco``), since the top's timing model carries arcs through the slices. Written the same
way over the 1.0 slice views, the abstract and the clock arrivals came out byte for byte the same, and the
three timing views differed. Rewriting the released slice's and the ECO's views with the changed
``flow/views.tcl`` gave the same bytes as before.

Not run
-------

- ``make signoff`` from a clean clone. The frozen list names released cells, so it holds for release 1.0's
  database as rebuilt at the released thread counts. ``make -n signoff`` resolves from an empty build folder,
  and on this build every stage's content stamp stands, so it would go straight to the sign-off runs.
- The whole sign-off of the 1.1 slice and of the top over it, and their MBIST power and IR runs, so the IR
  maps of release 1.1 could not be drawn. Of the top only slack, electrical, frozen and bench ran. Of the slice's
  function checks only the bench ran (eco-bench, on the patches of eco-4 and eco-5): 14 of 15 runs pass,
  and the core-reset case stands in ``signoff/pending``. Coverage and mutants on the 1.1 design did not run.
- Flat timing over the 1.1 slice, which needs more than the 10 GB that these runs were held to.
- The floorplan check and the wait proofs, whose inputs release 1.1 leaves as they were.
- A bad input for the stage's 10% chain check. A patch that does not apply stops ``make eco-source``, and a
  chain whose traced length differs from the stitch's report stops the chain reading.

Layout picture
--------------

``runs/export_slice_eco_layout.png`` is the routed slice of eco-6, whose final DEF the release run's ECO
gave byte for byte, drawn by ``flow/picture.tcl`` from that DEF (800 pixels wide). The outline, the four banks and the descriptor memory stand where release 1.0 has them.
