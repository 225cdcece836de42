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

R22's first repair pass, routed again whole
-------------------------------------------

R22's second round of its first repair pass ended with the session: 1,455
markers at its first router pass, 209 from its sixth on. The fix stage now
routes the whole die again on its guides when a repair touches more than
``FIX_REROUTE_NETS`` (500) nets, since R22's whole detailed route had taken
32 minutes against the 110 of that ECO (commit "Top fix stage: a repair pass
over more than 500 touched nets routes the whole die again"). On R22's
repaired database this was no cure: after 11 router passes and about 75
minutes it stood at 222 markers (16,625, 8,054, 7,416, 2,651, 1,193, 767,
535, 260, 257, 249, 222), where R22's own detailed route had been at 58 by
the same pass. It was stopped there; R22 has no sign-off run.

The spine's middle
------------------

R22's last markers were not at the tile-pin buffers, which stand at the
spine's edges (y = 1,565 and 1,890 um), but on nets of the configuration's
read multiplexer (``sg13g2_a22oi_1``, ``sg13g2_a221oi_1`` and their fanout
buffers) just east of the channel. Cell area in the window x = 1,700 to
1,880 um, y = 1,660 to 1,810 um (27,000 um2), read from R22's databases:

.. list-table::
   :header-rows: 1

   * - R22 stage
     - cell area
     - what came in
   * - global placement
     - 15,036 um2 (56%)
     - 702 logic cells, 107 of the configuration's registers and gates
   * - placement with its repair
     - 18,403 um2 (68%)
     - 381 fanout buffers
   * - clock tree
     - 25,260 um2 (94%)
     - 81 ``sg13g2_buf_16`` of the configuration's 31 gated trees, 32
       buffers beside their gates, 48 balance cells
   * - global route
     - 25,423 um2 (94%)
     - decap, hold buffers

The configuration's 31 clock gates, with the gates of the weight unit, the
halo network and the MBIST, stand beside the trunk's end at the die's centre,
so their trees' buffers land where placement had already filled the rows to
68%. R18 had the same windows at 85 to 103% and routed; R22's detailed route
took 1.7 times R18's (32.0 against 18.3 minutes) and its repair could not be
routed again.

Fix (commit "Top placement: stripes of hard blockage keep 30% of the rows
within 200 um of the die's centre free"): during global placement only, hard
blockages 3 um wide every 10 um stand in the spine's rows within 200 um of
the die's centre line; they are removed before the database is written, so
the clock tree stage finds the room free. Routability-driven global placement
was tried first; it changed nothing, since the placer stopped before its
routability phase (below).

Every top build's global placement, R18's, R20's, R22's and R23's, with or without
the timing-driven and routability-driven modes (tried on R22's floorplan at
two threads), diverges near 13% overflow and reverts to its snapshot at about
16.6% (``GPL-0999 Revert to iter: 331 overflow: 0.166``); the detailed placer
legalizes the rest. This is left as it is and listed as a weakness.

R23: top on R21 with room at the middle
---------------------------------------

R23 is the top on R21 with the stripes, built by ``make -k top-gds`` in a
clean clone with R21's tile build copied in (its stamps match by content).

.. list-table::
   :header-rows: 1

   * - figure
     - R22
     - R23
   * - window's cell area after placement
     - 18,403 um2 (68%)
     - 12,579 um2 (47%)
   * - window's cell area after global route
     - 25,423 um2 (94%)
     - 19,980 um2 (74%)
   * - clock tree: tile pins, register arrivals (slow, estimated)
     - 0.988 ns; 2.744 to 3.170 ns
     - 0.983 to 0.985 ns; 2.541 to 3.031 ns
   * - global route: setup (slow), hold (fast)
     - -0.046, -0.013 ns
     - +0.074, -0.002 ns
   * - detailed route
     - 1 marker after 12 passes, 32.0 min
     - 0 markers after 5 passes, 13.2 min
   * - extracted: setup (slow), hold (fast)
     - -1.236, -0.075 ns
     - -1.007, -0.042 ns
   * - first repair pass
     - 1,919 nets; ECO route 110 min to 15 markers, then stuck
     - 1,949 nets; whole die routed again, 0 markers; 20 antenna pins given
       diodes in the second round; 20.1 min in all
   * - second repair pass
     - not reached
     - 105 nets, 0 markers, 5.3 min

rst_n in shift mode
-------------------

R23's final reports in shift mode read -0.48 ns at the slow corner against
rst_n's 5 ns bound (``set_max_delay 5.0 -from [get_ports rst_n]``), where the
clock tree stage had left +0.54 ns::

    fanout9558/X (sg13g2_buf_1)   fanout 5   0.170 pF   slew 1.070   delay 0.842
    fanout9557/X (sg13g2_buf_1)   fanout 8   0.095 pF   slew 0.603   delay 0.764
    u_collect.g_side[0].credit[0]/RESET_B   arrival 5.120   required 4.639   slack -0.481

``fanout9558`` came from the first repair pass's ``repair_design``: the
reset's fanout net ``fanout6123`` had 12 loads after global route, over the
kit's fanout limit of 8, and the pass split it with a ``sg13g2_buf_1`` at
(1,770, 1,694) um that drives ``fanout9557`` 373 um away. The repair passes
time the flow's mode, where rst_n reaches the flops only through its
synchronizers with a whole cycle to spare, so nothing saw the shift mode's
bypass. Fix (commit "Top flow: a third repair pass in shift mode"): a third
pass, ``5_5_shift``, runs the same repair in shift mode on the second pass's
routes. On R23 it read -0.481 ns, touched 13 nets (sizing and buffering) and
reached +0.210 ns on the old parasitics, with 0 router markers; the final
reports read +0.19 ns in shift mode and +0.11 ns (setup, slow) and +0.10 ns
(hold, fast) in func mode.

R23 judged
----------

R23's whole sign-off run (``make top-signoff``, with ``--record``, on tile
run R21's passing report) gave SIGNOFF PASS: setup +0.250 ns (func) and
+0.199 ns (shift) at the slow corner, hold +0.118 ns at the fast corner,
power 310.6 mW with the four tiles, IR drop 1.202% against 1.3%, DRC 0,
LVS pass with the tile trusted through its run. The own checks on its final
layouts:

.. list-table::
   :header-rows: 1

   * - check
     - R23
   * - layout targets, TopMetal2 spacing, strict antenna deck (both levels)
     - pass
   * - scan shift (20 top chains, 4 tile chains), scan capture, four-state,
       MBIST on the final netlists
     - pass
   * - clock tree over both levels
     - pass: insertion 3.386 ns, skew 0.551 ns, tile spread 0.257 ns, SRAM
       capture +0.041 ns
   * - timing models against flat timing
     - pass
   * - flat timing
     - fail: -0.624 ns in shift mode at the slow corner, rst_n to the
       tiles' flops
   * - clock slew
     - fail: 47 tree pins over 150 ps at the slow corner, worst 207.6 ps
       (``clkbuf_0_tck/A``); 6 at typical; none at fast

rst_n through the tiles in shift mode
-------------------------------------

The flat path of R23 from ``rst_n`` to a tile flop::

    rst_n (in)                       0.604   port wire of 1,738 um, 0.434 pF
    input3763/X   (sg13g2_buf_16)    0.941   the port buffer, placed at the die's centre
    rebuffer8820/X (sg13g2_buf_1)    1.710   drives the four tile pins, 0.148 pF
    u_tile_se/input6950/X            2.173
    ... tile reset tree ...          5.276   against 4.652 required (5.0 ns less 0.348 ns recovery)

The top's sign-off times the tile through its Liberty view, whose rst_n
check is the func-mode one of the tile's synchronizer, so only the flat
check sees this path. ``rebuffer8820`` came from a func-mode setup repair.
Fix (commit "Top shift-mode repair pass: rst_n's path to the tile pins
bounded at 1.1 ns"): the shift-mode pass bounds the top's part of the path to
the tile pins at 1.1 ns (the flat path leaves the top 4.652 - 3.547 =
1.105 ns), makes the buffers on it the strongest and puts a buffer beside the
port when that is not enough. On R24 and R25 this pass read 1.745 ns, sized
``rebuffer8820`` to ``sg13g2_buf_16`` and added the port buffer.

Clock slew on the extracted wires (R24)
---------------------------------------

R23's 47 pins over 150 ps are all buffer inputs of the top's trees, at the
end of long wires from heavily loaded ``sg13g2_buf_16`` drivers: the roots
of the ``clk`` and ``tck`` register trees 857 and 950 um from the wire
buffers near the clock port that drive them (183.1 and 207.6 ps), the leaf
buffers of ``u_weight.stage_4_clk`` up to 637 um from their drivers, and the
second level of the stream and halo trees, eight loads over 345 to 377 um.
The tree stage had kept every clock pin under 0.13 ns on its estimate.

R24 tried a repair on the extracted wires in each repair pass (commit "Top
repair passes: clock pins over 0.13 ns at the slow corner on the extracted
wires get a buffer halfway"): a load farther than 150 um got a
``sg13g2_buf_16`` halfway to its driver, a nearer one a stronger driver. The
passes added 43, 25 and 28 buffers. Against R23:

.. list-table::
   :header-rows: 1

   * - figure
     - R23
     - R24
   * - clock pins over 150 ps at slow, worst
     - 47, 207.6 ps
     - 10, 186.8 ps
   * - insertion over both levels, skew
     - 3.386 ns, 0.551 ns
     - 3.788 ns, 0.953 ns (limit 0.7)
   * - flat timing, shift mode, slow corner
     - -0.624 ns
     - +0.219 ns
   * - flow's final setup (func, slow)
     - +0.11 ns
     - -0.03 ns

The halfway buffers lengthened the branches that they sat on, and the
later passes buffered the first ones' inputs again, so the skew over both
levels broke its limit while 10 pins stayed over. They were taken out again
(commit "Top repair passes: the halfway clock buffers leave again"), and the
clock-slew check stands open in ``signoff/pending``. What it needs is a
repair that leaves the branches' delay alone: a loaded tree buffer cloned in
parallel rather than a buffer in series, and the register tree's balance
cells moved from beside the clock port to the tree's root, so that the
wire to the root is driven by a strong buffer.

R25: the final top
------------------

R25 is R23 with the rst_n bound of the shift-mode pass and without the
halfway clock buffers, built in the same clean clone at commit "Top repair
passes: the halfway clock buffers leave again". Its first two repair passes
came out as R23's (1,949 and 105 nets, 0 markers); the shift-mode pass
read rst_n at the tile pins at 1.729 ns, sized ``rebuffer8820`` to
``sg13g2_buf_16``, put a buffer beside the ``rst_n`` port, and touched 16
nets with 0 markers. The flow's final reports read +0.11 ns (func, slow),
+0.18 ns (shift, slow) and +0.10 ns (hold, fast).

Its whole sign-off run with ``--record`` gave SIGNOFF PASS, as did the
tile's again at this commit (R21), and the own checks on the final layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - R23
     - R25
   * - sign-off setup, slow corner (func, shift)
     - +0.250, +0.199 ns
     - +0.250, +0.201 ns
   * - sign-off hold, fast corner
     - +0.118 ns
     - +0.118 ns
   * - power, IR drop (with the four tiles)
     - 310.6 mW, 1.202%
     - 310.6 mW, 1.202%
   * - flat timing: setup (func, shift) and hold, worst over modes
     - +0.107, -0.624, +0.047 ns
     - +0.108, +0.179, +0.047 ns
   * - clock tree: insertion, skew over both levels, tile spread
     - 3.386, 0.551, 0.257 ns
     - 3.386, 0.548, 0.257 ns
   * - clock pins over 150 ps (slow, typical, fast)
     - 47, 6, 0
     - 47, 6, 0
   * - other own checks (layout targets, TopMetal2 spacing, strict antenna
       deck, scan shift, scan capture, four-state, MBIST on the netlists,
       timing models)
     - pass
     - pass
   * - kit's extra DRC rules on the merged GDS (``make top-drc-extra``)
     - not run
     - 0 markers

The release runs at this commit, ``signoff run --release`` at each level with
its own ``--out`` (the commands of ``make release``), gave SIGNOFF PASS at
both levels; they compare their figures with ``runs/signoff.csv``, which
holds R21's and R25's recorded figures. The clock-slew check stands open in
``signoff/pending`` with R23's figures, which R25 repeats.
