=============================
Catania-TVD integration notes
=============================

``tvd_top`` is delivered as a hardened block in IHP SG13G2. It denoises pixel
groups that arrive on one 64-bit AXI4-Stream and leave on another, both on
the core clock ``clk`` of 103 MHz (9.708 ns), and it has an IEEE Std 1149.1
TAP on ``tck`` for the memory BIST. Behaviour at the ports is specified in
the Catania-TVD interface, and the design in the Catania-TVD specification.

Each measured figure names the run it comes from (runs table in
``runs/runs.rst``). The block is release 2.1: top run R68 on tile run R67,
both built from the RTL by one ``make signoff`` in a fresh clone with an
empty build folder. Its pins, outline and abstract are release 1.1's, and
the mean clock arrivals at its port registers are within 0.064 ns of release
1.1's.

Release 2.1 repairs two faults of release 2.0 at the ports. The MBIST
controller ends a test whose request fell while the test was pending or
running in a state CLEARING, which holds no result and keeps the input
closed until every ``bist_done`` is 0. A dropped request therefore never
shows done, and a request raised again gets a test of its own. The tile
takes each pass's steps at the dual and primal stations with the pass's
first pixel, so back-to-back passes with different steps no longer share
them.

The flow is release 2.0's with two changes. The tile's SDC bounds ``rst_n``
at 3.9 ns, the block's 5.0 ns less the top's 1.1 ns to the tile pins, and the
tile's repair on the extracted routes sizes the buffers on that path. The
top's clock tree cells take legal sites before the logic is legalized around
them (``flow/top/clock_hold.tcl``). As in release 2.0, the leaf buffers of
the tile's clock tree are ``sg13g2_buf_4`` in place of release 1.1's
``sg13g2_buf_16``.

Later changes to the repair on the extracted routes change neither the
function nor the abstract. In the tile the repair buffers each SRAM capture
register that is clocked earlier than its SRAM, and it places a diode beside
every gate near a cumulative antenna limit and on the net of every tile input
pin but ``clk`` (152 pin diodes in tile run R67). In the top it routes the
nets of router markers again, and where that does not clear a marker, it
mirrors the cell at the marker in place.

Release 1.1 was a metal-only ECO on the spare cells of top run R42 (top run
R45, with tile run R40). Its figures appear here only beside those of
releases 2.1 and 2.0, for the power and for the clock arrival at the port
registers. Its files are made at commit cfa75a9 (``make signoff``, then
``make handoff``). A figure that rests on the tile's abstract views rather
than its layout is marked as an estimate.

Block
=====

The block is a square die with four instances of the tile engine
``tvd_tile`` placed 2 x 2 around a cross. A horizontal spine between the
north and south tiles holds all top-level logic, and a plain channel between
the west and east tiles holds no cells. Each tile is placed in the
orientation that turns its pin edge toward the spine and its ``bist_`` and
``scan_`` pins toward the channel.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - die
     - 3,461.76 x 3,461.76 um, 11.98 mm2
     - top run R68
   * - tile
     - 1,617.12 x 1,519.56 um
     - tile run R67
   * - spine
     - 340.20 um high, 87 rows, y = 1,565.34 to 1,894.20 um
     - top run R68
   * - channel
     - 20.16 um wide, x = 1,721.28 to 1,741.44 um, no rows
     - top run R68

.. list-table::
   :header-rows: 1

   * - instance
     - quadrant
     - orientation
     - lower-left corner (um)
   * - ``u_tile_sw``
     - south-west
     - R0
     - (104.16, 41.58)
   * - ``u_tile_nw``
     - north-west
     - MX
     - (104.16, 1,901.34)
   * - ``u_tile_se``
     - south-east
     - MY
     - (1,741.44, 41.58)
   * - ``u_tile_ne``
     - north-east
     - R180
     - (1,741.44, 1,901.34)

The views describe the block in R0 with north up, which is the only
orientation it was built and checked in. The signal pins are then on the
west edge and the supply taps on the north and south edges. A mirrored or
rotated placement at the chip level moves both with it.

The block uses all routing layers of the kit inside its outline:

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - Metal1
     - cell rails of 0.44 um and cell pins
   * - Metal2 to Metal5
     - signal and clock routing, signal pins on Metal3 and Metal5, and the
       tiles' Metal5 supply straps across their SRAMs (2.0 um, 25 um pitch)
   * - TopMetal1
     - supply grid: the tiles' north-south straps (2.2 um), straps across
       the spine rows (6 um) and one feed bar per net along the north and
       the south edge (18 um)
   * - TopMetal2
     - supply straps 20 um wide, north to south over every tile strap, and
       the twelve supply taps

TopMetal2 over the block belongs to the block. The GDS is delivered with its
metal fill. The filled, merged layout of release 2.1 has no DRC marker in
its sign-off (top run R68). The kit's extra rules, 862 rules and density run
by ``make top-drc-extra``, read none on the same GDS, as they read none in
the tile's own sign-off (tile run R67).

Pins
====

All signal pins sit on the west edge at the spine, in the order of the table
from south to north, at a pitch of 0.84 um. Each pin is 1.0 um deep from the
die edge and 0.2 um wide, and neighbouring pins alternate between Metal3 and
Metal5. Bits of a bus rise from bit 0 in the south, with even bits on Metal3
and odd bits on Metal5. The shapes are in the hand-off LEF
(``build/handoff/tvd_top.lef``, written by ``make handoff``). Positions are
those of top run R68, whose hand-off LEF is equal to release 1.1's byte for
byte.

.. list-table::
   :header-rows: 1
   :widths: 14 26 6 6 26 22

   * - interface
     - port
     - dir
     - width
     - pin centre y (um)
     - layer
   * - scan
     - ``scan_en``
     - in
     - 1
     - 1,653.54
     - Metal3
   * -
     - ``scan_mode``
     - in
     - 1
     - 1,654.38
     - Metal5
   * -
     - ``scan_in[19:0]``
     - in
     - 20
     - 1,655.22 to 1,671.18
     - alternating
   * -
     - ``scan_out[19:0]``
     - out
     - 20
     - 1,672.02 to 1,687.98
     - alternating
   * - stream in
     - ``s_axis_tdata[63:0]``
     - in
     - 64
     - 1,688.82 to 1,741.74
     - alternating
   * -
     - ``s_axis_tlast``
     - in
     - 1
     - 1,742.58
     - Metal3
   * -
     - ``s_axis_tready``
     - out
     - 1
     - 1,743.42
     - Metal5
   * -
     - ``s_axis_tuser``
     - in
     - 1
     - 1,744.26
     - Metal3
   * -
     - ``s_axis_tvalid``
     - in
     - 1
     - 1,745.10
     - Metal5
   * - clock and reset
     - ``clk``
     - in
     - 1
     - 1,745.94
     - Metal3
   * -
     - ``rst_n``
     - in
     - 1
     - 1,746.78
     - Metal5
   * -
     - ``tck``
     - in
     - 1
     - 1,747.62
     - Metal3
   * -
     - ``trst_n``
     - in
     - 1
     - 1,748.46
     - Metal5
   * - stream out
     - ``m_axis_tdata[63:0]``
     - out
     - 64
     - 1,749.30 to 1,802.22
     - alternating
   * -
     - ``m_axis_tlast``
     - out
     - 1
     - 1,803.06
     - Metal3
   * -
     - ``m_axis_tready``
     - in
     - 1
     - 1,803.90
     - Metal5
   * -
     - ``m_axis_tuser``
     - out
     - 1
     - 1,804.74
     - Metal3
   * -
     - ``m_axis_tvalid``
     - out
     - 1
     - 1,805.58
     - Metal5
   * - TAP
     - ``tms``
     - in
     - 1
     - 1,806.42
     - Metal3
   * -
     - ``tdi``
     - in
     - 1
     - 1,807.26
     - Metal5
   * -
     - ``tdo``
     - out
     - 1
     - 1,808.10
     - Metal3
   * -
     - ``tdo_en``
     - out
     - 1
     - 1,808.94
     - Metal5
   * - supply
     - ``VDD``, ``VSS``
     - inout
     - 6 taps each
     - north and south edges (Supply)
     - TopMetal2

The mirror straps of the tiles are tied inside the block and need nothing
from the chip. The block's timing assumes that each input is driven by a
``sg13g2_buf_4`` and each output loaded with 10 fF.

Supply
======

Taps
----

Supply enters through three TopMetal2 taps per rail on the south edge and
three on the north edge. Each tap is the end of one of the block's 20 um
straps, run on to the die edge as a pin 2 um deep (y = 0 to 2 um and
3,459.76 to 3,461.76 um). The coordinates are the tap centres, as the IR-drop
sign-off takes them from ``signoff/tvd_top.toml``:

.. list-table::
   :header-rows: 1

   * - rail
     - tap centre x (um)
     - tap centre y (um)
     - layer, width
   * - ``VDD``
     - 543.64, 1,677.64, 2,919.08
     - 1.00 (south) and 3,460.76 (north)
     - TopMetal2, 20 um
   * - ``VSS``
     - 581.44, 1,639.84, 2,881.28
     - 1.00 (south) and 3,460.76 (north)
     - TopMetal2, 20 um

Each tap must be met by a TopMetal2 strap of the chip's grid of the same
net, 20 um wide, centred on the tap's x and running north or south onto it.
The taps of the two rails stand in pairs 37.8 um apart between centres, so a
chip strap along the edge that touched both would short the rails. The kit's
rule TM2.bR asks 5 um between TopMetal2 lines wider than 5 um wherever they
run side by side for more than 50 um, and the lines of a pair leave 17.8 um.
All twelve taps must be connected, because the IR drop below was computed
with ideal supplies at all six taps of each rail.

Power and current
-----------------

The power figure is the sign-off's, on the iteration passes of the
testbench's ``+test=workload`` run with all four tiles busy, at the typical
corner (1.20 V, 25 C). Activity comes from a simulation without cell delays,
so glitch power is left out. The top's run counts each tile copy with the
power of the tile's own run in the same window.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
     - release 1.1
     - source
   * - one tile
     - 69.4 mW
     - 69.3 mW
     - 75.5 mW
     - tile runs R67, R55 and R40, each in the top's window
   * - block, top and four tiles
     - 286.8 mW
     - 286.1 mW
     - 311.1 mW
     - top run R68 on tile run R67, top run R56 on tile run R55, top run R45
       on tile run R40
   * - current per rail at 1.20 V
     - 239 mA
     - 238 mA
     - 259 mA
     - computed from the block's power
   * - at 1.25 times the power
     - 358.6 mW, 299 mA per rail
     - 357.7 mW, 298 mA per rail
     - 388.8 mW, 324 mA per rail
     - computed

IR drop
-------

Static drop is at most 2% per rail at 1.25 times the workload's power. Drop
is linear in current, so at the workload's power the limit is 1.6%, split
between the levels because their drops add (specification, Power grid).

.. list-table::
   :header-rows: 1

   * - level
     - path
     - limit at the workload's power
     - at 1.20 V
     - measured
     - source
   * - top
     - taps to tile supply pins, the tiles' current included
     - 1.3%
     - 15.6 mV
     - ``VDD`` 1.112% (13.3 mV) and ``VSS`` 1.106% (13.3 mV), both at the
       supply pins of ``u_tile_se``
     - top run R68 on tile run R67
   * - tile
     - supply pins to cells
     - 0.3%
     - 3.6 mV
     - 0.091%, worse rail (``VSS``)
     - tile run R67
   * - sum
     -
     - 1.6%, which is 2.0% at 1.25 times the power
     - 19.2 mV
     - 1.203%
     - sum of the two rows

The drop of the chip's grid up to the taps comes on top of these figures.

Clock
=====

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``tck``
     - use
   * - ``func``
     - 9.708 ns (103 MHz)
     - 50 ns (20 MHz)
     - mission mode, MBIST and TAP access
   * - ``shift``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - scan shift and capture, ``scan_mode`` = 1
   * - ``tap``
     - 9.708 ns
     - 50 ns
     - TAP operated while ``rst_n`` holds the core in reset

``clk`` and ``tck`` are asynchronous and meet only in two-flop
synchronizers inside the block, so the chip may derive them from unrelated
sources. ``tck`` runs at 20 MHz at most in ``func`` and ``tap``. Both clocks
are constrained with 0.3 ns of setup and 0.05 ns of hold uncertainty and a
5% on-chip variation derate.

Insertion
---------

Arrival of the rising ``clk`` edge from the ``clk`` pin, in ns. Rows with the
late derate include the 5% derate. The rows of the port registers are the
reference of the stream budgets below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 9 9 9 23

   * - corner
     - sinks
     - earliest
     - mean
     - latest
     - source
   * - slow, 1.08 V, 125 C
     - all 18,957 sinks of both levels (18,909 registers, 48 SRAM clock
       pins), late derate
     - 2.625
     - 2.907
     - 3.155
     - ``scripts/clock_tree.py`` on top run R68 with tile run R67
   * - slow
     - top's 4,517 ``clk`` registers, late derate
     - 2.625
     - 2.892
     - 3.033
     - top run R68, flow report ``clock_final_slow.txt``
   * - slow
     - top's 227 port registers
     - not measured
     - 2.725
     - 2.851
     - top run R68, sign-off
   * - slow
     - top's 24 ``tck`` port registers, from the ``tck`` pin
     - 1.385
     - 1.461
     - not measured
     - top run R68, sign-off
   * - typical, 1.20 V, 25 C
     - all sinks of both levels
     - from ``make handoff``, ``clock_insertion.txt``
     - from ``make handoff``, ``clock_insertion.txt``
     - from ``make handoff``, ``clock_insertion.txt``
     - top run R68 with tile run R67
   * - typical
     - top's 227 port registers
     - not measured
     - 1.732
     - 1.822
     - top run R68, sign-off
   * - fast, 1.32 V, -40 C
     - all sinks of both levels
     - from ``make handoff``, ``clock_insertion.txt``
     - from ``make handoff``, ``clock_insertion.txt``
     - from ``make handoff``, ``clock_insertion.txt``
     - top run R68 with tile run R67
   * - fast
     - top's 4,517 ``clk`` registers, late derate
     - 1.146
     - 1.256
     - 1.333
     - top run R68, flow report ``clock_final_fast.txt``
   * - fast
     - tile sinks, tile pins (0.502) plus the latency of the tile's Liberty
       view (0.692 to 0.849), estimate
     - 1.194
     - not measured
     - 1.351
     - top run R68, flow report ``clock_final_fast.txt``
   * - fast
     - top's 227 port registers
     - not measured
     - 1.178
     - 1.243
     - top run R68, sign-off

Skew over both levels at the slow corner is the latest minus the earliest
arrival of the first row, against a limit of 0.7 ns.

Port timing and the DMA
-----------------------

The stream budgets count from the mean ``clk`` arrival at the block's stream
port registers, not from the ``clk`` pin. The frame DMA's stream flops must
therefore be clocked from a tree balanced with this block, with the same
insertion as those port registers (the mean in the table above) within the
0.7 ns skew budget. Against an ideal clock at the ``clk`` pin an input path
would gain the whole insertion as false margin. The block's Liberty gives the
stream arcs from the ``clk`` pin with the insertion inside them.

The mean arrivals at the port registers differ from release 1.1's by at
most 0.064 ns (``tck`` at the slow corner), against the 0.1 ns that the
abstract check allows. A DMA tree balanced to release 1.1 takes the
difference from its 0.7 ns skew budget. The means are those of each top
run's sign-off, in ns, and the differences are the abstract check's, taken
before rounding:

.. list-table::
   :header-rows: 1

   * - clock and port registers
     - corner
     - release 1.1, top run R45
     - release 2.0, top run R56
     - release 2.1, top run R68
     - release 2.1 less release 1.1
   * - ``clk``, 227 stream port registers
     - slow
     - 2.704
     - 2.724
     - 2.725
     - +0.021
   * -
     - typical
     - 1.721
     - 1.732
     - 1.732
     - +0.012
   * -
     - fast
     - 1.172
     - 1.178
     - 1.178
     - +0.006
   * - ``tck``, 24 TAP port registers
     - slow
     - 1.526
     - 1.522
     - 1.461
     - -0.064
   * -
     - typical
     - 0.968
     - 0.966
     - 0.927
     - -0.041
   * -
     - fast
     - 0.656
     - 0.655
     - 0.631
     - -0.025

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - ports
     - reference
     - budget outside the block (maximum, minimum 0)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``m_axis_tready``
     - mean ``clk`` arrival at the port registers
     - 4.4 ns input delay, which leaves 5.0 ns inside
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser``
     - mean ``clk`` arrival at the port registers
     - 3.9 ns output delay, which leaves 5.5 ns inside
   * - ``tms``, ``tdi``
     - mean ``tck`` arrival
     - 20 ns
   * - ``tdo``, ``tdo_en``
     - mean ``tck`` arrival, launched on the falling edge
     - 20 ns in ``func`` and ``tap``, 10 ns in ``shift``
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - mean ``clk`` arrival
     - 40% of the period, 16 ns in ``shift``
   * - ``scan_in[19]``, ``scan_out[19]``
     - mean ``tck`` arrival
     - 40% of the period, 16 ns in ``shift``
   * - ``scan_en``
     - mean ``clk`` arrival
     - 10 ns in ``shift``, held 0 otherwise
   * - ``rst_n``, ``trst_n``
     - none
     - 5.0 ns from the pin to every flop it reaches, no removal check

``tdo`` changes on the falling edge of ``tck`` and is sampled on the rising
edge.

Reset
=====

``rst_n`` and ``trst_n`` are asynchronous, active low and independent. Either
may be asserted alone, in any order, and asserting both clears everything.
At power-on the testbench holds both low together and releases them
independently, each after its minimum length. Both must be held at 1 during
scan shift.

.. list-table::
   :header-rows: 1
   :widths: 12 24 32 32

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
     - all ``clk`` state: stream registers and any packet in progress,
       configuration registers (to their reset values), the sequencer and
       its held group, the ``clk`` side of the MBIST controller and the
       framing and address error flags
     - the TAP and MBIST_CTRL, and the SRAM contents, which are not read
       again before the first pass after reset loads them
   * - ``trst_n``
     - 2 ``tck`` cycles, or 100 ns while ``tck`` is stopped, with ``clk``
       running, and ``tms`` = 1 while it rises
     - the TAP (Test-Logic-Reset, instruction IDCODE, MBIST_CTRL 0,
       ``tdo_en`` 0) and the ``tck`` side of the status path
     - all ``clk`` state and the traffic

``s_axis_tready`` and ``m_axis_tvalid`` are 0 while ``rst_n`` is low. With
no memory test requested, ``s_axis_tready`` rises at the third rising edge
of ``clk`` after ``rst_n`` rises, or at the fourth if the synchronizer's
first flop resolves late. A beat offered while ``rst_n`` asserts is lost,
and the DMA restarts with a new packet after the reset. The TAP works from
the first rising edge of ``tck`` after ``trst_n`` rises. A ``trst_n`` during
a memory test drops the request, and the test runs to its end without
holding its result.

Configuration packets
=====================

A packet is the beats up to and including ``s_axis_tlast``, and
``s_axis_tuser`` on its first beat makes it a configuration packet (1) or a
pixel packet (0). Each beat of a configuration packet is one register write,
with the address in ``s_axis_tdata[7:0]`` and the data in
``s_axis_tdata[47:32]``. The other bits are sent as 0. The registers are
write-only, and a group takes its settings at its first beat. A write to an
unknown address changes no register and sets the address error flag
(MBIST_STATUS bit 27). A write takes effect, and the flag is set, when the
block's configuration decoder takes the beat, which can be long after the
port accepted it (Catania-TVD interface, section Packets). Registers and
reset values are in the Catania-TVD interface, section Configuration.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - reset
   * - 0x00 to 0x1E
     - WEIGHT_NODE[0] to WEIGHT_NODE[30]
     - 0x1000
   * - 0x20
     - SIGMA_SHIFT
     - 10
   * - 0x21
     - TAU_SHIFT
     - 6
   * - 0x22
     - ITERATIONS
     - 8
   * - 0x23
     - OVERLAP
     - 8

Frame format
============

The block covers one half of a 1024 x 1024 panel, 1024 columns by 512 rows.
A pixel packet carries one group of 64 x 64 pixels in 1,024 beats, rows from
top to bottom and each row in 16 beats from left to right, with the leftmost
pixel of a beat in ``s_axis_tdata[15:0]``. ``s_axis_tlast`` is set on beat
1,024. The output returns each group cropped by the overlap ov on each edge,
(64 - 2ov) x (64 - 2ov) pixels in the same beat format, with
``m_axis_tuser`` on the first beat and ``m_axis_tlast`` on the last, in the
order the groups arrived.

Output groups tile the half frame at a stride of 64 - 2ov pixels in each
axis, and each input group starts ov pixels before its output, so group
(i, j) reads half-frame columns (64 - 2ov) i - ov to (64 - 2ov) i - ov + 63,
and rows alike with j in place of i. At the default overlap of 8 the stride
is 48, a half frame is 22 x 11 = 242 groups, and a group returns 576 beats.
Pixels outside the half frame are supplied by the DMA as follows:

* beyond the panel border, the image is mirrored about the border, at panel
  coordinate fold(X) in each axis, where fold(X) = -1 - X for X < 0 and
  2047 - X for X > 1023, so pixel -1 takes the value of pixel 0;
* at the line between the two halves of the panel, the DMA sends the other
  half's real pixels, so the seam is denoised like the interior.

Output pixels that fall outside the half frame are discarded by the DMA. A
group arriving with an early or a missing ``s_axis_tlast`` is still
processed, and sets the sticky framing error flag (MBIST_STATUS bit 26).

Test
====

Scan
----

All flops are scan flops, and the block has 20 chains. ``scan_mode`` = 1
bypasses the reset synchronizers, so ``rst_n`` reaches the flops directly,
and ``scan_en`` opens every clock gate through its test enable. Shift runs
at 25 MHz and may pulse ``clk`` and ``tck`` together. Each capture cycle must
pulse ``clk`` alone or ``tck`` alone and hold the other still, because hold
between the two clocks is not timed. Chains hold flops of one clock only.

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - clock
     - flops a chain
     - source
   * - ``scan_in/out[3:0]``
     - ``u_tile_nw``
     - ``clk``
     - 890, 889, 889, 889
     - tile run R67
   * - ``scan_in/out[7:4]``, ``[11:8]``, ``[15:12]``
     - ``u_tile_ne``, ``u_tile_sw``, ``u_tile_se``
     - ``clk``
     - as ``u_tile_nw``
     - tile run R67
   * - ``scan_in/out[18:16]``
     - top
     - ``clk``
     - 1,506, 1,506, 1,505
     - top run R68
   * - ``scan_in/out[19]``
     - top
     - ``tck``
     - 94, shifted in 93 cycles
     - top run R68
   * - longest chain
     -
     -
     - 1,506 shift cycles, 60.2 us at 25 MHz
     - computed

The last two flops of the ``tck`` chain (the TAP's ``tdo`` stage) clock on
the falling edge, so that chain shifts its 94 flops in 93 cycles. The top's
chains are stitched from release 2.1's own placement, and their order differs
from that of earlier releases. A test program must therefore take the chains
of the release that it tests.

Memory BIST
-----------

The BIST tests both ports of all twelve SRAMs at once with March C- at the
core clock in ``func``, and is run through the TAP. The TAP's instruction
register has 4 bits and captures 4'b0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - register
   * - IDCODE
     - 4'b0001, selected after reset
     - 32 bits, 32'h2007_0001 as in release 1.1, manufacturer field 0 until
       the chip assigns one
   * - MBIST_CTRL
     - 4'b1000
     - 2 bits, written at Update-DR: [0] request, [1] inject
   * - MBIST_STATUS
     - 4'b1001
     - 28 bits, read-only, loaded at Capture-DR
   * - BYPASS
     - 4'b1111 and every unlisted code
     - 1 bit

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - meaning
   * - 0
     - done, result held
   * - 1
     - busy, test pending or running
   * - 7:2, 13:8, 19:14, 25:20
     - fail flags of ``u_tile_nw``, ``u_tile_ne``, ``u_tile_sw``,
       ``u_tile_se``, each {f_B, f_A, p_B, p_A, u_B, u_A}
   * - 26
     - framing error, sticky, cleared by ``rst_n``
   * - 27
     - address error, sticky, cleared by ``rst_n``

The testbench runs a test in this sequence, and the chip's test program
follows it:

#. Load MBIST_CTRL and shift in request = 1 with inject = 0. The block
   closes its input at once, or after the last beat of a group that is
   loading, so a packet that waits at the input can stop part way until the
   test ends. With ``s_axis_tready`` low, the block lets the group in flight
   finish and leave, and then runs the March.
#. Load MBIST_STATUS and read it until done is 1 and busy is 0. The fail
   flags (bits 25:2) are all 0 on a pass.
#. Load MBIST_CTRL and shift in 0, which releases the result, and done
   falls. The input has reopened when the test ended, and the first group
   after the test is loaded afresh, since the March overwrites the memories.

Inject = 1 plants a fail in ``u_mem_u`` port A of each tile, which reads
0x041041 in bits 25:2, to show that the flags work.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - March, ``bist_start`` to ``bist_done`` in each tile
     - 10,246 ``clk`` cycles, 99.5 us at 103 MHz
     - design (Catania-TVD interface, Tile port timing)
   * - request to done read through the TAP, a group iterating
     - 12,464 ``clk`` cycles
     - top run R68, sign-off bench ``+test=mbist`` (RTL)
   * - request to done read through the TAP, a group loading
     - 12,974 ``clk`` cycles
     - top run R68, sign-off bench ``+test=mbist`` (RTL)
   * - MBIST on the final netlists
     - pass, planted fail reported
     - top run R68 with tile run R67, ``scripts/mbist_netlist.py``

Views
=====

``make handoff`` builds the views of the block in ``build/handoff`` from the
final databases of both levels, each timing view in a session with one
corner loaded, and lists every file with its size, SHA-256, commit and runs
in ``manifest.tsv``. A run is named as ``make signoff`` recorded it, with its
commit, verdict and the digest of its sign-off report, and the manifest is
refused when the build's report or the top's GDS is not the one that run
signed off:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tvd_top.gds``
     - the filled layout of the top with the four tiles merged in
   * - ``tvd_top.lef``
     - the abstract: outline, every pin with its shapes, the six TopMetal2
       taps of each rail, obstructions on Metal1 to TopMetal1 over the whole
       block and on the block's own TopMetal2 straps
   * - ``tvd_top_slow.lib``, ``tvd_top_typ.lib``, ``tvd_top_fast.lib``
     - timing models in ``func`` mode at slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - ``tvd_top.v``, ``tvd_tile.v``, ``tvd_tile.spice``
     - the final netlists of both levels and the tile's SPICE netlist
   * - ``tvd_top_CORNER.spef``, ``tvd_tile_CORNER.spef``
     - extracted parasitics of both levels at each corner
   * - ``tvd_top_MODE_CORNER.sdc``, ``tvd_tile_MODE_CORNER.sdc``
     - constraints of each mode (``func``, ``shift``, ``tap`` for the top,
       ``func`` and ``shift`` for the tile) at each corner, written resolved
   * - ``spare_cells.tsv``
     - every free spare cell of the top and of the four tile copies: group,
       instance, master, the tie state of each input, origin and centre in
       the top's coordinates. Release 2.1 uses no spare cell (588 spare logic
       cells in 42 groups in top run R68)
   * - ``clock_insertion.txt``
     - the clock arrivals of the insertion table, per corner

The stream budgets of the project's SDC count from the mean clock arrival at
the port registers, which a helper of the sign-off command computes. The
hand-off SDC carries that arrival as a number per corner, with a comment
line that says what it is, so one SDC a mode and corner reads in any timer.

The clock pins' min and max clock tree path give the earliest and latest
arrival at the block's sinks (its registers and the tile clock pins), as in
``clock_insertion.txt``. Where ``write_timing_model`` states other figures,
as it did for ``clk`` at every corner in top run R68 (a min of 1.021 ns over
a max of 0.445 ns at the fast corner), ``make handoff`` writes the sinks'
figures in their place and reports it.

The timing models are written by OpenSTA's ``write_timing_model``, which
leaves out the on-chip variation derates of the SDC. Each model's input setup
and hold tables therefore carry a guard, the difference between each port's
timing with the derates and without, up to 0.28 ns at the slow corner in the
hand-off of top run R68. A model has one delay table per output arc, so each
output's earlier edge carries its minimum delay and the other edge its
maximum. A path that times one edge of an output alone can read it up to
0.08 ns early (slow corner, same hand-off). ``scripts/timing_model_check.py``
(``make timing-model``) compares each corner's model with flat timing over
both levels on the stream and TAP ports, setup and hold, within 50 ps.

The sign-off gives SIGNOFF PASS for the tile in tile run R67 and for the top
in top run R68 on tile run R67, each in a whole run with ``--record``. Both
runs come from one ``make -j2 signoff`` of commit 0d419e7 in a fresh clone
with an empty build folder. Commit 06d771e adds the two runs' recorded
figures to ``runs/signoff.csv`` and changes nothing else. At that commit, in
the same clone, the sign-off with ``--release`` gave SIGNOFF PASS at both
levels (31 checks for the tile, 32 for the top), with the lock compared and
the recorded figures matched, and ``make handoff`` made the views. Every own
check passes on the layouts of R68 and R67:

* scan shift through all 20 top chains and the tile's four, and scan capture;
* the four-state simulation after reset (IDCODE 32'h2007_0001) and MBIST on
  the final netlists;
* flat timing over both levels in every mode (worst setup slack 0.206 ns,
  worst hold slack 0.050 ns);
* the clock tree over both levels (insertion 3.155 ns against 5.1 ns, skew
  0.530 ns against 0.7 ns), with no SRAM capture register clocked before its
  SRAM (least margin 0.045 ns);
* the clock slew (worst 143.9 ps at the slow corner against 150 ps, no pin
  over);
* the layout targets, TopMetal2 spacing and the strict antenna rules at both
  levels (0 markers);
* the timing models against flat timing (within 23 ps, against 50 ps) and the
  abstract against release 1.1's, which passes every pin.

The two repairs of release 2.1 each have a bench that fails on release 2.0's
code. Both benches, the tile steps bench on four copies of R67's netlist and
the MBIST drop bench on R68's with R67's, were also run by hand on the final
netlists in Verilator without cell delays, and every run passed. With the
request held, the input reopened 10,253 ``clk`` cycles after the Update-DR
edge that raised it.

Not signed off are the estimates marked as such and everything at the chip
level. The README's targets table gives every figure with its run.
