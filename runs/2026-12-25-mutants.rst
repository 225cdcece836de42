==========================
Mutants of the top's bench
==========================

Run: ``signoff run signoff/tvd_top.toml --only lock,design,bench,coverage,mutants -j 6``
on the RTL and bench of commit ``Bench: MBIST request while a one-beat group waits``.
Coverage passed. The control draw caught 17 of 20 (at least 14 needed), and the
draw over all modules caught 25 of 30, one short of the 26 needed::

    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

The first run of the draw had 16 of 20 in control. Survivor 95 (``tvd_axis_in``
``input_needed``) showed only when an MBIST request arrives while a one-beat
group waits for its load pass, and ``+test=malformed`` now makes that request
and checks that ``s_axis_tready`` stays low until the test has run.

The five survivors of the draw over all modules were traced by hand. For four
of them the trace shows no port change in a reachable state. For survivor 4 it
does not, since the trace rested on a wrong reason (below), and whether the
SW tile's last read can follow a pause is not proved. The traces of survivors 4 and 22 also
rest on the order and timing in which ``tvd_collect`` reads the tiles, which
the collection testbench (below) checks on the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no port sees it
   * - 4
     - ``unload_pipe[1]`` inverted in the SW tile's unload capture enable
     - the capture edge is lost only after an isolated read of pair 1023. The
       first reason given, that the credits stall requests only before even
       pairs, is wrong. In the collection testbench's runs at 32 columns no
       last-pair read followed a pause, which is no proof
   * - 8
     - test enable of the NW datapath clock gate inverted (gate always open)
     - the datapath is pure pipeline, and every value a pass uses is loaded in
       that pass
   * - 10
     - bit 4 of the weight unit's low partial product stuck at 0 (lane 1)
     - the other addends are multiples of 2^7, so bits 6:0 never carry into
       the kept bits 29:14
   * - 18
     - ``A_BIST_MEN`` stuck at 1 on the SE tile's ``u_mem_f``
     - it adds port A writes of 0 to words that the March already holds at 0,
       with read enable low, and every LOAD rewrites the memory
   * - 22
     - the straddle term of ``tvd_collect``'s ``beat_ready`` stuck at 1
     - the east half's first pair of a row always arrives before the west
       half's last, so the term never decides

The design was not changed to remove these sites, and the miss was listed in
``signoff/pending``.

Later run
---------

The weight unit's lookup later got a stage of its own to fix the top's worst
path (record ``2026-12-25-top-weight.rst``). That rewrote the expressions of
its lanes, so the draw changed with them, and survivor 10's site is no longer
drawn. CI's run on that RTL (``make test`` on a clean clone) reads::

    all pass 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivors 4, 8, 18 and 22 remain, with the reasons above, and the control
draw's survivors 92 and 99 (the first-iteration flag that is never reset, read
only when the start register, which is reset, is set). The pending row is
removed.

Collection testbench
--------------------

The unit testbench ``tb/tvd_collect_tb.sv`` (``make unit-collect``) drives
``tvd_collect`` and ``tvd_axis_out`` against a model of the four tiles'
unload ports, which returns each pair exactly 4 cycles after its ``ul_req``,
and compares every output beat with its ``m_axis_tuser`` and
``m_axis_tlast`` against the cropped group. A run launches 500 groups of
random pixels, each as soon as ``tvd_collect`` is idle, with the overlap
stepping through 0, 2 and so on to 12 and a ready pattern drawn for each
group from five kinds (always ready, random, regular bursts, bursts of
varying length, long stalls). With the output always ready it also checks
that the 1,024 reads fill consecutive cycles from the pass start, and at
overlap 0 that the first beat is valid 6 cycles after the read of its second
pair. The bench carries no mutant, so it shows the read order and timing
that the traces of survivors 4 and 22 assume, and not the survivors' effect.

On the present RTL, seeds 1 to 4 at ``TILE_COLS`` 32 and 16 all pass:

.. list-table::
   :header-rows: 1

   * - ``TILE_COLS``
     - groups
     - beats checked
     - cycles
     - ``unload_launch`` to the last beat into ``tvd_axis_out``, always ready
     - the same, longest
   * - 32
     - 2,000
     - 1,386,528
     - 5,105,929
     - 842 (overlap 12) to 1,037 (overlap 0)
     - 34,969
   * - 16
     - 2,000
     - 1,195,296
     - 4,764,784
     - 934 to 1,033
     - 32,043

Each width saw 288 groups at overlaps 0, 2 and 4, 284 at each of the others,
and 376 to 418 groups of each ready pattern. ``make unit-collect-bad`` runs
the bench with ``+drop_beat``, in which the model loses one beat of the first
group, and passes only when the bench fails. It does, from beat 683 of that
group on.

The bench also counts pauses in the reads, a pause being a cycle without
``ul_req`` between two reads of one pass. At ``TILE_COLS`` 32 no read of a
tile's last pair (request 511 or 1023) followed a pause. At 16 the north
tiles' last read followed one 4 to 8 times a run, and the south tiles' never
did. Pauses before odd pairs occurred in every run (4,746 to 5,508 a run at
32), so the credits do not stall requests only before even pairs, as the
reason given for survivor 4 says. These runs support only that the read of
pair 1023 did not follow a pause in them, and no proof that it never can was
made.
