Root sign-off
=============

``signoff run signoff/tlbi_root.toml`` on the routed root of run 014 (commit a63946c) gave::

    SIGNOFF PASS tlbi_root: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before it differed only in its configuration, which allowed the command's reserved bits as unread inputs. The root stores every command bit in its command buffer, so nothing was unread, and the check failed on names that matched no finding::

    fail listed: 17 [[allow]] names that match no finding: unread_input cmd_data[7], ...

The allowance was taken out. Its other 26 checks passed in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +144.2 ps (SS)
   * - hold slack, worst
     - +4.4 ps (FF)
   * - clock latency at SS, skew
     - 247.9 ps, 64.8 ps
   * - port registers from the mean arrival
     - 18.0 ps at most
   * - clock-pin slew at TT
     - 44.8 ps
   * - static IR, worst net
     - 0.34% (2.4 mV) against 0.5%
   * - power (workload activity, typical corner)
     - 18.5 mW
   * - gate-level runs, both netlists
     - 22 of 22
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants caught, all and control
     - 86.7%, 90.0%

Hold at FF is the smallest margin. Flat timing reads hold inside a block a few picoseconds worse than the block alone, so the root's 4.4 ps is the first figure to check there. Paths through the register files rest on their typical-only views and are estimates. The DRC check ran on a sample of the die's windows, as the command does by default. The run's figures are in ``runs/signoff.csv``.

The project's own checks pass on the same database and its netlist::

    PASS   utilization      53.4% at the floorplan, target 54% +- 2, 59.9% at 6_final.odb
    PASS   pin_edges        155 north, 161 south, 0 elsewhere
    PASS   wire_layers      16636 nets routed up to M6, limit M6
    PASS   slvt             2360 of 16787 cells (14.1%), limit 32%
    REPORT clock clk        insertion 215.3 to 280.1 ps, skew 64.8 ps at SS over 6354 registers
    scan-shift: chain 0 returns 257 bits after 3177 edges, inverted
    scan-shift: chain 1 returns 257 bits after 3177 edges, inverted
    scan-shift: tlbi_root PASS in 53 s
