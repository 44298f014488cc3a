Top: power grid within its IR share, clock tree and global route
================================================================

The top was taken from its floorplan through global routing with ``make top-grt ABSTRACT_STAGE_slice=4_cts ABSTRACT_STAGE_root=4_cts``, four threads. The partition views were written from each partition's database after its clock tree (``flow/tlbi_top/abstract.tcl``, which times a database from the tree on with propagated clocks), so that their clock pins carry an insertion delay: 231.0 ps for the slice and 221.1 ps for the root at SS, midway between the earliest and latest register. These are estimates until the partitions' final views replace them.

Power grid
----------

Run 010 left VSS at 1.67% and VSSA at 1.57% on the IR estimate (``make top-ir``), over the top's 1.5% share. The estimate, like OpenROAD's solver in general, feeds a hardened block at the middle of each of its M6 supply pins. Slice 0's middle lies inside an M7 band kept for the chip mesh, 5 um from the nearest M7 strap, and its current then runs along a 0.288 um M6 strap. The root's middle lies under an M7 VSS strap, and its drop comes from the M8 and M9 mesh between it and the bump columns 20 um away. The sensor draws its 1.5 mA through 20 um of M8 row from the analog pad at its edge.

Each change below was tried on the placed database of run 010 in a scratch session that rebuilt only the grid (worst node in mV, VSS of the root and slice 0 beside it):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - VDDA
     - VSSA
     - root, slice 0 (VSS)
   * - run 010: M7 pairs 12 to 28 um into each period, M8 and M9 0.96 um every 4 um, two analog rows a net
     - 1.31%
     - 1.66%
     - 1.45%
     - 1.57%
     - 11.6, 9.6
   * - M8 and M9 2.0 um every 6 um
     - 1.36%
     - 1.37%
     - 1.45%
     - 1.57%
     - 7.9, 9.6
   * - M7 pairs 10 to 28.5 um into each period, beside the bands
     - 1.16%
     - 1.70%
     - 1.45%
     - 1.57%
     - 11.9, 8.0
   * - M7 beside the bands, five analog rows a net over the whole sensor
     - 3.62%
     - 2.50%
     - 1.15%
     - 0.86%
     - 11.9, 8.0
   * - M7 beside the bands, M8 and M9 1.8 um every 5.6 um
     - 1.24%
     - 1.38%
     - 1.45%
     - 1.57%
     - 9.7, 7.8
   * - the same, three analog rows a net over the sensor's upper half (kept)
     - 1.24%
     - 1.38%
     - 1.33%
     - 1.02%
     - 9.7, 7.8

Analog rows over the whole sensor cut the core M8 rows that feed its digital rails, and its VDD node then dropped 25 mV. The kept grid (``flow/tlbi_top/pdn.tcl``) has the M7 pairs given at 10, 14, 19, 24 and 28.5 um into each 30 um period (pdngen put them 0.81 um further east, run 021), the M8 and M9 straps 1.8 um wide with 1.0 um between rails (the deck asks 1 um beside any edge over 1 um long and allows 2 um of width), and a third M8 row of each analog net over the sensor's analog rails. The pair at 19 um still serves the sensor's digital rails between the analog columns. The 16 um pads now cover two or three straps of their rail each way, 517 feed points for VDD and 512 for VSS, and the bump list in ``signoff/tlbi_top.toml`` was written again from the grid. ``make top-ir`` on the placed database of this run gave VDD 1.24%, VSS 1.35%, VDDA 1.33% and VSSA 1.02%::

    VDD     8.70 mV   1.24% of 0.70 V
    VSS     9.46 mV   1.35% of 0.70 V
    VSSA    7.16 mV   1.02% of 0.70 V
    VDDA    9.28 mV   1.33% of 0.70 V

Clock tree
----------

The stock tree builder put the five partition clock pins on a macro tree of their own and balanced it against the registers as a whole, using the views' insertion delay. That tree was one buffer with 241 um of wire to each pin::

    clock pin slew: worst 469.0 ps (u_slice3/clk)
    u_root ss: clock pin 180.4 ps, registers inside 401.6 ps, -84.0 ps from the top's mean of 485.5 ps
    u_slice3 ss: clock pin 305.9 ps, registers inside 536.9 ps, +51.4 ps from the top's mean of 485.5 ps

Hold repair then found 1,345 endpoints and stopped at ``RSZ-0060 Max buffer count reached`` after 3,666 buffers, with the sensor's configuration inputs still at -124 ps. The tree step (``flow/tlbi_top/cts_prepare.tcl``, ``cts_finish.tcl``) now works in these steps:

#. The partitions' clock pins are taken off the clock net, and the tree builder builds the register trees alone, without dummy loads (``CTS_ARGS``), on M5 wire estimates.
#. Every leaf whose registers spread over more than 40 um is split at the widest gap between them, and each leaf buffer is moved to the middle of its registers (``clock_leaves.tcl``). The builder's legalizing had left the readout's leaf buffer 68 um from its registers, with 99 ps of clock slew, and one leaf had a station register 80 um from the rest.
#. Every leaf of each clock that is early against its latest leaf gets a delay cell ahead of its buffer, a round at a time, until all lie within 10 ps of each other. The stock leaves spread over 80 ps, with the leaves in the strip north of the root the latest. A first version moved late leaf buffers up the tree instead and left its upper buffers driving leaves 220 um apart.
#. One trunk buffer beside the clock port feeds a branch to each partition, with a repeater every 60 um along the strip north of the root, a corridor down each side of it and the row north of the slices (``clock_branches.tcl``). An early partition gets a buffer at the head of its branch, and the registers one at the root of their tree while a partition is late, until each partition's internal arrival, its pin plus its view's insertion delay, lies within 10 ps of the registers' mean on the average of SS and FF (``clock_balance.tcl``).
#. Each input of the sensor's configuration bus gets delay cells ahead of it until its 300 ps hold has 20 ps to spare at every corner (``sensor_hold.tcl``), 62 cells in 8 rounds. The resizer had left these inputs 133 ps short without adding anything.
#. The SDC is read again, so that the port budgets count from the balanced mean, and setup at SS and hold at SS and FF are repaired.

The global route measures the partitions again on its own parasitics (below), so the tree step now also runs that balance after global routing (``grt_finish.tcl``).

Global route
------------

With the stock quarter of every layer kept back, the global router needed 22 extra iterations on the first grid and had not removed the overflow after 60 on the second, always at the west mouth of the 10 um band between the slices and the root, where the nets to slice 1's north pins enter under the root::

    violation type: Horizontal congestion
        comment: capacity:25 usage:26 overflow:1
        bbox = (111.7200, 257.0700) - (112.2900, 257.6400) on Layer -

A region adjustment of zero over the band changed nothing, because it can only take capacity away. The top's own cells cover 2,190 um2 of 36,700 um2 of its area, so ``flow/tlbi_top/global_route.tcl`` keeps back 25% of M2 and M3 for pin access but only 10% of M4 to M7. The router then converged after 11 extra iterations with no overflow, at 5.8% usage (M7 0.1%).

Figures
-------

From ``reports/.../4_cts_summary.rpt`` and ``5_grt_summary.rpt`` of the run that routed globally (the leaf split at the widest gap, the leaf balance of every clock and the balance after global routing came after it):

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run 010)
     - after the tree
     - global route
   * - setup WNS at SS
     - +87.8 ps
     - +0.7 ps
     - +0.6 ps
   * - hold WNS at SS, FF
     - -193.0 ps at FF
     - +23.6 ps, +9.7 ps
     - +23.9 ps, +10.2 ps
   * - clk latency at SS (spread)
     - ideal
     - 469.0 to 494.9 ps (25.9 ps)
     - 521.0 to 550.6 ps (29.7 ps)
   * - port registers, worst from the mean (SS, FF)
     - ideal
     - 17.0 ps, 19.2 ps
     - 20.3 ps, 24.8 ps
   * - partitions' internal arrival from the mean, SS
     - ideal
     - -1.1 to +4.2 ps on the corner mean
     - -47.9 to -30.0 ps
   * - worst clock pin slew at SS
     - ideal
     - 67.7 ps
     - 96.2 ps
   * - cells, buffers, hold buffers
     - 13,889
     - 15,288, 3,457, 887
     - 15,548, 3,716
   * - IR estimate VDD, VSS, VDDA, VSSA (placed)
     - 1.32%, 1.67%, 1.45%, 1.57%
     - 1.24%, 1.35%, 1.33%, 1.02%
     -
   * - overflow
     -
     -
     - 0

The setup WNS after the tree is on the command link's input stage (``cmd_done_ready`` to ``u_done_station/skid_data``), whose 550 ps budget now counts from a register mean of 478 ps, so the clock's 5% derate weighs on it. The 67.7 ps and 96.2 ps of clock slew are at ``u_cmd_station/out_data[55]``, the register 80 um from the rest of its leaf, which the split at the widest gap separates.

Not checked here: detailed routing, extraction and every sign-off check. Clock slew is judged at the typical corner by sign-off (at most 60 ps) and was read here at SS only.
