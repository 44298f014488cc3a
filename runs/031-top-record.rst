Top sign-off with the power record written again
=================================================

Run 030 failed the top's record check on ``power_mw`` alone, because run 029 had recorded the top's power while the partitions' reports were missing. ``make signoff-top SIGNOFF_CORES_top=12 SIGNOFF_FLAGS=--record`` was run in the clone of run 030, on its build, with the partitions' release-run reports in place::

    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tlbi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The only figure that changed in ``runs/signoff.csv`` is the top's power, from 9.14 to 277.44 mW. Every other figure is that of run 030: setup +29.6 ps at SS, hold +10.4 ps at FF, die area 116,802 um2 and aspect 1.051 against the outline goals, IR 1.37% on VDD. The levels check passed this time, because the partitions' reports were complete when the top's run read them.

This run is not a release: it is a sign-off run by hand after the release run, and writing the record is a run of its own. The release run must be repeated from a fresh clone of a commit that holds this record.
