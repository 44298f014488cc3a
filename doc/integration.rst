Integration
===========

The subsystem is delivered as the hardened block ``tlbi_top``, 350.37 x 333.37 um, which holds the four ``tlbi_slice`` instances, the ``tlbi_root`` instance and the thermal and droop sensor. You place one subsystem in each I/O quadrant, in R0, with north up. Its east and west edges carry no signal pins, so that neighbouring subsystems can abut them.

Hand-off views
--------------

``make slice-views root-views top-views`` writes the views of each level into ``build/views/NAME``, and ``make pin-order`` adds the pin tables of each level there. Every file is built from the level's final routed database.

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
   * - ``NAME.sdc``
     - the functional budgets from which the timing models were written
     - ``tlbi_top_func.sdc`` and ``tlbi_top_shift.sdc``, and ``tlbi_top_model.sdc`` from which the timing models were written
   * - ``NAME_pins.txt``
     - yes
     - yes

The sensor's views are kept in ``views/``: ``thermal_droop_sensor.lef``, its Liberty at SS, TT and FF and its Verilog model. The layout of the sensor is not part of the delivery, so its GDS cell must come from the analog team's library when the chip is streamed out.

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

Power and layers
----------------

The subsystem uses M1 to M7 for signals. In M7, the first 10 um of every 30 um is blocked over the whole die, which leaves 34.2% of the M7 tracks free for the chip mesh in run 026. M8 and M9 carry only power. VDD and VSS bump sites stand on a 40 um pitch for each rail, with a column over each channel between two slices.

The sensor's VDDA and VSSA use the two bump sites nearest the die's centre and run on their own M9 and M8 stripes, cut out of the core mesh. They must stay on their own bumps and must not be tied to VDD or VSS in the chip. The sensor draws 1.5 mA from VDDA.

The static IR limit of 2% is shared: 1.5% for the top's grid and 0.5% inside each partition. Run 026 gives 1.37% on VDD at the top, 0.24% in the slice and 0.34% in the root, so the summed drop is at most 1.71% of the supply. These figures assume ideal supplies at the bumps, so the chip's own drop above the bumps adds to them.
