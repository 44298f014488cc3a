Every level rebuilt from an empty build folder
==============================================

Both partitions and the top were built again from synthesis in an empty ``build`` folder, at commits 1f60d81 (partitions) and 8a85ee9 (top), with ``make slice-views root-views`` side by side and then ``make top-eco``. The root came out the same as in runs 014 and 016, cell for cell. The slice's three ECO rounds now use the flow's dont-use list, so they differ from run 023.

Partitions
----------

The slice's detailed route took 46 minutes on 8 threads, and each ECO round about 17 minutes. Its last round's final report, with the flow's extraction::

    ss setup wns: 10.0 ps, tns: 0.0 ps
    ff hold wns: 7.7 ps, tns: 0.0 ps
    clk ff: 2441 port registers, worst 30.3 ps from the mean (u_fill/head_data\[88\]$_DFF_P_), 3 beyond 30 ps

Full sign-off (``make signoff-slice signoff-root SIGNOFF_FLAGS=--record``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
   * - ``tlbi_slice``
     - SIGNOFF PASS, 27 checks
     - +10.0 ps
     - +4.8 ps
   * - ``tlbi_root``
     - SIGNOFF PASS, 27 checks
     - +144.2 ps
     - +4.4 ps

The target checks (``make check-targets-slice``, ``-root``) give TARGETS PASS, with SLVT at 23.8% and 14.1%, and the scan shift simulation passes on both final netlists.

Top
---

The top was built on these views with its flow on 8 threads, and with hold on the clk data inputs repaired to 20 ps past their budget, because flat timing in run 024 missed hold there by 6.6 ps at FF. Its ECO round inserted 29 slew buffers and 11 hold buffers. The final report of the ECO round, with the flow's extraction::

    ss setup wns: 7.9 ps, tns: 0.0 ps
    ff hold wns: 10.1 ps, tns: 0.0 ps
    clk ss: 2303 registers, latency 456.5 to 485.1 ps, mean 468.9 ps, spread 28.7 ps
    clk ss: 565 port registers, worst 16.2 ps from the mean, 0 beyond 30 ps

Not run on this top yet: its sign-off run, flat timing, the IR split, its target checks and its scan shift simulation.
