Slice routed, ECO and first full sign-off
=========================================

The slice was taken again from its placed database of run 011 through the clock tree (commit 9fc9529, which sizes each memory's clock buffer to the registers' mean arrival), global routing and detailed routing on 8 threads (``make slice-route``). The arrays of each column stand two rows apart since that commit, because the lowest pin of an array lies 48 nm above its edge, closer to the obstruction of the array below than M4 spacing allows.

Global routing had no overflow, with 40% of M3 and 25% of M2 in use, and estimated the worst setup slack at +1.4 ps (SS). Detailed routing converged in five passes and 75 minutes::

    [INFO DRT-0199]   Number of violations = 11058.
    [INFO DRT-0199]   Number of violations = 2584.
    [INFO DRT-0199]   Number of violations = 2296.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

ECO on the routed database
--------------------------

On the extracted wires the slice missed setup by 9.9 ps at SS on one endpoint (``u_arbiter/slot_fill`` through the fill's write enable to ``u_entries/fill_entry_plru[2]``, where a BUFx10 drives 53 loads over a long M3 wire) and hold by 3.8 ps at FF. ``make slice-eco`` (``flow/common/eco.tcl``) now repairs them on the routed database as a flow variant of its own (``eco``). It reads the base's extraction, repairs setup with 5 ps and hold with 10 ps of margin without removing a buffer, takes the wires off every net whose pins changed or whose cells moved or changed size, and routes those nets again::

    [INFO RSZ-0051] Resized 10 instances: 1 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0046] Found 27 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-9601] Rerouting 102 nets

The router went from 650 violations to none in four passes (50 minutes, most of it spent walking the whole die in each pass).

.. list-table::
   :header-rows: 1

   * - figure (flow's final report)
     - global route
     - routed
     - after the ECO
   * - setup WNS at SS
     - +1.4 ps
     - -9.9 ps
     - +25.7 ps
   * - hold WNS at SS, FF
     - +21.7, +10.0 ps
     - +17.1, -3.8 ps
     - +18.0, +9.7 ps
   * - cells
     - 25,745
     - 25,745
     - 25,767
   * - router violations
     -
     - 0
     - 0
   * - SLVT share
     - 23.8%
     - 23.8%
     - 23.8%

First full sign-off
-------------------

``signoff run signoff/tlbi_slice.toml`` on the ECO's database gave SIGNOFF FAIL with 24 checks passed. Setup and hold pass in both modes at SS, TT and FF (worst setup +25.7 ps at SS, worst hold +4.9 ps at FF), and so do clocks (skew 50.1 ps, port registers within 30.3 ps of the mean at FF), placement, grid, routing, DRC, LVS, IR (0.24% against 0.5%), equivalence, crossings, bench, coverage and mutants. Four checks failed:

* ``gatesim``: every run failed at its first cycles on both netlists::

      ERROR 1.500 ns cycle 1 lookup2: response miss generation ab57 id 4083 with no request outstanding

  From random flop values the slice's reset input is itself a flop of the top's reset pipeline, so the slice's response registers show anything for the three cycles before the reset reaches them. The interface already let the ports misbehave before the sixth edge after ``rst_n`` falls. The testbench now ignores lookup responses while ``rst_n`` is low, and the interface says that outputs are undefined before that edge and from power-up.
* ``structure``: the reserved bits of the lookup ports (``lookup_resp_data[63:60]``, tied to zero, and ``lookup_req_data[95:84]``, ignored) were not listed. They are now, each with its reason.
* ``electrical``: 36 pins over the cells' 320 ps slew limit at SS, worst ``u_entries/place3199/A`` at 365 ps, on the fill write enable's buffer chain. The flow repaired slew on estimated wires, which read lower than the extraction. The ECO now runs ``repair_design`` on the extracted wires first.
* ``record``: ``runs/signoff.csv`` had no row for the slice. The next run records it.

A second ECO round with these changes follows in the next record.
