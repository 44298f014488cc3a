Top: wider band under the root, route, ECO and sign-off
=======================================================

The top was built again from synthesis with the changes of run 022 (``make top-finish``, four threads), on the slice's views of its second ECO round and the root's final views.

Global routing
--------------

The global router ended with 25 overflowing gcells, after 60 extra iterations::

    M2             1163914        102897            8.84%             1 /  0 /  3
    M4             1207991        108852            9.01%             2 /  0 / 21
    M6              896886         38435            4.29%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

All of them lay at the root's two lower corners (x 112 and 237 um, y 256 to 262 um), in the 10 um band between the slices and the root. Each was one track over on the horizontal layers, at about 29 tracks of capacity, and carried the nets to slice 1's and slice 2's north pins together with the fill station's and status crossing's own nets. The band now gives the root a gap of 11.8 um, within the 12 um channel limit, and the strip above the root shrinks from 10 to 8.2 um, so the outline stays 350.37 x 333.37 um (``flow/tlbi_top/floorplan.tcl``, commit cdddc15). The router then converged with no overflow at 5.6% usage.

Detailed routing and finish
---------------------------

The detailed router ended with no violations in five passes (5,979, 608, 325, 6 and 0) and took 79 minutes on four threads. The slice's views of its third ECO round (run 023) were copied into ``build/views`` while it ran, so the top's placement, tree and routing saw the second round's Liberty, and its final report, GDS merge and sign-off saw the third's. The LEF of the two rounds is the same byte for byte. ORFS then took the newer Liberty as a reason to start the top again from synthesis, so the routed database was finished in a folder of its own and the restart was stopped. The final report, with the flow's extraction::

    ss setup wns: 14.6 ps, tns: 0.0 ps
    ss hold wns: 18.6 ps, tns: 0.0 ps
    ff setup wns: 191.8 ps, tns: 0.0 ps
    ff hold wns: 3.0 ps, tns: 0.0 ps
    clock pin slew: worst 46.2 ps (u_slice1/clk)
    clk ss: 2303 registers, latency 462.7 to 494.7 ps, mean 474.4 ps, spread 31.9 ps
    clk ss: 565 port registers, worst 11.7 ps from the mean (slice_reset_n\[1\]$_DFF_P_), 0 beyond 30 ps
    M7 mesh bands: 0 signal pieces, 0.0 um of wire

This database still holds 21 buffers that the scan reorder left without a load. The reorder now removes them (commit 8a183a5), which the next build from synthesis will show.

First sign-off run
------------------

``signoff run signoff/tlbi_top.toml --record --out build/signoff_top_a`` on this database failed three checks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - change
   * - electrical
     - 2 pins over the 320 ps slew limit at SS, ``u_fill_station/place3101/A`` at 351.3 ps
     - the router took two fill-station nets under the root, 141 um and 37 fF long behind ``BUFx2``, and the flow's own extraction reads them as high, while global routing had them under the 256 ps that the flow repairs to
     - an ECO round on the routed top, ``make top-eco``, whose ``repair_design`` reads the routed extraction
   * - slack
     - shift setup -2.471 ns at SS, ``hresetn`` into ``u_readout/u_hresetn_sync/stage1``
     - the crossing file is read after the shift constraints, so the shift file could not take the 1 ns bound back, and that bound counts the port's 3 ns input delay in shift
     - the bound and its hold exception move to the functional constraints (commit dc0fd9b), and in shift the path is timed between the shift clocks at 10 ns
   * - exceptions
     - 2 exceptions without a reason at lines 72 and 73 of the crossing file
     - the crossing file was changed while the run was going, so these lines were read from the new file
     - none; the next run reads one version
