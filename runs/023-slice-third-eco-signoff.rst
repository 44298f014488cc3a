Slice third ECO round and sign-off
==================================

Run 015 left the slice with 4 pins over the 320 ps slew limit at SS, on the fill write enable's buffer tree. The ECO's ``repair_design`` had aimed at 288 ps (a margin of 10%) on the flow's own extraction, which reads those long M3 wires about 15% lighter than sign-off's. A third round (``make slice-eco3``, commit cdddc15) starts from the second round's filled database and repairs slew with a margin of 25%, so that it aims at 240 ps. Setup and hold repair are as before::

    repair_design -slew_margin 25 -cap_margin 10 -verbose
    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 14 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-9601] Rerouting 82 nets

A first try of the round also raised the hold margin to 18 ps. It found 1,640 endpoints under that margin, most of them scan inputs, and inserted 1,604 hold buffers (+1.8% area) and 6,240 nets to reroute, so it was stopped before detailed routing and the margin was left at 10 ps.

The detailed router ended with no violations in six passes, and the round took 38 minutes on 8 threads. The views were written again from it, one corner a session. The LEF is unchanged byte for byte, and the largest change in the Liberty is on ``scan_en``, whose setup rose from 90 to 155 ps at SS after its slew repair.

Sign-off
--------

``make signoff-slice SIGNOFF_FLAGS=--record`` on the third round gave SIGNOFF FAIL with every check's items passing, because the pending row for the slew miss had nothing left to cover. With the row removed, the same run gave::

    SIGNOFF PASS tlbi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second round (run 015)
     - third round
   * - setup WNS at SS
     - +21.5 ps
     - +21.0 ps
   * - hold WNS at FF
     - +2.7 ps (``u_fill/head_data[82]`` to a data array's ``wd_in``)
     - +5.0 ps (``tree_data[88]`` to ``u_walker/message_data[88]``)
   * - worst slew at SS
     - 332.3 ps, 4 pins over
     - 319.5 ps (``u_entries/place3190/A``), none over
   * - port skew at SS
     -
     - 25.8 ps against 50 ps
   * - IR drop, VDD and VSS
     - 0.24%
     - 0.21% and 0.24%
   * - cell area
     - 3,608.4 um2
     - 3,610.1 um2

Gate-level simulation (22 runs), equivalence, DRC on 40 of the die's 200 windows, LVS, mutants (30 of 30, and 20 of 20 in control) and coverage pass as before. Paths through the SRAMs rest on their typical-only views, so their slack is an estimate.

The worst slew pin stands 0.5 ps under the limit. Its net was not among the 11 that the round repaired, since the flow's extraction reads it under 240 ps, so a later change near the fill write enable can bring it back over.
