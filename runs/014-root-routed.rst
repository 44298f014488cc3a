Root routed
===========

The root's first two detailed routes did not converge in useful time. Both ran from a clock tree in which the tree builder had given each of the root's 270 trees (the ungated one and one for each clock gate or gate copy) a double-spacing rule on its upper nets, 542 nets in all, against 51 in the slice.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first pass of detailed routing
     - stopped at
   * - previous record's tree
     - stock density 0.60
     - 10,395 violations, 47 minutes, 4 threads
     - 40% of the second pass after another 40 minutes
   * - density 0.53 (commit 9fc9529)
     - cells spread over the whole core, worst 5 um bin 0.80 full instead of 0.90
     - 9,446 violations, 94 minutes, 4 threads (318 CPU minutes)
     - 30% of the second pass after another 35 minutes
   * - trees without the rule (commit 0b06f52)
     - ``CTS_ARGS ... -apply_ndr none``
     - 7,210 violations, 7 minutes, 6 threads (35 CPU minutes)
     - converged

Spreading the cells made little difference, so congestion was not the cause. The rule's spacing on hundreds of short gated-clock nets in a block at 60% utilization made each routing window nine times as costly. The trees now have no non-default rule. The clock nets are short, and clock-pin slew stays at 52 ps at most (SS).

With that change the root routed in seven passes and 20 minutes::

    [INFO DRT-0199]   Number of violations = 7210.
    [INFO DRT-0199]   Number of violations = 1188.
    [INFO DRT-0199]   Number of violations = 764.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure (flow's reports)
     - global route
     - routed and extracted
   * - setup WNS at SS
     - +136.2 ps
     - +145.1 ps
   * - hold WNS at SS, FF
     - +20.2, +10.0 ps
     - +25.3, +3.2 ps
   * - overflow, router violations
     - 0
     - 0
   * - cells
     - 16,806
     - 16,787
   * - utilization
     - 59.9%
     - 59.9%
   * - SLVT share
     - 14.0%
     - 14.1%
   * - clock latency at SS, spread
     - 222.8 to 286.5 ps
     - 215.3 to 280.1 ps, 64.8 ps

The tree still needs 1,220 hold buffers for 603 endpoints, mostly the command inputs, whose 0 ps minimum delay counts from the mean arrival, and the scan links between leaves. Hold at FF is +3.2 ps in the flow's report, under the 10 ps margin that the flow repairs to, so flat timing may show a small miss inside the root (the sign-off run follows in the next record).
