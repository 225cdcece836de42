=================================
First whole sign-off of the tile
=================================

``signoff run signoff/tvd_tile.toml -j 4`` on the tile's first routed
database and GDS (``make tile-gds``; RTL of commit "RTL of tvd_tile and
tvd_top"). Verdict SIGNOFF FAIL. Passed: lock, design, bench, coverage (100%
lines, 98.3% branches), mutants (28 of 30 and 18 of 20), gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing (0 router
violations), antenna, lvs, corners, clocks, sdc, constrained, exceptions.

.. list-table::
   :header-rows: 1

   * - check
     - tool's line
     - cause and next step
   * - slack
     - ``hold_slack_func_fast_1p32V_m40C_ns: -0.004866``
     - hold repair after routing left 5 ps; the repair margin goes up
   * - drc
     - ``40 of 'Min. Metal2:filler space = 0.42'``, ``2 of 'Min. Metal3:filler
       space = 0.42'``, ``1 of 'TM2.c: Min. global TopMetal2 density [%]: 25.00.'``
     - the metal fill is too close to wires on Metal2 and Metal3, and the tile
       has no TopMetal2 fill although the deck reads TopMetal2 density on the
       tile alone
   * - electrical
     - ``worst clkbuf_0_load_clk/X 16 (at most 8)``
     - one root buffer of the load path's gated clock drives 16 pins
   * - parasitics, power, ir
     - ``96 of 22805 loaded nets have no or partial parasitics ... halo_y_out[21]``
       and ``the parasitics do not fit the layout (pin halo_x_out[4]:8 not found)``
     - the port registers carry the names of their output nets, so the SPEF
       reader takes a net's inner node for an instance pin; the flow renames
       those registers apart from their nets
   * - record
     - ``runs/signoff.csv has no row for tvd_tile``
     - recorded once the tile passes

Figures of the run: setup +0.724 ns (slow, func), hold -0.005 ns (fast),
utilization 52.4%, 22,786 placed cells, 460,141 um2 of cells, clock latency
1.78 ns and skew 0.28 ns at the slow corner, clock slew 75 ps, wire length
1.05 m, 43 DRC markers.

Second run
----------

The flow then renamed the 96 port registers apart from their output nets
(``registers renamed apart from their port nets: 96`` in its spare-cell
report), and its route, fill and finish stages were reworked for the hold,
fanout and fill-spacing misses. The second whole run, on the RTL of commit "Spine 280 um for
the five-stage weight unit" (the same tile RTL and SDC), passed every check
but two:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup WNS, slow (ns)
     - +0.724
     - +0.710
   * - hold WNS, fast (ns)
     - -0.005
     - +0.009
   * - DRC markers
     - 43
     - 1
   * - power, workload's iteration window (mW)
     - not run
     - 65.1
   * - static IR drop (limit 1.0%)
     - not run
     - 0.083% (1.0 mV)
   * - clock latency, skew at the slow corner (ns)
     - 1.78, 0.28
     - 1.79, 0.29
   * - utilization
     - 52.4%
     - 52.6%

The two open items are ``rule/TM2.c`` (TopMetal2 density 0% against 25%: the
tile carries no TopMetal2, since the top's straps run over its TopMetal1
straps, and fill there would touch them) and ``record`` (no row in
``runs/signoff.csv`` until the tile's figures settle). Both stand in
``signoff/pending``.

Third run
---------

After a full rebuild of every tile stage with the committed flow (390 delay
cells ahead of the SRAM inputs and input-port registers, since routed hold
came out up to 0.26 ns below the estimate), the run's verdict is SIGNOFF OPEN:
27 checks pass, and ``drc`` (``rule/TM2.c``) and ``record`` are open and
pending. Setup +0.721 ns, hold +0.035 ns, utilization 52.6%, power 65.1 mW,
IR drop 0.088%, clock latency 1.79 ns and skew 0.22 ns at the slow corner.
The flow's own clock report reads 2.089 ns of insertion with the 5% late
derate and 0.230 ns of spread, and no SRAM capture register clocked earlier
than its SRAM (least margin 0.037 ns).
