Slice sizing: WAVES_PER_SLICE
=============================

The number of wave slots a slice holds sets most of its size. The plan allows 48 to 96 and asks for the value
that brings the slice nearest 26,000 cells. We synthesized the slice alone at the slow corner (SS, 0.63 V,
100 C) with a 1 ns clock, LVT, RVT and SLVT cells and the two memory views, at three values.

.. list-table::
   :header-rows: 1

   * - WAVES_PER_SLICE
     - cells
     - registers
     - cell area (um2)
     - estimated slack (ps)
   * - 48
     - 29,581
     - 6,602
     - 10,255
     - +1
   * - 64
     - 34,068
     - 7,721
     - 10,917
     - +6
   * - 96
     - 45,528
     - 9,964
     - 12,310
     - 0

The area includes the five memories (6,575 um2). Slack is the synthesis tool's layout estimate; it trims area
until the clock is just met, so a figure near zero does not mean a marginal design.

We set ``WAVES_PER_SLICE`` to 48. Even there the slice is 14% over the planned 26,000 cells, so the
specification now plans 33,000 cells a slice. The per-wave state (about 60 registers a slot) and the
4 x 64 quad slot free map make up most of the registers. With the flow's own synthesis script, which keeps
every register (the sign-off checks follow registers by name), the slice came to 32,715 cells and 6,700
registers at 48 waves with the drain and pin register fixes of the same day.

At 48 wave slots the reservation bound binds first for waves of more than 5.3 quads on average
(256 / 48); below that, the wave slots bind. The peak rate is unchanged.

Not run: a placement at 64 or 96 waves. The comparison rests on synthesis estimates alone.
