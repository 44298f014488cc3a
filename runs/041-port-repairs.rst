Port repairs laid out
=====================

Every level was laid out once for the three port faults and the partitions' output hold budget, from an empty build folder on this machine (commits 7322b3b to 927296d), the partitions on 4 threads and their detailed routes and ECO rounds on 8 and 6 as ``flow/flow.mk`` sets them, the top on 8. The build places no spare cells (``SPARE_CELLS`` is 0). The steps of ``make signoff`` ran with ``SIGNOFF_FLAGS=--record`` after the three build steps (``make slice-views``, ``make root-views``, ``make top-views``) had been run by hand just before, each step's log in ``build/signoff_steps``. No release run was made.

RTL and testbench
-----------------

The SYNC completion stage of the top (``u_done_station``) loads its output register only while it is empty. A slice's response frees its place in the lookup count in the cycle the port takes it (``response_leaving``), and a lookup is granted the arrays only while fewer than four lookups are past them, so the response buffer is the output register and three skid entries. The SYNC acknowledgement keeps its count, which subtracts a response a cycle after it leaves (``held_next`` and the registered ``response_taken``). A walk clears a way only when its valid bit is set, in the valid update and in the fill's read-ahead of its set.

Each new testbench case fails on the RTL of commit 7322b3b~1 and passes on the repaired RTL, in the bench's own runs:

.. list-table::
   :header-rows: 1

   * - case (run)
     - before the repair
     - after
   * - completion spacing monitor (every run), SYNCs back to back with ``cmd_done_ready`` held (``commands``)
     - ``SYNC 01ec taken in cycle 56991, SYNC 01ed in cycle 56992, at most one every second cycle``, also in ``backpressure`` and both ``random`` runs
     - pass
   * - lookup latency after response stalls on slice 1 during full walks, with a fill around each stall's end (``backpressure``)
     - ``request of cycle 76308 answered after 8 cycles with the port ready from its cycle on, bound 7``, and ``request taken in cycle 78685, the last of a response stall, answered after 9 cycles, bound 8``
     - 1,801 lookups with the port ready, longest 7 cycles; 39 taken in a stall's last cycle, longest 7
   * - hits back at 4 cycles after a response stall (``backpressure``)
     - pass (the old RTL drained the buffer too)
     - pass; an RTL copy with a five-place count failed it (68 of 68 hits over 4 cycles)
   * - fill into an invalid way that keeps a matching tag, swept over 24 cycles around the walk's read (``collisions``)
     - the fills sent 411 and 412 cycles after the walk command are counted as written and then miss
     - all 24 steps hit

The held-responses case of the ``collisions`` run assumed five lookups read before the clear, one more than the pipeline model's decision 4 allows. It now expects hits for the first ``min(count, 4)`` lookups and a miss for a fifth, and the first SYNC must not complete before the last of those hits is taken. Counts 1 to 5 and its other checks are unchanged. The workload figures are those of the RTL before the repair. The slice's sign-off catches 30 of 30 mutants and 20 of 20 control mutants. The top's catches 28 of 30: besides the SYNC tracker's ``pending`` (as before), ``request_issue`` stuck at 0 in ``held_next`` survives, because it only stops the SYNC from waiting for the lookup that reads the arrays in the SYNC's own cycle, which reads the valid bits after the last clear and which the interface does not make the SYNC wait for. ``make proof-slice-sync-ack``, ``make proof-root-credit`` and their cases pass on the repaired RTL (6 tasks in 14 s, 7 tasks in 54 s).

Layout
------

The slice's base route had -62.5 ps of setup at SS on the flow's report, on the lookup's compare into ``select_hit``. Its first ECO round took it to +5.3 ps with 82 hold buffers, most of them on the outputs' new -30 ps budget, and the third ended at +6.5 ps. Synthesis gives 24,943 cells against release 1.1's 24,084. The cause was not traced; the valid bit now taken into each of the 1,024 clears is the likeliest. The root's setup is +196.0 ps (release 1.1: +195.0) and its hold +7.3 ps.

The top without spare clusters routed with no global-route overflow, at +7.7 ps after its base route and +8.9 ps after its second ECO round on the flow's report. The first ECO round brought the ``clk`` port registers' leaves from -31.1 to +6.7 ps of their mean at SS, and sign-off reads 39.7 ps at SS (limit 50, release 1.1 48.7).

Flat timing of that first top (build A) met setup (+6.5 ps at SS, on slice 2's fill hold into a valid bit) and missed hold at FF by 2.7 ps, on four paths:

.. list-table::
   :header-rows: 1

   * - path
     - hold at FF
   * - ``scan_in[10]`` to ``u_clk_reset_sync/u_sync/stage1``
     - -2.7 ps
   * - ``u_root/u_sync_tracker/done_id[14]`` to ``u_done_station/skid_data[14]``
     - -2.1 ps
   * - ``u_root/status_cmd_count[12]`` to ``u_crossing_clk/u_status/snapshot[12]``
     - -1.2 ps
   * - ``u_root/status_sync_count[15]`` to ``u_crossing_clk/u_status/snapshot[31]``
     - -0.4 ps

The station offset check failed too. At FF the slices' capturing registers stand at most +25.1 ps from their partitions' mean arrival, but the root's stand up to +81.9 ps (``u_cmd_station/out_data[34]``), because the root's registers are clocked about 43 ps before the top's. At SS the slices' offsets reach +58.1 ps::

    station_offset u_slice1: 167 capturing registers, ... worst +25.1 ps past the clk mean 306.4 ps at u_fill_station/g_station[1].u_station/out_data[117]$_DFFE_PP_/CLK
    station_offset u_root: 642 capturing registers, ... worst +81.9 ps past the clk mean 281.0 ps at u_cmd_station/out_data[34]$_DFFE_PP_/CLK

The top's flow constraints gave the root's output spread as a minimum delay through the tree bus alone, and the three root paths above missed there. The spread now covers every root output but ``cmd_ready`` (whose hold buffers broke slew and setup in run 036), and the scan inputs on ``clk`` take the same 20 ps hold margin as the other ``clk`` inputs. Changing the flow constraints makes the flow synthesize the top again, so build B is the whole top once more.

Build B
-------

The second top routed with no global-route overflow, at +8.0 ps after its base route and +2.1 ps after its second ECO round on the flow's report. Clock-tree hold repair put in 936 hold buffers (934 in build A). Its sign-off and flat timing:

.. list-table::
   :header-rows: 1

   * - figure
     - build A
     - build B
   * - top setup at SS, sign-off
     - +6.7 ps
     - +4.7 ps
   * - top hold at FF, sign-off
     - +10.4 ps
     - +10.1 ps
   * - ``clk`` port registers from their mean at SS
     - 39.7 ps
     - 40.5 ps
   * - flat setup at SS, ``func``
     - +6.5 ps
     - +6.5 ps
   * - flat hold at FF, ``func`` and ``shift``
     - -2.7 ps, -2.1 ps
     - +4.8 ps, +6.6 ps
   * - flat at TT, setup and hold
     - +168.9 ps, +11.5 ps
     - +162.0 ps, +12.0 ps
   * - worst station offset at FF, slices and root
     - +25.1 ps, +81.9 ps
     - +31.6 ps, +82.9 ps
   * - worst station offset at SS, slices and root
     - +58.1 ps, +68.7 ps
     - +60.9 ps, +67.3 ps

Every other step passed on build B: ``SIGNOFF PASS`` at every level (the top with 7 of 7 goals), scan shift, target checks and their cases, pin order, the IR split (1.66% with a slice, 1.74% with the root), the model compare (64 rows, 0 failures, with the guard bands of release 1.1), the hand-off (47 views, pins and outline equal to release 1.1's) and every case run::

    SIGNOFF PASS tlbi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tlbi_root: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tlbi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The station offset check fails in every flat run. The root's registers are clocked about 40 ps before the top's (281 ps against 324 ps at FF in build A), so its output budget of -30 ps does not cover the registers that capture its outputs, and flat hold on those paths rests on the top's hold repair. The slices' offsets pass at FF except slice 0's +31.6 ps, and fail at SS, where every clock path is longer. ``signoff/pending`` lists the miss. Either a larger hold budget on the root's outputs, with the figure the check then holds, or a top tree that clocks those registers nearer the root's mean, is the next step.

Not run: a release run from a fresh clone, ``make model``, and the drill, which needs spare cells. The slice's sign-off was made once before this run without ``--record`` and failed only its record, on the synthesized cell count and wire length, which ``--record`` then wrote.

