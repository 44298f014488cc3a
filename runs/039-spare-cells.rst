Spare cells at every level
==========================

The first builds of release 1.2, with spare clusters at every level, on a new machine from an empty build folder (commits 1556bce to d7b44c2), the partitions on 4 threads and their detailed routes and ECO rounds on 8 and 6 as ``flow/flow.mk`` sets them. The top was built once on abstracts of the partitions' clock-tree databases, in a folder of its own (``build/flow/top_early``), to try the spares and the clock balance before the partitions were routed. That early top is not a result.

Spares after global placement
-----------------------------

``flow/common/spares.tcl`` runs after scan stitching, in the hook after global placement, and the clusters are legalized with the rest. Three faults showed on the way:

* Global connection skips a dont_touch instance, so the first clusters had no supply (``ODB-0383 ... is marked do not touch and will be skipped in global connections``). The supplies are now joined before dont_touch is set.
* The tie nets took their tie cells' names, and Verilator refused the written netlist (``Instance has the same name as variable``). They are now ``low``, ``low_reg`` and ``high``.
* At the top, global placement leaves a few cells off the rows, and two of them led to one seed (``ODB`` returned no instance for the second cluster of one name). Such a cell now gets its cluster at the nearest legal point, and a second cluster at one place is left out.

The slice's placement has +26.0 ps of setup slack at SS on the flow's estimate, and the clusters add 69.4 um2 to its 3,393.1 um2 of cells. The root's has +223.4 ps.

.. list-table::
   :header-rows: 1

   * - level
     - pitch
     - clusters
     - cells
     - worst reach (limit 25 um)
   * - slice, placed
     - 20 um
     - 39
     - 611
     - 21.8 um
   * - root, final
     - 17 um
     - 23
     - 345
     - 21.4 um
   * - early top, placed
     - 20 um
     - 58
     - 922
     - not read

The top's logic lies in narrow bands, so most of its clusters come from the cover after the grid. On the early top's global placement the same script gave 58 clusters at a 20 um pitch, 47 at 26 um and 45 at 32 and 40 um. The top takes 26 um.

Root
----

The first root failed two checks of ``signoff run signoff/tlbi_root.toml``::

    fail slew/func/TT: 76.537 ps (at most 60), g_queue[0].u_queue/g_entry[8].word[40]$_DFF_P_/CLK; 12 of 6382 pins over
    fail power_mw: 18.645, recorded as 18.227 (within 0.365)

The tree builder had put the leaf buffer of eight registers of ``g_entry[8]`` and its dummy load at x = 63.3 um, west of the register file ``u_buffer_low`` (66.7 to 75.1 um), and the registers at 78 to 85 um, so the leaf's net crossed the register file. ``flow/common/cts_finish.tcl`` now moves every leaf buffer of the root that stands more than 10 um from the middle of its registers there, with its dummy loads (29 leaves). The worst clock pin slew at SS fell from 87.1 to 55.3 ps on the flow's extraction. The power record grows with the spares and is written again once the rest passes.

The second root failed ``routing`` and ``drc`` on one spot::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_2_1__leaf_g_queue[3].u_queue/g_entry[0].entry_clk_clone1 and net2226 at 152.631 36.387 um
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (152.63, 36.39) in tlbi_root; stock blocks have none

The router had ended with no violation. The two nets are the CLK and SE pins of ``g_entry[0].word[70]``. A new stage, ``make root-drc`` (``flow/common/drc_repair.tcl``), runs the router's checker afresh, as sign-off does, takes the wires off every signal net in a marker and routes them in the ECO route's sessions. Routing again alone drew the same marker, so the stage also moves a cell one site east where a marker lies between two of its own pins. On the root it found 51 markers (most of them at the checker's tile edges, which sign-off leaves out), moved 5 cells and routed 48 nets again. Two sessions stopped on DRT-1231 at registers that the repair had not touched, and the third routed clean. A fresh check of the marker's window then found nothing, and ``signoff run signoff/tlbi_root.toml --record`` passed: setup +189.9 ps at SS, hold +1.1 ps at FF (release 1.1: +195.0 and +7.1 ps), cell area 3,654.2 um2 (3,590.2), power 18.646 mW (18.227). The root has no ECO round, and the flow's own extraction also reads +1.1 ps of hold at FF, so its hold repair at the tree, with a 10 ps margin, did not hold through routing.

Slice
-----

The slice's first ECO round stopped in the session of its repair::

    [ERROR DRT-1231] Pin u_fill/skid_data\[51\]$_DFF_P_/D does not have access point

Every ECO round now writes its globally routed database and routes in the sessions of ``flow/common/eco_route.tcl``, as the top's round did since run 037. The next session took the wires off that register's 5 nets and routed clean.

Port registers of the top
-------------------------

In release 1.1 the top's port registers stood 48.7 ps from their mean at SS at sign-off, against 14.7 ps in release 1.0. On the early top the tree had them within 8.0 ps at SS on placement estimates, 24.1 ps at global routing and 36.2 ps on the routed extraction read at both corners::

    clk ss: 549 port registers, worst 36.2 ps from the mean (u_cmd_station/skid_data\[83\]$_DFF_P_), 55 beyond 30 ps

The cause is the estimate that the tree balances on. The leaves of the command station in the north strip came out from -18.7 to +35.0 ps of the registers' mean once routed, each behind a delay cell that the tree's balance had chosen on placement estimates. The top's ECO round now runs ``flow/tlbi_top/clock_ports_eco.tcl`` on the routed extraction before its repair: each leaf of a ``clk`` port register beyond 8 ps takes one step a round along the tree's own delay ladder (``BUFx4``, ``BUFx2``, ``HB1xp67``), faster or dropped when late, slower or added when early. On the early top's SPEF it brought the port registers from 36.2 to 7.7 ps at SS and from 30.4 to 19.9 ps at FF, and the early top's ECO round ended at 13.6 ps at SS after routing. The same edits on ``hclk`` put delay cells on its long branches, and the rerouted branch gave one of them 370 ps (a spread of 366 ps), so only ``clk`` is balanced. ``hclk`` and ``ref_clk`` stood within 17.8 ps at SS there.

The sensor's configuration hold needed an eleventh round of delay cells on the early top (``cfg[6]`` at +19.1 ps after ten), and ``flow/tlbi_top/sensor_hold.tcl`` allows 20.

Top
---

The top was built from synthesis on the signed-off partitions' views, 8 threads. Its first global route overflowed on one net::

    M4 ... 1 /  0 / 15
    M5 ... 0 /  1 / 68
    [ERROR GRT-0116] Global routing finished with congestion.

All 83 overflows lay on ``register_clock_delay_0_out`` at x = 190.4 um, crossing the root partition from y = 274 to 305 um. The net fed the register tree's root in the gap and also a second tree root in the north strip, which the tree builder had made for the eleven spare clock gates. The top has no clock gate of its own, so its clusters now carry none (``SPARE_GATED = 0``), and global routing then ended without overflow. The top has 46 clusters, 704 cells (75.9 um2), every register and logic gate within 23.3 um of a whole cluster, and ``make check-targets-top`` passed on its first ECO round's database, as did ``make scan-shift-top`` and ``make pin-order``.

.. list-table::
   :header-rows: 1

   * - top, flow's own extraction
     - setup at SS
     - hold at FF
     - ``clk`` port registers from their mean, SS and FF
   * - routed, before the ECO round
     - -21.3 ps
     - -8.0 ps
     - 39.4 ps, 24.7 ps
   * - first ECO round, port register leaves balanced
     - -475.1 ps
     - -2.4 ps
     - 19.0 ps, 22.6 ps
   * - second ECO round on the first one's extraction
     - -258.8 ps
     - +6.3 ps
     - 29.9 ps, 32.0 ps

The port register balance held through the first round's route (14 delay cells made faster, 5 dropped, 6 slower, 3 added). Setup did not. The first round rerouted 948 nets, and a net of a fill station in the gap came back 70 fF long behind a BUFx2, from its driver in the spine at x = 162.5 um to its loads at x = 81 to 84 um, 542 ps of slew at SS. In the second round the worst path was a 9.3 fF net of the fill station with 709.5 ps of wire delay. Legalizing in the ECO round moves the neighbours of every new cell, and their nets are rerouted too. A first round that held every cell the repair had left alone while legalizing, as the sign-off command's closing notes advise for an ECO, stopped in legalizing::

    [ERROR DPL-0036] Detailed placement failed.

The new delay and repair cells found no free site near their places among the held cells, so that change was taken out again.

The top was not signed off, so no flat timing, model compare, IR split or hand-off ran on this build. The fill stations of slices 1 and 2, which the plan puts in the spine and the placer spreads between the spine and the west corridor, are where every long net of this run lay.

After this build the top also gets one cluster in the south band under each slice's lookup pins (``SPARE_PORT_GROUPS``). The lookup ports reach only buffers there, which the reach rule does not count, so run 039's top had no cluster in the south band. On its global placement the script now seeds 50 clusters, four of them at x = 35, 111, 235 and 311 um in the south band. A build with them to global routing, in a folder of its own on 4 threads, stopped there::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion lay in the gap above the slices, among the fill and tree stations' nets and a spare cluster's tie net (``spare_x092y261_low``). The gap holds 20 of the top's clusters. The 46-cluster build had routed the same gap with no overflow, so the top's routing margin there is thin, and a cluster in the gap is the likely cost.

Unchecked here
--------------

The early top ran on clock-tree abstracts, and its fill station had two long nets at global route (a 108 um net at -294 ps of setup at SS) that were not followed up, because the final views change the top's placement. Its figures are not the release's.
