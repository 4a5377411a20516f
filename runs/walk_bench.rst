Bench of the release 1.1 list walk
==================================

The test patch of release 1.1 (``eco/lone_list_walk_bench.patch``) adds the order run's lone list cases
and the cases of the walk's review. We ran the bench with the sign-off command (``--only design,bench``) on
release 1.0's RTL (bench10) and on the release 1.1 design (bench11), both at 2cfd8d2.

On release 1.0's RTL the lone list cases fail as they must. A lone list of 16 quads moves at half rate::

    RATE 1 parked list of slice 1 (slot:quads 1:16, waves '{'hb2}): 16 quads from edge 32068 to 32098,
      15 idle cycles with a list due, 0.516 quads a cycle
    ERROR cycle 32098: lone list rate: rb1 moved 16 parked quads (slot:quads 1:16) in 31 cycles with 15 idle
      cycles while a list was eligible (1.000 quads a cycle)

On the release 1.1 design every lone list, two- and three-quad list, unequal lists and the reset case pass,
and the order run fails on two cases only::

    ERROR cycle 32433: list opened by a retire: rb3 moved 25 parked quads (slot:quads 2:16 3:1 8:8) in 26
      cycles with 1 idle cycles while a list was eligible (1.000 quads a cycle)
    ERROR cycle 32533: list after a 1-quad list: rb1 moved 17 parked quads (slot:quads 2:16 3:1) in 18
      cycles with 1 idle cycles while a list was eligible (1.000 quads a cycle)

.. list-table::
   :header-rows: 1

   * - run
     - design
     - slice bench
     - unit bench
     - lone list of 16
   * - bench10
     - release 1.0's RTL, test patch
     - 13 of 15 (order, reset_core fail)
     - not run
     - 0.516 quads a cycle
   * - bench11
     - release 1.1 before the kept link
     - 14 of 15 (order fails)
     - 16 of 17 (order fails)
     - 1.000 quads a cycle
   * - bench12
     - release 1.1 with the kept link
     - 15 of 16 (the order run passes; the 16th item asks to remove its pending row)
     - 17 of 18 (the same)
     - 1.000 quads a cycle

Cause. The 16-quad list walks with its next slot read ahead, the 1-quad list of another tile walks next and
its wave retires, and the 16-quad list is then chosen alone with ``choice_known`` low, although the link
still holds its next slot, because a choice is marked known only through a read of its own head's link in
the cycle before. The hold of a lone choice then takes one cycle at the turn. The interface allows no idle
cycle when the drain turns from one list to the next, so the order run stays a listed miss in
``signoff/pending``, with coverage and mutants (stand-in mutants-15). The fix needs an RTL change: the
choice must also be marked known when the link on the port belongs to its head and that slot has not been
walked since.

That change is in the release 1.1 patch now: the pick records the list whose head's next slot the link
holds (``link_kept``, ``kept_slot``), ends the record at the next read or at a walk of that list that reads
nothing, and marks a list taken afresh known when its record stands and no read replaces the link in that
cycle (*Export ordering unit: specification*, section Slice, kept link). With it the bench was run again
with the sign-off command (``--only design,bench``, bench12): the slice bench passes 15 of 16 items and the unit
bench 17 of 18; the one item left in each is the pending row of the order run, which the command asks to
remove because nothing fails under it any more. The row was removed, and with it those of coverage and
mutants; the slice's bench then passed 15 of 15 (cov12, ``--only design,bench,coverage,mutants``).

``make walk-case-10`` now repeats bench10 from committed files: it applies the test patch alone to a copy of
``rtl/`` and ``tb/``, runs the sign-off command's bench on it (``-D source=eco10 --only design,bench``) and
passes only if the order run fails on the lone list's rate. In walk10 it printed, from the order run's
log, lone lists of 16 quads at 0.516 quads a cycle on slices 0, 1 and 2 (16 quads in 31 cycles), of 2 quads
at 0.667 and of 3 quads at 0.600. With the RTL patch applied too (walk10-bad) the bench passes its order run
and the check fails, as it must.
