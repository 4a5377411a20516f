Flat timing across the levels
=============================

``make flat-timing`` links the top's final netlist with the four slices' and reads each level's SPEF
(``read_spef -path`` for each slice), then times every mode at SS and FF with the top's constraints. It also
cuts each setup path across a slice pin into the shares of the plan (Slice boundary) and, from this session
on, lists clk's arrival at the registers of both levels.

Parasitics fault
----------------

The first run on the layout of 8a2a5d4 read hold -58.7 ps in shift and -48.7 ps in MBIST at SS, on paths
from the export inputs into the ingress registers::

    shift_slow            327.0          0.0        -58.7      -3955.3
    mbist_slow             64.9          0.0        -48.7      -1454.8

The capture clock arrived at 263 ps in shift at SS against 417 ps in function. The script read the SPEF
files before it defined the shift and MBIST scenes, so those scenes timed every wire as zero. It now defines
every scene first, reads the parasitics into all of them, and reads the constraints last (1827afd). The
same layout then reads hold +8.8 ps at SS and +10.6 ps at FF in every mode. The -3.5 ps of hold in MBIST and
shift that the previous run of the script reported (layout of f904ec1) came from the same fault, and so did
the 14 ps gap between the slice alone and in the top that the slice's hold margin had been raised for.

Boundary shares
---------------

With the 300 ps inside share held by the slice's own constraints (c3508ef), the inside parts fell from 312
and 318 ps to 229 and 202 ps. The top's parts still overran, since the top's repairs see only the slice's
timing view. The top's repairs then got each share as a path delay bound after the tree (9380da4), and then
20 ps in hand (e962c73). A bound from rbN_ready to the slice's pin could not be set at first: that input's
delay counts from the registers' mean clock arrival, which the repairs read before the wires are estimated,
and the bound came out 177 ps short (-445 ps after the tree). Route-7 then read 204.7 ps in that strip, on
a hold buffer, the port buffer and two BUFx2 that the top's own slack (+124 ps) had left there. From
58f852e the bound is set in the tree, global route and ECO stages once the clocks are propagated and the
wires estimated: 130 ps from the port's arrival, with the slice's setup time at the pin (75 to 80 ps) added
back, since a path delay bound at a timing check takes it off. The strip fell to 86 to 88 ps.

.. list-table::
   :header-rows: 1

   * - part (share)
     - 8a2a5d4
     - 9380da4
     - e962c73
     - 656e87e (route-6)
     - e653a20 (route-7)
     - 58f852e (route-8)
     - 628220d (route-9)
   * - top to slice, top (550 ps)
     - 622.5
     - 497.1
     - 492.7
     - 481.9
     - 488.2
     - 452.5
     - 476.3
   * - slice to top, top (550 ps)
     - 618.8
     - 485.7
     - 455.1
     - 467.6
     - 457.6
     - 451.1
     - 435.1
   * - slice to rbN, inside (300 ps)
     - 229.0
     - 224.6
     - 223.6
     - 223.6
     - 224.5
     - 224.7
     - 224.0
   * - slice to rbN, strip (150 ps)
     - 276.3
     - 164.6
     - 146.0
     - 145.6
     - 147.4
     - 145.6
     - 142.6
   * - rbN_ready to slice, strip (150 ps)
     - 146.8
     - 184.5
     - 185.9 (open)
     - 180.4 (open)
     - 204.7 (open)
     - 86.4
     - 88.4
   * - worst setup, func SS
     - +16.2
     - +13.2
     - +1.2
     - +2.4
     - -23.8
     - +15.7
     - +9.9
   * - worst hold, FF
     - +10.6
     - +12.2
     - +12.9
     - +12.7
     - +12.5
     - +13.0
     - +12.8

Clock arrival at the registers
------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - SS insertion, skew
     - slices' mean against the top's, SS
     - FF skew
   * - 8a2a5d4
     - 377.5 to 423.9 ps, 46.4 ps
     - -17.1 to -32.4 ps
     - 17.4 ps
   * - 9380da4
     - 380.0 to 427.6 ps, 47.6 ps
     - -18.2 to -31.7 ps
     - 19.6 ps
   * - e962c73
     - 413.5 to 446.6 ps, 33.1 ps
     - +5.3 to +16.8 ps
     - 24.9 ps
   * - 656e87e (route-6)
     - 376.0 to 424.4 ps, 48.4 ps
     - +19.2 to +24.5 ps
     - 27.4 ps
   * - e653a20 (route-7)
     - 350.1 to 404.9 ps, 54.7 ps
     - +20.4 to +31.8 ps (two slices over 30 ps)
     - 35.0 ps
   * - 58f852e (route-8)
     - 346.8 to 371.7 ps, 24.9 ps
     - -9.4 to -4.2 ps
     - 23.1 ps
   * - 628220d (route-9)
     - 352.4 to 377.3 ps, 24.9 ps
     - -10.7 to -7.0 ps
     - 19.7 ps

The top's tree balances each slice by its timing view, and the slices' registers came out ahead of the
top's by more than the 30 ps that sign-off allows port registers at each level. e962c73 puts a BUFx4 ahead of
each slice's clock pin once the tree stands, which moves the slices 23 to 48 ps later at SS and 11 to 17 ps
at FF. Its worst setup path is an export input into a skid register (+1.2 ps); the earlier layouts' worst
paths had 13 to 16 ps. The cause of that loss has not been traced.

Route-7 changed only the top's grid (wider M8 and M9), yet its tree came out 27 ps faster at SS (the top's
registers at 363 ps against 390 ps) while the slices kept theirs, so two slices lie 31 ps behind. Its worst
setup path in flat timing is again an export input into a skid register, now at -23.8 ps. The constraints
count an input's delay from the mean arrival over all the registers that the timer sees. In flat timing that
mean takes in the slices' 26,820 registers and lies about 21 ps after the top's own, so the top's inputs lose
that much against the top's own view. The fixed clock buffer ahead of each slice does not follow such a shift
of the top's tree; a buffer sized from the top's measured insertion would.

Measured slice insertion (route-8 and route-9)
----------------------------------------------

From 58f852e the delay ahead of each slice's clock pin is chosen on the tree as it stands
(``flow/slice_clocks.tcl``). The routed slice's mean register insertion is measured at SS for pin slews
from 0 to 80 ps (157.6 to 174.4 ps, ``flow/slice_insertion.tcl``), and the top reads it at the slew that
its tree gives at each slice's clock pin. The method was first run on route-7's routed top, where it read
the slices +21.8 to +33.1 ps late against +20.4 to +31.8 ps in this script, so it is good to about 2 ps.
Without a slew term it had read 8 ps less.

After the tree, the top tries no buffer, BUFx2, BUFx4 and two chains of two ahead of each slice and keeps
the chain that brings the slice's mean nearest the top's. On route-8's tree every slice kept no buffer
(-11.6 to +0.6 ps at placement), since a single BUFx2 adds about 40 ps there. Flat timing of the routed
layout then read -9.4 to -4.2 ps, and the clock's skew over all 35,403 registers fell from 54.7 to 24.9 ps
at SS. With the slices' registers beside the top's, the input delays that count from the mean over every
register no longer lie 21 ps late, and the worst setup path (an export input into a skid register) went from
-23.8 to +15.7 ps. Route-9 changed only M9 of the grid and reads +9.9 ps, the flow's own +9.6 ps.


The restructured ingress (route-10 to route-13)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - setup, SS
     - hold, FF
     - skew over all registers of both levels, SS
     - slices against the top at SS
     - worst strip, slice to ``rbN``
     - verdict
   * - route-10 (939c346), skid ingress
     - +29.9 ps
     - +12.8 ps
     - 26.2 ps (35,403 registers)
     - 5.7 to 9.9 ps ahead
     - 142.8 ps
     - pass (flat-10)
   * - route-12 (cb3fa5a)
     - +24.5 ps
     - +12.7 ps
     - 33.7 ps (35,493 registers)
     - 5.8 to 18.5 ps ahead
     - 142.7 ps (``rb1_color[1]``)
     - pass (own-12)
   * - route-13 (e8eb7c6)
     - +12.7 ps
     - +13.0 ps
     - 47.9 ps (35,493 registers)
     - ``u_slice2`` 20.0 ps behind (behind a BUFx4), the others 0.9 to 9.8 ps ahead
     - 152.0 ps (``rb3_valid``)
     - fail: the strip share of 150 ps (own-13)
   * - route-14 (1576875)
     - +22.1 ps
     - +11.9 ps
     - 28.9 ps (35,493 registers)
     - 3.7 to 9.7 ps ahead
     - 144.1 ps (``rb1_color[1]``)
     - pass (own-14)

On route-13 the top holds every input's port buffer, and its placement moved. The ``rb3_valid`` strip now
runs through two repair buffers ahead of the core reset gate and two after it, and the flow's ECO did not
shorten it. The tree also put one BUFx4 ahead of ``u_slice2`` by the flow's estimate of +10.8 ps, which flat
timing reads at +20.0 ps, so the skew grew to 47.9 ps. Both are the next work on the layout.

Route-14 puts each ``rbN_valid`` reset gate beside its port before the placement repairs. The ``rb3_valid``
strip no longer leads the list, the worst strip is ``rb1_color[1]`` at 144.1 ps as on route-12, and the tree
kept every slice without a buffer, so the skew fell back to 28.9 ps.
