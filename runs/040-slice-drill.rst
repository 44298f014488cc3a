Metal-only drill on the slice
=============================

The change flow's first drill, on the slice of run 039 (its final database, ECO round 3), with ``make slice-drill`` and ``make slice-drill-signoff``, 4 threads and 8 for detailed routing, in ``build/drill``. The drill is logically neutral and is not released.

Change
------

The edit list ``eco/drill/tlbi_slice.tcl`` inserts the two inverters of the cluster at (31, 211) on ``u_arbiter/_11_``, a two-pin net from ``u_arbiter/_24_`` to a pin of ``u_arbiter/_29_``, both within 3 um of the inverters. The stage's own lines::

    [INFO FLW-9931] Before the change, through u_arbiter/_11_: setup 819.5 ps at SS, hold 41.4 ps at FF
    [INFO FLW-9938] Spares used: 2 (spare_x031y211_inv_x1 spare_x031y211_inv_x3)
    [INFO FLW-9939] Nets rerouted: 4 (spare_x031y211_inv_x1_y spare_x031y211_inv_x3_y spare_x031y211_low u_arbiter/_11_)
    [INFO FLW-9605] The ECO route ends with no violation
    [INFO FLW-9923] After the change, through u_arbiter/_11_: setup 789.8 ps at SS, hold 53.6 ps at FF

The stage took about 17 minutes from the start database to the GDS, 14 of them in the ECO route's one session.

Sign-off
--------

``signoff run signoff/drill/tlbi_slice.toml`` compares the variant with the slice's final database (``[frozen]`` keeps base layers, placement, ports, pins, pin order, outline, logic and clock tree) and proves it equal to the slice's synthesized netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - slice of run 039
     - drilled slice
   * - setup at SS, sign-off
     - +15.4 ps
     - +15.4 ps
   * - hold at FF, sign-off
     - +10.0 ps
     - +10.0 ps
   * - ``frozen``
     -
     - 0 changes in every kept item; cells added, removed, resized and moved 0; 34 nets rerouted in the command's count
   * - ``equiv``
     -
     - 3,954 of 3,954 registers and 103 of 103 outputs proved equal
   * - ``routing``, ``drc``, ``lvs``
     -
     - pass, 0 router violations

The first sign-off run failed only its ``record`` check, because the drill's configuration had no row in ``runs/signoff.csv``. A second run with ``--record`` gave SIGNOFF PASS (28 checks passed) and wrote the row.

The top's drills
----------------

The same stage ran on the top of run 039 after its second ECO round, which does not close (setup -258.8 ps at SS), so neither top variant is signed off and neither is a result.

* ``make top-drill`` inserted the pair of one cluster on ``u_done_station/_069_`` (setup 724.8 to 679.6 ps at SS and hold 34.7 to 50.7 ps at FF through the net, 2 spares, 4 nets rerouted, 489 s to the GDS). Its sign-off passed ``frozen`` (8 of 8), ``equiv``, ``levels``, DRC and LVS, and failed setup, slew and ``record`` as the top itself does.
* ``make top-drill-slice`` took the top's database unchanged with the drilled slice's views and GDS. The drilled slice's LEF equals the base slice's byte for byte. Its sign-off passed ``frozen`` (9 of 9, started from the final report's DEF, because the check takes no start that is the final layout itself), ``levels`` (2 of 2, reading the drilled slice's verdict), ``equiv``, DRC and LVS, and failed setup, slew and ``record`` as above.
* ``make top-drill-slice-flat``: shift at SS passes. The func run at SS fails on setup (-258.8 ps). Func and shift at FF fail on hold by -11.9 ps, from ``u_slice1/u_walker/tree_credit`` to ``g_tree[1].u_station/root_credit``. Flat timing with the base slice in its place gives the same figures, so the drill adds nothing to either miss.

The root's drill ran on the root before its leaf move and passed ``frozen``, ``equiv``, DRC and LVS there. It was not run on the root's final database.
