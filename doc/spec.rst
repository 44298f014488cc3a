Specification
=============

The TLBI subsystem is the translation-cache invalidation block of one I/O quadrant of the SMMU. It holds four translation caches (slices), one for each I/O port, and a root that takes invalidation commands from the SMMU command engine and sends them to the slices over a credited tree. A chip carries four subsystems, one per quadrant. It is built on ASAP7 with OpenROAD-flow-scripts for a 1.0 GHz clock at the SS corner. Ports, formats and the outcome of every collision are given in the interface page (doc/interface.rst), and this page gives the structure, the clocking, the floorplan and the sizes behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - memories
   * - slice partition
     - ``tlbi_slice``
     - ``u_slice0`` to ``u_slice3``
     - 22,000
     - 8 x ``fakeram_256x64`` (single port)
   * - root partition
     - ``tlbi_root``
     - ``u_root``
     - 19,000
     - 2 x ``fakeregfile_128x64`` (one read, one write port)
   * - top
     - ``tlbi_top``
     -
     - 12,000 of its own
     - the sensor ``thermal_droop_sensor`` (``u_sensor``), a black box

Both partitions are hardened once and placed as macros in the top. Every partition port is registered inside the partition, so one set of port budgets serves all four slice instances.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - logic
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - root, slices, stations, ``clk`` side of the crossings
   * - ``hclk``
     - 1.0 ns, asynchronous to ``clk``
     - 10 ns
     - AHB-Lite slave and registers
   * - ``ref_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - sensor digital side and readout

Uncertainty is 30 ps for setup and 8 ps for hold on every clock in both modes. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold also at FF. The SRAM views are typical only, so they carry a 10% derate, and figures that rest on them are estimates.

The three clocks never meet on a timed path. Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most 1.0 ns with ``set_false_path -hold``.

Data flow
---------

A command enters the root through a skid register and is written into the command buffer, 128 entries of 128 bits held in the two register files (low and high halves). The decoder reads the oldest entry, classifies it and turns a VA range into a set range, a tag and a tag mask. The resulting 108-bit message goes into all four per-slice queues at once, so a command leaves the buffer only when every queue has room. The tree sender picks, round robin, a queue whose slice has a credit and sends one message a cycle on the shared tree bus with a one-hot slice select. A station in the top registers each message once on its way to the slice, and the credit and SYNC acknowledge once on the way back.

Each slice takes the message into an 8-entry FIFO and returns a credit when its range walker takes it out. The walker reads one set per granted array cycle, compares the four tags against the message under its mask, and clears the matching valid bits in the cycle in which the tag data arrives. A SYNC is a marker in every queue. The slice acknowledges it once every earlier walk has ended and every lookup response read before the last clear has been taken, and the root completes it on ``cmd_done_*`` when all four slices have acknowledged.

Lookups enter each slice at its own port. Way w of the slice has a tag array (VA[47:20], VMID, ASID, global bit) and a data array (PA[47:12], attributes, permissions). Valid bits (1,024) and tree pseudo-LRU bits (256 x 3) are flops. A fill from the table walker enters through the top's fill stage, is routed on ``fill_slice`` to the slice's station and waits in the slice's fill buffer for an array cycle.

Root
----

.. list-table::
   :header-rows: 1

   * - stage
     - content
   * - command input
     - skid register, registered ``cmd_ready``
   * - command buffer
     - 128 x 128 bits in two ``fakeregfile_128x64``
   * - decode and range conversion
     - pipelined, produces one tree message a cycle
   * - per-slice queues
     - ``QUEUE_DEPTH`` entries each, in flops
   * - tree sender
     - round robin over queues with a credit, 8 credits per slice
   * - SYNC tracker
     - outstanding SYNC identifiers in order, acknowledges counted per slice

``QUEUE_DEPTH`` is the root's sizing parameter. The plan is 8, and 4 to 12 is allowed. It is set after the first synthesis to bring the root nearest its planned 19,000 cells.

Slice
-----

The arrays do exactly one thing per cycle: a walk read, a lookup read or a fill write. While a walk is active it gets every second cycle. The walker reads the first set of a message in the cycle after it takes the message and then every second cycle, so set first + i is read in cycle take + 1 + 2i and cleared in the next cycle. The other cycles go to lookups, except that a waiting fill takes the next one, and fills and lookups alternate when both wait. The lookup pipeline has a request register, the array read, the tag compare, the way select and a response buffer of the output register and three skid entries. A lookup is granted the arrays only while fewer than 4 lookups are in the tag compare and way-select stages and in the response buffer, and a response frees its place in the cycle the port takes it. The arrays are addressed from the request register through the arbiter, and ``lookup_req_ready`` lets at most one accepted lookup wait in front of the arrays, because a longer queue adds to the latency.

The path from the tag array's output through the walker's compare to the valid-bit clear is the critical path of the design. No stage is added to it, because a stage there opens a cycle in which a fill can restore an entry that the walk has passed.

A fill is checked in its array-write cycle. Its generation must equal the slice's, counting any message that the walker takes in the same cycle. The victim is the first invalid way of the set, or the pseudo-LRU way. A walk clears only a way whose valid bit is set in its data cycle, and when that clear and a fill set meet on one valid bit, the clear wins. A fill that replaces a valid matching entry in the walk's data cycle is therefore lost, and a fill into a way that was invalid in that cycle is kept even if the old tag in that way matches.

Discard hold
~~~~~~~~~~~~

Any invalidation discards every fill in flight on the slice. A steady stream of unrelated invalidations (one every 100 cycles, say) against table walks of 150 cycles can therefore discard every fill of a port for as long as the stream lasts. To avoid this, the slice counts consecutive generation discards, and at the discard limit its walker takes no new message until a fill is written or the hold timeout ends. The generation does not move during the hold, so a walk that starts in it returns a fill that is written. The hold delays invalidations and SYNCs on that slice by at most the timeout (2,048 cycles at reset values), and it never delays the clear of a message already taken.

Top
---

The top holds the command and completion skid stages, one tree and fill station above each slice, the fill distributor, the AHB-Lite slave and its registers on ``hclk``, the sensor readout on ``ref_clk``, the reset synchronizers and the sensor.

In every skid stage the output word loads whenever the output is free and the skid word whenever it is empty, and only the valid flops decide what is passed on. An input's valid therefore drives a few control flops and no data enable. The output is free when it is empty or taken in that cycle, except in the SYNC completion stage, which loads its output register only while it is empty, so completions leave at most one every second cycle, as they do from the root. In the first design the valid enabled all 130 data flops of the command and fill stages, and flat timing of run 028 put the subsystem's worst setup path there, from ``cmd_valid`` at +5.1 ps at SS. The change was made after RTL freeze for that reason, and run 029 gives the command link +69.9 ps and the fill port +181.8 ps on the same paths.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - ``FILL_CTRL``
     - ``hclk``, ``clk``
     - held data, synchronized toggle
   * - status and sensor codes
     - ``clk``, ``hclk``
     - request and acknowledge snapshot, renewed continuously
   * - sensor codes
     - ``ref_clk``, ``clk``
     - held data, synchronized toggle, captured on the sensor's strobe
   * - ``SENSOR_CFG``
     - ``hclk``, ``ref_clk``
     - toggle handshake
   * - reset indications
     - each domain, the other two
     - synchronized level, held until acknowledged

Resets
~~~~~~

Each domain has its own active-low reset, and a reset of one domain alone leaves the other two running. The logic uses synchronous resets, because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` and ``ref_rst_n`` are synchronized in the top, and the partitions receive the synchronized, pipelined ``clk`` reset as an ordinary input. ``hresetn`` is the synchronous reset of the ``hclk`` domain without a synchronizer, because AHB-Lite releases it on an ``hclk`` edge and a master may start a transfer in the first cycle after it.

A crossing's sender holds its reset indication until the receiver acknowledges it, even after the reset ends. A reset of one ``hclk`` cycle therefore still reaches the ``ref_clk`` side, whose edges are 10 ns apart. While a sender is in reset or its indication is held, the receiver takes no transfer. The ``clk`` copy of ``FILL_CTRL`` and the ``ref_clk`` copy of ``SENSOR_CFG`` then take their reset values, the ``clk`` copy of the sensor codes is marked stale, and on the ``hclk`` side ``CMD_STATUS``, ``BUSY`` and ``SLICEN_FILLS`` read zero while ``SENSOR`` keeps its value. After a receiver's reset alone, the sender transfers every register again, so both ends agree after any reset.

After ``rst_n`` every slice discards fills for 32,768 cycles, because a fill whose miss came before the reset may carry a generation that the reset has reused.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - full scan
     - at most 520 cycles
     - 256 sets, one read every second cycle under full lookup load, is 512 cycles, plus the FIFO, read and clear stages
   * - hit latency
     - 4 cycles, at most 7
     - request register, array read, compare and way select, response register. In the worst case a walk cycle, a fill cycle and a walk cycle go first
   * - lookup rate
     - 100 per 100 cycles, at least 50 in a walk
     - one array cycle per lookup, and the walk takes every second cycle
   * - generation width
     - 16 bits
     - a slice takes at most one message a cycle, and a fill must arrive within 32,768 cycles of its miss, so the count cannot wrap onto a fill in flight
   * - credits
     - 8 per slice
     - the round trip from the root's sender through the station to the slice's FIFO and back is about 6 cycles, so 8 credits keep one-set invalidations flowing at the tree's rate
   * - discard limit and hold timeout
     - 4 discards, 2,048 cycles
     - long enough for a table walk of several hundred cycles, short against the 32,768-cycle fill window

Protocol models
---------------

The message protocol and the slice pipeline are model-checked in Murphi (``make model``, doc/models.rst), at the smallest sizes at which requests collide. Both models pass, and each property was seen to fail on a planted fault. They settled these points, which the RTL follows:

* The walker takes no message while it waits to acknowledge a SYNC, and the acknowledge waits for the lookups in the compare and way-select stages and in the response buffer in the cycle the SYNC was taken.
* The generation check that counts a message taken in the fill's own cycle and the rule that a clear wins over a set each prevent a stale fill on their own. The model fails only with both removed, and the design keeps both.
* The 7-cycle hit bound holds when the response port has been ready from the request's cycle on. A lookup taken in the last cycle of a stall can take 8.
* The discard hold also holds back SYNC markers, and it always ends, by a written fill or by its timeout.
* ``rst_n`` must reach the root, every station and every slice in the same cycle, which the top's reset pipeline does with equal depths.

Floorplan
---------

North is up. The four slices stand in a row along the south edge, all in R0, with their lookup pins on their south edges right above the matching subsystem pins. The space between slice 1 and slice 2 is the sensor's spine, which holds the sensor at the die's centre, its readout and the tree and fill stations of slices 1 and 2 above it. It is not a channel between partitions. The root stands in the north band over slices 1 and 2 and the spine, with an 11.8 um gap below it and an 8.2 um strip above it. The command stage is placed in the strip under the command pins, and the AHB-Lite block, the fill stage and the stations of slices 0 and 3 beside the root. The tree and fill buses reach each slice's north edge through the gap, clear of the sensor's keep-out.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - value
   * - slice core
     - (cells 3,329.5 + taps 70.4 + macros 5,617.9 um2) / 54%, at the planned 65:235
     - 67.93 x 245.70 um
   * - root core
     - the root's 7,017.9 um2 core of release 1.0 (cells 3,201.7 + taps 32.9 + macros 561.8 um2 at 54%), spread over 3,556 sites (192.02 um, the span from slice 1's west edge to slice 2's east edge less the 1.08 um margins) and rounded down to 135 rows
     - 192.02 x 36.45 um
   * - root
     - core and a 1.08 um margin on each side
     - 194.18 x 38.61 um
   * - die width
     - 2 x 2 edge + 4 x 70.09 slice + 2 x 6 channel + 54 spine (40 sensor, 2 x 5 halo, 2 x 2 margin)
     - 350.37 um
   * - die height
     - 8 south band + 247.86 slice + 11.8 gap + 38.61 root + 8.2 north strip for the command stage
     - 314.47 um

The outline is 1.11:1 and 110,180.2 um2. It is set by the partitions at 54%, the channels, the spine and the two bands around the root, not by the top's own logic, as the top's area below shows. The gap keeps the 11.8 um with which release 1.0 routed, because a 6 um gap lies inside the partitions' 5 um row halo and holds no repeater. The strip keeps its 8.2 um, because without rows under the north pins the command stage would land beside the root, 78 to 120 um from its pins. Release 1.0 had a root of 128.95 x 57.51 um in the plan's 110:48 shape and a die 333.37 um high (116,802.2 um2).

In each slice the SRAMs stand in two columns of four along the west and east edges with their pins facing the logic between them (the west column is mirrored), with the tag arrays nearest the walker and the valid-bit flops. The root's two register files stand upright against its north edge on either side of a 44 um corridor under the command pins, with their pins facing into it (the low half, on the west, is mirrored). The corridor holds the command registers, the converter and the sender, so that a command runs from the north pins through the buffer to the tree bus at the middle of the south edge, and the four queues fill the core on both sides. The root's pins are placed to the top's floorplan:

.. list-table::
   :header-rows: 1

   * - root pins
     - edge and place
     - reason
   * - ``cmd_*``, ``cmd_done_*``, ``clk``, ``rst_n``, ``scan_*``
     - north, centred
     - right under the subsystem's command pins and the command stage in the strip
   * - ``status_*``
     - north, west end
     - toward the register block beside the root. On the south edge they crowded the gap's west mouth at global route
   * - ``tree_valid``, ``tree_slice``, ``tree_data``, and the credits and acknowledgements of slices 1 and 2
     - south, centred
     - toward the stations of slices 1 and 2 in the spine below
   * - credit and acknowledgement of slice 0, of slice 3
     - south, west end, east end
     - toward the stations of slices 0 and 3 beside the root

Partitions route on M1 to M6 and have their supply pins on M6. The top routes signals on M1 to M7, and the first 10 um of every 30 um of M7 is a routing blockage over the whole die, which keeps a third of the M7 tracks free for the chip mesh in bands wide enough for its buses. M8 and M9 carry only power. The sensor has a 5 um placement halo and an M1 to M4 routing blockage over its body.

Area of the top
~~~~~~~~~~~~~~~

The partitions take 76,989.5 um2 of the 110,180.2 um2 die, and the 33,190.8 um2 left is the top's own area. The table cuts the die along the partitions' edges and gives, for each part, the top's own cells whose centres lie in it, without the taps. Every figure was measured on the top's final database of the release run, run 038 (the ECO variant). You can print the table again with ``make top-area``, which reads that database, or any placed one named by ``AREA_ODB``, with ``scripts/top_area_breakdown.tcl`` and writes nothing.

.. list-table::
   :header-rows: 1

   * - part
     - size (um)
     - area (um2)
     - of the die
     - top's cells (um2)
     - set by
   * - four slices (partitions)
     - 4 x 70.09 wide, 247.86 high
     - 69,492.0
     - 63.1%
     - 0.0
     - The slice's size, derived in the table above.
   * - channels between slices 0 and 1, 2 and 3
     - 5.99 and 5.99 wide
     - 2,968.4
     - 2.7%
     - 0.0
     - The floorplan's 6 um, half the 12 um channel limit, less the rounding of the slices' x positions down to the 48 nm M5 pitch.
   * - spine between slices 1 and 2
     - 54.04 wide
     - 13,393.4
     - 12.2%
     - 301.8
     - The sensor's 40 um with a 5 um halo and 2 um of margin on each side, and 0.04 um from the same rounding.
   * - sensor's site with its halo
     - 50.00 x 50.00
     - 2,500.0
     - 2.3%
     - 0.0
     - The sensor's 40 x 40 um body and the 5 um cell-free halo that the requirements ask for, held by a placement blockage.
   * - spine under the site
     - 124.16 high
     - 6,709.1
     - 6.1%
     - 0.0
     - The sensor's place at the die's centre, which the requirements fix.
   * - spine beside and above the site
     - 73.70 high
     - 4,184.3
     - 3.8%
     - 301.8
     - The same centre, with the 2 um margins beside the site.
   * - west and east edges
     - 1.97 and 2.02 wide
     - 988.5
     - 0.9%
     - 0.0
     - A 2 um margin to the abutting subsystems, rounded down to the M5 pitch on the west, and the east edge takes what the rounding leaves.
   * - south band
     - 8.00 high
     - 2,802.9
     - 2.5%
     - 85.8
     - Rows for the lookup ports' buffers between the south pins and the slices, outside the 5 um row halo.
   * - north band
     - 58.61 high
     - 20,535.1
     - 18.6%
     - 1,860.2
     - The root's height with the gap below and the strip above it.
   * - root (partition)
     - 194.18 x 38.61
     - 7,497.4
     - 6.8%
     - 0.0
     - The root's core at 54% spread over slices 1 and 2 and the spine, derived in the table above.
   * - gap under the root
     - 11.80 high
     - 4,134.3
     - 3.8%
     - 756.9
     - Routing to the north pins of slices 1 and 2, which overflowed by one track at 10 um (run 024), kept within the 12 um channel limit.
   * - beside the root
     - 78.05 and 78.14 wide, 38.61 high
     - 6,030.3
     - 5.5%
     - 779.9
     - The die's width, which the slice row sets, less the root's width.
   * - strip above the root
     - 8.20 high
     - 2,873.0
     - 2.6%
     - 323.5
     - Rows for the command and fill stages between the north pins and the root, 10 um at first and 1.8 um less since the gap grew (run 024).
   * - top's area (die less the partitions)
     -
     - 33,190.8
     - 30.1%
     - 2,247.8
     - The sum of the parts above, less the slices and the root.
   * - die
     - 350.37 x 314.47
     - 110,180.2
     - 100.0%
     - 2,247.8
     - The width and height derived in the table above.

The top's own cells take 2,247.8 um2, which is 6.8% of its area, and 2,341.5 um2 (7.1%) with the 93.7 um2 of taps. Its rows cover 17,971.4 um2, of which cells and taps fill 13.0% and decaps and fillers the other 15,629.9 um2. The north band holds 1,860.2 um2 (83%) of the logic, and the spine holds 301.8 um2 of it, all above the sensor's site, where the placer put part of the stations of slices 1 and 2. The channels and edges have no rows at all, because the 5 um row halo of the partitions covers them.

Release 1.0 (run 032) had the root in the plan's 110:48 shape, 128.95 x 57.51 um, and a north band of 77.51 um, so its die was 350.37 x 333.37 um (116,802.2 um2) with 39,894.1 um2 of top's area and 25,113.1 um2 of rows. Release 1.1 takes 6,622.0 um2 (5.7%) off the die and 6,703.3 um2 off the top's area, all of it from the north band. The spine cannot be narrower than the 50 um site, so it can give up at most its 4 um of margin (about 990 um2), and the gap and the strip are the least that routed in release 1.0.

Spare cells
-----------

The flow can give every level clusters of spare cells, so that a later functional fix of a few dozen gates and a few registers can be made in metal only, on the base layers of a build that has them. The build of record places none (``SPARE_CELLS`` is 0 in ``flow/common/common.mk``), because the top did not close with them (run 039), and the figures below come from run 039's build of commit 7b99beb, where ``SPARE_CELLS=1`` and the metal-only change flow of ``eco/README.rst`` run. Such a fix cannot add, resize or move a cell. It disconnects the inputs of the spares it uses from their tie net and connects them and the open outputs to functional nets, and the rest of the cluster stays tied.

The cluster holds what the levels' logic uses most. In the synthesized netlists (``1_2_yosys.v``) the slice's logic is mostly inverters, NAND2, buffers and AND-OR and OR-AND gates, the root's mostly OAI22, buffers, inverters and OR gates, and the top's own mostly inverters, AND2, buffers, NAND2, OR2 and AND-OR gates. Every register is ``SDFHx1_ASAP7_75t_L``, in the partitions after scan replacement and in the top from synthesis on. The partitions' clock gates are ``ICGx1_ASAP7_75t_R``. The top has no clock gate of its own, so its clusters carry none. Spare gates there formed a clock tree of their own, whose root the top's register delay chain fed across the root partition, and global routing overflowed on it. AND-OR and OR-AND functions are built from AOI22, OAI22 and an inverter, so a cluster holds the cells below. Area is the master's LEF size, and leakage is the master's state-independent leakage in the Liberty at TT (0.7 V, 25 C) and at SS (0.63 V, 100 C).

.. list-table::
   :header-rows: 1

   * - instances
     - master
     - clusters
     - area (um2)
     - leakage at TT, SS (nW)
   * - ``tie_lo``, ``tie_lo_reg``
     - ``TIELOx1_ASAP7_75t_L``
     - every
     - 0.044
     - 0.002, 0.002
   * - ``inv_x1``
     - ``INVx1_ASAP7_75t_L``
     - every
     - 0.044
     - 0.50, 4.83
   * - ``inv_x3``
     - ``INVx3_ASAP7_75t_L``
     - every
     - 0.073
     - 1.51, 14.50
   * - ``buf_x2``
     - ``BUFx2_ASAP7_75t_L``
     - every
     - 0.073
     - 1.34, 12.89
   * - ``buf_x4``
     - ``BUFx4_ASAP7_75t_L``
     - every
     - 0.102
     - 2.35, 22.56
   * - ``nand2_a``, ``nand2_b``
     - ``NAND2x1_ASAP7_75t_L``
     - every
     - 0.087
     - 0.85, 7.24
   * - ``nor2_a``, ``nor2_b``
     - ``NOR2x1_ASAP7_75t_L``
     - every
     - 0.087
     - 0.81, 8.96
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - every
     - 0.146
     - 1.66, 15.86
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - every
     - 0.146
     - 1.64, 16.35
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - every
     - 0.160
     - 2.33, 22.51
   * - ``reg``
     - ``SDFHx1_ASAP7_75t_L``
     - every
     - 0.365
     - 2.61, 25.34
   * - ``hold_a``
     - ``HB1xp67_ASAP7_75t_L``
     - seeded within 10 um of a memory's or partition's pin edge
     - 0.058
     - 0.50, 4.83
   * - ``hold_b``
     - ``HB4xp67_ASAP7_75t_L``
     - seeded within 10 um of a memory's or partition's pin edge
     - 0.102
     - 0.36, 3.50
   * - ``tie_hi``
     - ``TIEHIx1_ASAP7_75t_L``
     - every fourth in the partitions
     - 0.044
     - 0.001, 0.001
   * - ``cg``
     - ``ICGx1_ASAP7_75t_R``
     - every fourth in the partitions
     - 0.262
     - 0.32, 4.49
   * - ``reg_cg``
     - ``SDFHx1_ASAP7_75t_L``
     - every fourth in the partitions
     - 0.365
     - 2.61, 25.34

Every cluster has 14 cells of 1.55 um2, which leak 17.3 nW at TT and 167 nW at SS. The hold buffers add 0.16 um2 and the clock gate with its tie and register adds 0.67 um2. The hold buffers are there because a new path into a memory needs hold delay that a metal-only fix cannot add otherwise.

Connections
~~~~~~~~~~~

The inputs of every gate and hold buffer are on the cluster's ``low`` net, driven by ``tie_lo``, and their outputs are open. The register's D, SI and SE are on ``low_reg``, driven by ``tie_lo_reg``, and its CLK is on the functional clock of the nearest register that is clocked straight from a clock port, so the clock tree buffers it like any other register. In the partitions every spare register and gate is on ``clk``, and in the top a cluster takes ``clk``, ``hclk`` or ``ref_clk`` after its nearest register. The clock gate takes the same clock, its ENA is on ``high``, driven by ``tie_hi``, and its SE on ``low_reg``, and its GCLK clocks ``reg_cg`` on the net ``gclk``. The tree builder therefore balances the gate and its register, and a fix that gates a new register only moves ENA from ``high`` to the new enable.

The gates, hold buffers and ties and the three tie nets are dont_touch, so that repair neither uses nor removes them. The registers and the clock gate are left free, because the tree builder must be able to balance them, and it may size them.

Every instance is named ``spare_x<X>y<Y>_<instance>``, where X and Y are the cluster's seed point in whole um from the die's origin, with three digits each (``spare_x031y132_nand2_a`` in the slice). The tie and clock nets take the same prefix (``spare_x031y132_low``). A net never takes the name of a cell, because a Verilog netlist cannot hold both.

Spare registers stay off the scan chains. The chains, the scan ports and the shift timing are therefore made as in release 1.1, and the floorplan check and the scan shift simulation count every register named ``spare_*`` as off the chains and every other scan flop as on one. Note that manufacturing test does not reach a spare register until a fix uses it. Such a fix can also put the register on a chain in metal, because its SI and SE pins are only tied.

Placement
~~~~~~~~~

The clusters are created after global placement and scan stitching and legalized by detailed placement with the rest of the level's cells. Their seeds lie on a regular grid over the core, 20 um apart in the slice, 17 um apart in the root, whose core is only 36.45 um high, and 26 um apart in the top. The top's logic lies in narrow bands, so most of its clusters come from the cover that follows the grid, and a finer grid only adds clusters (58 at 20 um, 47 at 26 um and 45 at 32 um on the same placement). Each grid point takes the nearest placed register or logic gate within 20 um that stands at a legal place, and a point without one gets no cluster. A further cluster is then seeded wherever such a cell is still more than 20 um from every seed. The cluster's cells stand in rows of four around the seed.

The following rules hold at every level, and the target check (``make check-targets-slice``, ``-root`` and ``-top``) fails on any miss:

* Every placed register and logic gate stands within 25 um of every cell of at least one cluster, measured from centre to centre along x plus y. Buffers, hold buffers, clock gates, ties, taps, fill, decap and the spares themselves do not count. The seeds keep to 20 um, which leaves 5 um for the cluster's own extent and for legalization.
* No spare stands in a placement blockage, in a macro's halo or in the sensor's halo. The channels between partitions have no rows, so they hold none, and in the top the clusters can only stand in the top's own rows around the root, in the spine and in the south band.
* Every cluster has the cells in the table above, every spare input is on its cluster's tie net, and dont_touch is set as given above.

Count and cost
~~~~~~~~~~~~~~

The counts come from ``make check-targets-slice``, ``-root`` and ``-top`` on the final databases of run 039, the top's after its first ECO round. The top has more clusters than the plan's 29, because its logic lies in narrow bands and the reach of 25 um sets the count there.

.. list-table::
   :header-rows: 1

   * - level
     - grid pitch
     - clusters (on the grid)
     - with hold buffers
     - with a clock gate
     - spare cells
     - of the placed cells (taps, fill and decap aside)
     - farthest register or logic gate from a whole cluster
   * - ``tlbi_slice``
     - 20 um
     - 39 (36)
     - 19
     - 9
     - 611
     - 2.3% of 26,470
     - 21.7 um
   * - ``tlbi_root``
     - 17 um
     - 23 (22)
     - 4
     - 5
     - 345
     - 2.0% of 17,210
     - 21.4 um
   * - ``tlbi_top``
     - 26 um
     - 46 (40)
     - 30
     - 0
     - 704
     - 4.4% of 16,007
     - 23.3 um

The clock load is the spare registers' and gates' clock pins. In the slice these are 48 sinks on the ``clk`` tree (39 registers and 9 gates) and 9 registers behind the spare gates, beside the slice's own 3,954 registers and 11 clock gates. In the root they are 28 sinks (23 registers and 5 gates) and 5 registers, beside 6,354 registers and 64 clock gates. In the top they are 46 registers, 40 on ``clk``, 3 on ``hclk`` and 3 on ``ref_clk``, beside the top's own 2,688 registers (2,303 on ``clk``).

.. list-table::
   :header-rows: 1

   * - level
     - area (um2)
     - of the core
     - leakage at TT
     - leakage at SS
     - clock pins
   * - ``tlbi_slice``
     - 69.4
     - 0.42% of 16,690.9 um2
     - 0.72 uW
     - 6.95 uW
     - 57
   * - ``tlbi_root``
     - 39.5
     - 0.56% of 6,999.3 um2
     - 0.42 uW
     - 4.03 uW
     - 33
   * - ``tlbi_top``
     - 75.9
     - 0.07% of 108,677.7 um2
     - 0.82 uW
     - 7.94 uW
     - 46

Power
-----

Partitions have M1 and M2 rails, M5 and M6 straps and a grid over each SRAM's M4 supply pins. The top adds M7 straps that join the partitions' M6 pins and an M8 and M9 mesh. VDD and VSS bumps stand on a 40 um pitch for each rail, with a column over each channel, where two SRAM columns stand back to back. The bump sites form a lattice fixed to the die's south-west corner, columns 35.184 um and rows 16.685 um from it, 40 um apart in x and 20 um in y, with VDD where the column and row indices add up to an even number and VSS elsewhere. Release 1.0 put the same lattice on its die, so a smaller die in height moves none of the bumps that remain on it. Each bump is modelled by the crossings of its rail's M9 and M8 straps under its 16 um pad, because a single source point overstates the drop. VDDA and VSSA take the two sites of the lattice row nearest the sensor's centre, 20 um either side of the die's centre line, each on a site of its own digital twin (VDDA at 155.184, 156.685 um and VSSA at 195.184, 156.685 um). From there they run on their own M9 columns and M8 rows, three rows of each net interleaved over the pad and the sensor's upper half, and on M7 columns down to its M6 rails. The core straps are cut around them, so that they stay separate in LVS. In release 1.0 the analog pads stood one row higher, at 176.685 um, with VSSA on the west site.

The 2% static drop is shared between the levels, because their drops add: 1.5% for the top grid and 0.5% inside each partition. IR analysis uses 4 mW for each ``fakeram_256x64`` and 2 mW for each ``fakeregfile_128x64``.

Figures of the testbench
------------------------

The workload run drives all four lookup ports at full load with fills and commands and prints the figures below. Both rates are counted over stretches with no fill pending, and the run also prints lookups and fills together per 100 cycles and the share of discarded fills.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - bar
   * - ``hit_latency_cycles``
     - the longest hit, from request transfer to response valid, with walks and fills running
     - at most 7
   * - ``lookup_rate_pct``
     - lookups taken per 100 cycles per slice with no walk, least over the slices
     - at least 100
   * - ``walk_lookup_rate_pct``
     - the same during a full walk
     - at least 50
   * - ``full_scan_cycles``
     - cycles that a full walk adds to a SYNC's completion, worst slice
     - at most 520

The ``fill_stall`` run takes each slice in turn while every slice walks all its sets at full lookup load, which leaves the slice one fill write in four cycles, and sends it ten fills back to back with six fills to the other slices among them, so that its station holds a fill for several cycles behind a different word. After the walk every fill must hit with its own translation on its own slice and miss on the other three.

Root testbench
--------------

A second testbench, ``tb/tlbi_root_tb.sv``, tests ``tlbi_root`` alone at its ports and is written from the interface page. It plays the four slices. Each takes messages at a random rate, returns a credit for every message it takes, and acknowledges a SYNC after a random delay, taking no further message until then. In every cycle the testbench checks that:

* ``tree_slice`` is one-hot while ``tree_valid`` is high and zero while it is low,
* no slice receives a message beyond the 8 credits it has been given,
* every slice receives the message of every command, in command order, with each field as the command and tree message tables give it and every unused field zero,
* each range message removes the first, the last and a middle page of its range,
* SYNCs complete in command order, only after all four slices have acknowledged them, and never in two consecutive cycles,
* ``cmd_done_valid`` and ``cmd_done_id`` hold until their transfer,
* the two status counts step by at most one and never run ahead of the link or of the acknowledgements, ``status_buffer_level`` never exceeds 128 or the number of commands that no slice has received yet, and ``cmd_ready`` is high once the level has stood below 120 for three cycles.

The tag bits that a range's mask ignores are not compared, because the interface leaves them free. After each case the testbench lets every command through and then compares the status outputs with its own counts.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``test=commands``
     - every opcode with random unused and reserved fields, 396 ranges over each granule, eleven page counts and nine base pages, then 300 random commands with gaps on the link and slow slices
   * - ``test=full``
     - the buffer fills while every slice holds its credits, and must then read 128 with ``cmd_ready`` low and all 8 credits of each slice spent. Then one slice is released, then all, and one slow slice runs against three fast ones
   * - ``test=syncs``
     - completions held while 40 SYNCs and 40 invalidations arrive, one slice that acknowledges up to 300 cycles late, 64 SYNCs back to back, and random delays on every slice
   * - ``test=reset``
     - ten ``rst_n`` pulses of 1 to 6 cycles in random traffic. ``cmd_ready``, ``cmd_done_valid``, ``tree_valid`` and ``tree_slice`` must be low and every status output zero after the first reset edge. A command waits on the link through each reset, so it is taken in the first cycle of ``cmd_ready``, which must rise within 8 cycles
   * - ``test=random``, seeds 1 to 3
     - 48 phases of random commands, link gaps, stalled slices and held completions

It is an extra bench in ``signoff/tlbi_root.toml``. The sign-off command's coverage and mutant checks run it beside the subsystem testbench, and its runs count towards both, while the bench check runs the subsystem testbench alone. Each run takes well under a second after a Verilator build of about 30 s.

Two of the root's mutants change nothing at the subsystem's ports and are caught only by this testbench. One sets ``tree_valid`` in every cycle, which the tree check catches, and the other sends the VMID and a last set of 255 in SYNC and invalidate-all messages, which the unused-field check catches. ``make test-root-bench-cases`` applies each patch in ``tests/cases/root_bench`` to a copy of the RTL and runs the testbench there, after a clean copy has passed every run. Each case must fail with its own error. The one case, ``sync_three_acks``, completes a SYNC without the acknowledgement of slice 3, and all seven runs fail on it.

SYNC tracker proof
------------------

The top's one surviving mutant holds the SYNC tracker's ``pending`` at 1, which could only matter if every slice had an acknowledgement counted while no SYNC was outstanding. ``make proof-sync-tracker`` runs SymbiYosys with Yices on ``tlbi_root`` and proves by k-induction, for each slice in turn, that the slice's acknowledgement count never exceeds the SYNCs in the tracker's order queue. Its one assumption is the acknowledgement rule at the root's ports: an acknowledgement from the slice arrives only while more SYNCs have been sent to it since reset than acknowledgements have come back, with both counted in 8 bits. The proof leaves the command buffer's register files out, so that any command sequence is allowed, and holds ``scan_en`` low. All four slices pass, a cover run shows a SYNC completing under the same assumption, and ``make proof-sync-tracker-cases`` shows the proof failing without the assumption and with the reset taken off the root's acknowledgement register.

``make proof-slice-sync-ack`` proves the rule from the slice up to the root's ports in three tasks, each with a cover run.

* ``slice`` runs on ``tlbi_slice`` with every other input and the SRAMs' read data free. The slice's acknowledgements never exceed the SYNC messages it has taken in since reset, and at most 9 are unanswered (8 in the message register and FIFO and one being finished). The task assumes that the slice is sent a message only while it has a free credit, counted at its own ports, which the credit proof below proves from the root's credit counter. It also asserts the slice's side of the credit rule in exactly the form that the credit proof below assumes: a credit leaves the slice only while more messages have reached it than credits have left.
* ``station`` runs on ``tlbi_top`` with every output of both partitions and the sensor free. It proves that each tree station passes every message, credit and acknowledgement on exactly one cycle later and that the stations and the root leave reset in the same cycle. It assumes nothing but functional mode.
* ``top`` runs on the same free model of ``tlbi_top``. At each slice's own ports it takes the two results of the ``slice`` task, the rule and the bound of 9, from the slice's first reset edge on. At the root's ports it proves the root proof's assumption for every slice, with the same counts, widths and condition term for term. The induction also proves that the SYNCs not yet answered at the root equal those at the slice plus the SYNC message and the acknowledgement held in the station.

The ``top`` task needs the bound as well as the rule. In one run by hand on the same sources without the bound, the base case passed and the induction step failed, because the free root can then send enough SYNCs to wrap the 8-bit counts.

.. list-table::
   :header-rows: 1

   * - task
     - design
     - result
     - time
   * - ``slice``
     - ``tlbi_slice``
     - proved
     - 13 s
   * - ``cover``
     - ``tlbi_slice``
     - an acknowledgement with one SYNC unanswered at step 9, and with 9 unanswered at step 19
     - 5 s
   * - ``station``
     - ``tlbi_top``, all four slices
     - proved
     - 5 s
   * - ``station_cover``
     - ``tlbi_top``, all four slices
     - a SYNC message at each slice and an acknowledgement at the root at step 5
     - 6 s
   * - ``top``
     - ``tlbi_top``, all four slices
     - proved
     - 6 s
   * - ``top_cover``
     - ``tlbi_top``, all four slices
     - an acknowledgement reaching the root with one SYNC unanswered at step 7, and with 9 unanswered at step 21
     - 14 s

The ``station`` tasks run with Z3, because Yices 2.7 does not finish that model within minutes, and the others with Yices. The times are from one run of ``make proof-slice-sync-ack PROOF_JOBS=2`` (15 s in all) on the sources of the commit that added the ``top`` task, after commit 11724bb, with the rest of the machine busy. The steps count both clock phases. The proof is run by hand and is not a step of ``make signoff``.

``make proof-slice-sync-ack-cases`` applies each patch in ``tests/cases/slice_sync_ack`` to a copy of the sources in the build folder and runs one task on it. A case passes only when the task fails in its base case with a trace from reset, on the case's own assertion. A failed induction step alone, a time-out or a tool error does not count. The ``station_ack_no_reset`` patch is run on two tasks, so there are eight runs, and all eight fail as they must, in 25 s in all, at steps 1 to 21.

.. list-table::
   :header-rows: 1

   * - case
     - change to the copy
     - task and failing assertion
   * - ``walker_double_ack``
     - the walker keeps ``sync_pending`` set after it acknowledges
     - ``slice``, no acknowledgement while a SYNC is pending
   * - ``fifo_head_flag_stale``
     - the FIFO's head flags are not reloaded on a pop
     - ``slice``, head flag equals the stored flag
   * - ``no_credit_rule``
     - slice proof without the credit assumption
     - ``slice``, credits in use at most 8
   * - ``walker_credit_on_sync``
     - the walker also returns a credit for every finished SYNC, and the slice proof's first invariant is taken out so that the credit rule itself is seen to fail
     - ``slice``, credit only for a message received
   * - ``station_ack_no_reset``
     - the tree station's acknowledgement register has no reset
     - ``station``, acknowledgement one cycle late, and ``top``, SYNCs at the root equal those at the slice and in the station
   * - ``no_slice_rule``
     - ``top`` without the slice's rule and bound
     - ``top``, the root proof's assumption
   * - ``station_ack_twice``
     - the tree station passes every acknowledgement on in two cycles
     - ``top``, SYNCs at the root equal those at the slice and in the station

Credit proof
------------

The root's sender keeps a count of 8 credits for each slice. It spends one on every message to the slice and takes one back for every credit that reaches its return register. ``make proof-root-credit`` proves with SymbiYosys and Yices, by k-induction, that this count never lets a slice be sent a message without a free credit. The measure is the number of messages sent to a slice since reset less the credits that the slice has returned, and it must never exceed 8. Two proofs are needed, one at each end of the tree stations.

On ``tlbi_root`` the count is taken at the root's own ports, in one task for each slice. The only assumption is the slice's side of the rule: a credit for the slice arrives only while more messages have been sent to it than credits returned. The commands, the register files' read data, every SYNC acknowledgement and the other slices' credits stay free, and ``scan_en`` is held low. The induction also proves that the sender's count for the slice, the credit in the return register and the messages not yet credited add up to exactly 8.

On ``tlbi_top`` the count is taken at each slice's own ports, between its tree station and the slice, with every output of both partitions and the sensor free and ``scan_en`` and ``test_mode`` held low. The proof assumes the root's bound at the root's ports, as the root proof gives it, and the slice's side of the rule at the slice's ports. It proves for every slice that the count at the slice never exceeds 8, that the count at the root equals the count at the slice plus the message and the credit held in the station, and that credits reach the root only for messages sent, which is the root proof's assumption. The slice proof asserts the slice's side of the rule in exactly that form, and the top proof takes it from the slice's first reset edge on, where the slice proof's assertions start.

Five proofs are joined to show the top's survivor equivalent: the SYNC tracker proof and the credit proof on ``tlbi_root``, the ``slice`` task on ``tlbi_slice``, and the ``top`` tasks of the acknowledgement and credit proofs on ``tlbi_top``. Every step of both rules across the tree stations is now proved, but each proof assumes what another proves, and joining them is still an argument on paper that no tool checks. The argument runs by induction over cycles. Every port between the partitions and the stations is driven by a register, so each property in a cycle is fixed by the registers in that cycle. The assumptions of the root and slice proofs can be met in every state by holding one input low (an acknowledgement, a credit or a message), so their properties in a cycle need those assumptions only in earlier cycles. The two ``top`` tasks take the root's credit bound and the slice's SYNC bound in the same cycle, but both bounds are proved by a root or slice proof. Every loop of assumptions therefore steps back at least one cycle, and no property can be the first to fail. Both root proofs also take their assumptions before their first reset edge, while the ``top`` tasks prove them only from the first reset edge after the first clock edge. Before that edge the root proofs' counts start from free values and none of their assertions is checked, so only the cycles from that edge on matter. This too is argued, not proved.

.. list-table::
   :header-rows: 1

   * - task
     - design
     - result
     - time
   * - ``slice0`` to ``slice3``
     - ``tlbi_root``, one slice each
     - proved
     - 4 to 8 s each
   * - ``cover``
     - ``tlbi_root``, slice 0
     - all 8 credits in use at step 33, a credit returned then and a ninth message sent at step 35
     - 60 s
   * - ``top``
     - ``tlbi_top``, all four slices
     - proved
     - 9 s
   * - ``top_cover``
     - ``tlbi_top``, all four slices
     - all 8 credits of every slice in use at step 19
     - 13 s

The times are from one run of ``make proof-root-credit PROOF_JOBS=2`` (60 s in all) on the sources of the commit that added the slice's credit assertion and the acknowledgement proof's ``top`` task, after commit 11724bb, with the rest of the machine busy. The steps count both clock phases, because the proof runs in multiclock mode. The proof is run by hand and is not a step of ``make signoff``.

``make proof-root-credit-cases`` applies each patch in ``tests/cases/root_credit`` to a copy of the sources in the build folder and runs one task on it. A case passes only when the task fails in its base case with a trace from reset, on the case's own assertion. A failed induction step alone, a time-out or a tool error does not count. All four cases fail as they must, in 7 s in all, at steps 1 to 21.

.. list-table::
   :header-rows: 1

   * - case
     - change to the copy
     - task and failing assertion
   * - ``no_credit_rule``
     - root proof without the slice's side of the rule
     - ``slice0``, count at most 8
   * - ``sender_nine_credits``
     - the sender leaves reset with 9 credits for each slice
     - ``slice0``, counts add up to 8
   * - ``no_root_bound``
     - top proof without the root's bound
     - ``top``, count at the slice at most 8
   * - ``station_credit_no_reset``
     - the tree station's credit register has no reset
     - ``top``, count at the root equals the count at the slice and in the station

Late synchronizer runs
----------------------

Two stages in the crossings matter only when a synchronizer resolves a change one cycle late: the stage behind each receiver's toggle in ``tlbi_crossing_receive`` and the stage behind the status acknowledgement in ``tlbi_ahb_status``. With the plain synchronizer every change reaches the receiver a fixed number of cycles later, so the ordinary runs pass with or without them. ``make test-sync-late`` builds the testbench as ``make test`` does, but with ``tb/models/tlbi_sync_late.sv`` in place of ``rtl/tlbi_sync.sv``. The model has the same name and ports. It passes each change of its input after the usual two stages or, at random, one cycle later, as a synchronizer does when its first stage goes metastable. A change that follows a late one at the next edge is also late, so the model never drops a change. The draws come from ``$urandom``, seeded by ``+late_seed`` (1 by default), and ``+late_percent`` sets the chance that a change is late (50 by default). The RTL itself is not changed.

The target runs ``test=reset_clk``, ``test=reset_hclk``, ``test=registers`` and ``test=crossings`` with the late seeds 1 to 6, and ``test=crossings`` again with ``+hclk_period_ns=1.5``. It fails when any run fails or when the model counted no change. The ``crossings`` run is written for this target and is not among the standard runs, because with the plain synchronizer its checks cannot fail. It has two cases:

* Sixteen ``SENSOR_CFG`` writes, each followed by ``hresetn`` on the ``hclk`` edge at which the new word is sent. The sender's toggle returns to zero on that edge, which the receiver must treat as part of the reset, so the sensor must never see the written value.
* Four hundred single-cycle ``rst_n`` pulses at random spacing, with ``SENSOR`` read throughout. A status copy taken in the cycle after the reset's first edge holds the stale codes of the ``clk`` side, and the ``hclk`` side must drop it, so ``SENSOR`` must keep the last codes.

The second case can only fail when the reset indication and the acknowledgement of that copy, which leave ``clk`` one cycle apart, reach the same ``hclk`` edge. At the testbench's ``hclk`` period of 1.004 ns this takes a phase within 4 ps, so the run is repeated with ``hclk`` at 1.5 ns, where a third of all phases do it. The slower clock stands in for the skew of up to 1.0 ns between two crossing paths that the ``set_max_delay`` bounds allow and zero-delay simulation leaves out.

``make test-sync-late-cases`` applies each patch in ``tests/cases/sync_late`` to a copy of the RTL in the build folder and runs the same target, which must fail with the case's own error. With the plain synchronizer both patched copies pass ``test=crossings`` at either ``hclk`` period.

.. list-table::
   :header-rows: 1

   * - case
     - change to the copy
     - result with the late model
   * - ``receive_toggle_stage``
     - ``tlbi_crossing_receive`` uses the synchronized toggle directly
     - all 12 ``crossings`` runs fail, and 50 of 192 writes reach the sensor
   * - ``status_ack_stage``
     - ``tlbi_ahb_status`` uses the synchronized acknowledgement directly
     - all 6 ``crossings`` runs at 1.5 ns fail, with 17 of 2,400 pulses reading 0x80000000. None of the 6 at 1.004 ns fails

The model is still zero-delay logic with a random extra cycle, not metastability. It never produces an unknown or intermediate value, the held data words are always sampled clean with no skew between their bits, and every change is late with the same chance whatever its phase to the sampling edge. It never delays a change by more than one cycle, and it passes on a pulse that covers a single sampling edge, which a real synchronizer can miss. Each run takes 0.1 to 2.3 s, and the whole target about 1.5 minutes on two threads, most of it the Verilator build. The cases take about 3 minutes, because each builds its own copy.

Partition port budgets
----------------------

Each partition is timed alone against port budgets of its own, and the top is timed against the same figures through the partitions' timing views. Every partition port is registered inside the partition, so a budget only has to cover the top's side of a port and the wire inside the partition to its register. One set of constraints serves all four slice instances, because each slice sees the same top structure around it.

Budgets are given as input and output delays on ``clk`` in the functional mode. They count from the mean clock arrival at the partition's registers (``at_mean_arrival clk``), so the top's clock tree has to place the partition's registers and the top's station flops at that mean. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - driven from or to
     - input delay (max, min)
     - output delay (max, min)
   * - ``tlbi_slice``
     - ``lookup_req_*``, ``lookup_resp_*``
     - the subsystem's lookup pins
     - 450 ps, 0 ps
     - 450 ps, -30 ps
   * - ``tlbi_slice``
     - ``fill_*``, ``tree_*``, ``config_*``, ``status_*``, ``rst_n``, ``scan_*``
     - a station or register flop of the top
     - 350 ps, 0 ps
     - 350 ps, -30 ps
   * - ``tlbi_root``
     - ``cmd_*``, ``cmd_done_*``, ``tree_*``, ``status_*``, ``rst_n``, ``scan_*``
     - a station or register flop of the top
     - 350 ps, 0 ps
     - 350 ps, -30 ps

In the shift mode every port has 3.0 ns in both directions against the 10 ns shift clock, as at the subsystem's pins, with the same minimum delays as in the functional mode. The port entries of each partition's sign-off configuration give these budgets for both modes, with a minimum ``output_ns`` of -0.03 in every entry.

Ports driven by a station
~~~~~~~~~~~~~~~~~~~~~~~~~

The top drives these ports from a station, skid or register flop placed 50 to 150 um from the partition's pin, and takes the partition's outputs into such a flop. The figures below are ASAP7 RVT cells at SS (0.63 V, 100 C), measured in OpenSTA.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clock to output of ``DFFHQNx2``
     - 86 ps
   * - one repeated stage, ``BUFx4`` driving 50 um of M5
     - 65 ps
   * - 150 um of wire, three stages
     - 195 ps
   * - setup of the receiving flop
     - 11 ps
   * - clock offset allowed between a station flop and the partition's mean arrival
     - 30 ps

An input arrives at the partition's pin at most 86 + 195 = 281 ps after the station's clock. With the 5% late derate this is 295 ps, and with the 30 ps clock offset 325 ps. The budget is 350 ps, which leaves the top 25 ps for detours around the sensor's keep-out. The partition then has 1000 - 350 - 30 = 620 ps of the period, after uncertainty, for its input buffer, the wire to the port register and its setup, which take about 150 ps.

An output needs 195 ps of wire at the top (205 ps derated), 11 ps of setup and the 30 ps offset, which is 246 ps. The budget of 350 ps gives the top about 100 ps of margin, and the partition keeps 620 ps for clock to output and its output buffer, about 130 ps.

Lookup ports
~~~~~~~~~~~~

The lookup ports pass from the subsystem's south pins to the slice without a flop, because a hit must take at most 7 cycles pin to pin. The subsystem's budget for them is 400 ps. Each slice stands on the south edge with its lookup pins right above the matching subsystem pins, so the top adds one input or output buffer and less than 15 um of wire, about 40 ps, and the slice's budget is 450 ps. This leaves the slice 1000 - 450 - 30 = 520 ps to the request register, or from the response register to the pin.

Hold
~~~~

An input is driven by a station 50 um away or more, which delays its data by at least 63 ps at FF (38 ps clock to output and 28 ps for one stage, less the 5% early derate). This covers the clock offset between the station and the partition's registers, so every minimum input delay is 0 ps and the top needs no hold margin of its own on the inputs.

An output is captured by a station or register flop of the top that may be clocked up to 30 ps after the partition's mean arrival, and the top's side of that path has no clock to output of its own, so the 63 ps does not apply. Every output, the lookup ports included, therefore has a minimum delay of -30 ps in both modes, which means that it must hold its value 30 ps past the partition's mean clock arrival, plus the 8 ps hold uncertainty. The partition's flow repairs hold against these figures. The offset that the output budget assumes, a top register that captures a partition output clocked at most 30 ps after the mean clock arrival at that partition's registers, is held by flat timing, which reports the offset of every such register as ``station_offset`` in its log at each run and fails above 30 ps.

The top's flow places these registers. Its tree balances the leaves of ``clk`` and each partition's branch against the mean of the top's registers on placement estimates, averaged over SS and FF. Routed, a few leaves come out late. Two clock rounds on the routed top (``flow/tlbi_top/clock_balance_eco.tcl``) measure every leaf on the routed extraction at SS and FF, and only reroute. A leaf later than 10 ps loses the delay cells just above it while it stays no more than 30 ps early, and a leaf still later than 20 ps hands its registers to the nearest leaves within 40 um that stand within 12 ps of the mean. The partitions' branches are left as the tree's finish built them. A later slice would take hold slack from its lookup inputs, which come from the subsystem's pins with little hold slack at FF and little setup slack at SS. A later root moves the mean clock arrival of all the subsystem's registers, from which flat timing counts the pins' budgets, and so takes setup slack from the lookup inputs at SS too. The branches are mostly wire and repeaters while the top's register tree carries delay cells, so the two scale differently between the corners, and the root stands early at FF and the slices at SS. Until the partitions' output budgets cover those offsets, flat timing's ``station_offset`` fails, and the README lists it.

The scan enable is held constant by case analysis in both sign-off modes (0 in the functional mode, 1 in shift), so its budget binds nothing there. The flow leaves it free and gives it one 10 ns shift cycle, so that placement and hold repair also see the scan paths.
