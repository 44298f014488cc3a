First make signoff from an empty build folder
=============================================

``make signoff SIGNOFF_FLAGS=--record`` was run once at commit 22df1aa, in a clean checkout with an empty ``build`` folder. Its steps that do not wait for each other now run side by side (at most four at a time, about 15 threads): both partitions' flows together, then the partitions' sign-off runs beside the top's flow, then the top's sign-off with the scan shift and target checks, then flat timing and the IR split. The whole run took 3 hours 21 minutes on this machine (14:59 to 18:20 by the step log).

Every level came out with the figures of run 025: the slice has the same 25,792 cells and its final report gives +10.0 ps setup at SS and +7.7 ps hold at FF, and the top's ECO round again inserted 29 slew buffers and 11 hold buffers.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - ``slice-views``
     - slice flow, three ECO rounds and views
     - 120
   * - ``root-views``
     - root flow and views
     - 27
   * - ``signoff-root``
     - SIGNOFF PASS, 27 checks
     - 17
   * - ``signoff-slice``
     - SIGNOFF PASS, 27 checks
     - 25
   * - ``top-views``
     - top flow, ECO round and views
     - 54
   * - ``signoff-top``
     - SIGNOFF PASS, 29 checks
     - 22
   * - ``scan-shift-slice``, ``-root``, ``-top``
     - pass
     - 1 to 3
   * - ``check-targets-slice``, ``-root``, ``-top``
     - TARGETS PASS
     - 1
   * - ``flat-timing``
     - PASS in both modes at SS and FF
     - 4
   * - ``ir-split``
     - PASS
     - 1
   * - ``four-state``, ``scan-shift-cases``, ``flat-timing-cases``
     - pass
     - 1
   * - ``check-targets-cases``
     - FAIL, 1 of 26 cases
     - 4

The run's verdict is therefore a failure, on one step::

    signoff: FAIL check-targets-cases

Sign-off
--------

From the top's report::

    setup/func/SS pass 0.005633 ns (at least 0), cmd_valid to u_cmd_station/out_data[127]$_DFFE_PP_/D
    slew/func/SS pass 0 pins over; worst place3206/Y 0.2865 ns (at most 0.32)
    drop/VDD pass 1.3693 % (at most 1.5), 9.58 mV at u_sensor (175.184, 158.114)
    tlbi_slice pass build/signoff/tlbi_slice/report.json says PASS
    tlbi_root pass build/signoff/tlbi_root/report.json says PASS
    SIGNOFF PASS tlbi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - worst slew at SS
     - IR
   * - ``tlbi_slice``
     - +10.0 ps
     - +4.8 ps
     - 235.7 ps
     - VDD 0.21%, VSS 0.24%
   * - ``tlbi_root``
     - +144.2 ps
     - +4.4 ps
     - 251.3 ps
     - VDD 0.34%, VSS 0.28%
   * - ``tlbi_top``
     - +5.6 ps
     - +10.1 ps
     - 286.5 ps
     - VDD 1.37%, VSS 1.24%, VDDA 0.83%, VSSA 0.76%

Against run 024, the previous top on record, the top's ECO round removed both slew misses (351 ps before, 286.5 ps now), and shift setup on ``hresetn`` passes with its constraint as a path between shift clocks. DRC ran on 245 of the top's 1,224 windows, as the command samples them. LVS traces metal and vias to the cells' pins, because the kit has no LVS deck.

Project checks
--------------

Flat timing, on every level's sign-off netlist and parasitics::

    flat timing func ss: 90 s, setup WNS 5.1 ps, TNS 0.0 ps, 0 violating endpoints, worst cmd_valid to u_cmd_station/out_data[127]$_DFFE_PP_/D
    flat timing func ff: 88 s, hold WNS 5.4 ps, TNS 0.0 ps, 0 violating endpoints, worst u_root/g_queue[1].u_queue/g_entry[8].word[32]$_DFF_P_/QN to u_root/u_sender/tree_data[34]$_DFF_P_/SI
    flat timing shift ss: 101 s, hold WNS 21.2 ps, TNS 0.0 ps, 0 violating endpoints
    flat timing shift ff: 109 s, hold WNS 5.4 ps, TNS 0.0 ps, 0 violating endpoints

The clk inputs that missed hold by 6.6 ps in run 024 now pass, since the top repairs them 20 ps past their budget. The worst hold is now inside the root, on a scan path.

IR split::

    tlbi_top: 1.37% against 1.5%: PASS
    tlbi_top with tlbi_slice: 1.61% against 2.0%: PASS
    tlbi_top with tlbi_root: 1.71% against 2.0%: PASS

Target check of the top: channels 6.0 um between slices and 11.8 um from the root to slices 1 and 2, spine 54.0 um, 34.2% of the M7 tracks free, no SLVT cell, the sensor 0.07 um from the die's centre with no cell in its halo, no signal on M1 to M4 over it and its supplies separate.

The failing case
----------------

The utilization cases of the slice and the root read the floorplan database from the folder of the checked database. The slice's final database is its third ECO round's, whose folder has no floorplan, so the case stopped before the check::

    Error: utilization.tcl, 5 basic_ios::clear: iostream error
      FAIL slice/utilization: the check stopped without failing utilization

Both cases now read the floorplan named by the make target, as the check itself does (commit ff2c5d0). Run alone on the same build, ``make check-targets-cases`` gives ``TARGET CASES PASS: 26 cases``, so every target of the check has now been seen to fail on a bad input. ``make signoff`` has not yet passed as one run.
