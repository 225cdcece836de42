=====================
Catania-TVD interface
=====================

``tvd_top`` takes pixel groups and configuration packets on one 64-bit
AXI4-Stream and returns denoised groups on another, both on ``clk``. A TAP on
``tck`` (IEEE Std 1149.1) gives access to the memory BIST and to the framing
and address error flags. This document gives what is seen at the ports and registers of
``tvd_top`` and ``tvd_tile``. The arithmetic, pass order and floorplan are in
the specification.

Top ports
=========

Every budget counts from the mean arrival of its clock at the level's port
registers (see Stream timing against the DMA in the specification). A budget
given as one figure is the maximum input or output delay, with a minimum of
0 ns. Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 28 34

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - 9.708 ns in ``func`` and ``tap``, 40 ns in ``shift``
     - core clock
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous, 5.0 ns from the pin to every flop it reaches, no
       removal check. Held 0 in ``tap``
     - core reset, active low
   * - ``tck``
     - in
     - 1
     -
     - 50 ns in ``func`` and ``tap``, 40 ns in ``shift``
     - TAP clock
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - asynchronous, 5.0 ns from the pin to every flop it reaches, no
       removal check
     - TAP reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - 4.4 ns
     - four pixels, pixel k in bits 16k+15:16k, the leftmost in k = 0, or
       one register write
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - 4.4 ns
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 3.9 ns
     - input beat accepted
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - 4.4 ns
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - 4.4 ns
     - on a packet's first beat, 1 for a configuration packet and 0 for a
       pixel packet. Ignored on other beats
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - 3.9 ns
     - four denoised pixels, same order as the input
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 3.9 ns
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - 4.4 ns
     - output beat accepted
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 3.9 ns
     - last beat of a group
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - 3.9 ns
     - first beat of a group
   * - ``tms``
     - in
     - 1
     - ``tck``
     - 20 ns in every mode
     - TAP mode select
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - 20 ns in every mode
     - TAP data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - 20 ns in ``func`` and ``tap``, 10 ns in ``shift``
     - TAP data out, valid while ``tdo_en`` is 1
   * - ``tdo_en``
     - out
     - 1
     - ``tck`` falling
     - 20 ns in ``func`` and ``tap``, 10 ns in ``shift``
     - 1 in Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``tck``
     - 25% of the period, 10 ns, in ``shift``. Held 0 in ``func`` and
       ``tap``
     - scan shift enable, opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in ``shift``, 0 in ``func`` and ``tap``
     - test mode, bypasses the reset synchronizers
   * - ``scan_in[18:0]``
     - in
     - 19
     - ``clk``
     - 40% of the period: 16 ns in ``shift``, 3.88 ns in ``func`` and
       ``tap``
     - chain inputs: [15:0] tiles, [18:16] top
   * - ``scan_in[19]``
     - in
     - 1
     - ``tck``
     - 40% of the period: 16 ns in ``shift``, 20 ns in ``func`` and ``tap``
     - chain input of the top's ``tck`` chain
   * - ``scan_out[18:0]``
     - out
     - 19
     - ``clk``
     - 40% of the period: 16 ns in ``shift``, 3.88 ns in ``func`` and
       ``tap``
     - chain outputs, as ``scan_in``
   * - ``scan_out[19]``
     - out
     - 1
     - ``tck``
     - 40% of the period: 16 ns in ``shift``, 20 ns in ``func`` and ``tap``
     - chain output of the top's ``tck`` chain, which shifts in one cycle
       fewer than it has flops

Tile i, in the order NW, NE, SW, SE, takes ``scan_in[4i+3:4i]`` and drives
``scan_out[4i+3:4i]``. The scan data ports carry no function in ``func`` and
``tap``, and the budgets given there keep their paths constrained. In
``shift`` a ``tdo`` launch at the falling edge (20 ns) must reach the port by
40 - 0.3 - 10 = 29.7 ns, which leaves 9.7 ns for the clock tree, the register
and the output buffer (computed). ``scan_en`` keeps 25% rather than 40%,
because it also reaches the TAP's falling-edge flops, which capture half a
period after the edge that its budget counts from.

The top's chains 16 to 18 are on ``clk`` and chain 19 on ``tck``, stitched
by location from each release's own placement. Their lengths are given in the
integration notes (Test, Scan). A tester program must take the chain lengths
and orders of the release that it tests.

Stream behaviour
----------------

A beat moves when ``tvalid`` and ``tready`` are both 1 at a rising edge of
``clk``. Every stream output comes from a register, and neither
``s_axis_tready`` nor ``m_axis_tvalid`` depends combinationally on an input.
The input takes at most one beat a cycle. A pixel packet is one group of
1024 beats (W = 32), the group's rows in order from top to bottom and each
row in 2W / 4 beats from left to right. The output carries each group as
(2R - 2ov)(2W - 2ov) / 4 beats (576 at the default overlap), with
``m_axis_tuser`` on the first and ``m_axis_tlast`` on the last, in the order
of the input groups.

Tile ports
==========

Every data and control input has a register just inside the tile edge, and
every output comes from a register. ``clk``, ``rst_n``, ``mirror_`` and
``scan_`` have none. Every port but ``clk`` and ``rst_n`` has 6.0 ns of the
period outside the tile in each direction, counted from the mean clock
arrival at the tile's registers, which leaves the tile
9.708 - 0.3 - 6.0 = 3.4 ns from pin to port register and from port register
to pin (computed). The same 6.0 ns hold for the scan ports in ``shift``.
``rst_n`` is bounded at 3.9 ns from the pin without clock latency, the
block's 5.0 ns less the top's 1.1 ns to the tile pins, and has no removal
check. The straps take 6.0 ns as well, and their paths are timed as
two-cycle paths, because the top ties them to constants. Every port is
driven by ``sg13g2_buf_4`` and loaded with 10 fF. Widths are for
``TILE_COLS`` = 32.

============================  ===  =======  ======================================================================
port                          dir  width    meaning
============================  ===  =======  ======================================================================
``clk``                       in   1        core clock
``rst_n``                     in   1        asynchronous reset, released through the tile's ``tvd_reset_sync``
``mirror_x``, ``mirror_y``    in   1 each   straps (NW 1,1, NE 0,1, SW 1,0, SE 0,0)
``scan_en``                   in   1        scan shift enable, held 0 in ``func``
``scan_mode``                 in   1        test mode, 1 in ``shift`` and 0 in ``func``
``scan_in``                   in   4        chain inputs, stitched by the flow
``scan_out``                  out  4        chain outputs, tied 0 in the RTL
``ctl_start``                 in   1        one-cycle pulse, starts a pass of kind ``ctl_kind``
``ctl_kind``                  in   2        0 LOAD, 1 ITER, 2 LOAD_UNLOAD, 3 UNLOAD
``ctl_first``                 in   1        the ITER pass is the group's first (u = ubar = f, p = 0)
``ctl_sigma_shift``           in   4        s_eff, clamped by the top
``ctl_tau_shift``             in   4        t_eff, clamped by the top
``ctl_busy``                  out  1        1 while the pass runs (Tile port timing)
``ld_valid``                  in   1        a load pair this cycle
``ld_data_a``                 in   32       {a, f} of the pair's left pixel (even xq)
``ld_data_b``                 in   32       {a, f} of the pair's right pixel
``ul_req``                    in   1        read the next unload pair
``ul_valid``                  out  1        a returned pair, exactly 4 cycles after ``ul_req``
``ul_data_a``, ``ul_data_b``  out  16 each  u of the pair's left and right pixel
``halo_x_out``                out  32       {p1_new, ubar} toward the x neighbour
``halo_x_in``                 in   32       {p1_new, ubar} from the x neighbour
``halo_y_out``                out  32       {p2_new, ubar} toward the y neighbour
``halo_y_in``                 in   32       {p2_new, ubar} from the y neighbour
``bist_start``                in   1        level, runs the March while 1 and not done
``bist_inject``               in   1        inverts the compare data of ``u_mem_u`` port A
``bist_done``                 out  1        March finished, held until ``bist_start`` falls
``bist_fail``                 out  6        {f_B, f_A, p_B, p_A, u_B, u_A}, bit 0 is u_A, valid with ``bist_done``
============================  ===  =======  ======================================================================

A tile counts its load and unload pairs itself from ``ctl_start`` (512 of
each in a pass). The outer edges have no neighbour, and the tile ignores
``halo_*_in`` there by the edge rules of the arithmetic. The halo's timing is
in the specification (Tile pipeline).

Tile port timing
----------------

S is the cycle in which ``ctl_start`` is 1 at the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - timing
   * - ``ctl_busy`` rises
     - S + 2
   * - ITER pass
     - reads address n in S + 2 + n. ``ctl_busy`` falls at S + W + 1044
       (S + 1076 at W = 32), the cycle after the last write-back.
       ``ctl_first``, ``ctl_sigma_shift`` and ``ctl_tau_shift`` are taken
       at each ITER start
   * - next ITER ``ctl_start``
     - S + 1024 or later. ``ctl_busy`` stays 1 across back-to-back ITER
       passes
   * - load
     - ``ld_valid`` is taken from cycle S on. A pair with ``ld_valid`` in
       cycle L is written at the end of L + 1, and ``ctl_busy`` falls at
       L + 2 after the last pair
   * - unload
     - ``ul_req`` is taken from cycle S on. ``ul_valid``, ``ul_data_a`` and
       ``ul_data_b`` follow ``ul_req`` by exactly 4 cycles, and ``ctl_busy``
       falls in the cycle after the last ``ul_valid``
   * - LOAD_UNLOAD
     - ``ctl_busy`` falls when both the load and the unload have ended
   * - MBIST
     - ``bist_done`` rises 10,246 cycles after ``bist_start`` rises and
       falls 2 cycles after ``bist_start`` falls. ``bist_fail`` is cleared
       when a run starts and held until the next one starts

Passes may follow in any order that these start rules allow, and each reads
the memories as the passes before it left them.

While ``rst_n`` is low, ``ctl_busy``, ``ul_valid``, ``bist_done`` and
``bist_fail`` are 0. ``ul_data_a``, ``ul_data_b`` and the halo outputs are
not reset. The first ``ctl_start`` after ``rst_n`` rises comes no earlier
than the cycle that begins at the fourth rising edge of ``clk``.

Configuration
=============

Packets
-------

A packet is the beats up to and including ``s_axis_tlast``. Its first beat's
``s_axis_tuser`` sets its kind for every beat of it. A configuration packet
may have any length, and each of its beats is one register write:

.. list-table::
   :header-rows: 1

   * - bits of ``s_axis_tdata``
     - field
   * - 7:0
     - register address
   * - 31:8
     - ignored, sent as 0
   * - 47:32
     - write data
   * - 63:48
     - ignored, sent as 0

A write takes effect, and the framing and address error flags are set, when
the decoder takes the beat. The decoder takes beats in stream order and
counts the missing pixels of a group with an early ``s_axis_tlast`` as beats,
so a beat right behind such a group waits until that group has loaded. Data
bits above a register's width are dropped, and the registers are
write-only. A write to an address that is not listed below changes no
register and sets the address error flag (MBIST_STATUS bit 27). Release
1.0.1 ignored such a write without a sign.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00 to 0x1E
     - WEIGHT_NODE[j]
     - 16
     - 0x1000
     - node j of the weight table, Q0.16
   * - 0x20
     - SIGMA_SHIFT
     - 4
     - 10
     - s, the dual step 2^-s before clamping
   * - 0x21
     - TAU_SHIFT
     - 4
     - 6
     - t, the primal step 2^t before clamping
   * - 0x22
     - ITERATIONS
     - 4
     - 8
     - passes a group, 0 taken as 1
   * - 0x23
     - OVERLAP
     - 4
     - 8
     - pixels dropped on each group edge, bit 0 ignored, values above 12
       taken as 12

A group takes SIGMA_SHIFT, TAU_SHIFT, ITERATIONS and OVERLAP at its first
beat and keeps them to its unload. It reads the weight table during its
load, which gives the same result as a copy taken at its first beat.

TAP
===

The TAP follows IEEE Std 1149.1 on ``tck``. Test-Logic-Reset, entered by
``tms`` or by ``trst_n``, selects IDCODE and clears MBIST_CTRL. The
instruction register has 4 bits and captures 4'b0001.
``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and registers
shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - bits
   * - IDCODE
     - 4'b0001, selected after reset
     - IDCODE
     - 32
   * - MBIST_CTRL
     - 4'b1000
     - MBIST_CTRL
     - 2
   * - MBIST_STATUS
     - 4'b1001
     - MBIST_STATUS
     - 28
   * - BYPASS
     - 4'b1111 and every unlisted code
     - BYPASS, captures 0
     - 1

IDCODE is 32'h2007_0001 from release 1.1 on (32'h1007_0001 in release 1.0.1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 2 (1 in release 1.0.1). Release 2.0 changes no function and keeps
       version 2, so that the chip's BSDL and test programs carry over
   * - 27:12
     - part number
     - 0x0070
   * - 11:1
     - manufacturer
     - 0, until the chip assigns one
   * - 0
     - fixed
     - 1

MBIST_CTRL is written at Update-DR, and Capture-DR loads its current value:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - request
     - 1 requests a test, and holds its result while it stays 1
   * - 1
     - inject
     - plants a fail in ``u_mem_u`` port A of every tile

MBIST_STATUS is read-only and loaded at Capture-DR:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - done
     - the test has finished and its result is held
   * - 1
     - busy
     - a test is pending or running, or has just ended without a result
       (input closed for it)
   * - 7:2
     - fail NW
     - {f_B, f_A, p_B, p_A, u_B, u_A} of ``u_tile_nw``, u_A in bit 2
   * - 13:8
     - fail NE
     - as NW, for ``u_tile_ne``
   * - 19:14
     - fail SW
     - as NW, for ``u_tile_sw``
   * - 25:20
     - fail SE
     - as NW, for ``u_tile_se``
   * - 26
     - framing error
     - a malformed group was taken (Packets), sticky, cleared by ``rst_n``
       only
   * - 27
     - address error
     - a configuration beat to an unknown address was taken (Packets),
       sticky, cleared by ``rst_n`` only (0 in release 1.0.1)

The request crosses to ``clk`` through ``tvd_sync``, and done, busy and the
framing and address error flags come back through ``tvd_sync``. A synchronizer samples
only flops of the sending clock, so done and busy are registered on the
``clk`` side and follow the test state one cycle late. The fail bits cross
as data qualified by the synchronized done, so Capture-DR loads them while
done reads 1 and zeros otherwise. Done waits one ``tck`` cycle after its
synchronizer, so that done and the fail bits appear in the same capture. A
capture as a test ends can read done and busy both 1 or both 0. The status
crosses on ``tck`` edges, so a capture at one of the first three rising
``tck`` edges after ``tck`` restarts can show the status from before ``tck``
stopped.
Inject is used as data qualified by the synchronized request, and a test
keeps the inject value that it started with. A test with inject reads
0x041041 in bits 25:2 (u_A of every tile, bits 2, 8, 14 and 20), and
0x0104105 in the whole register.

A test starts when the synchronized request is 1 and no result is held. The
result (done and the fail bits) is held until the request falls, and a new
test needs the request to fall and rise again. A test whose request falls
while it is pending or running runs to its end and holds no result, and done
never reads 1 for it. Busy then stays 1 and the input closed until every
tile's ``bist_done`` is 0, 2 ``clk`` cycles after ``bist_start`` falls. If
the request is 1 again by then, a new test opens at once with the inject
value then in MBIST_CTRL. Otherwise the block returns to idle and the input
reopens.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - both ports of one SRAM word in one cycle
     - never happens, by the pass order and the March (specification,
       Memory ports). The assertion in ``tvd_sram_2p`` stops a simulation
       where a port reads a word that the other port writes in the same cycle
   * - configuration packet between groups
     - applies to every group whose first beat follows the packet
   * - configuration packet while iterations run
     - accepted at one beat a cycle. The iterating group keeps its
       settings, and the packet applies to groups whose first beat follows
       it
   * - configuration beat inside a pixel packet
     - cannot occur, because a packet's first beat fixes its kind.
       ``s_axis_tuser`` on a later beat is ignored, and the beat loads as
       pixels
   * - two writes to one register
     - the later beat in stream order wins
   * - MBIST request while a group is in flight
     - the input closes in the cycle MBIST is pending, or, if a group's
       load has started and still needs beats, right after that group's
       last beat. The group in flight finishes its iterations and leaves by
       UNLOAD, then the test runs. Groups waiting at the input start after
       the test, with a LOAD
   * - MBIST request as the next group's first beat arrives
     - order free. MBIST_CTRL changes at the rising ``tck`` edge that ends
       Update-DR, and the request is seen 2 or 3 ``clk`` cycles later. A
       first beat accepted no later than the first rising edge of ``clk``
       after that edge (the second if the synchronizer resolves late) starts
       its group before the test, and the group leaves before it. A later
       one waits for the test
   * - MBIST request during a configuration packet
     - the input stops within the packet. Beats already accepted are
       written, and the rest are accepted after the test. Every group still
       sees the whole packet, because the packet precedes it in the stream
   * - MBIST request while the input is idle
     - the test starts at once, and the input reopens 10,253 ``clk`` cycles
       after MBIST_CTRL changes (10,254 if the synchronizer resolves late)
   * - request falls while the test is pending or running
     - the test runs to its end without a result. The input reopens when
       every ``bist_done`` has fallen
   * - request falls and rises again while a test runs
     - the test runs to its end without a result, and a new test opens as
       its ``bist_done`` signals fall, with the inject value then in
       MBIST_CTRL. The input stays closed between the two tests, and done
       reads 1 no earlier than one March (10,246 ``clk`` cycles) after the
       new test starts
   * - input starved before a group's first beat
     - no pass starts. After the last ITER of the previous group the
       sequencer starts UNLOAD alone, and the new group loads in a LOAD
       pass after it
   * - input starved during a load
     - the load stalls with ``ld_valid`` 0 in all loading tiles together,
       and an unload in the same pass goes on
   * - output back-pressure during an unload
     - the unload stalls with ``ul_req`` 0 in all unloading tiles together,
       and a load in the same pass goes on
   * - starvation or back-pressure during ITER passes
     - no effect on them. ITER passes never stall, and a LOAD_UNLOAD pass
       ends only when both its load and its unload have finished, so the
       next group's first ITER waits for both
   * - early ``s_axis_tlast`` (before beat 1024)
     - the group ends there. Its missing pixels load as f = 0, with a from
       the table at f = 0, without consuming beats. The framing error flag
       is set
   * - no ``s_axis_tlast`` on beat 1024
     - the group ends at beat 1024, and the beats up to and including the
       next ``s_axis_tlast`` are dropped, whatever their ``s_axis_tuser``.
       The framing error flag is set

Malformed groups are processed and sent out like others.

Resets
======

``rst_n`` and ``trst_n`` are independent, and each may be asserted alone.
No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are 0 while ``rst_n`` is low and
after it rises until the two flops of the reset synchronizer and the port
register have passed the release. With no memory test requested,
``s_axis_tready`` rises at the third rising edge of ``clk`` after ``rst_n``
rises, or the fourth if the first flop resolves late. The TAP stays in
Test-Logic-Reset while ``trst_n`` is low.

``rst_n``
---------

``rst_n`` asserts asynchronously and is released through the two-flop
``tvd_reset_sync`` in the top and in each tile (bypassed by ``scan_mode``).
It clears all ``clk`` state: the stream registers and any packet in
progress, the shadow registers (to their reset values), the sequencer with
its ``held`` flag, the clock side of the MBIST controller with done, busy and
the fail bits, and the framing and address error flags. SRAM contents are not cleared,
and they are never read before they are written again, because the first
pass after reset is LOAD. The TAP and MBIST_CTRL keep their state.

``rst_n`` must be low for at least 4 ``clk`` cycles. Its assertion clears
every flop with a reset at once, and the length covers the stages that it
does not clear by itself: the two flops on the ``clk`` side of the request
synchronizer, which take two edges to pass the current request level (one
more if the first flop resolves late), and the tile's input port registers,
which take the top's cleared outputs at the first edge. Those need three
edges, and the fourth cycle is margin for the pulse's edges, which are
asynchronous to ``clk``. The tiles leave reset at most one cycle apart from
the top, and the top's first ``ctl_start`` comes later than a tile requires
(Tile port timing).

A beat offered in the cycle of assertion is lost, and traffic in flight is
dropped. The DMA restarts with a new packet after ``rst_n``. A beat offered
in the first cycle after ``rst_n`` rises waits until ``s_axis_tready``
rises. A configuration beat to an unknown address offered then sets the
address error flag when the decoder takes it (Packets), and not before.

``trst_n``
----------

``trst_n`` asserts asynchronously and clears the TAP: the controller enters
Test-Logic-Reset, the instruction becomes IDCODE, MBIST_CTRL becomes 0
(request and inject fall), and ``tdo_en`` is 0. ``clk`` state is kept, and
the ``tck`` side of the status path is cleared with the TAP. The framing and
address error flags stay set on the ``clk`` side, so they read 1 again once
their synchronizer has passed them, two ``tck`` edges after ``trst_n``
rises. ``tms``
must be 1 while ``trst_n`` rises, and the TAP works from the first rising
edge of ``tck`` after it.

``trst_n`` must be low for at least 2 ``tck`` cycles, or 100 ns while
``tck`` is stopped. The TAP resets asynchronously, and the length covers
the ``clk`` side, which must see the request fall and clear its registered
done. That takes at most 5 ``clk`` cycles (49 ns, against 100 ns for 2
``tck`` cycles at 20 MHz). Three of them are the request synchronizer's, one
is the state's and one the status register's. After release the status
synchronizers pass the current done and busy levels in 3 ``tck`` cycles,
and a status read needs an instruction load first. The first status read
after release is therefore consistent with the dropped request.

Crossings caught by a reset
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - MBIST request held in MBIST_CTRL through ``rst_n``
     - a test in progress is abandoned. After release the synchronized
       request is 1 and no result is held, so the test runs again from the
       start
   * - Capture-DR of MBIST_STATUS within 3 ``tck`` cycles of an ``rst_n``
       edge
     - not defined. The ``tck`` side may still show the old done while the
       fail bits change. A read outside that window is correct
   * - framing or address error flag read as it is set
     - either value. The flags are sticky, so the next read is stable
   * - ``trst_n`` while a test is pending or running
     - the request falls, and the test runs to its end without a result.
       The input then reopens, or a new test opens if the request has been
       written to 1 again (Requests that meet)
   * - ``trst_n`` within 3 ``clk`` cycles of the request rising
     - order free. The ``clk`` side either sees the request, and the test
       runs to its end, or never sees it
   * - ``trst_n`` while a result is held
     - the request falls, and the result is released
   * - ``rst_n`` and ``trst_n`` together
     - everything is cleared and no test runs

Integration notes
=================

Stream timing
  The stream budgets count from the mean clock arrival at the port
  registers. The DMA's stream flops must be clocked from the same balanced
  tree, so that they switch about this block's insertion delay after the
  block's ``clk`` pin. The block's Liberty gives the stream arcs from the
  ``clk`` pin with the insertion inside them.

Scan
  Scan shift may pulse ``clk`` and ``tck`` together. Each capture cycle
  pulses one of them and holds the other still, because hold between the two
  clocks is not timed. ``rst_n`` and ``trst_n`` must be held 1 during shift,
  since ``scan_mode`` connects ``rst_n`` to every ``clk`` flop and ``trst_n``
  resets the TAP directly.

TAP
  ``tck`` runs at 20 MHz at most in ``func`` and ``tap``, and at 25 MHz in
  ``shift``. ``tdo`` changes on the falling edge, to be sampled on the
  rising edge. The IDCODE manufacturer field (bits 11:1) is 0 until the chip
  assigns its code.

Straps and supply
  The ``mirror_`` straps are tied inside ``tvd_top`` and need nothing from
  the chip. Supply enters through three TopMetal2 taps per rail on the north
  edge and three on the south edge, which the chip's TopMetal2 straps must
  reach. TopMetal2 over the block belongs to the block.

Hand-off views
  The Makefile builds the filled, merged GDS, the LEF abstract, a Liberty
  timing model for each corner (slow, typical, fast, each written in a
  session of its own), the netlist, SPEF and the SDC of each mode.

Spare cells
  The spare-cell map lists every spare-cell group with its location and
  cells. Spare inputs are tied, and every cell lies within 150 um of a
  group.
