Run 016: make signoff from a clean checkout at d288369
======================================================

``make signoff`` was started in a new worktree at ``d288369`` (run 014's
flow) with an empty ``build/``, at 4 threads for the slice and 8 for the
top, as the makefiles pin them. The top's detailed route was paused for
96 minutes while run 015's route used the cores, and went on unchanged
afterwards.

The slice rebuilt to the same sign-off pass as run 011:

::

    SIGNOFF PASS rpm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top did not come out equal to run 014. Its detailed route took 12
iterations (20,769, 3,837, 2,638, 164, 45, 29, 9, 9, 2, 2, 2, 0) where run
014's took 8, and its sign-off figures differ:

.. list-table::
   :header-rows: 1

   * - check
     - run 014
     - run 016
   * - setup at SS
     - -54.2 ps
     - +5.5 ps
   * - hold at FF
     - +3.2 ps
     - -2.8 ps, 1 endpoint (``u_arbiter.grant_port[1]`` to an SRAM write data pin)
   * - slew at SS
     - 10 pins, worst 372.1 ps
     - 12 pins, worst 419.7 ps
   * - clock pin slew at TT
     - 171.6 ps
     - 171.5 ps
   * - cells
     - 42,554
     - 42,762

::

    SIGNOFF FAIL rpm_top (not signed off): 26 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The cause of the difference was not found in this run. The slice's own
sign-off figures were equal, so the top's inputs from the slice are the
first thing to compare, then the top's stages from synthesis on.

The project's own steps that had ended when this record was written:
``check-sram-tracks-top`` and its negative, the three scan shifts,
``check-targets-top`` and ``check-targets-negative`` pass, and
``check-targets-slice`` fails on the slice's utilization (57.7% against
56%), which stands in ``signoff/pending``. Flat timing, the clock reports,
the four-state check and the pictures were still running, and the run's
summary is therefore incomplete.
