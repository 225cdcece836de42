======================================
Weight-unit stage split at the top
======================================

Global route of the top (flow/top, tile views from the placed tile, no tile
clock latency) read::

    corner slow: setup WNS -1.178 ns, TNS -4.070 ns, hold WNS 0.166 ns
    u_weight.g_lane[3].delta_2[0]/D (sg13g2_sdfrbp_1)   11.50   12.68   -1.18 (VIOLATED)
    u_weight.g_lane[3].delta_2[12]/D (sg13g2_sdfrbp_1)   11.66   12.31   -0.65 (VIOLATED)

Every failing endpoint was a ``delta_2`` bit of the weight unit. That stage
selected two of the 31 table nodes by the octave and subtracted them, and the
table's shadow registers lie apart from the four lanes, so the 496 node bits
cross the spine into a 16-way selection and a 17-bit subtraction. The same
stage was the only failing one at placement (-0.14 ns).

Fix: the lookup now has a stage of its own and the subtraction moves to the
next (``rtl/top/tvd_weight.sv``, five stages in place of four). The bench still
passes all runs with ``FIGURE group_cycles 9274``, since the extra stage fills
before the load pass and adds nothing to the steady-state group.

The extra flops raised the spine's fill to 60.1% of its rows at the
floorplan, over the floorplan script's 60% guard, so the spine grows from
260 to 280 um (55.9%). Placement of the top with both changes, in a separate
build folder:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS slow (ns)
     - TNS (ns)
     - hold WNS fast (ns)
   * - placement, before
     - -0.14
     - -0.14
     - +0.14
   * - placement, after
     - +0.04
     - 0
     - +0.13

The top has not yet been routed with this RTL.

The top's detailed routing on a 260 um spine, 62% full at the floorplan, still
had about 22,700 violations after three passes, so the spine was widened once
more, to 340 um (45.6% at the floorplan, die 3,461.76 um). The routing on that
floorplan had not finished when this record was written.
