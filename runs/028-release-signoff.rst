Release sign-off from a fresh clone
===================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit 509f99a, in the project's usual folder, with an empty ``build`` folder. ``--release`` applies the release bars, on which an open item fails and the figures must lie within 2% of ``runs/signoff.csv``. All 19 steps exited 0 in 3 hours 19 minutes (22:37 to 01:56 by the step log)::

    SIGNOFF PASS tlbi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlbi_root: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlbi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing func ss: 81 s, setup WNS 5.1 ps, TNS 0.0 ps, 0 violating endpoints
    flat timing func ff: 83 s, hold WNS 5.4 ps, TNS 0.0 ps, 0 violating endpoints
    tlbi_top with tlbi_root: 1.71% against 2.0%: PASS
    TARGET CASES PASS: 26 cases

Unlike run 027, the command found the lock here, and ``lock`` and ``record`` passed at every level. Every figure is the one of runs 026 and 027, so the build repeats exactly at its pinned thread counts.

A first attempt with ``SIGNOFF_FLAGS="--release --record"`` stopped the root's sign-off at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It was stopped and started again from an empty build folder with ``--release`` alone.

Steps added after commit 509f99a
--------------------------------

Commits up to f54be42 added four steps to ``make signoff``: the top model check against flat timing, its bad inputs, and the bad RTL copies of the late-synchronizer runs and of the root's own bench. They were not part of this run. After it, the clone was brought to commit f54be42 and these were run on its build, with flat timing run again so that it writes its boundary report:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make flat-timing``
     - PASS, the same figures as in the run
   * - ``make top-model-compare``
     - PASS, 32 rows, 0 failures, the table of the integration notes
   * - ``make top-model-compare-cases``
     - PASS, all 8 bad inputs fail
   * - ``make test-sync-late-cases``
     - PASS, both RTL copies fail
   * - ``make test-root-bench-cases``
     - PASS, the SYNC completed on three acknowledgements fails all 7 runs

The testbench changes of commits dc713ee, 106eb6e and 22dcb18 were not in this run either. CI ran the function checks with them at every level in a fresh clone of commit f54be42 and passed: the root then catches 30 of 30 and 20 of 20 mutants with its own bench, and 29 of 30 and 19 of 20 with the subsystem testbench alone, which is what binds at a release.

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
     - run 028
   * - setup at SS, slice, root, top
     - +10.0, +144.2, +5.6 ps
     - +10.0, +144.2, +5.6 ps
   * - hold at FF, slice, root, top
     - +4.8, +4.4, +10.1 ps
     - +4.8, +4.4, +10.1 ps
   * - flat timing, func setup at SS and hold at FF
     - +5.1, +5.4 ps
     - +5.1, +5.4 ps
   * - IR, top and summed worst
     - 1.37%, 1.71%
     - 1.37%, 1.71%
   * - lock
     - not applicable (no lock beside the clone)
     - pass at every level
   * - record (figures within 2% of ``runs/signoff.csv``)
     - not applicable (written by this run)
     - pass at every level
