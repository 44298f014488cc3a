Top: final partition views, GDS and sign-off
============================================

The top was built again from synthesis with ``make top-finish`` on the partitions' final views (``build/views/tlbi_slice`` from the slice's second ECO round, ``build/views/tlbi_root`` from the root's base flow), four threads, and its views written with ``make top-views``. ``TOP_VIEWS`` now defaults to the final views, and ``make ci-top-early`` still takes abstracts of earlier stages because it names ``ABSTRACT_STAGE_slice`` and ``ABSTRACT_STAGE_root``. The sign-off configuration takes the final views' LEF, Liberty and GDS (``[vars]`` ``slice_views`` and ``root_views``).

The slice's views were written again at 20:31 to 20:37, after this run's synthesis, so its placement and tree saw the earlier Liberty of the same ECO round. The LEF was the same size, and sign-off timed the top with the later Liberty.

First run
---------

The detailed router ended with no violations in six passes. The final report, with the flow's extraction read for each corner::

    ss setup wns: 14.0 ps, tns: 0.0 ps
    ss hold wns: 27.5 ps, tns: 0.0 ps
    ff setup wns: 183.8 ps, tns: 0.0 ps
    ff hold wns: 7.5 ps, tns: 0.0 ps
    clock pin slew: worst 49.5 ps (u_slice1/clk)
    clk ss: 2303 registers, latency 468.7 to 492.4 ps, mean 478.5 ps, spread 23.7 ps
    clk ss: 565 port registers, worst 9.8 ps from the mean (u_cmd_station/out_data\[86\]$_DFFE_PP_), 0 beyond 30 ps
    u_slice3 ss: clock pin 222.7 ps, registers inside 452.3 ps, -26.2 ps from the top's mean of 478.5 ps
    M7 mesh bands: 0 signal pieces, 0.0 um of wire

The partitions' internal arrival lay within -32.0 to +2.6 ps of the registers' mean at both corners. The GDS merge took both partitions' GDS and left only the memories and the sensor empty, and the IR estimate on the placed database read VDD 1.37%, VSS 1.15%, VDDA 1.33% and VSSA 1.02%.

``signoff run signoff/tlbi_top.toml --only`` every check but drc ``--out build/signoff_top`` gave::

    SIGNOFF FAIL tlbi_top (not signed off): 19 passed; failed: gatesim, equiv, structure, crossings,
    power, ir, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Functional timing passed at every corner with sign-off's own extraction and 5% OCV: setup +9.1 ps at SS, +122.0 ps at TT, +179.4 ps at FF, hold +27.5, +16.4 and +7.5 ps. LVS, routing, grid, placement, macros, clocks (latency 478 ps, skew 26.1 ps, port skew 12.1 ps, clock slew 25.0 ps at TT), constrained, exceptions, sdc, bench, coverage, mutants, design, size, rtl and goals passed. The misses and what was changed for each:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - change
   * - equiv, gatesim
     - 2,688 of 2,688 registers' next states differ; the synthesized netlist fails every bench run after reset
     - the synthesized netlist left the scan flops' SE and SI open, so their next state was free there
     - ``scan_flops.v`` ties SE and SI low, and ``floorplan.tcl`` opens them again before the flow spreads the ties (5,376 pins, 56 tie cells)
   * - structure
     - 2 constant outputs, 53 unread inputs
     - ``hreadyout`` and ``hresp`` are constant, and the register block reads only ``haddr[7:2]``, ``htrans[1]`` and ``hwdata[15:0]``, as the interface's register section states
     - ``[[allow]]`` entries with those reasons
   * - crossings
     - the shift entry for ``rst_n`` and ``ref_rst_n`` matched nothing
     - sign-off does not search the shift mode for crossings
     - entry removed
   * - power, ir
     - not run: ``power.macro_mw: fakeram_256x64 must be a macro of the layout``
     - the memories lie inside the partitions, whose own runs give their power
     - ``macro_mw`` of the memories removed
   * - slack
     - shift: setup -2.467 ns (``hresetn`` into the readout's synchronizer), hold -22.5 ps (``rst_n`` into its synchronizer)
     - the crossing bound of 1 ns counts from the 3 ns input delay of shift, and the flow never timed the hold of the reset pins, which shift times from 0 ps
     - shift no longer times that one setup, because scan_en holds the stage on SI; the flow SDC gives ``rst_n`` and ``ref_rst_n`` their minimum input delay and drops their hold exception, so that hold repair covers them
   * - electrical
     - 10 pins over the 320 ps slew limit at SS, worst ``u_crossing_clk/u_fill_ctrl/_061_/Y`` at 387.4 ps on ``hold_timeout[5]`` (70 fF to four slices)
     - slew was last repaired at global routing, on lighter parasitics
     - ``SLEW_MARGIN = 20``: every stage repairs to 256 ps
   * - levels
     - ``build/signoff/tlbi_slice/report.json says FAIL``
     - the slice's own run
     - none at the top
   * - record
     - ``runs/signoff.csv has no row for tlbi_top``
     - the top was never recorded
     - a ``--record`` run once the top passes

The top was then built again from synthesis with these changes.

Not run here: the drc check, which is slow at the top and was left until the rest passes.
