Release run of commit 44e1338 (release 1.1, failed)
====================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once in a fresh clone of commit 44e1338, with an empty build folder of its own, on a new machine. It ran all 28 steps in 3 hours 34 minutes (04:34 to 08:08 by the step log). 23 steps exited 0 and 5 failed, so release 1.1 is not declared on this run. An earlier start of the same run, from commit a453213, was stopped in the slice's first ECO round: that round routed and then could not write its report, because ``tee`` runs its command without substitution and the report's path held the literal ``$::env(REPORTS_DIR)``. Commit 44e1338 builds the router's command as a list.

Commit 44e1338 differs from run 034's design in three points: the command link's pins centred on the die's centre line, the root's output spread at FF (``flow/tlbi_root/output_spread.tcl``) added to the hold uncertainty of every register that a root output reaches in the top's flow constraints, and an ECO route that takes the wires off a pin's instance and routes again on DRT-1231. ``signoff/pending`` was empty.

What passed
-----------

* ``make handoff``: the slice's GDS (dates zeroed), LEF, Liberty at SS, TT and FF and netlist are the same as release 1.0's, and so is the top's pin table, command link included. The centring fixed the 0.048 um shift of run 034.
* The slice and the root: SIGNOFF PASS under the release bars with their recorded figures (slice setup +10.0 ps, hold +4.8 ps; root setup +195.0 ps, hold +7.1 ps).
* Flat timing at FF: hold +0.7 ps, worst ``u_slice0/u_walker/tree_credit`` to ``g_tree[0].u_station/root_credit``; the root's tree bus into the stations, -4.3 ps in run 034, no longer binds. Flat timing at TT: setup +27.6 ps, hold +11.3 ps. Shift passes at SS and FF.
* The IR split, pin order, scan shift at every level, the top's target check, the proofs and the benches.

What failed
-----------

.. list-table::
   :header-rows: 1

   * - step
     - what the step printed
     - cause
   * - ``signoff-top``
     - slack: setup -50.6 ps at SS, ``cmd_data[35]`` to ``u_cmd_station/out_data[35]``, 38 endpoints; electrical: slew up to 0.637 ns at SS on ``u_cmd_station/_1569_/A`` (at most 0.32); record: cell area 2,295.7 um2 (2,224.4 recorded), setup, wire length 214,380 um (209,442)
     - the root's ``cmd_ready`` reaches every register of the command station through their enables, so the raised uncertainty also covered the ``cmd_data`` inputs into them. Hold repair at the tree put in 2,112 buffers (144 in run 034), among them chains on ``cmd_data``
   * - ``flat-timing``
     - func setup at SS -186.5 ps on 29 endpoints, worst ``u_cmd_station/out_data[99]`` to ``u_root/cmd_data_q[99]``
     - the same buffers
   * - ``top-model-compare``
     - 64 rows, 1 failure: command link input hold at TT, the model 27.8 ps optimistic against a 25 ps band
     - the same buffers on the command link's inputs
   * - ``check-targets-root``
     - pin_edges: 40 status pins on the north edge, expected south
     - the rule was release 1.0's; the release 1.1 root has its status ports at the west end of the north edge, as the specification's root pin table gives (run 033). Commit b6340fc brings the rule to the table
   * - ``check-targets-cases``
     - the root's pin-edge case shows nothing, because the good root fails the same rule
     - as above; with the rule fixed, the good root passes and the case with ``tree_valid`` moved north fails

The top's other figures: hold +1.2 ps at FF, die 110,180 um2 and 1.114:1 (goals 7 of 7), power 277.1 mW; the IR, DRC and LVS checks pass.

Fix
---

Commit 54d3c1a puts the spread into the flow constraints as a minimum delay through each root output, which raises the hold requirement of the paths from the root alone. Run 036 builds the top of that commit on the partition views of this run.
