Top: routed on the partitions' clock-tree views
===============================================

The top of run 020 was routed and finished with ``make top-finish ABSTRACT_STAGE_slice=4_cts ABSTRACT_STAGE_root=4_cts``, four threads, before the partitions' final views existed. The partition views are those of run 020, so every figure here is an estimate, and the GDS holds no partition layout (``GDS_ALLOW_EMPTY`` names the partitions while the views are abstracts).

The detailed router took 86 minutes in seven passes, from 5,655 violations after the first pass (most of them on M2: 1,278 rechecks, 1,200 end-of-line keep-outs, 524 shorts) to none::

    [INFO DRT-0199]   Number of violations = 5655.
    [INFO DRT-0199]   Number of violations = 608.
    [INFO DRT-0199]   Number of violations = 324.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Signal wire came to 211,083 um, 333 um of it on M7 and none in its bands (``M7 mesh bands: 0 signal pieces, 0.0 um of wire`` in the final summary). The GDS merge ran with the partitions and the sensor empty.

Final figures
-------------

From ``reports/.../6_final_summary.rpt``, with the extracted parasitics read for each corner:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, FF
     - +11.3 ps, +181.1 ps
   * - hold WNS at SS, FF
     - +23.7 ps, -11.7 ps (TNS -160.3 ps)
   * - clk latency at SS (spread)
     - 465.2 to 493.9 ps (28.7 ps)
   * - port registers, worst from the mean (SS, FF)
     - 19.8 ps, 22.9 ps
   * - partitions' internal arrival from the mean at SS
     - -93.0 to -34.5 ps
   * - worst clock pin slew at SS
     - 92.8 ps
   * - cells, SLVT
     - 15,548, 0%

Three faults showed up here, and each has its fix in the flow now.

Unannotated clock nets
----------------------

The hold misses at FF were all on paths from ``u_slice3`` into the top, because the slices' clock pins arrived 150 to 180 ps after the clock port where the tree step had balanced them at about 250 ps. The branch nets had no parasitics at all::

    Net u_slice3_clock_1
     Pin capacitance: 1.69-2.26
     Wire capacitance: 0.00

``report_parasitic_annotation`` listed 272 partly unannotated drivers, every one a buffer that the tree step had added. Those buffers and their output nets had the same name, and the SPEF reader took the net's parasitics for the instance's. The nets that the tree step adds are now named ``NAME_out``. The run's own figures for the branches and split leaves are therefore too optimistic, and sign-off's fresh extraction would have failed its parasitics check on the same nets.

M7 bands
--------

The project's target check (``scripts/check_targets.tcl``) failed the M7 reserve on this database::

    VDD wires cross 12 blocked tracks, from x 1.360 to 275.088 um
    VSS wires cross 106 blocked tracks, from x 1.616 to 330.704 um
    FAIL   m7_reserve       1754 of 5475 M7 tracks free (32.0%, at least a third), ...

pdngen counts a stripe's offset from the core's edge to the middle of its first strap, so every VSS strap of the last pair in each period stood 0.17 um inside the next band. It also adds a strap to each channel that the core straps miss, and the channel beside slice 0 and the one between slices 2 and 3 lie inside bands. ``flow/tlbi_top/pdn.tcl`` now gives each pair's offset from its west edge in the die's period (straps at 10.2, 14.2, 19.0, 24.0 and 28.3 um into each period), and ``blockages.tcl`` takes every supply shape and via on M7 out of the bands before it blocks them (386 shapes on the next floorplan). The grid stays in one piece (``check_power_grid`` on VDD and VSS), because those channels' rows reach it through their M5 straps at the north and south bands.

Clock slew
----------

At the typical corner, with the extracted parasitics, one register clock pin of 2,700 had more than 60 ps: ``u_cmd_station/out_data[55]`` at 90.4 ps, the rest at most 23.3 ps. It was the only register of its leaf in the strip north of the root, 80 um from the other nine. The leaf split of the tree step now cuts a wide leaf at the widest gap between its registers rather than at the median, and again while a part is still wider than 40 um.

Not run here: sign-off, the IR estimate on the routed database and the views. The figures that rest on the clock-tree views of the partitions are estimates.
