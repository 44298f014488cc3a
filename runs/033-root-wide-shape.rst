Root in the wide, low shape and the top's first global routes on it
====================================================================

Release 1.1 hardens the root again over slices 1 and 2, at 192.02 x 36.45 um of core (194.18 x 38.61 um), with its register files upright on either side of a 44 um corridor under the command pins. The slice's flow inputs and databases are those of run 032. Every partition run below used 4 threads, and detailed routing 6. The top runs used 6 threads in a build folder of their own and are not comparable cell for cell with the top of run 034, which used 8.

Root, first floorplan
---------------------

The status outputs stood at the west end of the south edge, beside slice 0's credit and acknowledgement. The root closed at once, with a little less setup margin than release 1.0 at the tree, because the converter's ``message_valid`` in the corridor now reaches the clock gates of queues up to 90 um away::

    ss setup wns: 99.1 ps, tns: 0.0 ps                                      (clock tree)
    Startpoint: u_convert/message_valid$_SDFF_PN0_
    Endpoint: g_queue[2].u_queue/g_entry[1].u_clock_gate/u_icg_clone1
    ss setup wns: 161.7 ps, tns: 0.0 ps                                     (routed)
    ff hold wns: 4.4 ps, tns: 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow, and detailed routing took 9.5 minutes. Sign-off failed on the record alone, because the wire length had moved from 152,424 to 157,060 um.

The top on that root
--------------------

A first top placement on abstracts of the partitions' placed databases stopped in the clock tree's hold repair (``RSZ-0060 Max buffer count reached``, lookup inputs at -1.86 ns), because such abstracts have no clock tree inside. The top was then built on the partitions' final views. Global routing needed all 30 of its extra iterations to clear the overflow, and the detours it took broke the top's timing::

    violation type: Horizontal congestion
        srcs: net:root_cmd_count\[0\] ... net:u_fill_station/net2584 ... net:u_ahb/net3112 ... net:clknet_1_1__leaf_hclk
        comment: capacity:25 usage:26 overflow:1
        bbox = (82.6500, 266.1900) - (83.2200, 266.7600) on Layer -
    ss setup wns: -162.1 ps, tns: -1448.3 ps
    clock pin slew: worst 167.1 ps (u_slice1/clk)
    clk ss: 2303 registers, latency 556.6 to 645.4 ps, mean 575.5 ps, spread 88.8 ps

The overflow lay at the west mouth of the gap between the root and the slices. Three groups of nets met there: the root's 40 status outputs on their way to the register block, the fill station of slice 1 (placed west of the root, near slice 1's fill pins at the west end of its north edge) with its 130 nets to those pins, and the register block's configuration outputs to slices 1 and 2. The clock branches of slices 1 and 2 ended at the corridors beside the root, 41 um from their slices' clock pins, so the last wire of each branch was unbuffered.

Two fixes followed:

* The root's status outputs moved to the west end of its north edge, toward the register block. The root was built again (run 033, second floorplan below).
* Each partition clock branch now runs along the gap's rows to its slice's clock pin, with its last repeater beside the pin (``flow/tlbi_top/clock_branches.tcl``).

Root, second floorplan
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 032)
     - first floorplan
     - second floorplan
   * - core
     - 126.79 x 55.35 um
     - 192.02 x 36.45 um
     - 192.02 x 36.45 um
   * - utilization at the floorplan, routed
     - 53.4%, 59.9%
     - 53.5%, 59.8%
     - 53.5%, 59.8%
   * - setup at SS (flow, routed)
     - +145.1 ps
     - +161.7 ps
     - +195.0 ps
   * - hold at FF (flow, routed)
     - +3.2 ps
     - +4.4 ps
     - +7.1 ps
   * - port registers beyond 30 ps of the mean at SS
     - 0
     - 9 (31.5 ps worst)
     - 0 (17.3 ps worst)
   * - detailed routing violations
     - 0
     - 0
     - 0

``signoff run signoff/tlbi_root.toml --record`` on the second floorplan gives SIGNOFF PASS with 27 checks, setup +195.0 ps at SS and hold +7.1 ps at FF, and records those figures. ``make check-targets-root`` passes (SLVT 14.1%). The floorplan check holds the register files to the corridor, and on release 1.0's root floorplan it fails as it must::

    FAIL: macro u_buffer_high/u_macro (MY) has its pins away from the corridor between the halves
    FAIL: macro u_buffer_low/u_macro (R0) has its pins away from the corridor between the halves
    FAIL: the register files stand 0.00 and 0.00 um west and east of the core's middle
    FLOORPLAN CHECK FAIL: 3 problems

Stations of slices 1 and 2 in the spine
---------------------------------------

The plan puts the stations of slices 1 and 2 in the spine above the sensor. Three placements with those 3,142 cells in a placement region there failed in this OpenROAD:

.. list-table::
   :header-rows: 1

   * - region
     - result
   * - the spine above the sensor's halo, 153.14 to 197.18 um by 182.66 to 255.86 um
     - the global placer kept the cells inside, and the legalizer could not place 138 other cells, repair buffers that the global placer had left over the slices beside the spine, within its 27 um reach (``DPL-0036``)
   * - the top 40 um of that spine, with a 60 um reach
     - the global placer read 2,513.9 um2 of fixed cells in the region's 1,761.4 um2, set a density of -0.68 and diverged (``GPL-0305``)
   * - the whole spine, aligned to sites and rows, with a 60 um reach
     - the legalizer's own check failed on 1,318 cells in the wrong region (``DPL-0033``)

The region was dropped. Without it the placer puts slice 1's fill station west of the root, next to slice 1's fill pins, and its tree station in the gap and the spine next to slice 1's tree pins, and the mirror image for slice 2. The slice's fill pins are at the west end of its north edge and its tree pins at the east end, so no single site serves both stations of one slice.

The top on the second root
--------------------------

With the root's status on its north edge and the clock branches run to the pins, the gap's mouths no longer overflowed, and the slices' clock edges came to 37.1 ps. Global routing still needed its extra iterations, now for vertical capacity over the root::

    violation type: Vertical congestion
        srcs: net:ref_clk ... net:scan_out_11 ... net:clk ... net:clknet_3_4_0_clk
        comment: capacity:6 usage:7 overflow:1
    ss setup wns: -12.2 ps, tns: -103.2 ps
    clk ss: 2303 registers, latency 555.8 to 638.8 ps, mean 567.3 ps, spread 83.0 ps
    clk ss: 549 port registers, worst 71.5 ps from the mean (u_cmd_station/skid_data\[35\]$_DFF_P_), 24 beyond 30 ps

Over the root only M7 runs north and south. The nets from the control pins above slice 1 (``ref_clk``, ``clk``, the top's ``scan_out``) and the clock nets of the strip cross it there, between the mesh bands and the M7 straps, with a tenth of the remaining tracks held back by the top's layer adjustment and two tracks for each upper clock net under the tree's double-spacing rule. The tree was balanced on placement estimates that cross the root in a straight line, and at global route the strip's leaves came up to 71.5 ps late. The worst setup path is the command input ``cmd_data[43]`` into the command stage, delayed by nine hold buffers that the late leaf made necessary.

For run 034 the top keeps every free M7 track at global route, and its trees are built without the double-spacing rule.
