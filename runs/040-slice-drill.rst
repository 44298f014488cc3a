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

Not run
-------

The top's drill and the drill carried through the top (``make top-drill``, ``make top-drill-slice``) need a top that closes, and the top of run 039 does not. Flat timing with the drilled slice was therefore not run either.
