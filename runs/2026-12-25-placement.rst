=====================================
First placement of the tile and top
=====================================

Both levels were taken from the RTL through synthesis, floorplan, power grid,
global and detailed placement with repair at the slow and fast corners
(``make tile-place`` and ``make top-place``, 4 threads), with ideal clocks.

TILE_COLS was set from the first synthesis. At W = 32 the tile gave 15,437
cells (14,698 without buffers) and 3,552 flops, at W = 16 about 14,400 cells
and 2,493 flops. The plan estimated 17,000 a tile, so W = 32 is the nearer
value and is kept. The tile is smaller than the estimate because the RTL reads
f and a a second time through ``u_mem_f`` port B at the primal stage instead of
carrying them in delay lines.

The tile core was resized from that synthesis to 1,596.96 x 1,496.88 um (cells
382,600 um2 plus 17.5% growth, and 792,500 um2 of macros, at 52%).

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization
     - setup WNS slow (ns)
     - hold WNS fast (ns)
   * - tile
     - 20,621
     - 50.0%
     - +0.139
     - +0.050
   * - top
     - 25,841
     - 61.6% of the spine rows
     - -0.14
     - +0.14

The tile's worst path ran from ``u_dual.gradient1`` to ``u_dual.q1_pipe``, about
48 gates (shift, add and saturate in one stage). The top's one failing path was
inside the weight unit, ``u_weight.g_lane[1].octave_1`` to ``delta_2``. Both
levels are within the -0.49 ns window at placement. The tile picture is
``runs/tvd_tile_placed.png``.
The top's picture, ``runs/tvd_top_placed.png``, is from run R6 of the runs
table (the 280 um spine after the weight-unit stage split).
