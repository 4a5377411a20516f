Slice clock buffer at the top
=============================

The top's clock tree feeds the clock pins of the four slices, whose own trees add about 165 ps before
their registers. Route-13 put a BUFx4 ahead of ``u_slice2``'s clock pin, and flat timing then read that
slice 20.0 ps behind the top's registers, with 47.9 ps of skew over both levels. This record follows what
decides such a buffer, reads the release layout (route-14) for it, and says why route-13 came out
differently. The BUFx4 was the choice of the flow's own slice-clock step, not of the tree builder or of a
repair. Nothing in the flow was changed.

How the delay ahead of a slice is decided
-----------------------------------------

The tree stage of the top (flow/cts.tcl) does four things to the clock, in this order:

- The memories' clock pins are taken off the clock net. The slices stay on it.
- The tree builder (``clock_tree_synthesis`` with the clock buffer list, a 30 ps skew bound, clusters of
  up to 24 sinks and 40 um) builds the tree. The slice is a hardened block, so its clock pin is a sink
  whose insertion the tree builder takes from the clock tree path arcs of the slice's timing view. The
  layout tool's help says that sinks' insertion delays count in the balance unless the command is told to
  ignore them, and the flow does not tell it. The layout flow sets no ``set_clock_latency`` at either
  level.
- Each memory gets a buffer of its own on the register tree. The flow's ``balance_clock_tree`` step then
  evens out the tree without regard to timing.
- The flow's own slice-clock step (flow/slice_clocks.tcl) tries no buffer, then each chain of
  ``settings(export_unit,slice_clock_chains)``: BUFx2, BUFx4, BUFx2 and BUFx4, two BUFx4. Each chain is put
  between the tree and the slice's clock pin, 1 um above the slice's edge. For each one it estimates, on
  placement wires at SS, the pin's arrival plus the routed slice's mean register insertion at the pin's slew
  (flow/slice_insertion.tcl). It keeps the chain whose sum lies nearest the mean arrival at the top's own
  registers.

The repairs come after all of this. Their help says that timing repair may change the clock tree a little
where the miss is small. On route-14 the repair after the tree reported a miss over that limit and left the
tree alone. A buffer ahead of a slice's clock pin can therefore come only from the tree builder, whose cells
are named ``clkbuf_*``, or from the slice-clock step, whose cell names begin with ``clkslice``. The
tree builder's cells sit at every slice. A buffer added on top of them, like route-13's BUFx4, is the
slice-clock step's choice.

What the release layout holds
-----------------------------

We read the build of route-14 in the release's build folder (made from 376072a, whose flow is that of
2fbc747). Its flat timing equals own-14's to 0.1 ps. The databases were walked from each ``u_sliceN/clk``
back to the ``clk`` port. In placed.odb every slice pin is on the port's net with the other sinks.
cts.odb is the first database that holds the four paths below:

.. list-table:: Clock path to each slice pin (cell origin in um, all masters ``_ASAP7_75t_L``)
   :header-rows: 1

   * - slice (pin)
     - leaf buffer
     - level 2
     - level 1
     - root
   * - ``u_slice0`` (115.9, 117.2)
     - ``clkbuf_leaf_0_clk`` BUFx12f (133.6, 119.3)
     - ``clkbuf_2_0__f_clk`` BUFx8 (220.0, 119.3)
     - ``clkbuf_1_0_0_clk`` BUFx12f (346.8, 119.3)
     - ``clkbuf_0_clk`` BUFx16f (389.7, 134.2)
   * - ``u_slice1`` (313.7, 117.2)
     - ``clkbuf_leaf_1_clk`` BUFx8 (332.2, 119.3)
     - ``clkbuf_2_1__f_clk`` BUFx4 (394.1, 119.3)
     - ``clkbuf_1_0_0_clk``
     - ``clkbuf_0_clk``
   * - ``u_slice2`` (511.6, 117.2)
     - ``clkbuf_leaf_2_clk`` BUFx8 (529.9, 119.6)
     - ``clkbuf_2_2__f_clk`` BUFx12f (472.3, 150.9), which also drives the trunk of the register tree
     - ``clkbuf_1_1_0_clk`` BUFx12f (489.2, 130.7)
     - ``clkbuf_0_clk``
   * - ``u_slice3`` (709.5, 117.2)
     - ``clkbuf_leaf_3_clk`` BUFx12f (687.5, 119.3)
     - ``clkbuf_2_3__f_clk`` BUFx12f (600.1, 119.3)
     - ``clkbuf_1_1_0_clk``
     - ``clkbuf_0_clk``

Every slice pin is alone on a leaf net, four buffers from the port, against eight levels for the
registers. The tree builder taps the slices off early so that the pin's arrival plus the view's insertion
meets the registers' arrival. In the slice's slow view the late clock tree path lies 1.1 to 1.9 ps above
the mean insertion that the slice-clock step uses, at every slew from 0 to 80 ps, and the early path 24 to
25 ps below it. The tree builder's summary for ``clk`` reads latencies from 197.2 ps, at the slice pins,
to 374.0 ps. The leaf buffers stand 2.1 um above the slice's top edge and 18 to 22 um beside the pin. All are
the tree builder's cells. The 425 clock cells of cts.odb are the 423 buffers that it reports for ``clk``
(406), ``pclk`` (10) and ``tck`` (7), and the two memory clock buffers. None is named ``clkslice``, and the
balance step changed no clock cell. grt.odb, route.odb, eco.odb and final.odb hold the same 425 cells with
the same masters and nets, and the same four paths cell for cell. Only two register leaf buffers
(``clkbuf_leaf_102_clk``, ``clkbuf_leaf_201_clk``) moved, by 0.2 and 0.4 um, at global routing.

The slice-clock step's own lines in the tree stage's log give the estimates on which it chose no buffer
for any slice::

    slice clock: u_slice2 with no buffer, registers -5.0 ps from the top's
    slice clock: u_slice2 behind BUFx2_ASAP7_75t_L, registers +31.1 ps from the top's
    slice clock: u_slice2 behind BUFx4_ASAP7_75t_L, registers +24.4 ps from the top's
    stage: export_unit slice clock u_slice2 behind no buffer, registers -5.0 ps from the top's

Short timing sessions on cts.odb (placement estimate, as the step times it) and on final.odb (the top's
extracted SPEF, with the same insertion table) give the arrivals below. Flat timing was run again on the
same build, with both levels' SPEF. Every figure is at SS, late arrival, and the offset is the slice's
register mean less the top's:

.. list-table:: Slice clock pins on route-14, SS (ps)
   :header-rows: 1

   * - slice
     - pin arrival, cts.odb
     - offset chosen on (no buffer)
     - pin arrival, final.odb
     - offset, final.odb with the table
     - offset, flat timing
     - flat less the choice
   * - ``u_slice0``
     - 213.7 (slew 27.5)
     - -2.4
     - 189.0 (slew 21.4)
     - -7.4
     - -8.5
     - -6.1
   * - ``u_slice1``
     - 207.0 (slew 34.6)
     - -7.5
     - 189.7 (slew 28.5)
     - -4.8
     - -5.9
     - +1.6
   * - ``u_slice2``
     - 209.4 (slew 35.0)
     - -5.0
     - 192.0 (slew 28.5)
     - -2.5
     - -3.7
     - +1.3
   * - ``u_slice3``
     - 207.3 (slew 29.4)
     - -8.3
     - 187.7 (slew 21.8)
     - -8.6
     - -9.7
     - -1.4

The top's registers average 381.3 ps on cts.odb and 360.2 ps on final.odb and in flat timing. The skew over
all 35,493 registers is 28.9 ps at SS and 22.0 ps at FF. The flow's own skew reports (``cts_skew.txt`` to
``final_skew.txt``) pair a top register with a slice clock pin and read 231.1 and 226.8 ps. They stop at
the pin and leave out the slice's insertion, so they tell nothing about where the slices' registers lie.

What the step can do
--------------------

On route-14's tree a BUFx4 moves a slice 29.4 to 31.9 ps later by the step's own estimate, and a BUFx2
36.1 to 38.8 ps. The BUFx2 drives the 8 fF clock pin more slowly. The finest choice is therefore a step of
about 30 ps. The step keeps no buffer while a slice's estimate lies less than about 15 ps ahead, and takes a
BUFx4 beyond that, which lands the slice about 15 ps behind at worst. A slice that lies behind the top's
registers cannot be moved at all, since every chain adds delay. On top of that comes the estimate's own
error. On route-14 flat timing read each slice from 6.1 ps earlier to 1.6 ps later than the estimate on
which the step chose. The routed top with the insertion table reads within 1.2 ps of flat timing, so that
error belongs to the placement estimate, not to the table.

The leaf buffer is a finer means. It already stands alone ahead of each slice pin, and the tree builder
sized it for its own balance, not for the slice's mean. Sizing it in a what-if session on cts.odb, in
memory only, moved each slice as follows (the step's estimate, ps):

.. list-table::
   :header-rows: 1

   * - slice
     - BUFx4
     - BUFx8
     - BUFx12f
     - built as
   * - ``u_slice0``
     - +20.6
     - +9.1
     - -2.2
     - BUFx12f
   * - ``u_slice1``
     - +4.1
     - -7.4
     - -17.9
     - BUFx8
   * - ``u_slice2``
     - +7.0
     - -4.9
     - -17.6
     - BUFx8
   * - ``u_slice3``
     - +15.0
     - +2.8
     - -8.1
     - BUFx12f

Within the tree's own buffer list the steps are 10.5 to 12.7 ps, and they move a slice either way.

What route-13 did differently
-----------------------------

Route-12 to route-14 share the tree stage, the slice-clock step, its chains and the slice's layout. Route-13
(e8eb7c6) changed only the top's global placement, which holds every input port's buffer from there on. The
RTL gained only an assertion, and route-12 and route-14 both synthesize to 39,224 cells. Route-14 (1576875)
changed only the placement of the four ``rbN_valid`` reset gates. Each change moved the top's placement, so
the tree builder built a different tree, and the slice-clock step judged each slice on that tree. Flat
timing of the three layouts (own-12, own-13, own-14) reads the slices' register means against the top's at
SS:

.. list-table::
   :header-rows: 1

   * - layout
     - top's mean
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - skew
   * - route-12, no buffer
     - 389.1
     - -10.0
     - -5.8
     - -18.5
     - -14.6
     - 33.7
   * - route-13, BUFx4 at ``u_slice2``
     - 378.5
     - -3.7
     - -0.9
     - +20.0
     - -9.8
     - 47.9
   * - route-14, no buffer
     - 360.2
     - -8.5
     - -5.9
     - -3.7
     - -9.7
     - 28.9

On route-12 ``u_slice2`` already lay 18.5 ps ahead in flat timing, near the point where the step turns to a
buffer. On route-13 the step estimated it at +10.8 ps behind the BUFx4. With route-14's step of 29 to 32 ps,
that places its estimate without the buffer at about 19 to 21 ps ahead, beyond the 15 ps half step, so the
BUFx4 came out nearer by the estimate. Flat timing then read the buffered slice 9.2 ps later than the
estimate. That error is larger than any on route-14, and it made the buffered slice later still. At FF the
buffered slice lay 5.5 ps behind. No database or tree-stage log of route-13 was read. Its
tree's shape, the buffer's place and the estimate without the buffer are therefore not known, and the 19 to
21 ps is inferred from route-14's step.

Should the flow change
----------------------

The release layout needs nothing. Its tree builder left every slice within 8.3 ps by the estimate and 9.7 ps
in flat timing, no chain was added, and the skew is 28.9 ps. The flat timing check holds each slice's mean
within 30 ps of the top's. Route-13's +20.0 ps passed that check too, though it raised the skew over both
levels by 14 ps.

The step stays fragile near its turning point, and a later placement change can again flip a slice into
a 30 ps step chosen on an estimate that can be 6 to 9 ps off. We would change two things, neither done here:

- Size the leaf buffer ahead of each slice pin within the tree's buffer list before any chain is tried. It
  moves a slice either way in steps of 10.5 to 12.7 ps and adds no cell outside the tree. A chain then
  serves only where sizing cannot reach, such as the 17 to 32 ps by which the slices lay ahead before the
  step existed.
- Print each slice's offset at the final stage from the routed top and the insertion table. On route-14 it
  reads within 1.2 ps of flat timing, so a chain that lands far off would show in the flow's own log, not
  only in flat timing.

The first change moves the top's tree, so it needs a rebuild of the top and a fresh flat timing run. Its
figures come from a what-if on the placement estimate and were not routed. The second adds only lines to
the final stage's log.

What was run and what was not
-----------------------------

- Database walks of placed.odb, cts.odb, grt.odb, route.odb, eco.odb and final.odb of the build above.
- Timing sessions with both corners on cts.odb (placement estimate) and on final.odb (the top's SPEF).
- The leaf-size what-if on cts.odb.
- ``flow/flat_timing.tcl`` on the same build, which passes: setup +22.1 ps, hold +11.9 ps, skew 28.9 ps.
- Not run: route-13 again. Its layout repeats exactly only at the flow's own thread counts, which these
  sessions did not use, so no route-13 tree was read.
