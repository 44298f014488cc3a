Integration
===========

The subsystem is delivered as the hardened block ``tlbi_top``, 350.37 x 314.47 um in release 1.1, which holds the four ``tlbi_slice`` instances, the ``tlbi_root`` instance and the thermal and droop sensor. You place one subsystem in each I/O quadrant, in R0, with north up. Its east and west edges carry no signal pins, so that neighbouring subsystems can abut them.

Changes from release 1.0
------------------------

Release 1.1 keeps the RTL, the slice's views, the die's width and every pin's edge, order and x position. A chip plan that placed release 1.0 changes in these points:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (run 032)
     - release 1.1 (run 038)
   * - outline
     - 350.37 x 333.37 um, 116,802 um2
     - 350.37 x 314.47 um, 110,180 um2
   * - north pins
     - y = 333.37 um
     - y = 314.47 um, x unchanged
   * - VDD and VSS bump sites
     - lattice of 40 um columns and 20 um rows from (35.184, 16.685) um
     - the same sites, less the row at 316.685 um, which lies beyond the new north edge
   * - VDDA bump
     - (195.184, 176.685) um
     - (155.184, 156.685) um
   * - VSSA bump
     - (155.184, 176.685) um
     - (195.184, 156.685) um
   * - sensor
     - at the die's centre
     - at the die's centre, 137.16 to 177.16 um in y
   * - ``clk`` insertion at SS
     - 463.0 to 518.8 ps
     - 459.5 to 521.3 ps
   * - ``hclk`` and ``ref_clk`` insertion at SS
     - 129.5 to 137.7 ps, 172.8 to 195.8 ps
     - 215.1 to 240.8 ps, 264.5 to 281.9 ps

Both analog bumps take sites that carried VDD and VSS in release 1.0, and the release 1.0 analog sites carry VDD and VSS again, so the bump map changes at these four sites. The timing models are written again from the new build, so their arcs change with the clock insertion above, and the guard bands under "Timing model against flat timing" are fitted to it. The models' ports, clocks and functional constraints are unchanged.

Spare cells
-----------

The build of record carries no spare cells. The flow places clusters of spare cells for a fix in metal only when ``SPARE_CELLS`` is 1, as in run 039's build of commit 7b99beb. A cluster stands in the level's rows, and every register and logic gate of the level lies within 25 um of all its cells. The specification's section "Spare cells" gives the cells of a cluster, their connections and their cost.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - where they stand
   * - ``tlbi_slice``, each instance
     - 39
     - over the whole core on a 20 um grid, 19 of them with hold buffers beside the memories' pin edges
   * - ``tlbi_root``
     - 23
     - over the whole core on a 17 um grid, 4 with hold buffers
   * - ``tlbi_top``
     - 46 in run 039
     - 20 in the gap above the slices, 11 in the north strip, 9 in the corridors beside the root and 6 in the spine, 30 of them with hold buffers beside the partitions' pin edges

Every instance is named ``spare_x<X>y<Y>_<cell>``, where X and Y give the cluster's seed in whole um from the level's own origin. The cells of a cluster are ``inv_x1``, ``inv_x3``, ``buf_x2``, ``buf_x4``, ``nand2_a``, ``nand2_b``, ``nor2_a``, ``nor2_b``, ``aoi22``, ``oai22``, ``xor2`` and ``reg`` (a scan flop on the nearest register's clock), with ``hold_a`` and ``hold_b`` beside pin edges and, in every fourth cluster of the partitions, ``cg`` (a clock gate with its enable tied high) and its own register ``reg_cg``. The gates' inputs are tied low by the cluster's ``tie_lo``, and their outputs are open.

A fix made in the chip's metal uses them as follows. You disconnect the inputs of the spares you need from the cluster's ``low`` net, connect them and the open outputs to the functional nets, and route only the touched nets. No cell may be added, moved, resized or given another threshold voltage, so the fix must fit in the slack that the base leaves. A new register takes ``reg`` as it is clocked. A gated register takes ``reg_cg`` and moves ``cg``'s enable from ``high`` to the new enable, which keeps the clock that the tree balanced. A new path into a memory can take the hold buffers of the cluster beside the memory. The spare registers are on no scan chain, and a fix can add one to a chain through its SI and SE pins. ``eco/README.rst`` describes the change flow that makes and checks such a fix on a level.

Hand-off views
--------------

``make handoff`` gathers the views of every level into ``build/handoff``, with one folder for each of ``tlbi_slice``, ``tlbi_root``, ``tlbi_top`` and ``thermal_droop_sensor``, and lists every file with its size in ``build/handoff/MANIFEST``. Every view of the three levels comes from its final routed database. Most are copied from ``build/views/NAME``, where ``make slice-views root-views top-views`` and ``make pin-order`` write them, and the partitions' constraints by mode are written from their final databases by ``make handoff`` itself. It fails, and writes no manifest, when any view is missing or empty. In the release 1.1 run (run 038) it gathers 44 files of 497 MB in about two minutes. It runs no flow stage, so you can run it alone after a build, and ``make signoff`` runs it as one of its steps. ``make handoff-cases`` removes or empties one view in a linked copy of the inputs and checks that the collection then fails.

Each line of the manifest gives a view's size, its SHA-256 digest and its path. ``scripts/view_digest.py`` computes the digest, and for a GDS file it zeroes the dates of the BGNLIB and BGNSTR records first, so that two writes of the same layout give the same digest. You can run it on any view to check a copy.

Release 1.1 must leave the slice and the top's pins as release 1.0 delivered them. ``make handoff`` therefore compares the collected slice GDS, LEF, Liberty at ss, tt and ff and netlist with the digests in ``views/release_1.0/tlbi_slice.digests``, and the top's pin table with ``views/release_1.0/tlbi_top_pins.txt``. It prints one line for each of these seven views, either "same as release 1.0" or what differs (for the pin table, the buses whose edge, layer or x positions changed), and it fails when any differs or when a reference is missing. Both reference files come from run 032's build of commit 11724bb and are written again by ``make release-reference RELEASE_BUILD=FOLDER``. The bad inputs of ``make handoff-cases`` include a slice Liberty file that differs from release 1.0, a top pin moved by 1 um and a missing digest file.

.. list-table::
   :header-rows: 1

   * - file
     - ``tlbi_slice``, ``tlbi_root``
     - ``tlbi_top``
   * - ``NAME.gds``
     - yes
     - yes, with the partitions' layouts
   * - ``NAME.lef``
     - yes
     - yes
   * - ``NAME_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - yes, timing model of the functional mode with the scan arcs
     - yes, timing model of the functional mode
   * - ``NAME.v``
     - yes
     - yes, with the partitions and the sensor as instances of their own views
   * - ``NAME_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - yes
     - yes, the top's own nets
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode
     - constraints of each mode, with the crossings' bounds
   * - ``NAME_model.sdc``
     - the functional budgets from which the timing models were written
     - the functional constraints from which the timing models were written
   * - ``NAME_pins.txt``
     - yes
     - yes

The kit has one set of extraction rules, so the three SPEF files of a level are the same. The constraints of each mode are written from the final database with the typical corner's parasitics, and each budget names the register nearest the mean clock arrival as its ``-reference_pin``. The ``_model.sdc`` files still take the mean arrival from the sign-off command's helper, so they can be read only where that command is installed.

The sensor's folder holds ``thermal_droop_sensor.lef``, its Liberty at SS, TT and FF and its Verilog model, which are kept in ``views/``. The layout of the sensor is not part of the delivery, so its GDS cell must come from the analog team's library when the chip is streamed out.

Every timing model is written from the level's routed netlist and parasitics at one corner, with propagated clocks and no source latency, so its arcs include the level's own clock insertion delay. The top's model is written through the partitions' models, so it leaves out paths inside the partitions, as they are registered at every port. Where you need the paths across the levels, time the subsystem flat with every level's netlist and parasitics, as ``make flat-timing`` does. The SRAM and register-file views are typical only, so every figure that rests on them is an estimate.

Pin order
---------

Every signal pin of the top is on M5, on the north or the south edge. Within each bus, bit 0 is furthest west and the bits follow in order at a pitch of 0.288 um. The table gives each group from west to east, as ``make pin-order`` reports it for run 038. The north pins now stand on the north edge at y = 314.47 um. Every x position is that of release 1.0, as ``make handoff`` finds by comparing the whole pin table.

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - pins, west to east
     - x (um)
   * - north
     - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``haddr``, ``hwdata``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata``
     - 20.60 to 53.44
   * - north
     - test
     - ``scan_en``, ``test_mode``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - 108.64 to 116.41
   * - north
     - clocks and resets
     - ``ref_clk``, ``ref_rst_n``, ``rst_n``, ``clk``
     - 116.70 to 117.56
   * - north
     - command link
     - ``cmd_done_valid``, ``cmd_done_ready``, ``cmd_done_id``, ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 154.00 to 196.33
   * - north
     - fill port
     - ``fill_valid``, ``fill_ready``, ``fill_slice``, ``fill_data``
     - 218.36 to 256.09
   * - south
     - lookup port 0
     - ``lookup0_req_valid``, ``lookup0_req_ready``, ``lookup0_req_data``, ``lookup0_resp_valid``, ``lookup0_resp_ready``, ``lookup0_resp_data``
     - 13.55 to 60.49
   * - south
     - lookup port 1
     - the same for ``lookup1``
     - 89.58 to 136.52
   * - south
     - lookup port 2
     - the same for ``lookup2``
     - 213.71 to 260.65
   * - south
     - lookup port 3
     - the same for ``lookup3``
     - 289.84 to 336.78

Each lookup port lies under the south edge of its own slice, so the ports run in slice order from west to east. The partitions' pins are on M5 as well. A slice has its lookup pins on its south edge and its tree, fill, status, clock and scan pins on its north edge. The root has its command pins on its north edge and its tree and status pins on its south edge.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay at SS, pin to the top's registers
     - skew at SS
   * - ``clk``
     - 1.0 ns
     - 459.5 to 521.3 ps, mean 472.6 ps
     - 61.8 ps
   * - ``hclk``
     - 1.0 ns, asynchronous to ``clk``
     - 215.1 to 240.8 ps
     - 25.7 ps
   * - ``ref_clk``
     - 10 ns, asynchronous to ``clk``
     - 264.5 to 281.9 ps
     - 17.4 ps

The insertion delays are the clock arrivals at the top's own registers, from the target check on the routed top of run 038. The top's tree allows for the insertion delay that each partition's timing view gives at its clock pin, so the partitions' registers stand within the same range. In scan shift every clock runs at 100 MHz.

The budgets count from the mean clock arrival of the port registers. The top's port registers stand at most 48.7 ps from that mean at SS (at most 50 ps is allowed), so the chip's clock tree should balance the subsystem's ``clk`` pin against the chip's own registers by the mean arrival above. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. In the shift mode every port has 3.0 ns in both directions against the 10 ns shift clock.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - input and output delay, max
     - min
   * - ``tlbi_top``
     - ``cmd_*``, ``cmd_done_*``
     - 550 ps
     - 0 ps
   * - ``tlbi_top``
     - ``fill_*``
     - 450 ps
     - 0 ps
   * - ``tlbi_top``
     - ``lookupN_*``
     - 400 ps
     - 0 ps
   * - ``tlbi_top``
     - AHB-Lite and ``hresetn``
     - 350 ps
     - 0 ps
   * - ``tlbi_top``
     - ``scan_in[*]``, ``scan_out[*]`` in the functional mode, on each chain's clock
     - 350 ps
     - 0 ps
   * - ``tlbi_slice``
     - ``lookup_req_*``, ``lookup_resp_*``
     - 450 ps
     - 0 ps
   * - ``tlbi_slice``
     - ``fill_*``, ``tree_*``, ``config_*``, ``status_*``, ``rst_n``, ``scan_*``
     - 350 ps
     - 0 ps
   * - ``tlbi_root``
     - ``cmd_*``, ``cmd_done_*``, ``tree_*``, ``status_*``, ``rst_n``, ``scan_*``
     - 350 ps
     - 0 ps

The partitions' budgets are those of their ``_model.sdc`` files, from which their timing models were written, and the specification derives them in its section on partition port budgets. You need them only if you place a partition on its own. ``rst_n`` and ``ref_rst_n`` at the subsystem's pins are asynchronous and bounded by ``set_max_delay`` of 1.0 ns.

Timing model against flat timing
--------------------------------

The top's timing model lets you time the subsystem as one cell, and ``make top-model-compare`` measures how far you can trust it at the pins. It places ``tlbi_top_ss.lib``, ``tlbi_top_tt.lib`` and ``tlbi_top_ff.lib`` in turn as the only cell of a wrapper netlist and times it in sta under the top's functional constraints, with the same input and output delays, input drivers, output loads and derates. The budgets count from the mean clock arrival at the registers, which the model does not carry, so the wrapper's outside clocks stand at the arrival of the register from which flat timing counted the budgets, the late arrival for setup and the early one for hold, as in flat timing. The check takes the worst setup slack at SS, the worst hold slack at FF and both at TT of each port group, inputs and outputs apart, and compares them with the same figures from ``make flat-timing`` and ``make flat-timing-tt``, which write them to ``boundary.rpt`` in the folder of each ``func`` run. It fails when the model reads more slack than flat timing by more than the guard band below, or when a group has no figure on either side. ``MODEL_VIEWS``, ``MODEL_FLAT`` and ``MODEL_FLAT_TT`` point the check at the views and flat reports of another build, and ``make top-model-compare-cases`` runs it on the bad inputs on which it must fail.

The table gives the result for the views and sign-off outputs of the release 1.1 run (run 038). Slack is in ps, setup at SS and hold at FF, and a positive difference means that the model is optimistic.

===============  =======  ==========  ===========  ===========  =========  ==========  ===========
group            ports    setup flat  setup model  difference   hold flat  hold model  difference
===============  =======  ==========  ===========  ===========  =========  ==========  ===========
command link     inputs   34.1        73.3         +39.3        13.8       32.9        +19.0
command link     outputs  231.9       205.3        -26.6        92.9       114.8       +22.0
SYNC completion  inputs   48.5        87.5         +39.0        22.8       43.8        +21.0
SYNC completion  outputs  153.1       128.1        -25.0        98.7       121.8       +23.1
fill             inputs   176.6       212.6        +36.1        17.0       36.6        +19.5
fill             outputs  261.6       236.7        -25.0        104.7      125.7       +21.0
lookup 0         inputs   48.2        94.5         +46.2        26.1       45.0        +18.8
lookup 0         outputs  257.1       202.2        -54.9        80.7       115.8       +35.1
lookup 1         inputs   66.2        110.2        +43.9        20.4       38.8        +18.4
lookup 1         outputs  268.2       213.9        -54.2        76.7       111.3       +34.6
lookup 2         inputs   55.0        98.8         +43.8        23.0       41.5        +18.5
lookup 2         outputs  281.2       225.9        -55.3        77.7       113.9       +36.1
lookup 3         inputs   58.2        102.1        +43.9        18.9       38.2        +19.4
lookup 3         outputs  276.6       221.7        -54.9        81.6       117.6       +36.0
AHB-Lite         inputs   19.3        63.4         +44.1        10.7       11.8        +1.1
AHB-Lite         outputs  417.1       380.1        -36.9        59.8       86.3        +26.5
===============  =======  ==========  ===========  ===========  =========  ==========  ===========

At the inputs, the model is 36 to 46 ps optimistic in setup and up to 21 ps in hold. Its check arcs are written without the top's 5% OCV, and a derate that the chip sets on the subsystem's cell reaches the model's delay arcs but not its check arcs. In a diagnostic session on the build of run 027, timed once more with the derates left out on both sides, the inputs agreed within 15 ps. Writing the model from constraints that keep the derates gives the same Liberty file, byte for byte, because ``write_timing_model`` leaves derates out. At the outputs, the model is 25 to 55 ps pessimistic in setup and 21 to 36 ps optimistic in hold, because each clock-to-output arc holds a single delay, at or above the late path inside the top, which the chip then also reads for hold.

You must therefore keep the guard bands below at the subsystem's pins when you time the chip with the model, for example as extra input delay on the subsystem's inputs and as an extra hold requirement on its outputs. Each band is the model's optimism, rounded up to a multiple of 5 ps with at least 1 ps to spare, on the builds of runs 027 and 029 (release 1.0) and runs 034 and 036 (release 1.1), whichever is largest, so that the model less its band reads at least 1 ps less slack than flat timing. A band taken from one build alone failed by up to 3 ps on the other, because the top's placement moves the optimism. Output setup needs no band, because the model is pessimistic there. ``flow/tlbi_top/model_margins.tcl`` holds the same figures for the check. The bands were measured at SS for setup and at FF for hold.

===============  ====================  ===================  ====================
group            inputs, setup at SS   inputs, hold at FF   outputs, hold at FF
===============  ====================  ===================  ====================
command link     50 ps                 25 ps                35 ps
SYNC completion  50 ps                 25 ps                30 ps
fill             55 ps                 25 ps                30 ps
lookup 0         50 ps                 20 ps                45 ps
lookup 1         50 ps                 25 ps                40 ps
lookup 2         50 ps                 25 ps                45 ps
lookup 3         55 ps                 25 ps                45 ps
AHB-Lite         50 ps                 5 ps                 30 ps
===============  ====================  ===================  ====================

The bands of release 1.0 failed on the build of run 034 in the input hold of seven groups, by up to 5 ps, and in the AHB-Lite input setup and output hold, so those bands were raised. The build of run 036, with hold buffers on the root's tree bus, raised the fill group's input hold from 20 to 25 ps (19.5 ps of optimism). The command link, for example, has 34.1 ps of setup slack at SS in flat timing (run 038), 73.3 ps through the model and 23.3 ps through the model less its 50 ps band.

Sign-off covers SS and FF alone, so flat timing at TT (``make flat-timing-tt``, into ``build/flat_tt``) is run only for this comparison. It reads the TT Liberty of the cells and the TT parasitics that sign-off extracted at every level, which equal the SS ones because the kit has one set of extraction rules. In run 038, flat timing at TT has +173.5 ps of setup slack and +14.1 ps of hold slack. The table gives the TT comparison of that run. Slack is in ps, setup and hold both at TT.

===============  =======  ==========  ===========  ===========  =========  ==========  ===========
group            ports    setup flat  setup model  difference   hold flat  hold model  difference
===============  =======  ==========  ===========  ===========  =========  ==========  ===========
command link     inputs   173.6       201.7        +28.2        31.6       55.0        +23.4
command link     outputs  278.6       261.4        -17.2        115.6      144.4       +28.8
SYNC completion  inputs   176.2       205.2        +29.0        50.2       76.5        +26.2
SYNC completion  outputs  232.6       216.5        -16.1        126.1      157.0       +30.9
fill             inputs   287.4       314.0        +26.6        35.0       60.0        +25.0
fill             outputs  344.9       328.9        -16.1        138.4      166.3       +27.9
lookup 0         inputs   192.7       227.9        +35.2        44.2       72.5        +28.3
lookup 0         outputs  340.2       304.9        -35.4        108.1      153.7       +45.6
lookup 1         inputs   204.6       238.2        +33.6        48.6       72.5        +23.9
lookup 1         outputs  347.0       312.2        -34.8        101.8      146.8       +45.0
lookup 2         inputs   201.3       235.3        +34.0        54.6       81.1        +26.5
lookup 2         outputs  350.6       314.8        -35.8        98.0       144.7       +46.8
lookup 3         inputs   204.9       238.8        +33.9        50.1       77.6        +27.4
lookup 3         outputs  346.0       310.8        -35.2        101.8      148.2       +46.5
AHB-Lite         inputs   173.9       209.6        +35.7        29.3       31.0        +1.7
AHB-Lite         outputs  480.4       453.6        -26.8        80.2       113.9       +33.7
===============  =======  ==========  ===========  ===========  =========  ==========  ===========

The model errs in the same directions at TT as at SS and FF. It is 27 to 36 ps optimistic in input setup and 16 to 36 ps pessimistic in output setup. In hold it is up to 28 ps optimistic at the inputs and 28 to 47 ps at the outputs, which is more than at FF, so the FF bands do not cover hold at TT. The TT model therefore has bands of its own, derived by the same rule from the builds of runs 028, 029, 034 and 036, which ``flow/tlbi_top/model_margins.tcl`` also holds. Run 036's build raised the input hold of the fill group (25.0 ps of optimism) and of lookup 0 (28.3 ps) from 25 to 30 ps, and run 042's build, whose top clock tree was rebalanced, that of the command link (25.8 ps) from 25 to 30 ps. Keep them when you time the chip at TT with ``tlbi_top_tt.lib``.

===============  ====================  ===================  ====================
group            inputs, setup at TT   inputs, hold at TT   outputs, hold at TT
===============  ====================  ===================  ====================
command link     40 ps                 30 ps                45 ps
SYNC completion  40 ps                 30 ps                40 ps
fill             45 ps                 30 ps                45 ps
lookup 0         45 ps                 30 ps                55 ps
lookup 1         40 ps                 30 ps                50 ps
lookup 2         45 ps                 30 ps                55 ps
lookup 3         45 ps                 30 ps                55 ps
AHB-Lite         40 ps                 10 ps                35 ps
===============  ====================  ===================  ====================

Power and layers
----------------

The subsystem uses M1 to M7 for signals. In M7, the first 10 um of every 30 um is blocked over the whole die, which leaves 34.2% of the M7 tracks free for the chip mesh in run 038. M8 and M9 carry only power. VDD and VSS bump sites stand on a lattice of 40 um columns and 20 um rows, with the rails alternating, so that each rail has a 40 um pitch. The lattice is fixed to the die's south-west corner: its first column is at x = 35.184 um and its first row at y = 16.685 um, and a site carries VDD where its column and row numbers, counted from 0, add up to an even number. The columns fall over the channels between slices 0 and 1 and between slices 2 and 3.

The sensor's VDDA and VSSA take the two sites of the lattice row nearest the sensor's centre that lie either side of the die's centre line, VDDA at (155.184, 156.685) um and VSSA at (195.184, 156.685) um. They run on their own M9 and M8 stripes, cut out of the core mesh. They must stay on their own bumps and must not be tied to VDD or VSS in the chip. The sensor draws 1.5 mA from VDDA.

The static IR limit of 2% is shared: 1.5% for the top's grid and 0.5% inside each partition. The table gives the sign-off figures of run 038, with the SRAMs at 4 mW and the register files at 2 mW each.

.. list-table::
   :header-rows: 1

   * - supply
     - share
     - static drop
   * - VDD, top grid
     - 1.5%
     - 1.40%
   * - VSS, top grid
     - 1.5%
     - 1.24%
   * - VDDA
     - 1.5%
     - 0.99%
   * - VSSA
     - 1.5%
     - 0.74%
   * - inside ``tlbi_slice``
     - 0.5%
     - 0.24%
   * - inside ``tlbi_root``
     - 0.5%
     - 0.34%
   * - top and partition summed
     - 2%
     - 1.73% with the root, 1.63% with a slice

These figures assume ideal supplies at the bumps, so the chip's own drop above the bumps adds to them.

What the chip supplies
----------------------

- The sensor's layout. The subsystem's GDS holds no shapes for ``u_sensor``, so the chip's stream-out must merge the ``thermal_droop_sensor`` cell from the analog team's library at that instance.
- Two dedicated bumps for VDDA and VSSA at the sites above, tied to no core supply anywhere in the chip, and 1.5 mA of VDDA current.
- VDD and VSS bumps on every other site of the lattice over the whole subsystem, on M9 and M8.
- ``clk``, ``hclk`` and ``ref_clk`` at the periods above, with the chip's tree balanced to the mean insertion delay above, and the three resets, with ``hresetn`` timed as an AHB-Lite input.
- The M7 tracks over the subsystem that its routing blockages keep free, for the chip mesh.
