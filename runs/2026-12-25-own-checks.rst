==============================
Own checks on the final tile
==============================

The project's own checks were run on the tile's final layout (run R10, the
whole sign-off run recorded in ``runs/signoff.csv``) and, where a check needs
the top, on a stand-in top: the top routed before this session's reroute
(detailed routes with 62 router markers, no fill). The stand-in was built
from the same RTL and flow up to its clock tree, but its tile views were the
ones before R9. Its figures only show that the checks run end to end, and they
say nothing about the final top.

Tile, final layout
------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``make scan-shift-tile``
     - pass
     - 4 chains of 888, 887, 887 and 887 flops (3,549), as the flow's chain
       report; 5,362 shift cycles, 0 wrong bits; 42 spare flops on no chain
   * - ``layout_targets.py --tile``
     - pass
     - utilization 52.6%; decap 5.00% of the free row area; spare cells
       1.45% of instances in 42 groups, farthest cell 126.2 um from a group
   * - ``make antenna-strict-tile``
     - pass
     - 0 markers in the 31 rules of the stricter antenna deck, 5.2 minutes;
       the worst metal ratio is 198.3 against 200 (``halo_x_out_reg[28]``),
       found by a second run with the limits cut to a tenth

Each check was also run once on a broken input and failed: a flop taken off
a chain, ``scan_en`` held low, a tile without decap, a cell in the top's
channel, a truncated SPEF, a lost MBIST fail flag, and a drawn gate with no
diode (``make antenna-strict-bad``).

Stand-in top
------------

.. list-table::
   :header-rows: 1

   * - check
     - result on the stand-in
   * - ``scan-shift-top``
     - pass: 20 chains, 18,800 flops, 9,058 cycles, 0 wrong bits (chain
       lengths taken from the netlist, since the stand-in has no chain report)
   * - ``mbist-netlist``
     - pass: both ports of all twelve macros, and the planted fail is reported
   * - ``layout-targets``
     - pass: top rows 57.3% full, decap 5.10%, spare cells 1.57% in 26
       groups, farthest cell 129.5 um, both channels 20.16 um with no cells
   * - ``scan-capture``
     - fail, see below
   * - ``clock-tree``
     - fail: with parasitics extracted by the flow, 24 of 768 SRAM capture
       registers are clocked up to 0.031 ns before their SRAM on the rising
       edge; insertion 3.105 ns and skew 0.471 ns pass

The clock balance named 14 nets after the buffers that drive them
(``clk_balance*``, ``clk_trunk_1``). A SPEF reader takes ``NET:1`` of such a
net for a pin of the buffer, so the checks rename them in their working
copies, and the top's fix stage now renames them in the database before its
extraction.

Scan capture across the synchronizers
-------------------------------------

``scripts/scan_capture.py`` loads random patterns, pulses ``clk`` alone in a
capture cycle, unloads, then does the same with ``tck`` alone. On the stand-in
every held flop kept its bit and every traced synchronizer first stage took
its source flop's loaded value, but the check fails because the first stage
``u_mbist_ctrl.u_sync_status.stage1_q[1]`` samples a NOR of two ``clk`` flops
(``test_request``, which is ``state == CLOSING | state == RUNNING``), and
``state == DONE`` feeds the next bit. A synchronizer input that is logic can
glitch when its sources change on one edge. The RTL fix registers busy and
done in the ``clk`` domain ahead of the synchronizer (one more ``clk`` cycle
of status latency). It passed the bench (12 runs), coverage (99.1% lines,
96.1% branches), mutants (26 of 30, 18 of 20) and the four-state simulation,
but the top routed in this session is built from the RTL before the fix, so
the check stays failed until the top is rebuilt. With ``--break-capture``
(the held clocks pulse while ``scan_en`` is still high) the check fails on 39
held ``tck`` flops and 9,406 held ``clk`` flops, as it must.

Final top of R12
----------------

The same checks on R12's final database, GDS and sign-off output (R12 is the
earlier routes taken through the fix stage, fill and GDS; see
``2026-12-25-top-route.rst``), with the R10 tile. The chain report is the one
the flow of this commit wrote after global placement, which the earlier flow's
placement shares.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``scan-shift-top``
     - pass
     - 20 chains, 18,800 flops (three ``clk`` chains of 1,504, the ``tck``
       chain of 92 in 91 cycles), 9,058 cycles, 0 wrong bits
   * - ``mbist-netlist``
     - pass
     - 122,436 cells and 12 SRAMs
   * - ``layout-targets``
     - pass
     - top rows 57.4% full, decap 5.12%, spare cells 1.56% in 26 groups,
       farthest cell 129.5 um, both channels 20.16 um with no cells
   * - ``tm2-spacing``
     - pass
     - 108 shapes on TopMetal2, closest wide pair 17.8 um
   * - ``clock-tree``
     - fail
     - insertion 3.180 ns, skew 0.567 ns, tile parts 1.902 ns and 0.220 ns,
       top parts 1.020 ns matched within 0.006 ns all pass; 24 of 768 SRAM
       capture registers are clocked up to 0.031 ns before their SRAM
   * - ``flat-timing``
     - fail
     - setup -0.053 ns in ``func`` and ``tap`` at the slow corner
       (``u_distribute`` to ``u_weight.g_lane[1].octave_1[2]``), -0.158 ns
       in ``shift`` (``rst_n`` recovery), hold +0.011 ns at the fast corner
   * - ``scan-capture``
     - fail
     - the status synchronizer's logic input, as on the stand-in; 0 held
       flops changed, 3 synchronizer stages matched
   * - ``antenna-strict-top``
     - fail
     - 8 markers at 2 gates near (1678.8, 1888) um, ratio 203.5 against 200
       from Metal4 up, 16.3 minutes

The flow's tile tree led its macros by 0.06 ns and reported +0.037 ns at the
tile alone; under the top's clock drive the margin went to -0.031 ns. The
lead is now 0.14 ns, which the next tile build uses.
