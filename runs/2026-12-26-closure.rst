============================================================
Closure builds: tiles in the top's power, clock slew, spread
============================================================

The limits changed at RTL freeze: IR-drop shares of 1.3% for the top and 0.3%
for the tile, outline ceilings of 12,250,000 and 2,480,000 um2, and no
density rule on the tile. This record covers the measurements and changes
that followed, and the builds R19 to R22. Every build ran ``make -k -j2
signoff`` in a fresh clone of the checkout with an empty build folder
(THREADS 4 for the tile, 8 for the top).

R15 and R18 under the new limits
--------------------------------

The tile's sign-off now takes the top's power window. R15, judged again with
``--record``, passed every check::

    figures: ... power_mw=75.239 ... setup_slack_ns=0.85819 hold_slack_ns=0.041083
    SIGNOFF PASS tvd_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With that run as the tile's report and no SPICE netlist in the top's entry
for the tile, the top's power, IR and LVS checks on R18 counted each tile
copy with its own run::

    power pass total 309.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
        note: each tvd_tile counts with the 75.24 mW of its own run
    ir pass drop/VDD 1.1971 % (at most 1.3), 14.4 mV at u_tile_se (2541.08, 801.36)
    ir pass drop/VSS 1.1903 % (at most 1.3), 14.3 mV at u_tile_se (2578.88, 801.447)
    PASS  lvs          10 of 10 items passed
        note: black boxes, not checked inside: tvd_tile (passed in build/tvd_tile/signoff/report.json)

The drop, 1.197%, is near the hand estimate of about 0.95% plus the spine's
share and stays under the 1.3% share, so the feed was not changed. The flat
sum with the tile's 0.11% is 1.31% against 1.6%. The ``tool:`` LVS row left
``signoff/pending``.

The kit's extra DRC rules ran once on R18's merged GDS (``make
top-drc-extra``, four cores, 1,947 s)::

    pass deck ran 862 KLayout rules, density; markers in build/tvd_top/drc_extra/signoff/drc
    figures: drc_violations=0

Clock slew at every corner
--------------------------

The new own check ``scripts/clock_slew.py`` reads the slew at every pin of
the clock network of both levels in every mode at slow, typical and fast.
On R18 under R15 it failed at every corner::

    slow     eco_5_3_fix_clock_09251/A   304.8 ps   178 pins over 150 ps
    typical  eco_5_3_fix_clock_09251/A   257.0 ps    18 pins over
    fast     eco_5_3_fix_clock_09251/A   216.5 ps     2 pins over

The sign-off command reads register clock pins at the typical corner only,
so it saw one of them. The pins over were of four kinds: the tree builder's
register sinks hung up to 1,105 um from their driver on nets shared with near
loads (``u_weight`` lanes), the trunk's end driving the four tile clock pins
over about 760 um (0.20 to 0.22 ns at slow), clock gates (one weak drive
strength in the kit) driving their tree's root buffer, and in the tile the
useful-skew buffers (``sg13g2_buf_4``) driving capture registers spread over
340 um by the tree builder's leaf.

Changes, tried on R18's placement before the builds (estimated parasitics,
slow corner):

- far sinks: a sink more than 300 um from its driver moves to the nearest
  leaf of its own clock domain with room under the fanout limit, or else,
  beyond two reaches, gets a chain of buffers (``reach_far_sinks`` in
  ``flow/lib/clock.tcl``, shared by both levels with the net split);
- the top's tile pins get a buffer each, just outside the tile edge;
- in the top, a clock net whose slowest pin reads over 0.13 ns gets a buffer
  beside its driver when that is a clock gate, or halfway to each load over
  150 um away when it is a buffer.

``repair_clock_nets -max_wire_length 300`` was tried first for the long
wires. It put 101 buffers inside branches and spread the top's registers
from 2.626 to 3.503 ns after balancing (2.554 to 2.977 ns in R18), so it was
dropped. A tree with buffers every 200 um in place of 400 left the worst pin
at 0.174 ns. The kept changes gave:

.. list-table::
   :header-rows: 1

   * - estimate at 4_cts, slow corner
     - R18
     - kept changes
   * - worst clock pin, top
     - 0.363 ns (``low_4[12]``)
     - 0.136 ns
   * - tile clock pins
     - 0.20 ns
     - under 0.07 ns
   * - top registers after balancing
     - 2.554 to 2.977 ns
     - 2.595 to 3.021 ns
   * - setup, hold at 4_cts
     - +0.27 ns, +0.05 ns
     - +0.27 ns, +0.05 ns

The tile's own spread
---------------------

R15's spread over both levels was 0.323 ns. The earliest sinks were the
SRAM clock pins and the latest were capture registers that the useful-skew
buffers had pushed late, with the lead at 0.14 ns. The lead was that large
for one register, ``f_b_data[0]``, which the tree builder hung 350 um from its
leaf driver and which read only 0.030 ns after its SRAM over both levels. For
every other capture register the estimate at the clock tree stage and flat
timing over both levels differed by 0.011 to 0.034 ns. With far sinks moved
to a near leaf, the lead became 0.08 ns.

R19 (tile built at commit "make signoff builds the tile's views, layout and
sign-off report first") passed its whole sign-off, but its spread over both
levels, timed under R18's top, was 0.409 ns. Four sinks set it: the reset
synchronizer and two ``u_ctrl`` registers had got two-buffer chains from a
level of the tree above the leaves, and arrived 0.15 ns after the latest
leaf. Without them the spread was 0.259 ns, and the least capture margin
0.044 ns. Sinks within two reaches of their driver now keep their wire when
no leaf of their domain has room nearby, as in R15; the estimated spread at
the clock tree stage went from 0.351 ns (R19) to 0.309 ns (R21, 0.411 ns in
R15).

R21 (tile built at commit "Far clock sinks within two reaches of their
driver keep their wire") passed its whole sign-off and a ``--release`` run.
Timed under R18's top, its clock tree passes over both levels::

    u_tile_nw own spread               0.259 ns  <= 0.3   pass   3601 sinks
    capture clock after its SRAM       0.041 ns  >= 0     pass   u_tile_nw/u_b_data[4] against u_tile_nw/u_mem_u.u_macro/B_CLK, 0 of 768 registers earlier
    skew over both levels              0.573 ns  <= 0.7   pass
    PASS clock_tree

Under R18's top the slew check found no tile pin over 150 ps at the slow
corner but the tile's clock input buffer (``wire8023/A``, 211 to 232 ps),
which R18's trunk end drives over 760 um and which the new top gives a
buffer of its own.

.. list-table::
   :header-rows: 1

   * - figure, tile
     - R15
     - R19
     - R21
   * - own spread over both levels (under R18)
     - 0.323 ns
     - 0.409 ns
     - 0.259 ns
   * - least capture margin over both levels
     - +0.030 ns
     - +0.044 ns
     - +0.041 ns
   * - setup, hold in sign-off
     - +0.858, +0.041 ns
     - +0.748, +0.072 ns
     - +0.747, +0.073 ns
   * - power (top's window), IR drop
     - 75.2 mW, 0.109%
     - 75.5 mW, 0.111%
     - 75.5 mW, 0.109%
   * - clock slew in sign-off (typical)
     - 110.4 ps
     - 85.4 ps
     - 86.6 ps
   * - cells, area
     - 23,192, 465,388 um2
     - 23,264, 466,557 um2
     - 23,266, 466,415 um2

R20: top stopped by the resizer
-------------------------------

R20 was the top on R19. Its detailed route reached 0 markers; its second
repair pass stopped in ``repair_timing -setup`` before any move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'input3830/X'
    and net 'net3829' at grid (1558800, 1594800): found route to 1 pins, expected 2

The pass's setup was +0.044 ns at the slow corner and it was repairing
towards its 0.15 ns margin. The repair passes now catch RSZ-0074 alone,
write it to their report and go on. R20 was not continued, since R21
replaced its tile.

R22: top on R21
---------------

R22 is the top on R21 with the kept clock-tree changes, built in the same
folder as R21. At the clock tree stage::

    far sinks moved to a near leaf, and buffers on the way to the rest: 4 14
    buffers beside clock gates: 85, halfway along long clock wires: 12
    tile pins 0.988 to 0.988 ns, matched within 0.000 ns, limit 1.70 ns
    clk rising-edge registers 4514, 2.744 to 3.170 ns, mean 2.849 ns
    worst slack max 0.27 (slow), worst slack min 0.05 (fast)

Global route had no overflow and detailed route ended with one marker. The
extracted routes read -1.236 ns of setup at the slow corner and -0.075 ns of
hold at the fast corner; the first repair pass buffered 10 register clock
pins 326 to 529 um from their drivers (sinks within two reaches that no leaf
with room could take), touched 1,919 nets and reached +0.104 ns and +0.100 ns
on the old parasitics. Its first round of routing then took about 20 router
passes (3,962, 1,791, 1,085, 886, 795, 713, 463, 451, 153, 152, 104, ... 46,
15 markers), against 7 in R18's. The 15 markers left are Metal2 spacing (12)
and shorts (3) between x = 1,754 and 1,795 um and y = 1,687 and 1,787 um, at
the die's centre where the channel meets the spine, the tile-pin buffers
stand and R14's markers stood. The second round was routing at landing, so
R22 has no sign-off run yet, and the own checks on the final top, ``make
handoff`` from the final databases and the top's release run wait for it.
The next change to try is to place the tile-pin buffers away from the
channel's mouth, for example on the trunk's side of the spine's rows.
