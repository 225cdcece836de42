=========================
Catania-TVD specification
=========================

Catania-TVD denoises one half of a 1024 x 1024 X-ray flat-panel frame at
30 frames/s. It runs Chambolle-Pock primal-dual iterations with a weighted
fidelity term on overlapping groups of 64 x 64 pixels, and is built in IHP
SG13G2 on one core clock ``clk`` of 103 MHz (9.708 ns). Pixels arrive on a
64-bit AXI4-Stream, are denoised in four identical tile engines, and leave on
a second stream with the overlap removed. Ports, registers and the outcome of
colliding requests are specified in the interface document beside this one.

Design
======

Levels
------

=====================  ============  ==========================================================
level                  module        instances
=====================  ============  ==========================================================
top                    ``tvd_top``   one
tile engine partition  ``tvd_tile``  ``u_tile_nw``, ``u_tile_ne``, ``u_tile_sw``, ``u_tile_se``
=====================  ============  ==========================================================

The tile is hardened once and placed four times. Top modules are
``tvd_axis_in``, ``tvd_cfg_decoder``, ``tvd_weight``, ``tvd_distribute``,
``tvd_sequencer``, ``tvd_halo``, ``tvd_collect``, ``tvd_axis_out``,
``tvd_tap``, ``tvd_mbist_ctrl`` and ``tvd_reset_sync``. Tile modules are
``tvd_tile_ctrl``, ``tvd_linebuf``, ``tvd_dual``, ``tvd_rsqrt``,
``tvd_primal``, ``tvd_tile_mbist``, ``tvd_reset_sync`` and three
``tvd_sram_2p``. Every SRAM, clock gate and synchronizer sits behind a
wrapper in ``rtl/common``:

.. list-table::
   :header-rows: 1

   * - wrapper
     - contains
     - rules
   * - ``tvd_sram_2p``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - ``A_DLY`` and ``B_DLY`` tied 1, bit masks open, BIST clock pins on
       the functional clock, the two SRAM assertions (Assertions)
   * - ``tvd_clock_gate``
     - ``sg13g2_slgcp_1`` (``CLK``, ``GATE``, ``SCE``, ``GCLK``)
     - ``SCE`` driven by ``scan_en``
   * - ``tvd_sync``
     - two flops ``stage1_q`` and ``stage2_q``, width parameter
     - ports ``clk``, ``rst_n``, ``d``, ``q``, instances named
       ``u_sync_*`` for the crossing
   * - ``tvd_reset_sync``
     - two flops ``stage1_q`` and ``stage2_q``
     - ports ``clk``, ``rst_n``, ``scan_mode``, ``rst_sync_n``,
       asynchronous assertion, synchronous release, bypassed by
       ``scan_mode``

Data flow
---------

A pixel packet carries one group in raster order, four pixels of one group
row a beat. ``tvd_axis_in`` registers every stream port behind a skid
buffer, so no combinational path runs from ``m_axis_tready`` to
``s_axis_tready``. A packet whose first beat has ``s_axis_tuser`` set is a
configuration packet, and ``tvd_cfg_decoder`` writes its beats into shadow
registers. ``tvd_weight`` maps each raw pixel f to a fidelity coefficient a
in four lanes. ``tvd_distribute`` keeps a half-row buffer and gives each
loading tile one pair of pixels a cycle, one pixel per port of ``u_mem_f``.

Each tile holds its quadrant in three two-port 1024 x 32 SRAMs and runs one
iteration per pass, one pixel a cycle, reading in local raster order and
writing back in place. ``tvd_halo`` exchanges edge values between
neighbouring tiles. ``tvd_collect`` reads two pixels a cycle from each
unloading tile, drops the overlap, packs four pixels a beat and buffers the
beats for ``m_axis_tready``. ``tvd_sequencer`` starts every pass in all four
tiles in the same cycle.

A group keeps the settings it took at its first beat until its unload, so a
configuration packet acts only on groups whose first beat follows it.

Group, tiles and scan order
===========================

Sizes
-----

The tile width is the parameter ``TILE_COLS`` (W). Of the accepted range 16
to 32 only 16 and 32 divide 1024, so W is one of the two. The design value is
32, the width whose cell count lies nearer the tile estimate (Cell counts). A
tile holds W columns by R = 1024 / W rows, so a pass is always 1024 cycles. A
group is 2W columns by 2R rows (64 x 64 at W = 32), a pixel packet is
2W x 2R / 4 beats (1024), and the four tiles cover the group in quadrants.

Coordinates
-----------

Group image coordinates run x = 0 to 2W - 1 from left to right and y = 0 to
2R - 1 from top to bottom. The quadrant of a pixel and the strap values of
the tile that holds it are:

=============  ==============  ============  ============
tile           pixels          ``mirror_x``  ``mirror_y``
=============  ==============  ============  ============
``u_tile_nw``  x < W, y < R    1             1
``u_tile_ne``  x >= W, y < R   0             1
``u_tile_sw``  x < W, y >= R   1             0
``u_tile_se``  x >= W, y >= R  0             0
=============  ==============  ============  ============

The straps are tied in ``tvd_top``. With xq = x mod W and yq = y mod R, a
pixel's local column, local row and SRAM address are::

    c    = mirror_x ? W - 1 - xq : xq
    r    = mirror_y ? R - 1 - yq : yq
    addr = r * W + c

Local row 0 lies on the group's horizontal center line and local column 0 on
its vertical center line, so every tile scans from the group center outward.
An iteration pass reads addresses 0, 1, 2 to 1023 in order, in all four
tiles in the same cycles.

Discretization and halo
-----------------------

The gradient is the forward difference in group image coordinates, zero
across the group's outer edge, and the divergence is its negative adjoint
(backward differences). In an unmirrored axis the image-forward neighbour of
a pixel is the next one in scan order, and in a mirrored axis the previous
one. The dual update therefore follows the read by W + 2 cycles where y is
unmirrored (south tiles, whose next row must have been read) and by 5 cycles
where y is mirrored (north tiles, which take the next row from the halo). The
primal update follows the read by W + 12 cycles in every tile, so that
write-back is in lockstep. That offset is set by the north tiles, whose
primal needs the new p of the pixel one row later in scan order (its
image-backward y neighbour), ready W + 12 cycles after the current read.

At local column 0 and local row 0 the neighbour across the center line
belongs to the mirror tile, which reads it in the same cycle. These values
are the halo:

.. list-table::
   :header-rows: 1

   * - bus
     - tile pairs
     - carries
     - used by
   * - ``halo_x``
     - NW and NE, SW and SE
     - {p1_new, ubar}
     - ubar by the west tile's gradient at x = W - 1, p1_new by the east
       tile's divergence at x = W
   * - ``halo_y``
     - NW and SW, NE and SE
     - {p2_new, ubar}
     - ubar by the north tile's gradient at y = R - 1, p2_new by the south
       tile's divergence at y = R

A halo value passes three registers: the sending tile's output register,
one register in ``tvd_halo`` and the receiving tile's input register, which
is three cycles against a limit of four.

Tile pipeline
-------------

S is the cycle in which ``ctl_start`` is high at the tile pin. An ITER pass
reads address n in cycle S + 2 + n, and "@k" means k cycles after the read of
the pixel in question.

.. list-table::
   :header-rows: 1

   * - station
     - north tiles (``mirror_y`` = 1)
     - south tiles (``mirror_y`` = 0)
   * - read on ``u_mem_u`` port A (``u_mem_f`` port A in the first pass)
     - @0
     - @0
   * - read data in the capture registers
     - @2
     - @2
   * - p read on ``u_mem_p`` port A (g - 1)
     - @4
     - @W+1
   * - dual gather (g)
     - @5
     - @W+2
   * - new p out of the dual and written on ``u_mem_p`` port B (g + 7)
     - @12
     - @W+9
   * - primal gather, f and a read on ``u_mem_f`` port B
     - @W+12
     - @W+12
   * - u and ubar written on ``u_mem_u`` port B
     - @W+18
     - @W+18

The dual is 7 stages deep from its gather (gradient step, sum with p,
squares, table index, table, scaling multiply, projection), and the primal 6
(divergence, step and clamp, distance to f, fidelity multiply, blend,
extrapolation). The write-back latency is W + 18 cycles, 50 at W = 32 and 34
at W = 16.

Each halo value is taken from the station that makes it arrive when the
receiver's stage needs it:

.. list-table::
   :header-rows: 1

   * - value
     - taken from
     - in the tile output register
     - in the receiving input register
   * - ubar on ``halo_y``, and on ``halo_x`` from north tiles
     - the read data
     - @3
     - @5
   * - ubar on ``halo_x`` from south tiles
     - line-buffer tap W - 3
     - @W
     - @W+2
   * - p1_new on ``halo_x``
     - tap W - 3 in north tiles, the dual's output in south tiles
     - @W+10
     - @W+12
   * - p2_new on ``halo_y`` (used from north tiles only)
     - tap W - 3
     - @W+10
     - @W+12

``tvd_linebuf`` holds ubar for W + 3 pixels, u for W + 11, pn1 for W + 1 and
pn2 for W + 3, 16 bits each, which is 4W + 18 words or 2,336 bits at
W = 32. f and a are read a second time on ``u_mem_f`` port B at the primal
station instead of travelling in delay lines, which saves about 1,400 bits.

Frame coverage
--------------

Each block covers a half frame of 1024 columns by 512 rows of the panel
(panel rows 0 to 511 for the upper half and 512 to 1023 for the lower).
Output groups tile the half frame without gaps at a stride of 2W - 2ov
columns and 2R - 2ov rows, where ov is the group's overlap, and each input
group starts ov pixels before its output. Group (i, j) therefore reads
columns (2W - 2ov) i - ov to (2W - 2ov) i - ov + 2W - 1 of the half frame,
and rows alike with R. Input pixels outside the half frame are supplied by
the frame DMA from the panel, at the panel pixel::

    fold(X) = -1 - X      for X < 0
            = X           for 0 <= X <= 1023
            = 2047 - X    for X > 1023

in each axis, in panel coordinates. Beyond the panel's border this mirrors
the image about the border (pixel -1 takes the value of pixel 0), which
matches the zero gradient across the border. At the line between the two
halves of the panel the DMA sends the other half's real pixels, so the seam
is denoised like the interior. Output pixels that fall outside the half
frame are discarded by the DMA. Groups are independent, and the block
processes them in the order they arrive.

The grid at W = 32 and the default overlap of 8 was computed with Python:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - output stride
     - 48 x 48 pixels, 576 output beats a group
   * - group grid of a half frame
     - ceil(1024 / 48) x ceil(512 / 48) = 22 x 11 = 242 groups
   * - input span of the last group column
     - columns 1000 to 1063 (1024 to 1063 folded from the panel)
   * - input span of the last group row
     - rows 472 to 535 (512 to 535 from the other half)
   * - cycle budget at 30 frames/s
     - 103 MHz / 30 / 242 = 14,187 cycles a group at most

At W = 16 the same overlap gives 64 x 5 = 320 groups and at most 10,729
cycles a group (computed), which the throughput below also meets. An overlap
of 8 is needed for 8 iterations, because a group edge disturbs pixels about
one place further inward per iteration.

Arithmetic
==========

The Python reference model (``model/tvd_model.py``) is bit-exact to the RTL
and to the rules below. On signed values ``>>`` is an arithmetic shift
(floor), and ``sat(x, lo, hi)`` clamps x to lo..hi.

Number formats
--------------

Every memory word holds two 16-bit fields, the first one in bits 15:0.

===========  ==============================  ======================================
memory       bits 15:0                       bits 31:16
===========  ==============================  ======================================
``u_mem_u``  u, unsigned count               ubar, unsigned count
``u_mem_p``  p1, signed Q1.14 (x component)  p2, signed Q1.14 (y component)
``u_mem_f``  f, unsigned raw count           a, unsigned Q0.16 fidelity coefficient
===========  ==============================  ======================================

Intermediate values:

========  =====================  =================
value     format                 range
========  =====================  =================
g1, g2    17-bit signed count    -65535 to 65535
q1, q2    18-bit signed Q3.14    -131072 to 131071
h1, h2    16-bit signed Q3.12    -32768 to 32767
n         32-bit unsigned Q6.24  0 to 2^31
pn1, pn2  16-bit signed Q1.14    -16384 to 16384
div       18-bit signed Q1.14    -65536 to 65536
dd        17-bit signed count    -65535 to 65535
========  =====================  =================

Note that n reaches 2^31 when q1 = q2 = -131072, so n needs 32 bits and its
leading one can sit at bit 31.

Step sizes
----------

SIGMA_SHIFT s and TAU_SHIFT t are taken per group and clamped by the top
before they reach the tiles (``ctl_sigma_shift``, ``ctl_tau_shift``)::

    t_eff = min(t, 12)
    s_eff = min(max(s, t_eff + 3), 15)

The dual step is sigma' = 2^-s_eff per count and the primal step
tau' = 2^t_eff counts, so tau' sigma' is at most 1/8.

Iteration pass
--------------

Every pass computes, for every pixel of the group, the following. The tiles
must reproduce exactly this whole-group result. In the group's first pass
u = ubar = f and p1 = p2 = 0 are used in place of the memory contents.

Dual update::

    g1 = x < 2W-1 ? ubar[x+1,y] - ubar[x,y] : 0
    g2 = y < 2R-1 ? ubar[x,y+1] - ubar[x,y] : 0
    d_i = (g_i << 14) >> s_eff                    exact g_i * 2^(14 - s_eff), floor
    q_i = sat(p_i + d_i, -131072, 131071)
    h_i = q_i >> 2
    n   = h1*h1 + h2*h2

    if n <= 2^24:
        pn_i = sat(q_i, -16384, 16384)
    else:
        k  = floor(log2(n))                       24 to 31
        E  = (k - 24) & ~1                        0, 2, 4, 6
        i  = (n >> (24 + E - 5)) & 127            32 to 127
        r  = RSQRT_TABLE[i - 32] >> (E / 2)
        pn_i = sat((h_i * r) >> 14, -16384, 16384)    16 x 16 signed by unsigned

k = 31 occurs only for n = 2^31 and gives E = 6 and i = 64. Because p starts
at 0 and g1 is 0 at x = 2W - 1, pn1 stays 0 there, and pn2 stays 0 at
y = 2R - 1.

Primal update, using the pn of this pass::

    div = (pn1[x,y] - pn1[x-1,y]) + (pn2[x,y] - pn2[x,y-1])
          with pn1[-1,y] = 0, pn2[x,-1] = 0,
          and pn1[2W-1,y], pn2[x,2R-1] taken as 0
    v   = u + ((div << t_eff) >> 14)
    vc  = sat(v, 0, 65535)
    dd  = f - vc
    m   = (|dd| * a + 32768) >> 16                16 x 16 unsigned, round half up
    u_new    = dd >= 0 ? vc + m : vc - m          stays in 0..65535
    ubar_new = sat(2*u_new - u, 0, 65535)

The pass writes back pn1, pn2, u_new and ubar_new. The output of a group is
u after its last pass, cropped by its overlap.

Reciprocal square root
----------------------

``tvd_rsqrt`` holds 96 entries of 16 bits, computed as::

    RSQRT_TABLE[j] = min(65535, floor(65536 / sqrt((j + 32.5) / 32) + 0.5))    j = 0..95

Entry j is the value at the midpoint of the mantissa interval
[(j + 32) / 32, (j + 33) / 32), so with the shift by E / 2 the result r
approximates 2^28 / sqrt(n) as a Q0.16 multiplier. The values are:

==  =====  =====  =====  =====  =====  =====  =====  =====
j      +0     +1     +2     +3     +4     +5     +6     +7
==  =====  =====  =====  =====  =====  =====  =====  =====
0   65030  64052  63117  62222  61363  60540  59748  58987
8   58254  57548  56867  56210  55574  54960  54366  53791
16  53233  52693  52169  51660  51165  50685  50218  49763
24  49321  48890  48470  48061  47663  47273  46894  46523
32  46161  45807  45462  45124  44793  44470  44153  43843
40  43540  43243  42951  42666  42386  42112  41843  41579
48  41320  41065  40816  40571  40330  40093  39861  39632
56  39408  39187  38970  38756  38546  38340  38136  37936
64  37739  37545  37354  37166  36980  36798  36618  36441
72  36266  36093  35924  35756  35591  35428  35267  35109
80  34953  34798  34646  34496  34347  34201  34056  33913
88  33772  33633  33496  33360  33225  33093  32962  32832
==  =====  =====  =====  =====  =====  =====  =====  =====

Accuracy was computed with Python. Within one table interval r is constant
and 2^28 / sqrt(n) is monotonic, so the interval ends of every (E, i) over
2^24 < n <= 2^31 bound the error. The worst relative error of r against
2^28 / sqrt(n) is +0.766% (n = 69,206,015) and -0.781% (n = 2^30), of which
the table alone gives 0.772% and the shift by E / 2 the rest. The floor of
the final multiply costs at most one LSB of 16,384 per component, so the
projected vector's length lies within 0.8% of 1. A sweep of 492,108 pairs
(h1, h2) outside the unit disc gave a worst length error of -0.787%.

Weight unit
-----------

The fidelity coefficient a = tau w / (1 + tau w) is read from a
piecewise-linear table of 31 nodes
N[0..30] (Q0.16, registers WEIGHT_NODE). Segments are spaced by octave, two
to an octave, so that low-dose pixels get fine segments::

    fc   = max(f, 2)
    k    = floor(log2(fc))                 1 to 15
    b    = bit (k - 1) of fc
    seg  = 2*(k - 1) + b                   0 to 29
    S    = (2 + b) << (k - 1)              segment start
    o    = fc - S                          0 to 2^(k-1) - 1
    frac = o << (15 - k)                   0 to 16383
    a    = N[seg] + (((N[seg+1] - N[seg]) * frac) >> 14)    17-bit signed by 14-bit, floor

a is clamped to 0..65535, which never acts because the interpolation stays
between two nodes. After reset every node is 0x1000 (a = 1/16). Node j sits
at the raw value where segment j starts, and node 30 at 65536. The segment
boundaries were computed with Python:

===  ======  ====  =========  ===  ======  =====  =========
seg  f from  f to  frac step  seg  f from   f to  frac step
===  ======  ====  =========  ===  ======  =====  =========
  0       0     2      16384   15     384    511        128
  1       3     3      16384   16     512    767         64
  2       4     5       8192   17     768   1023         64
  3       6     7       8192   18    1024   1535         32
  4       8    11       4096   19    1536   2047         32
  5      12    15       4096   20    2048   3071         16
  6      16    23       2048   21    3072   4095         16
  7      24    31       2048   22    4096   6143          8
  8      32    47       1024   23    6144   8191          8
  9      48    63       1024   24    8192  12287          4
 10      64    95        512   25   12288  16383          4
 11      96   127        512   26   16384  24575          2
 12     128   191        256   27   24576  32767          2
 13     192   255        256   28   32768  49151          1
 14     256   383        128   29   49152  65535          1
===  ======  ====  =========  ===  ======  =====  =========

Raw values 0 and 1 take a = N[0]. The table is read live during a group's
load. Every pixel beat must see exactly the node writes of the configuration
beats accepted before it, so ``tvd_cfg_decoder`` holds a configuration beat
while the load path (the distribution buffer and the weight unit) holds any
pixel. The result is then the same as a copy of the table taken at the
group's first beat. The interpolation multiply of each lane (17-bit delta by
14-bit frac) is split at frac bit 7 into two half products, which the next
stage adds.

Passes and sequencer
====================

Pass kinds
----------

.. list-table::
   :header-rows: 1

   * - ``ctl_kind``
     - pass
     - ``u_mem_u``
     - ``u_mem_p``
     - ``u_mem_f``
   * - 0
     - LOAD
     - idle
     - idle
     - ports A and B write the new group
   * - 1
     - ITER
     - port A reads u and ubar at the read station, port B writes them back
       at @W+18
     - port A reads p at g - 1, port B writes the new p at g + 7
     - port A reads f at the read station in the first pass only, port B
       reads f and a at the primal station
   * - 2
     - LOAD_UNLOAD
     - ports A and B read the finished group
     - idle
     - ports A and B write the new group
   * - 3
     - UNLOAD
     - ports A and B read the finished group
     - idle
     - idle

The first ITER of a group (``ctl_first`` = 1) takes u = ubar = f from
``u_mem_f`` port A and p = 0, and leaves ``u_mem_u`` port A and ``u_mem_p``
port A idle.

Sequencer rules
---------------

A flag ``held`` records that the memories hold a finished group.

1. When idle, with the first beat of a pixel packet waiting and no MBIST
   pending, the sequencer starts LOAD.
2. After LOAD it runs the group's ITER passes back to back, the first with
   ``ctl_first`` = 1.
3. After the last ITER, ``held`` = 1. If the next pixel packet's first beat
   is waiting and no MBIST is pending, the sequencer starts LOAD_UNLOAD,
   otherwise UNLOAD, so that the last group of a frame leaves at once.
4. After UNLOAD, ``held`` = 0 and the sequencer is idle. After LOAD_UNLOAD,
   ``held`` = 0 and the new group's ITER passes follow.
5. A pass that loads and unloads ends when both parts have finished.
6. An unload waits until the last ITER write-back has landed in all tiles.
   The first ITER waits until the last load write has landed in all tiles.
7. When MBIST is pending (the synchronized request is 1 and no result is
   held), no new group starts. The input closes at once, or right after
   the last beat of a group whose load has started. The group in flight
   finishes its iterations and leaves by UNLOAD. MBIST then runs in
   all tiles, and after it ``held`` = 0 and the first pass is LOAD. From the
   cycle it is pending, the test runs to its end even if the request falls.
8. After reset ``held`` = 0, so the first pass is LOAD.

Every pass starts in all four tiles in the same cycle (``ctl_start``), and
``ctl_busy`` tells the sequencer when the pass's last access has landed.
The sequencer ignores ``ctl_busy`` in the two cycles after ``ctl_start``,
while the tiles register the start, and starts a waiting pass one cycle after
all four read 0. The ITER passes of a group start exactly 1,024 cycles apart.
The first ITER after a load and every pass that unloads wait for all four
``ctl_busy`` at 0, and a pass that unloads also waits for ``tvd_collect`` to
be idle.

Load and unload
---------------

In a pass that loads, ``tvd_distribute`` gives each active tile one pair a
cycle (``ld_valid``): the pixel at an even xq and the one at xq + 1 of one
quadrant row, with pairs in quadrant raster order (yq major, xq minor). The
north tiles take the group's first half and the south tiles its second half.
A tile counts its load pairs from ``ctl_start`` (512 in a pass) and maps
them to addresses with its straps. The two pixels of a pair always differ
in c, so ports A and B write different words.

In a pass that unloads, ``tvd_collect`` requests pairs (``ul_req``) in the
same order from each tile, north tiles then south tiles, and emits the
cropped group in raster order: rows ov to 2R - 1 - ov and columns ov to
2W - 1 - ov, four pixels a beat, with ``m_axis_tuser`` = 1 on the group's
first beat and ``m_axis_tlast`` = 1 on its last. A group gives
(2R - 2ov)(2W - 2ov) / 4 beats.

A tile takes ``ld_valid`` and ``ul_req`` from the cycle of ``ctl_start``
on. A pair with ``ld_valid`` in cycle L is written at the end of cycle L + 1,
and ``ul_valid`` with its data follows ``ul_req`` by exactly 4 cycles.
``tvd_sequencer`` launches distribution and collection one cycle ahead of
``ctl_start``, so that their first pair meets it at the tile port. In the
top, a beat accepted in cycle t reaches ``ld_valid`` at t + 6 at the
earliest, the last beat of a group precedes its last load write by 15
cycles, and a ``ul_req`` in cycle t gives ``m_axis_tvalid`` at t + 6 at the
earliest. A beat holds four pixels of one row, so it waits for the
``ul_req`` of its second pair. Cropped pairs give no beat, and the east half
of a row waits in the collection while the west half leaves.

Load and unload stall separately, the load for an empty input and the unload
for a full output, and all active tiles stall together. ITER passes never
stall.

Memory ports
------------

In an ITER pass a port pair writes each address a fixed D cycles after
reading it: D = W + 18 on ``u_mem_u`` (50 at W = 32) and D = 8 on
``u_mem_p``. While the read address is t, the write address is t - D, and in
the first D reads of the next ITER pass, whose reads follow on without a
gap, the previous pass writes 1024 + t - D. Neither equals t, and pass k + 1
reads every address at least 1024 - D cycles after pass k wrote it.
``u_mem_f`` is only read in ITER passes. Rule 6 keeps load, unload and
iteration apart, and the March never puts the two ports on one word in one
cycle (Memory BIST). No SRAM port therefore reads a word that the other port
writes in the same cycle, which an assertion checks in every simulation
(Assertions).

Throughput
----------

The sustained workload (input always valid, output always ready, no
configuration packet, ITERATIONS 8) must give at most 9,300 cycles a group,
measured between successive groups' first accepted input beats in steady
state and printed by the testbench as ``FIGURE group_cycles N``. In steady
state a group takes one LOAD_UNLOAD pass and eight ITER passes, which start
as follows at W = 32 (S is the pass's ``ctl_start`` cycle, traced in the
``+test=workload`` run):

.. list-table::
   :header-rows: 1

   * - interval
     - cycles
     - made of
   * - LOAD_UNLOAD start to the first ITER start
     - 1,029
     - pairs in cycles S to S + 1023, the last ``ul_valid`` at S + 1027,
       ``ctl_busy`` 0 at S + 1028, the next start one cycle later
   * - first to eighth ITER start
     - 7,168
     - seven passes of 1,024 cycles
   * - eighth ITER start to the next LOAD_UNLOAD start
     - 1,077
     - reads in S + 2 to S + 1025, the last write-back 50 cycles later at
       S + 1075, ``ctl_busy`` 0 at S + 1076, the next start one cycle later
   * - group
     - 9,274
     - measured: ``FIGURE group_cycles 9274``

Against nine passes of 1,024 cycles the fill is 58 cycles, all at the two
boundaries where a pass must land before the next starts. From the last ITER
read to the first unload read take 53 cycles (the write-back latency of 50,
then one cycle each for ``ctl_busy`` to fall, for the start and for the
tile's port register), and from the last unload read to the first ITER read
7 cycles (3 to ``ul_valid``, one each for ``ctl_busy`` and the start, and 2
from the start to the read). In a continuous stream each would be 1, so the
fill is 52 + 6 = 58, and 9,216 + 58 = 9,274 as measured.

The load tail of 15 cycles does not show. In steady state the next group's
first beats wait in the input path during the drain, so the pairs run at one
a cycle from ``ctl_start``, and the last load write (S + 1024) lands before
the unload's last ``ul_valid``. The plan's budget of 9,290 cycles is met
with 16 to spare, and the limit with 26. At W = 16 the write-back latency is
34, so a group takes 9,258 cycles (computed, not simulated). At 9,274 cycles
a half frame of 242 groups takes 21.79 ms, so the block sustains 45.9
frames/s against the 30 needed (computed).

Floorplan
=========

Die and tiles
-------------

The die is 3,461.76 um square. The four tiles sit 2 x 2 with their inner
edges toward the center. The outline has ceilings of 12,250,000 um2 for the
top (3,500 um square) and 2,480,000 um2 for the tile. They leave room for
feed bars a few microns wider, the one lever left on the top's drop with the
taps fixed, and for about three more tile rows, and they are not sizes to
grow into.

=============  ===========  ===========  ======================
tile           orientation  inner edges  lower-left corner (um)
=============  ===========  ===========  ======================
``u_tile_sw``  R0           north, east  (104.16, 41.58)
``u_tile_nw``  MX           south, east  (104.16, 1901.34)
``u_tile_se``  MY           north, west  (1741.44, 41.58)
``u_tile_ne``  R180         south, west  (1741.44, 1901.34)
=============  ===========  ===========  ======================

A horizontal spine of 340 um (340.20 um on the 0.42 um track grid) between
the north and south tiles holds all top logic in 87 rows, with the top's
pins at its west end. A plain channel of
20.16 um between the west and east tiles has a hard blockage and no rows, so
it holds no cell. Only the ``bist_`` and ``scan_`` pins face it.

Tile core
---------

The tile was resized from its first synthesis so that cells plus macros fill
52% of the core in the final layout, fill and decap excluded, which is how
utilization is measured here. That synthesis gave 382,600 um2 of cells at
the floorplan (scan flops and tie cells in, mapper buffers out). With 17.5%
of growth from the clock tree and repair, and 792,500 um2 for the three
macros of 685.49 x 385.37 um, the core needs
(382,600 x 1.175 + 792,500) / 0.52 = 2.39 mm2. It is 1,596.96 x 1,496.88 um
(2,390,457 um2), and margins of 10.08 um east and west and 11.34 um north and
south make the die 1,617.12 x 1,519.56 um. The core is 100 um wider than high
to suit the plan's 220 um spine, and the top takes the change to 340 um in
its side margins (Main sizes and margins). Cells and macros fill 49.1% of the
core at the floorplan and 50% after placement.

Cell counts
-----------

The flow's synthesis gives the following standard-cell counts, macros and
tiles aside:

============  ========  ======  ===============  =====
level         estimate  cells   without buffers  flops
============  ========  ======  ===============  =====
tile, W = 32  17,000    15,317  14,586           3,549
tile, W = 16            14,431  13,659           2,493
top           14,000    18,721  17,551           4,353
============  ========  ======  ===============  =====

The tile is smaller than estimated because it has 3,549 flops against about
5,500. Its line buffers hold 2,336 bits against the plan's 3,700, because f
and a are read again at the primal station instead of travelling in delay
lines. W = 32 lies nearer the estimate than W = 16, which moves away from it,
and is the design value. The top is 25% over its estimate without buffers.
The weight unit takes about 10,000 cells in a synthesis of its own, of which
the four interpolation multipliers take about 6,000 and the node lookups
2,900, and ``tvd_collect`` and ``tvd_distribute`` take 3,349 and 1,933. The
locked limit of 28,000 cells is not at risk.

Macros
------

In the tile's R0 view (lower-left corners in um, from the die origin):

===========  ================  ===========  ========
macro        position          orientation  pin edge
===========  ================  ===========  ========
``u_mem_u``  (10.08, 11.34)    MX           north
``u_mem_p``  (715.57, 11.34)   MX           north
``u_mem_f``  (10.08, 1122.85)  R0           south
===========  ================  ===========  ========

Every signal pin of the macro is on one long edge (Metal2), with the four
clock pins near its middle. The two south macros stand side by side 20 um
apart (1,391 um together). A soft blockage covers the gap and a 20 um strip
beyond its mouth, outside the pin-edge halo, which keeps the global placer's
cells out while repair may still put buffers there. The datapath fills the
band of 726.14 um between the two macro rows, with each macro's capture
registers along its pin edge, and the 206 um between the south row and the
core's east edge. Every macro keeps a placement halo of 10 um, and the rows
stop at it.

In the top, the composed macro orientations are:

=============  ========================  ===========
tile           ``u_mem_u``, ``u_mem_p``  ``u_mem_f``
=============  ========================  ===========
``u_tile_sw``  MX                        R0
``u_tile_nw``  R0                        MX
``u_tile_se``  R180                      MY
``u_tile_ne``  MY                        R180
=============  ========================  ===========

Pins
----

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - interfaces, in order
     - pins
   * - tile (R0 view)
     - north (spine), Metal4, from x = 715.57 um (east of ``u_mem_f`` and
       two halos) to the core's east edge
     - west to east ``ld_``, ``ul_``, ``ctl_``, ``halo_y_``, ``halo_x_``,
       ``mirror_``, ``rst_n``, ``clk``
     - 244
   * - tile (R0 view)
     - east (channel), Metal3, the 120 um below the core's north-east
       corner
     - ``bist_``, ``scan_``
     - 19
   * - top
     - west, y = 1,653.54 to 1,808.94 um, Metal3 and Metal5 alternating at a
       pitch of 0.84 um
     - south to north: scan, input stream, clocks and resets, output
       stream, TAP
     - 186

Tile pins are spread evenly over their span, at least four tracks apart, so
``clk`` sits nearest the north-east corner. ``halo_x_`` sits on the spine
edge at the inner corner (design review, DR-7). On the channel edge its 64
nets a tile would bring about 166 nets into a channel of 84 tracks.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - size
     - derivation
   * - die width
     - 2 x 1,617.12 + 20 + 2 x 41 = 3,336.24 um of tiles, channel and
       margins
   * - die height
     - 2 x 1,519.56 + 340 + 2 x 41 = 3,461.12 um of tiles, spine and margins
   * - die
     - square at the larger, 3,461.76 um on the grid. The spare width goes to
       the west and east margins
   * - spine
     - 340 um. At the top's floorplan 21,567 cells of 488,121 um2 (scan flops
       and tie cells in, five-stage weight unit) fill 45.6% of the 87 spine
       rows. The tree, repair, hold buffers and tile-edge diodes add about 15
       points, and every TopMetal1 spine strap blocks a 6 um column of Metal2
       to Metal5 with its via stacks: a 260 um spine, 62% full, still had
       22,700 detailed-routing violations after three passes. The plan's 220 um would have filled about 71%, and 260 um filled
       60.1% once the weight unit's lookup took a stage of its own; the
       floorplan stops above 60%
   * - north and south margins
     - 41 um (41.16 south and 40.44 north on the 0.42 um grid), for two
       TopMetal1 feed bars of 18 um each: 1 + 18 + 2 + 18 + 2 um
   * - channel
     - 20 um rounded up to the 0.48 um grid, 20.16 um, under the 25 um limit.
       Metal2 and Metal4 run vertically at a pitch of 0.48 um, so it has
       2 x 42 = 84 tracks. Its edges bring 2 x 19 = 38 nets into each half,
       with no buffer
   * - top pins
     - 186 pins in 155.4 um of the west edge at the spine

Clocking
========

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``tck``
     - case analysis
     - use
   * - ``func``
     - 9.708 ns
     - 50 ns
     - ``scan_mode`` 0, ``scan_en`` 0
     - mission mode, MBIST, TAP access
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_mode`` 1, ``scan_en`` free
     - scan shift and capture at 25 MHz
   * - ``tap``
     - 9.708 ns
     - 50 ns
     - ``scan_mode`` 0, ``scan_en`` 0, ``rst_n`` 0
     - TAP operated with the core held in reset

The tile has ``func`` and ``shift`` only. ``scan_en`` is free in ``shift``
so that shift paths, capture paths and clock-gate test enables are all
timed. Clocks are named ``clk`` and ``tck`` after their ports, with an
uncertainty of 0.3 ns for setup and 0.05 ns for hold. ``clk`` and ``tck``
are asynchronous and meet only in two-flop synchronizers. Every crossing,
into a synchronizer or as data qualified by a synchronized flag, is bounded
at one ``clk`` period without clock latency and has no hold check.

Insertion and skew
------------------

At the slow corner (1.08 V, 125 C) the insertion from the ``clk`` pin to
every flop and SRAM clock pin is at most 5.1 ns, measured as the latest
arrival with the 5% late derate. Skew, the latest minus the earliest arrival
over all sinks of both levels at the slow corner, is at most 0.7 ns. The
budget is split as follows:

.. list-table::
   :header-rows: 1

   * - part
     - budget
   * - top, ``clk`` pin to each tile's clock pin
     - 1.7 ns, the four tile pins within 0.1 ns of each other
   * - tile, clock pin to every sink
     - 3.1 ns, with at most 0.3 ns of spread
   * - total
     - 4.8 ns, 5.04 ns with the 5% late derate, 0.06 ns under 5.1 ns
   * - top's own flops
     - balanced to the tile's mean sink latency from its timing view, inside
       the 0.7 ns window that the earliest and latest tile sinks set

A tile's sinks include twelve SRAM clock pins, four on each macro. ``A_BIST_CLK`` and
``B_BIST_CLK`` hang on the same leaf net as ``A_CLK`` and ``B_CLK``, because
the macro's Liberty times ``DOUT`` from the functional clock pins only.
The locked routing limits allow signal and clock wires on Metal1 to Metal5
only, so the plan's TopMetal1 clock trunks are not used. Trunks run on Metal5
and Metal4, and in the tile the tree's nets that drive no sink take a
double-width, double-spacing rule. In the top, ``clk`` enters through a
buffer at the west edge, and a chain of buffers every 400 um along the spine
leads to the center of the four tile clock pins, where each pin has a buffer
of its own just outside the tile edge.

Clock slew is held to 150 ps at every corner, the sign-off command's limit at
the typical corner. The tree builder leaves a few sinks hundreds of microns
from their driver on a net shared with near loads, and that wire sets the
slew of every pin on the net. After the tree is built, such a sink moves to
the nearest leaf of its own clock domain with room under the fanout limit of
8, or else gets a chain of buffers, one every 300 um. In the top, a clock
gate whose net reads over 0.13 ns at the slow corner gets a buffer beside it,
since the kit's clock gates come in one weak drive strength, and a long wire
between two levels of the tree gets a buffer halfway. A tile's SRAM clock
pins lead their capture registers by 0.08 ns in the tree's estimates, which
covers the 0.011 to 0.034 ns by which the registers came closer to their
SRAM once routed and timed over both levels (run R15 under R18). The port
registers of each level are clocked close to one another, because the port
budgets count from their mean clock arrival.

SRAM read path
--------------

Every SRAM output goes only to a capture register at the macro's pin edge,
and that register's clock must not arrive earlier than the SRAM's. From the
macro's datasheet and slow Liberty (computed):

========================================================  ==========
item                                                      ns
========================================================  ==========
period less setup uncertainty, 9.708 - 0.3                9.408
clock to ``DOUT``, rising, slow corner (datasheet)        7.48
left before wire, setup and derate                        1.93
5% late derate on the clock-to-``DOUT`` arc               0.37
setup of ``sg13g2_sdfrbp_1`` at sharp slews, slow corner  about 0.35
left for the wire and the unshared clock path             about 1.2
========================================================  ==========

The Liberty table reaches 7.71 ns at its largest input slew and load, so the
``DOUT`` nets must be short and lightly loaded. Every multiply has a
pipeline stage of its own, and so does the reciprocal square-root lookup.

Stream timing against the DMA
-----------------------------

The frame DMA's stream flops are clocked from a tree balanced with this
block, so they switch about the block's own insertion delay after the clock
reaches ``clk``. The stream's 4.4 ns input delay and 3.9 ns output delay
therefore count from the mean clock arrival at the stream port registers,
not from the ``clk`` pin. The SDC takes the reference from the sign-off
tool's ``at_mean_arrival``, which refers the delays to the propagated
clock's mean arrival at those registers. An input then has
9.708 - 0.3 - 4.4 = 5.0 ns from the port to its register, and an output
5.5 ns from its register's clock to the port (computed).

For integration this means that the DMA's stream flops must be clocked with
the same insertion as this block's port registers, within the 0.7 ns skew
budget. Against an ideal clock at the ``clk`` pin an input path would gain
the whole insertion delay (up to 4.8 ns) and pass in analysis while failing
in silicon, and an output path would lose it.

Power grid
==========

Signals and clocks use Metal1 to Metal5. In the tile, Metal1 rails of
0.44 um follow the rows, horizontal Metal5 straps 2.0 um wide at a pitch of
25 um cross every macro's Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``,
and north-south TopMetal1 straps are the tile's supply pins: 21 for VDD and
21 for VSS, 2.2 um wide, 75.6 um apart within a net and 37.8 um between the
nets. At the top, TopMetal2 straps 20 um wide run north to south directly
over every tile strap, and TopMetal1 straps 6 um wide run under them across
the spine rows. Each TopMetal2 strap is joined to the straps below along its
length and ends on the TopMetal1 feed bar of its own net in the north and
south margins, VSS 1 um from the die edge and VDD 2 um inside it. TopMetal2
is used at the top only. The taps are the TopMetal2 straps nearest to even
spacing, run on to the die edge as pins 2 um deep:

====  ==========================  ================================
rail  tap x (um)                  tap y (um)
====  ==========================  ================================
VDD   543.64, 1,677.64, 2,919.08  1.0 (south) and 3,460.76 (north)
VSS   581.44, 1,639.84, 2,881.28  1.0 (south) and 3,460.76 (north)
====  ==========================  ================================

Where a TopMetal2 line is wider than 5 um, it keeps 5 um from its neighbour
wherever they run side by side for more than 50 um (the kit's rule TM2.bR).
The closest such pair is 17.8 um apart.

Static drop is at most 2% per rail at 1.25 times the power of iteration
passes with all four tiles busy on a noisy frame. Drop is linear in current,
so at the workload's own power the limit is 2% / 1.25 = 1.6%, shared
between the levels because their drops add. The top's share carries the
current of all four tiles through its feed bars, straps and taps, while a
tile's share covers its own grid only:

=====  ========================  ===========================================  ========
level  path                      limit at the workload's power                at 1.2 V
=====  ========================  ===========================================  ========
top    taps to tile supply pins  1.3%                                         15.6 mV
tile   supply pins to cells      0.3%                                         3.6 mV
sum                              1.6%, which is 2.0% at 1.25 times the power  19.2 mV
=====  ========================  ===========================================  ========

The split follows the drops worked out by hand for the top and measured for
the tile. With four tiles at about 65 mW each, a tap serves about 15 straps
of about 2.7 mA. The TopMetal1 feed bar between the middle and east taps then
drops about 7.9 mV, a TopMetal2 strap 1.7 mV, the middle tap's TopVia2 cuts
0.9 mV and the spine's own grid about 1 mV, about 11.5 mV or 0.95% in all.
The tile's own grid measured 0.094% in its sign-off run R15. An earlier split
of 0.6% and 1.0% gave the top less than this drop.

These figures were computed. The power window covers iteration passes only,
because load passes draw less and would dilute the figure. The testbench's
``+test=workload`` run prints it (``FIGURE iter_start_ns``,
``FIGURE iter_end_ns``). Decap fills at least 4% of the free row area in each
tile and in the top, and plain fill the rest. Spare-cell groups total at
least 1% of instances (fill, decap and taps aside), placed so that every cell
is within 150 um of one group.

Test
====

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbp``), and clock gating is used
throughout. The chains are:

======================  =============  =======
ports                   level          clock
======================  =============  =======
``scan_in/out[3:0]``    ``u_tile_nw``  ``clk``
``scan_in/out[7:4]``    ``u_tile_ne``  ``clk``
``scan_in/out[11:8]``   ``u_tile_sw``  ``clk``
``scan_in/out[15:12]``  ``u_tile_se``  ``clk``
``scan_in/out[18:16]``  top            ``clk``
``scan_in/out[19]``     top            ``tck``
======================  =============  =======

Each chain holds flops of one clock only, and no chain ends on the first
flop of a synchronizer. The tile's four chains are declared in its RTL, with
``scan_out`` tied 0 until the flow stitches them by location after
placement. The chains and their lengths in the released layouts are given in
the integration notes (Test, Scan). A full load takes as many shift cycles
as the longest chain has flops. The last two flops of the ``tck`` chain (the
TAP's ``tdo`` stage) clock on the falling edge, which saves one cycle, so
that chain shifts in one cycle fewer than it has flops.

``scan_mode`` bypasses every reset synchronizer, so that ``rst_n`` reaches
the flops directly, and ``scan_en`` opens every clock gate through its test
enable. Shifting may pulse both clocks together. Each capture cycle pulses
only ``clk`` or only ``tck`` and holds the other still, because hold between
the two clocks is not timed.

Memory BIST
-----------

MBIST runs in ``func`` at the core clock, requested through the TAP. The
four ``tvd_tile_mbist`` engines test both ports of their three macros at
once, twelve macros in all, through the macros' BIST ports. The March is
March C- with solid data backgrounds: every bit of a word is written with the
element's value, all bit masks open, and a read expects all zeros or all
ones.

=======  =============  ==========  ======
element  address order  operations  cycles
=======  =============  ==========  ======
0        up             w0          512
1        up             r0, w1      1,024
2        up             r1, w0      1,024
3        down           r0, w1      1,024
4        down           r1, w0      1,024
5        up             r0          512
=======  =============  ==========  ======

The two ports split the address space by halves. Port A addresses
{half, row} and port B {~half, row}, and both do the same operation in the
same cycle, so an element walks rows 0 to 511 of one half on port A and of
the other half on port B, and the two ports never address one word in one
cycle. The six elements take 5,120 cycles and run twice, with half = 0 and
then half = 1, so each port tests every word in 10,240 cycles. Each read is
compared two cycles later, when its data sits in the capture registers, and a
mismatch sets the flag of that macro port, which stays set to the end of the
run.

With T the first cycle in which ``bist_start`` is 1 at the tile pin:

===================  ============================  ===========  =======================
cycles               engine                        ``BIST_EN``  memory enables
===================  ============================  ===========  =======================
T + 1                start registered              0            functional
T + 2                fail flags cleared            0            all 0
T + 3                entry                         1            all 0
T + 4 to T + 10,243  March                         1            BIST
T + 10,244           exit                          1            all 0
T + 10,245           last compare                  0            all 0
T + 10,246 on        ``bist_done`` 1, flags final  0            all 0 until start falls
===================  ============================  ===========  =======================

``MEN`` and ``BIST_MEN`` are therefore 0 in the cycles on either side of
each change of ``BIST_EN``, as the macro's datasheet requires, and the
functional enables stay 0 from T + 2 until ``bist_start`` falls. The fail
flags are cleared only when a run starts. ``bist_inject`` is registered with
``bist_start``, and a run keeps the value it starts with. It inverts the
expected word of ``u_mem_u`` port A, so that every read there fails and u_A
is set in every tile. At the top it goes to all four tiles, and a test with
inject reads fail bits 2, 8, 14 and 20 of MBIST_STATUS (0x041041 in bits
25:2).

In the top, ``tvd_mbist_ctrl`` opens a test when the synchronized request is
1, no result is held and every ``bist_done`` is 0, and takes the inject bit
then. The test is pending from that cycle. ``tvd_axis_in`` closes the input
at once, unless a load that the sequencer has started still needs beats, and
then right after that group's last beat. The group in flight finishes by
rule 7, and the sequencer grants the test when it is idle with every
``ctl_busy`` at 0. ``bist_start`` is then 1 until all four tiles report done.
Busy (MBIST_STATUS bit 1) is 1 while a test is pending or running. In the
cycle that all four report done, the 24 fail flags are captured and
``bist_start`` falls. If the request stayed 1 through the test, done is held
until the request falls, and the input reopens at once. Otherwise the test
holds no result, and busy stays 1 and the input closed until every
``bist_done`` is 0. A request that is 1 again by then opens a new test, and
otherwise the input reopens.

Assertions
==========

The RTL carries these assertions, active in every simulation of it:

.. list-table::
   :header-rows: 1
   :widths: 18 12 35 35

   * - assertion
     - module
     - checks
     - protects
   * - ``read_write_collision``
     - ``tvd_sram_2p``
     - no port reads an address that the other port writes in the same
       cycle, as the macro sees the ports behind its BIST multiplexer
       (functional and BIST). Unknown values before reset count as no
       collision
     - the macro has no conflict handling and returns garbage to the read.
       It checks the pass schedule (Memory ports), rule 6 and the March's
       split of the address space
   * - ``bist_switch_idle``
     - ``tvd_sram_2p``
     - no memory enable, functional or BIST, in the cycle before or the
       cycle of a ``BIST_EN`` change. Skipped while the tile's reset is
       asserted
     - the datasheet's idle cycles around ``BIST_EN``. A reset ends a test
       at once and breaks the rule, which is harmless because the first
       pass after reset loads
   * - strap check
     - ``tvd_tile``
     - ``mirror_x`` and ``mirror_y`` keep after reset the values they had
       during it
     - the tile SDC, which times the paths from the straps as two-cycle
       paths because the top ties them to constants

Targets measured by the project's own scripts
=============================================

The sign-off command does not measure these targets, so the project's own
scripts do:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - script
   * - tile utilization (cells and macros, fill and decap excluded)
     - 52%, 49 to 55% accepted
     - ``scripts/layout_targets.py``
   * - plain channel width
     - under 25 um
     - ``scripts/layout_targets.py``
   * - decap
     - at least 4% of free row area in each tile and in the top
     - ``scripts/layout_targets.py``
   * - spare cells
     - at least 1% of instances, every cell within 150 um of a group
     - ``scripts/layout_targets.py``
   * - clock insertion over both levels, slow corner, 5% late derate
     - 5.1 ns
     - ``scripts/clock_tree.py``
   * - clock skew over both levels, slow corner
     - 0.7 ns
     - ``scripts/clock_tree.py``
   * - capture register clocked no earlier than its SRAM
     - 0 ns
     - ``scripts/clock_tree.py``
   * - TopMetal2 spacing of lines wider than 5 um over 50 um
     - 5 um
     - ``flow/top/check_tm2_spacing.py``
   * - scan shift simulation
     - every chain of both levels shifts
     - ``scripts/scan_shift.py``
   * - four-state simulation after reset
     - no control output unknown
     - ``scripts/four_state.py``
   * - flat timing over both levels
     - no setup or hold violation in every mode at the slow and fast
       corners
     - ``scripts/flat_timing.py``
   * - MBIST on the final netlists
     - passes, and reports the planted fail
     - ``scripts/mbist_netlist.py``
   * - pin sides, macro orientation, keep-outs, routing layers, chains
     - as in this document
     - ``flow/check_floorplan.py``

The clock slew at every pin of the clock network of both levels, in every
mode at slow, typical and fast, is read by ``scripts/clock_slew.py`` against
150 ps.
