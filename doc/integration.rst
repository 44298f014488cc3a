Integration
===========

The subsystem is delivered as the hardened block ``tlbi_top``, 350.37 x 333.37 um, which holds the four ``tlbi_slice`` instances, the ``tlbi_root`` instance and the thermal and droop sensor. You place one subsystem in each I/O quadrant, in R0, with north up. Its east and west edges carry no signal pins, so that neighbouring subsystems can abut them.

Hand-off views
--------------

``make handoff`` gathers the views of every level into ``build/handoff``, with one folder for each of ``tlbi_slice``, ``tlbi_root``, ``tlbi_top`` and ``thermal_droop_sensor``, and lists every file with its size in ``build/handoff/MANIFEST``. Every view of the three levels comes from its final routed database. Most are copied from ``build/views/NAME``, where ``make slice-views root-views top-views`` and ``make pin-order`` write them, and the partitions' constraints by mode are written from their final databases by ``make handoff`` itself. It fails, and writes no manifest, when any view is missing or empty. On the build of run 028 it gathers 44 files of 512 MB in about a minute. It runs no flow stage, so you can run it alone after a build, and ``make signoff`` runs it as one of its steps. ``make handoff-cases`` removes or empties one view in a linked copy of the inputs and checks that the collection then fails.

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

Every signal pin of the top is on M5, on the north or the south edge. Within each bus, bit 0 is furthest west and the bits follow in order at a pitch of 0.288 um. The table gives each group from west to east, as ``make pin-order`` reports it for run 026.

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
     - insertion delay at SS, pin to registers
     - skew at SS
   * - ``clk``
     - 1.0 ns
     - 456.5 to 485.1 ps
     - 28.7 ps
   * - ``hclk``
     - 1.0 ns, asynchronous to ``clk``
     - 201.6 to 226.8 ps
     - 25.3 ps
   * - ``ref_clk``
     - 10 ns, asynchronous to ``clk``
     - 184.0 to 201.8 ps
     - 17.8 ps

The insertion delays are the clock arrivals at the top's own registers, from the target check on the routed top of run 026. The top's tree allows for the insertion delay that each partition's timing view gives at its clock pin. In scan shift every clock runs at 100 MHz.

The top's constraints give the subsystem's pin budgets of the specification: 550 ps on the command link, 450 ps on the fill port, 400 ps on the lookup ports and 350 ps on AHB-Lite, in and out, counted from the mean clock arrival of the port registers. The top's port registers stand at most 16.2 ps from that mean at SS in run 026. Because the budgets count from that mean, the chip's clock tree should balance the subsystem's ``clk`` pin against the chip's own registers by the insertion delay above. The partitions' budgets are derived in the specification, in its section on partition port budgets.

Timing model against flat timing
--------------------------------

The top's timing model lets you time the subsystem as one cell, and ``make top-model-compare`` measures how far you can trust it at the pins. It places ``tlbi_top_ss.lib``, ``tlbi_top_tt.lib`` and ``tlbi_top_ff.lib`` in turn as the only cell of a wrapper netlist and times it in sta under the top's functional constraints, with the same input and output delays, input drivers, output loads and derates. The budgets count from the mean clock arrival at the registers, which the model does not carry, so the wrapper's outside clocks stand at the arrival of the register from which flat timing counted the budgets, the late arrival for setup and the early one for hold, as in flat timing. The check takes the worst setup slack at SS, the worst hold slack at FF and both at TT of each port group, inputs and outputs apart, and compares them with the same figures from ``make flat-timing`` and ``make flat-timing-tt``, which write them to ``boundary.rpt`` in the folder of each ``func`` run. It fails when the model reads more slack than flat timing by more than the guard band below, or when a group has no figure on either side. ``MODEL_VIEWS``, ``MODEL_FLAT`` and ``MODEL_FLAT_TT`` point the check at the views and flat reports of another build, and ``make top-model-compare-cases`` runs it on the bad inputs on which it must fail.

The table gives the result for the views and sign-off outputs of run 027, the ``make signoff`` of commit 4b873e3, with flat timing run again on those outputs to write its boundary reports. Slack is in ps, setup at SS and hold at FF, and a positive difference means that the model is optimistic.

===============  =======  ==========  ===========  ===========  =========  ==========  ===========
group            ports    setup flat  setup model  difference   hold flat  hold model  difference
===============  =======  ==========  ===========  ===========  =========  ==========  ===========
command link     inputs   5.1         50.8         +45.7        18.3       29.3        +11.0
command link     outputs  218.4       181.6        -36.8        89.4       120.0       +30.6
SYNC completion  inputs   21.6        68.5         +47.0        22.2       33.2        +11.0
SYNC completion  outputs  173.6       137.5        -36.2        84.4       111.9       +27.5
fill             inputs   38.8        91.4         +52.6        20.9       31.6        +10.7
fill             outputs  332.6       296.3        -36.2        77.5       106.5       +29.0
lookup 0         inputs   56.6        105.2        +48.6        23.0       33.0        +10.0
lookup 0         outputs  276.8       215.8        -60.9        73.7       115.5       +41.8
lookup 1         inputs   87.5        129.1        +41.6        18.8       32.6        +13.8
lookup 1         outputs  274.2       220.1        -54.2        75.3       113.9       +38.6
lookup 2         inputs   83.7        132.1        +48.4        10.0       22.9        +12.9
lookup 2         outputs  247.8       188.1        -59.7        91.0       131.9       +41.0
lookup 3         inputs   60.5        109.6        +49.1        15.9       27.2        +11.3
lookup 3         outputs  272.8       211.5        -61.3        85.1       127.8       +42.7
AHB-Lite         inputs   25.8        67.3         +41.5        12.6       14.8        +2.1
AHB-Lite         outputs  385.8       350.4        -35.4        70.5       94.0        +23.5
===============  =======  ==========  ===========  ===========  =========  ==========  ===========

At the inputs, the model is 42 to 53 ps optimistic in setup and up to 14 ps in hold. Its check arcs are written without the top's 5% OCV, and a derate that the chip sets on the subsystem's cell reaches the model's delay arcs but not its check arcs. In a diagnostic session on the same build, timed once more with the derates left out on both sides, the inputs agreed within 15 ps. Writing the model from constraints that keep the derates gives the same Liberty file, byte for byte, because ``write_timing_model`` leaves derates out. At the outputs, the model is 35 to 61 ps pessimistic in setup and 24 to 43 ps optimistic in hold, because each clock-to-output arc holds a single delay, at or above the late path inside the top, which the chip then also reads for hold.

You must therefore keep the guard bands below at the subsystem's pins when you time the chip with the model, for example as extra input delay on the subsystem's inputs and as an extra hold requirement on its outputs. Each band is the model's optimism in the table above, rounded up to a multiple of 5 ps with at least 1 ps to spare, so that the model less its band reads 1 to 6 ps less slack than flat timing. Output setup needs no band, because the model is pessimistic there. ``flow/tlbi_top/model_margins.tcl`` holds the same figures for the check. The bands were measured at SS for setup and at FF for hold.

===============  ====================  ===================  ====================
group            inputs, setup at SS   inputs, hold at FF   outputs, hold at FF
===============  ====================  ===================  ====================
command link     50 ps                 15 ps                35 ps
SYNC completion  50 ps                 15 ps                30 ps
fill             55 ps                 15 ps                30 ps
lookup 0         50 ps                 15 ps                45 ps
lookup 1         45 ps                 15 ps                40 ps
lookup 2         50 ps                 15 ps                45 ps
lookup 3         55 ps                 15 ps                45 ps
AHB-Lite         45 ps                 5 ps                 25 ps
===============  ====================  ===================  ====================

On the views of run 027 the check passes with these bands, and without them it fails in 22 of the 32 comparisons. On the build of run 028 it gave the same table. The command link, for example, has 5.1 ps of setup slack at SS in flat timing, 50.8 ps through the model and 0.8 ps through the model less its 50 ps band.

Sign-off covers SS and FF alone, so flat timing at TT (``make flat-timing-tt``, into ``build/flat_tt``) is run only for this comparison. It reads the TT Liberty of the cells and the TT parasitics that sign-off extracted at every level, which equal the SS ones because the kit has one set of extraction rules. On the build of run 028, flat timing at TT has +131.9 ps of setup slack and +14.6 ps of hold slack. The table gives the TT comparison on that build, with flat timing at TT run afterwards on its sign-off outputs. Slack is in ps, setup and hold both at TT.

===============  =======  ==========  ===========  ===========  =========  ==========  ===========
group            ports    setup flat  setup model  difference   hold flat  hold model  difference
===============  =======  ==========  ===========  ===========  =========  ==========  ===========
command link     inputs   131.9       167.4        +35.4        40.1       55.1        +15.0
command link     outputs  273.4       247.1        -26.3        113.1      153.6       +40.5
SYNC completion  inputs   152.5       188.8        +36.3        48.8       62.1        +13.3
SYNC completion  outputs  253.3       227.5        -25.8        108.4      145.2       +36.8
fill             inputs   197.8       236.9        +39.1        43.1       56.9        +13.8
fill             outputs  388.9       363.1        -25.8        99.9       138.9       +39.1
lookup 0         inputs   199.2       239.9        +40.7        52.6       67.5        +14.9
lookup 0         outputs  351.9       308.5        -43.4        96.9       149.5       +52.6
lookup 1         inputs   219.6       255.4        +35.8        43.5       62.5        +19.0
lookup 1         outputs  350.0       311.6        -38.4        99.1       147.1       +48.0
lookup 2         inputs   219.8       260.2        +40.3        34.0       55.2        +21.1
lookup 2         outputs  329.8       287.6        -42.2        117.3      168.7       +51.4
lookup 3         inputs   207.9       249.4        +41.4        46.2       65.4        +19.1
lookup 3         outputs  342.2       298.3        -43.9        105.4      158.9       +53.6
AHB-Lite         inputs   196.4       229.1        +32.7        26.4       28.1        +1.7
AHB-Lite         outputs  465.5       440.3        -25.2        96.4       128.0       +31.6
===============  =======  ==========  ===========  ===========  =========  ==========  ===========

The model errs in the same directions at TT as at SS and FF. It is 33 to 41 ps optimistic in input setup and 25 to 44 ps pessimistic in output setup. In hold it is up to 21 ps optimistic at the inputs and 32 to 54 ps at the outputs, which is more than at FF, so the FF bands do not cover hold at TT. The TT model therefore has bands of its own, derived from this table by the same rule, which ``flow/tlbi_top/model_margins.tcl`` also holds. Keep them when you time the chip at TT with ``tlbi_top_tt.lib``. With them the check passes on the build of run 028, and without them it fails in 24 of the 32 comparisons at TT.

===============  ====================  ===================  ====================
group            inputs, setup at TT   inputs, hold at TT   outputs, hold at TT
===============  ====================  ===================  ====================
command link     40 ps                 20 ps                45 ps
SYNC completion  40 ps                 15 ps                40 ps
fill             45 ps                 15 ps                45 ps
lookup 0         45 ps                 20 ps                55 ps
lookup 1         40 ps                 20 ps                50 ps
lookup 2         45 ps                 25 ps                55 ps
lookup 3         45 ps                 25 ps                55 ps
AHB-Lite         35 ps                 5 ps                 35 ps
===============  ====================  ===================  ====================

Power and layers
----------------

The subsystem uses M1 to M7 for signals. In M7, the first 10 um of every 30 um is blocked over the whole die, which leaves 34.2% of the M7 tracks free for the chip mesh in run 026. M8 and M9 carry only power. VDD and VSS bump sites stand on a 40 um pitch for each rail, with a column over each channel between two slices.

The sensor's VDDA and VSSA use the two bump sites nearest the die's centre and run on their own M9 and M8 stripes, cut out of the core mesh. They must stay on their own bumps and must not be tied to VDD or VSS in the chip. The sensor draws 1.5 mA from VDDA.

The static IR limit of 2% is shared: 1.5% for the top's grid and 0.5% inside each partition. Run 026 gives 1.37% on VDD at the top, 0.24% in the slice and 0.34% in the root, so the summed drop is at most 1.71% of the supply. These figures assume ideal supplies at the bumps, so the chip's own drop above the bumps adds to them.
