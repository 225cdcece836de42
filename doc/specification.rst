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

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - top
     - ``tvd_top``
     - one
   * - tile engine partition
     - ``tvd_tile``
     - ``u_tile_nw``, ``u_tile_ne``, ``u_tile_sw``, ``u_tile_se``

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
     - ``A_DLY`` and ``B_DLY`` tied 1, BIST clock pins on the functional
       clock, assertion that no port reads an address that the other port
       writes in the same cycle (functional and BIST ports), active in every
       simulation
   * - ``tvd_clock_gate``
     - ``sg13g2_slgcp_1`` (``CLK``, ``GATE``, ``SCE``, ``GCLK``)
     - ``SCE`` driven by ``scan_en``
   * - ``tvd_sync``
     - two flops, width parameter
     - flops named for the crossing
   * - ``tvd_reset_sync``
     - two flops
     - asynchronous assertion, synchronous release, bypassed by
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
to 32 only 16 and 32 divide 1024, so W is one of the two, and 32 is the
design value. A tile holds W
columns by R = 1024 / W rows, so a pass is always 1024 cycles. A group is
2W columns by 2R rows (64 x 64 at W = 32), a pixel packet is 2W x 2R / 4
beats (1024), and the four tiles cover the group in quadrants.

Coordinates
-----------

Group image coordinates run x = 0 to 2W - 1 from left to right and y = 0 to
2R - 1 from top to bottom. The quadrant of a pixel and the strap values of
the tile that holds it are:

.. list-table::
   :header-rows: 1

   * - tile
     - pixels
     - ``mirror_x``
     - ``mirror_y``
   * - ``u_tile_nw``
     - x < W, y < R
     - 1
     - 1
   * - ``u_tile_ne``
     - x >= W, y < R
     - 0
     - 1
   * - ``u_tile_sw``
     - x < W, y >= R
     - 1
     - 0
   * - ``u_tile_se``
     - x >= W, y >= R
     - 0
     - 0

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
one. The dual update therefore follows the read by W cycles where y is
unmirrored (south tiles, whose next row has yet to be read) and only by the
halo latency where y is mirrored (north tiles). The primal update follows
the read by one fixed offset, the same in every tile, so that write-back is
in lockstep and the dual values of a mirrored row are ready before the
primal needs them. ``tvd_linebuf`` holds what either case needs.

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
one register in ``tvd_halo`` and the receiving tile's input register. The
limit is four cycles, port registers included.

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

.. list-table::
   :header-rows: 1

   * - memory
     - bits 15:0
     - bits 31:16
   * - ``u_mem_u``
     - u, unsigned count
     - ubar, unsigned count
   * - ``u_mem_p``
     - p1, signed Q1.14 (x component)
     - p2, signed Q1.14 (y component)
   * - ``u_mem_f``
     - f, unsigned raw count
     - a, unsigned Q0.16 fidelity coefficient

Intermediate values:

.. list-table::
   :header-rows: 1

   * - value
     - format
     - range
   * - g1, g2
     - 17-bit signed count
     - -65535 to 65535
   * - q1, q2
     - 18-bit signed Q3.14
     - -131072 to 131071
   * - h1, h2
     - 16-bit signed Q3.12
     - -32768 to 32767
   * - n
     - 32-bit unsigned Q6.24
     - 0 to 2^31
   * - pn1, pn2
     - 16-bit signed Q1.14
     - -16384 to 16384
   * - div
     - 18-bit signed Q1.14
     - -65536 to 65536
   * - dd
     - 17-bit signed count
     - -65535 to 65535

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

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - j
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 65030
     - 64052
     - 63117
     - 62222
     - 61363
     - 60540
     - 59748
     - 58987
   * - 8
     - 58254
     - 57548
     - 56867
     - 56210
     - 55574
     - 54960
     - 54366
     - 53791
   * - 16
     - 53233
     - 52693
     - 52169
     - 51660
     - 51165
     - 50685
     - 50218
     - 49763
   * - 24
     - 49321
     - 48890
     - 48470
     - 48061
     - 47663
     - 47273
     - 46894
     - 46523
   * - 32
     - 46161
     - 45807
     - 45462
     - 45124
     - 44793
     - 44470
     - 44153
     - 43843
   * - 40
     - 43540
     - 43243
     - 42951
     - 42666
     - 42386
     - 42112
     - 41843
     - 41579
   * - 48
     - 41320
     - 41065
     - 40816
     - 40571
     - 40330
     - 40093
     - 39861
     - 39632
   * - 56
     - 39408
     - 39187
     - 38970
     - 38756
     - 38546
     - 38340
     - 38136
     - 37936
   * - 64
     - 37739
     - 37545
     - 37354
     - 37166
     - 36980
     - 36798
     - 36618
     - 36441
   * - 72
     - 36266
     - 36093
     - 35924
     - 35756
     - 35591
     - 35428
     - 35267
     - 35109
   * - 80
     - 34953
     - 34798
     - 34646
     - 34496
     - 34347
     - 34201
     - 34056
     - 33913
   * - 88
     - 33772
     - 33633
     - 33496
     - 33360
     - 33225
     - 33093
     - 32962
     - 32832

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

.. list-table::
   :header-rows: 1

   * - seg
     - f from
     - f to
     - frac step
     - seg
     - f from
     - f to
     - frac step
   * - 0
     - 0
     - 2
     - 16384
     - 15
     - 384
     - 511
     - 128
   * - 1
     - 3
     - 3
     - 16384
     - 16
     - 512
     - 767
     - 64
   * - 2
     - 4
     - 5
     - 8192
     - 17
     - 768
     - 1023
     - 64
   * - 3
     - 6
     - 7
     - 8192
     - 18
     - 1024
     - 1535
     - 32
   * - 4
     - 8
     - 11
     - 4096
     - 19
     - 1536
     - 2047
     - 32
   * - 5
     - 12
     - 15
     - 4096
     - 20
     - 2048
     - 3071
     - 16
   * - 6
     - 16
     - 23
     - 2048
     - 21
     - 3072
     - 4095
     - 16
   * - 7
     - 24
     - 31
     - 2048
     - 22
     - 4096
     - 6143
     - 8
   * - 8
     - 32
     - 47
     - 1024
     - 23
     - 6144
     - 8191
     - 8
   * - 9
     - 48
     - 63
     - 1024
     - 24
     - 8192
     - 12287
     - 4
   * - 10
     - 64
     - 95
     - 512
     - 25
     - 12288
     - 16383
     - 4
   * - 11
     - 96
     - 127
     - 512
     - 26
     - 16384
     - 24575
     - 2
   * - 12
     - 128
     - 191
     - 256
     - 27
     - 24576
     - 32767
     - 2
   * - 13
     - 192
     - 255
     - 256
     - 28
     - 32768
     - 49151
     - 1
   * - 14
     - 256
     - 383
     - 128
     - 29
     - 49152
     - 65535
     - 1

Raw values 0 and 1 take a = N[0]. The table is read live during a group's
load. Configuration packets never lie inside a pixel packet, and every pixel
beat must see exactly the node writes of the configuration beats accepted
before it, so a node write must not reach the lookup stage ahead of a pixel
beat accepted earlier. The result is then the same as a copy of the table
taken at the group's first beat.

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
     - port A reads ahead, port B writes back
     - port A reads, port B writes back
     - port A reads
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
``u_mem_f`` and p = 0.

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
   held), no new group starts and the input accepts no beat. The group in
   flight finishes its iterations and leaves by UNLOAD. MBIST then runs in
   all tiles, and after it ``held`` = 0 and the first pass is LOAD. From the
   cycle it is pending, the test runs to its end even if the request falls.
8. After reset ``held`` = 0, so the first pass is LOAD.

Every pass starts in all four tiles in the same cycle (``ctl_start``), and
``ctl_busy`` tells the sequencer when the pass's last access has landed.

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

Load and unload stall separately, the load for an empty input and the unload
for a full output, and all active tiles stall together. ITER passes never
stall.

Memory ports
------------

Within an ITER pass the write-back follows the read of the same address by
a fixed offset D of about W + 21 cycles, with 0 < D < 1024. The read
address is t and the write address t - D in cycle t of the pass, and in the
first D cycles of the next pass the writes of the previous one go to
1024 + t - D. Neither equals t, and every address is read in pass k + 1
after pass k wrote it. Rule 6 keeps load, unload and iteration apart, and
the March never places a read and a write of one address on the two ports in
one cycle. No SRAM port therefore reads a word that the other port writes in
the same cycle, which the assertion in ``tvd_sram_2p`` checks in every
simulation.

Throughput
----------

The sustained workload (input always valid, output always ready, no
configuration packet, ITERATIONS 8) must give at most 9,300 cycles a group,
measured between successive groups' first accepted input beats in steady
state and printed by the testbench as ``FIGURE group_cycles N``. In steady
state one group takes a LOAD_UNLOAD pass and eight ITER passes, plus the fill
where a pass must wait for the previous one to land. Cycle counts given as
"about" here are estimates. The RTL sets them exactly.

.. list-table::
   :header-rows: 1

   * - part
     - cycles at W = 32
   * - 9 passes of 1024 cycles
     - 9,216
   * - drain from the last ITER read to its last write-back, before the unload
       (W + 1 + about 20 pipeline and halo stages)
     - about 53
   * - load tail from the last input beat to the last load write, before the
       first ITER (input register, weight unit, distribution, port register)
     - about 15
   * - total
     - about 9,284

The design aims at 9,290 at most, which leaves about 6 cycles for the
sequencer's turn-around between passes and 10 cycles of margin under the
limit. At W = 16 the drain is about 16
cycles shorter. At 9,300 cycles a half frame of 242 groups takes 21.9 ms,
so the block can sustain 45.8 frames/s against the 30 needed (computed).

Floorplan
=========

Die and tiles
-------------

The die is square, about 3.45 mm a side. The four tiles sit 2 x 2 with
their inner edges toward the center:

.. list-table::
   :header-rows: 1

   * - tile
     - orientation
     - inner edges
     - lower-left corner (um, about)
   * - ``u_tile_sw``
     - R0
     - north, east
     - (43, 43)
   * - ``u_tile_nw``
     - MX
     - south, east
     - (43, 1835)
   * - ``u_tile_se``
     - MY
     - north, west
     - (1735, 43)
   * - ``u_tile_ne``
     - R180
     - south, west
     - (1735, 1835)

A horizontal spine of about 220 um between the north and south tiles holds
all top logic. The decoder and weight unit lie at its west end beside the
pins, and distribution, collection, sequencer and ``tvd_halo`` at the
center. A plain channel of 20 um between the west and east tiles holds no
placed cell and carries only the ``bist_`` and ``scan_`` nets.

Tile core
---------

The tile is sized so that cells plus macros fill 52% of its core in the
final layout, fill and decap excluded, which is how utilization is measured
here. The estimate counts about 5,500 scan flops a tile (line buffers of
about 3,700 bits, 16 to 20 pipeline stages, port registers), which at
69 um2 for ``sg13g2_sdfrbp_1`` are 0.38 mm2, and about 0.58 mm2 of cells
in all with the growth from the clock tree and repair. Each macro is
685.49 x 385.37 um (0.264 mm2) by its datasheet, so the three take
0.793 mm2. The core must then be (0.58 + 0.793) / 0.52 = 2.64 mm2, and
1,672 x 1,572 um (2.63 mm2, 52.2%) is used (computed). The first synthesis
gives the real cell area, and the core is resized from it.

Macros
------

In the tile's R0 view (lower-left corners in um, about):

.. list-table::
   :header-rows: 1

   * - macro
     - position
     - orientation
     - pin edge
   * - ``u_mem_u``
     - (0, 0)
     - MX
     - north
   * - ``u_mem_p``
     - (705.49, 0)
     - MX
     - north
   * - ``u_mem_f``
     - (0, 1186.63)
     - R0
     - south

Every signal pin of the macro is on one long edge (Metal2), with the four
clock pins near its middle. The two south macros stand side by side 20 um
apart (1,391 um together), with a soft blockage in the gap. The datapath
fills the band of 801 um between the two macro rows, with each macro's
capture registers along its pin edge, and the 281 um east of the south row
(computed). Control, port registers and halo logic sit in the north-east,
at the inner corner. Every macro keeps a placement halo of 10 um on the
sides that face cells.

In the top, the composed macro orientations are:

.. list-table::
   :header-rows: 1

   * - tile
     - ``u_mem_u``, ``u_mem_p``
     - ``u_mem_f``
   * - ``u_tile_sw``
     - MX
     - R0
   * - ``u_tile_nw``
     - R0
     - MX
   * - ``u_tile_se``
     - R180
     - MY
   * - ``u_tile_ne``
     - MY
     - R180

Pins
----

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - interfaces
     - pins
   * - tile (R0 view)
     - north (spine), east of ``u_mem_f``
     - ``clk``, ``rst_n``, ``mirror_``, ``ctl_``, ``ld_``, ``ul_``,
       ``halo_x_``, ``halo_y_``
     - 244
   * - tile (R0 view)
     - east (channel), near the north-east corner
     - ``bist_``, ``scan_``
     - 19
   * - top
     - west, at the spine's west end
     - stream, TAP, scan, clocks, resets
     - 186

``halo_x_`` sits on the spine edge at the inner corner (design review,
DR-7). On the channel edge its 64 nets a tile would bring about 166 nets into
a channel of 82 tracks.

Main sizes and margins
----------------------

These were computed with Python from the figures above.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
   * - die width
     - 2 x 1,672 + 20 = 3,364 um of tiles and channel, plus two margins of
       43 um, 3,450 um
   * - spine
     - a square die needs 2 x 1,572 + spine = 3,364 um, so the spine is
       20 + 2 x (1,672 - 1,572) = 220 um
   * - margins
     - 43 um on every side, holding the TopMetal1 feed bars on the north and
       south edges
   * - channel
     - 20 um, under the 25 um limit. Metal2 and Metal4 run vertically at a
       pitch of 0.48 um, so it has 2 x 41 = 82 tracks. It carries 2 x 19 = 38
       nets in each half, with no buffer
   * - top pins
     - 186 pins in the spine's 220 um of the west edge, which has 523 tracks
       a layer on Metal3 and Metal5 at a pitch of 0.42 um
   * - spine logic
     - at the tile's average cell area with growth (34 um2), the top's
       estimated 14,000 cells take 0.48 mm2, 65% of the spine's 0.74 mm2

If the top's first synthesis needs a taller spine, the tiles are reshaped at
equal area so that tile width minus tile height stays (spine - 20 um) / 2,
and the die stays square with the channel at 20 um.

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
at 9.708 ns without clock latency and has no hold check.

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
Trunks run on Metal5 and TopMetal1 at double width and double spacing, in
tracks that the power grid leaves free. The port registers of each level are
clocked close to one another, because the port budgets count from their mean
clock arrival.

SRAM read path
--------------

Every SRAM output goes only to a capture register at the macro's pin edge,
and that register's clock must not arrive earlier than the SRAM's. From the
macro's datasheet and slow Liberty (computed):

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period less setup uncertainty, 9.708 - 0.3
     - 9.408
   * - clock to ``DOUT``, rising, slow corner (datasheet)
     - 7.48
   * - left before wire, setup and derate
     - 1.93
   * - 5% late derate on the clock-to-``DOUT`` arc
     - 0.37
   * - setup of ``sg13g2_sdfrbp_1`` at sharp slews, slow corner
     - about 0.35
   * - left for the wire and the unshared clock path
     - about 1.2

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

Signals use Metal1 to Metal5. In the tile, Metal1 rails follow the rows,
Metal5 straps cross every macro's Metal4 pins ``VDD!``, ``VDDARRAY!`` and
``VSS!``, and TopMetal1 straps at a pitch of about 75 um are the tile's
supply pins (about 22 across a tile). At the top, TopMetal2 straps run north
to south directly over the tiles' TopMetal1 straps and the spine's own, joined
to them along their length. TopMetal2 is used at the top only. The straps end
on TopMetal1 feed bars in the north and south margins, and three TopMetal2
taps per rail on each edge, six per rail in all, join the bars to the chip's
straps. Where a TopMetal2 line is wider than 5 um, it keeps 5 um from its
neighbour wherever they run side by side for more than 50 um (the kit's rule
TM2.bR), straps and bars included.

Static drop is at most 2% per rail at 1.25 times the power of iteration
passes with all four tiles busy on a noisy frame. Drop is linear in current,
so at the workload's own power the limit is 2% / 1.25 = 1.6%, shared
between the levels because their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - path
     - limit at the workload's power
     - at 1.2 V
   * - top
     - taps to tile supply pins
     - 0.6%
     - 7.2 mV
   * - tile
     - supply pins to cells
     - 1.0%
     - 12 mV
   * - sum
     -
     - 1.6%, which is 2.0% at 1.25 times the power
     - 19.2 mV

These figures were computed. The power window covers iteration passes
only, because load passes draw less and would dilute the figure. Decap fills at least 4% of the
free row area in each tile and in the top, and plain fill the rest.
Spare-cell groups total at least 1% of instances (fill, decap and taps
aside), placed so that every cell is within 150 um of one group.

Test
====

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbp``), and clock gating is used
throughout. The chains are:

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - clock
   * - ``scan_in/out[3:0]``
     - ``u_tile_nw``
     - ``clk``
   * - ``scan_in/out[7:4]``
     - ``u_tile_ne``
     - ``clk``
   * - ``scan_in/out[11:8]``
     - ``u_tile_sw``
     - ``clk``
   * - ``scan_in/out[15:12]``
     - ``u_tile_se``
     - ``clk``
   * - ``scan_in/out[18:16]``
     - top
     - ``clk``
   * - ``scan_in/out[19]``
     - top
     - ``tck``

Each chain holds flops of one clock only, and no chain ends on the first
flop of a synchronizer. The tile's four chains are declared in its RTL,
with ``scan_out`` tied 0 until the flow stitches them. With about 5,500 flops
a tile, a tile chain is about 1,375 flops long, which takes 55 us to shift
at 25 MHz (computed).

``scan_mode`` bypasses every reset synchronizer, so that ``rst_n`` reaches
the flops directly, and ``scan_en`` opens every clock gate through its test
enable. Shifting may pulse both clocks together. Each capture cycle pulses
only ``clk`` or only ``tck`` and holds the other still, because hold between
the two clocks is not timed.

Memory BIST
-----------

MBIST runs in ``func`` at the core clock, requested through the TAP. All
four ``tvd_tile_mbist`` engines test both ports of their three macros at
once, twelve macros in all, through the macros' BIST ports, and report a
done flag and one fail flag per macro port. ``MEN`` and ``BIST_MEN`` are
held low for one cycle before and after each change of ``BIST_EN``, as the
macro's datasheet requires. ``bist_inject`` inverts the compare data of
``u_mem_u`` port A, so that a planted fail must appear in every tile.

The March algorithm and its length in cycles are given in the tile's RTL
(``tvd_tile_mbist``) and will be stated here.

Targets measured by the project's own scripts
=============================================

The sign-off command does not measure these targets, so the project's own
scripts do:

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - tile utilization (cells and macros, fill and decap excluded)
     - 52%
   * - plain channel width
     - under 25 um
   * - clock insertion over both levels, slow corner, 5% late derate
     - 5.1 ns
   * - clock skew over both levels, slow corner
     - 0.7 ns
   * - decap
     - at least 4% of free row area in each tile and in the top
   * - spare cells
     - at least 1% of instances, every cell within 150 um of a group
   * - TopMetal2 spacing of lines wider than 5 um over 50 um
     - 5 um
   * - clock-pin slew, where the SDC limits it
     - the SDC's limit at every corner and mode
   * - scan shift simulation
     - every chain of both levels shifts
   * - four-state simulation after reset
     - no control output unknown
   * - flat timing over both levels
     - no setup or hold violation at the slow and fast corners
   * - MBIST on the final netlist
     - passes, and reports the planted fail
   * - pin sides, macro orientation, keep-outs, routing layers, chains
     - as in this document (``flow/check_floorplan.py``)
