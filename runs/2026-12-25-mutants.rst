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

The five survivors of the draw over all modules were traced by hand and with a
separate testbench of ``tvd_collect`` and ``tvd_axis_out`` against a model of
the tiles' read latency (about 4,000 random ready patterns at overlaps 0, 1, 3
and 5, run outside the repository). None changes a port in a reachable state.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no port sees it
   * - 4
     - ``unload_pipe[1]`` inverted in the SW tile's unload capture enable
     - the capture edge is lost only after an isolated read of pair 1023, and
       the collect's credit counts stall requests only before even pairs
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
