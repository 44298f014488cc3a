Top with hold repair on the root's tree outputs
===============================================

Two top builds on the partition views of run 035 (the same slice and root, copied from its build folder), 8 threads, in the project's usual folder. Neither is recorded in ``runs/signoff.csv``.

First build, commit 54d3c1a
---------------------------

The flow constraints put a minimum delay of each root output's spread at FF and 5 ps through every root output. Hold repair at the tree found 907 endpoints and put in 1,380 buffers. The top routed at +23.3 ps setup and -1.5 ps hold on the flow's extraction, against +7.7 and -17.9 ps in run 035, and its ECO round put in 158 hold buffers. Sign-off was stopped once two checks had failed::

    fail slew/func/SS: 14 pins over; worst u_cmd_station/_1580_/A 0.6917 ns (at most 0.32), place3059/Y 0.6917 ns (at most 0.32)
    fail setup/func/SS: -0.028332 ns (at least 0), cmd_done_ready to u_done_station/out_data[2]$_DFFE_PP_/D; 13 of 6881 endpoints miss, by 0.2178 ns in all

The hold buffers sat behind ``cmd_ready``, which enables every register of the command station. Commit d6bb1d8 keeps the minimum delay to the tree outputs (``tree_valid``, ``tree_slice``, ``tree_data``), where run 034's flat misses lay.

Second build, commit d6bb1d8
----------------------------

Hold repair at the tree again found 907 endpoints and put in 1,380 buffers. The ECO round found 165 hold endpoints, put in 124 buffers and rerouted 1,230 nets. Its detailed route stopped on a pin with no access point::

    [ERROR DRT-1231] Pin u_fill_station/g_station\[3\].u_station/out_data\[78\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-9602] Round 1: no access point on u_fill_station/g_station\[3\].u_station/out_data\[78\]$_DFFE_PP_/SE; took the wires off its instance's 5 nets, routing again

The second detailed route in the same session ended after its 64 iterations with 2,032 violations (1,069 shorts, 628 end-of-line keep-outs, 173 spacing), spread over the whole north band from x = 50 to 275 um. They are not near the one instance whose wires came off. So the ECO script's retry, which routes again in the session where the router stopped, does not give a clean layout. This build is therefore not a result, although its figures were read:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/tlbi_top.toml --record``
     - SIGNOFF PASS, 29 checks, goals 7 of 7; setup +7.0 ps at SS, hold +8.6 ps at FF, cell area 2,247.8 um2, wire 211,260 um, power 277.13 mW. Its DRC ran on 231 of the die's 1,152 windows and passed, while the router reports 2,032 violations, so the record was not kept
   * - ``make flat-timing``
     - PASS: func setup +10.0 ps at SS (inside slice 0), hold +1.3 ps at FF, worst ``u_root/u_sync_tracker/done_id[13]`` to ``u_done_station/skid_data[13]``; shift passes
   * - ``make flat-timing-tt``
     - PASS: setup +173.4 ps, hold +14.1 ps
   * - ``make top-model-compare``
     - FAIL: 64 rows, 1 failure, lookup0 input hold at TT, the model 28.3 ps optimistic against a 25 ps band
   * - ``make handoff``, ``make pin-order``
     - PASS: the slice's six views and the top's pin table equal release 1.0's
   * - ``make check-targets-top``, ``-root``, ``-cases``, ``make scan-shift-top``, ``make ir-split``
     - PASS

What follows
------------

* Make the ECO's second route sound: write the database when the router stops on DRT-1231 and route again in a session of its own, or keep hold buffers away from the station registers' scan pins, and then check that the router ends with no violation.
* Refit the lookup0 TT hold band by the rule in ``flow/tlbi_top/model_margins.tcl`` on a clean build, or find why the hold repair moved it.
* Record the top from that build, then run the release run once from a fresh clone.
