Release run of commit 20ee9b9
=============================

``make signoff SIGNOFF_FLAGS=--release`` was run once in a fresh clone of commit 20ee9b9, in the project's usual folder, with an empty build folder. It ran all 28 steps, the flat timing at TT, the top model check at SS, TT and FF, the SYNC tracker proof and ``make handoff`` included, in 3 hours 30 minutes (04:01 to 07:31 by the step log), while CI ran beside it for its first 16 minutes. 27 steps exited 0, and the top's sign-off failed on the record check alone::

    SIGNOFF PASS tlbi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlbi_root: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    FAIL  record       23 of 24 items passed, 0 s
            fail power_mw: 277.44, recorded as 9.1415 (within 0.183)
    SIGNOFF FAIL tlbi_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    signoff: FAIL signoff-top

The figure in ``runs/signoff.csv`` was wrong, not the design. The top's power adds each partition copy's power from the partition's own report, and the top's record run of run 029 ran while the partitions' runs had emptied their folders, so it wrote the top's own 9.14 mW alone. The same cause made ``levels`` fail in that run. Run 028 had recorded 277.31 mW. Every other figure matched the record, so the build repeats run 029 exactly: the top's ECO round reads +34.3 ps, and the model comparison table is the same to the digit.

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
     - run 030
   * - setup at SS, slice, root, top
     - +10.0, +144.2, +5.6 ps
     - +10.0, +144.2, +29.6 ps
   * - hold at FF, slice, root, top
     - +4.8, +4.4, +10.1 ps
     - +4.8, +4.4, +10.4 ps
   * - flat timing, func setup at SS and hold at FF
     - +5.1, +5.4 ps
     - +10.0, +5.1 ps
   * - flat timing at TT, setup and hold
     - not run
     - +160.3, +13.4 ps
   * - die area and aspect (goals)
     - not a goal
     - 116,802 um2 against 117,000, 1.051 against 1.25
   * - top power
     - 277.31 mW
     - 277.44 mW
   * - IR, top and summed worst
     - 1.37%, 1.71%
     - 1.37%, 1.71%
   * - top model check
     - 32 rows (run by hand)
     - 64 rows, 0 failures
   * - hand-off folder
     - not built
     - 44 views, 506 MB
   * - mutants, root with the subsystem bench, top
     - 29 and 19, 29 and 20
     - 29 and 19, 29 and 20

The fix is a top record run with the partitions' reports in place (run 031). Because the release bars allow no failed step, release 1.0 is not declared on this run, and ``make signoff SIGNOFF_FLAGS=--release`` must be repeated from a fresh clone once the record is corrected.
