make signoff passes as one run
==============================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit 4b873e3 with an empty ``build`` folder, after the target check's utilization cases were fixed (run 026), the root's bench cases were added and the top's timing models and the pin tables joined the steps. All 19 steps exited 0, in 3 hours 16 minutes (18:34 to 21:50 by the step log)::

    SIGNOFF PASS tlbi_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tlbi_root: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tlbi_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    TARGET CASES PASS: 26 cases

The clone stood outside the project's usual folder, where the command found no lock to compare, so ``lock`` is not applicable in this run. It passed in run 026, and the limit files are unchanged since.

Every level came out with the figures of run 026, and ``--record`` wrote the same figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 026
     - run 027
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
   * - mutants caught, root (all, control)
     - 26 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - target check cases failing as they must
     - 25 of 26 (one case script could not run)
     - 26 of 26
