Top on the release 1.1 floorplan
================================

Every level was built again from its committed files in an empty build folder, on a new machine. The slice used 4 threads and 8 for detailed routing, the root 4 and 6, and the top 8.

Partitions
----------

The slice came out as in run 032. Its GDS (dates zeroed), LEF, Liberty at SS, TT and FF and netlist have the digests of ``views/release_1.0/tlbi_slice.digests``, and ``signoff run signoff/tlbi_slice.toml`` gives SIGNOFF PASS with the recorded figures (setup +10.0 ps at SS, hold +4.8 ps at FF). The root gives SIGNOFF PASS with the figures that run 033 recorded (setup +195.0 ps, hold +7.1 ps, wire 145,358 um), so both partitions repeat across machines.

First top build
---------------

The top of commit f0c6fdb, with every free M7 track at global route and no double-spacing rule on the trees, cleared its overflow in 13 of the 30 extra iterations, and the M7 mesh bands hold no signal wiring. The tree, balanced on placement estimates, then came apart at global route::

    clk ss: 2303 registers, latency 460.6 to 477.9 ps, mean 468.2 ps, spread 17.2 ps      (clock tree)
    clk ss: 2303 registers, latency 604.9 to 651.1 ps, mean 616.2 ps, spread 46.2 ps      (global route)
    u_slice0 ss: clock pin 246.4 ps, registers inside 475.9 ps, -140.3 ps from the top's mean of 616.2 ps
    [INFO RSZ-0046] Found 1326 endpoints with hold violations.
    ff hold wns: -14.9 ps, tns: -67.6 ps

The partitions' branches kept their delay, and the top's own registers came 148 ps later. Of that, 130 ps lay on one wire, from the ``clk`` port to the first of the registers' delay buffers::

     2   44.6  181.8  171.4  171.4 ^ clk (in)
     1    3.2   23.6   48.8  220.2 ^ register_clock_delay_9/Y (BUFx12f_ASAP7_75t_L)
     ...
     2   44.6  181.8   41.9   41.9 ^ clk (in)
     5   16.3   29.2   43.3   85.2 ^ partition_clock_trunk/Y (BUFx12f_ASAP7_75t_L)

The balance step inserts each delay buffer beside the load that it takes over, so the whole chain stood beside the root of the register tree, at (175.8, 261.9) um in the gap under the root partition, 58 um east of and 52 um below the port. In release 1.0 the port lay beside the root partition. Now the wire crosses it, where only M7 runs north and south, and global routing gave it a path that placement's estimate did not foresee.

The routed top had +11.1 ps of setup at SS and -0.4 ps of hold at FF. Its ECO round then broke setup: the slew repair put ``u_fill_station/wire7140`` (BUFx2) on a fill net to the stations of slices 0 and 1, and after detailed routing it drove 98.7 fF at 512.5 ps of slew, for -708.1 ps at SS. This build was dropped for the fix below, so that net was not followed further.

Register delay chain along the corridor
---------------------------------------

The delay buffers are now spread evenly along the route that the partition branches use, from the port along the strip to the west corridor beside the root and down it to the gap, and on to the root of the register tree (commit 3dedaec). Each piece of wire is then about a tenth of the route and lies over rows.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - first build
     - chain along the corridor
   * - setup at SS
     - +2.6 ps
     - +4.3 ps
   * - hold at FF
     - -14.9 ps
     - +9.6 ps
   * - hold endpoints repaired, buffers
     - 1,326, 120 (828 s)
     - 155, 144
   * - clk registers, mean and spread at SS
     - 616.2 ps, 46.2 ps
     - 468.5 ps, 39.4 ps
   * - partitions against the registers' mean at SS
     - -117.4 to -140.3 ps
     - -6.7 to -30.3 ps
   * - port registers beyond 30 ps of their mean
     - 24 (34.9 ps worst)
     - 0 (29.9 ps worst)

The routed top then had +10.7 ps of setup and -2.5 ps of hold, and the ECO round repaired 69 nets for slew and 23 hold endpoints, which left +0.1 ps of setup on ``haddr[4]`` into ``u_ahb/hrdata[10]`` (behind a hold buffer on that input) and +10.0 ps of hold at FF. Detailed routing was clean.

Sensor's digital supply
-----------------------

``signoff run --only ir`` on that routed top failed on VDD::

    FAIL  ir           3 of 4 items passed, 274 s
            fail drop/VDD: 1.9111 % (at most 1.5), 13.4 mV at u_sensor (175.184, 148.664)

VSS read 1.38%, VDDA 0.99% and VSSA 0.74%. The drop lies on the sensor's digital side. Its VDD and VSS rails are M6 strips 2.2 to 16.3 um above its south edge. The analog pads now stand on the lattice row 19.5 um above that edge, and the analog M8 rows under them reach down to 11.1 um, so the core M8 rows no longer cross the upper digital rails, and the single core M7 pair that crosses the sensor between the analog columns fed both rails. In release 1.0 the pads stood 10 um above the sensor's middle and the core M8 rows crossed its digital rails.

The sensor's own grid in ``flow/tlbi_top/pdn.tcl`` now adds M7 pairs over the sensor wherever the analog columns leave room, joined to the digital rails and to the core M8 rows. ``scripts/ir_estimate.tcl`` on the floorplan with and without the change, which had given the sign-off figure of the first grid within 0.03 mV:

.. list-table::
   :header-rows: 1

   * - supply
     - core pair alone
     - M7 pairs of the sensor's grid
   * - VDD
     - 1.91%
     - 1.39%
   * - VSS
     - 1.38%
     - 1.07%
   * - VDDA, VSSA
     - 1.51%, 1.37%
     - 1.51%, 1.37%

Hold repair that keeps setup
----------------------------

``signoff run`` on the routed top with the corridor chain also failed setup, on the path that the ECO round had left at +0.1 ps::

    fail setup/func/SS: -0.006395 ns (at least 0), haddr[4] to u_ahb/hrdata[10]$_SDFFE_PN0P_/D; 2 of 6881 endpoints miss, by 0.008145 ns in all

The hold repair of the ECO round had put a buffer on ``haddr[4]`` for a hold miss on another of its loads, and sign-off read the path 6.5 ps worse than the flow's extraction. The top's ECO round now passes ``-setup_margin 15`` to its hold repair (``ECO_HOLD_SETUP_MARGIN`` in ``flow/top.mk``), so that no hold buffer goes where it leaves less than 15 ps of setup. The partitions' ECO rounds do not set it and are unchanged.

The final top (the sensor's M7 pairs and the hold repair above, commit 6728e3d) was built from synthesis. Placement, the tree and global routing came out as in the corridor build, figure for figure, since the grid over the sensor changes nothing that the placer sees.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 032)
     - first build
     - corridor chain
     - final
   * - setup at SS, flow, routed and after the ECO round
     - +29.6 ps (sign-off)
     - +11.1, -708.1 ps
     - +10.7, +0.1 ps
     - +11.1, +8.3 ps
   * - hold at FF, flow, routed and after the ECO round
     - +10.4 ps (sign-off)
     - -0.4 ps, not read
     - -2.5, +10.0 ps
     - -2.1, +6.2 ps
   * - clk registers at SS after the ECO round
     - 463.0 to 518.8 ps
     - 570.8 to 615.8 ps (routed)
     - not read
     - 451.3 to 493.4 ps
   * - partitions against the registers' mean at SS
     - not read here
     - -83.8 to -119.8 ps (routed)
     - -4.2 to -35.5 ps (routed)
     - -3.1 to -34.7 ps
   * - port registers, worst from their mean at SS
     - 14.7 ps
     - 35.0 ps (routed)
     - 34.4 ps (routed)
     - 32.8 ps

Sign-off of the final top
-------------------------

``signoff run signoff/tlbi_top.toml --record`` on the final top, with the partitions' reports of this run::

    PASS  slack        30 of 30 items passed, 48 s
    PASS  ir           4 of 4 items passed, 457 s
    PASS  drc          3 of 3 items passed, 1416 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tlbi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals read a die area of 110,180 um2 (at most 110,500) and an aspect of 1.114 (at most 1.25). Setup is +14.3 ps at SS and hold +6.2 ps at FF. The IR check reads VDD 1.40% at the sensor's digital rail, VSS 1.24% at slice 0, VDDA 0.99% and VSSA 0.74%, and ``make ir-split`` sums 1.73% with the root and 1.63% with a slice. ``make check-targets-top`` passes, with 34.2% of the M7 tracks free, no signal wire on a blocked track, channels of 6.0 and 11.8 um and the sensor 0.07 um from the die's centre. ``make pin-order`` lists 56 buses at the top.

The release run from a fresh clone (``make signoff SIGNOFF_FLAGS=--release``) was not run in this session, so release 1.1 is not declared on this build.

Project checks on the final top
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``, func at SS and FF
     - setup +10.0 ps at SS (inside slice 0, as in release 1.0); hold -4.3 ps at FF on 4 endpoints (-7.6 ps in all), worst ``u_root/u_sender/tree_data[46]`` to ``g_tree[1].u_station/slice_data[46]``: FAIL
   * - ``make flat-timing-tt``
     - setup +163.2 ps, hold +9.5 ps: PASS
   * - ``make top-model-compare``
     - with release 1.0's bands, 14 of 64 comparisons fail (input hold of every group but AHB-Lite by up to 5 ps, AHB-Lite input setup and output hold); with the bands raised by the same rule on this build, 64 rows and 0 failures
   * - ``make ir-split``
     - 1.73% with the root, 1.63% with a slice: PASS
   * - ``make check-targets-top``, ``make pin-order``, ``make scan-shift-top``
     - PASS
   * - ``make top-area``
     - die 110,180.2 um2, top's area 33,190.8 um2, north band 58.61 um
   * - ``make handoff``
     - the six slice views are the same as release 1.0; the top's pin table differs in the command link: FAIL

The flat hold miss lies on the tree bus from the root into the station of slice 1. The top's own sign-off, which reads the root's timing model, gives that path more than +6.2 ps, and the model is known to read hold a few ps better than flat timing. The top's ECO round repairs hold to 10 ps at FF, but with 15 ps of setup kept it ended at +6.2 ps on the flow's extraction.

The command link's 148 pins stand 0.048 um west of release 1.0's. ``flow/tlbi_top/floorplan.tcl`` centres them on the root's middle, and the root's x position, rounded down to the M5 pitch, now puts that middle at 175.140 um against 175.164 um in release 1.0, so that each pin rounds to the next track west. Centred on the die's centre line (175.184 um), they would round to release 1.0's tracks. Both misses are listed in ``signoff/pending``.
