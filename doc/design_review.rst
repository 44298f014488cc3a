Design review
=============

The plan was reviewed before any design work by readers who had no part in it and who had only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show. A second reading of the plan later added the cases S1 to S5, a reading of the plan for release 1.1, the smaller outline, added A1 to A5, and a reading of the plan for release 1.2, the spare cells, added B1 to B5. Every fix below is in the specification (doc/spec.rst) and the interface (doc/interface.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fill F (generation 5) passes its check in cycle 1 while a one-page invalidation of its address is taken (generation 6). The walk reads F's set in cycle 2 and finds nothing, F writes in cycle 3, and the next SYNC completes with the stale entry valid.
     - serious
     - The generation is checked in the fill's array-write cycle against a count that includes a message taken in that cycle, and a clear wins over a set on one valid bit.
     - bench run ``test=collisions`` (both R1 cases), pipeline model
   * - R2
     - An 8-bit generation wraps: 256 one-page invalidations between a miss and its fill bring the count back, and the old fill is written after the SYNC.
     - serious
     - The generation is 16 bits, returned in the miss response's PA field, and a fill must arrive within 32,768 cycles of its miss.
     - bench run ``test=generation`` (both R2 cases), message model with a reduced width
   * - R3
     - ``rst_n`` alone restarts the generation at 0, so a fill from before the reset matches again and installs a stale entry.
     - serious
     - Every slice discards fills for 32,768 cycles after ``rst_n``.
     - bench run ``test=reset_clk`` (case R3)
   * - R4
     - With a two-stage synchronizer on ``hresetn``, a write in the first ``hclk`` cycle after the reset is lost.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain without a synchronizer and is timed as an AHB-Lite input.
     - bench run ``test=reset_hclk`` (case R4)
   * - R5
     - A toggle crossing with one side reset alone sees a false transfer or loses one, so the two copies of a register disagree.
     - serious
     - Each side's reset crosses as a synchronized level. The receiver takes nothing while the sender is in reset, and after a receiver's reset the sender transfers every register again.
     - bench run ``test=reset_hclk`` (case R5), and ``test=reset_clk`` for the codes sent again after ``rst_n``. ``make test-sync-late`` repeats both, and a sender reset and a short ``rst_n`` in run ``test=crossings``, with synchronizers that resolve late at random
   * - R6
     - If lookups always win the arrays, a fill never gets a cycle at full load and the shared ``fill_ready`` stops fills to every slice.
     - serious
     - A waiting fill takes the next cycle that is not a walk cycle, and fills and lookups alternate when both wait. Rates are measured with no fill pending, and the combined rate is reported.
     - bench run ``test=workload`` (case R6)
   * - R7
     - A two-entry request skid and a separate address register queue three lookups in front of arrays that serve lookups every second cycle, so a hit takes 8 or 9 cycles.
     - serious
     - The arrays are addressed from the request register through the arbiter, and ``lookup_req_ready`` lets at most one accepted lookup wait.
     - bench run ``test=workload`` (both R7 cases, ``hit_latency_cycles``)
   * - R8
     - Single-point bumps 60 um apart give about 3.1% static drop in the top, over its 1.5% share.
     - serious
     - VDD and VSS bumps on a 40 um pitch for each rail, each modeled as the strap crossings under its 16 um pad.
     - IR estimate on the first floorplan, ``signoff`` ir at the top
   * - R9
     - Four 65 um slices, two 12 um channels and the 50 um sensor site put slices 1 and 2 more than 12 um apart.
     - serious
     - The space between slices 1 and 2 is the sensor's spine, not a channel. The floorplan check reports its width apart from the channels.
     - floorplan check
   * - R10
     - No two bumps of a 60 um lattice can both sit over the 40 um sensor.
     - minor
     - VDDA and VSSA take the two bump sites nearest the sensor and run on their own M9 and M8 stripes.
     - ``signoff`` grid, ir and lvs at the top
   * - R11
     - Any invalidation discards every fill in flight on a slice, whatever its VMID, so unrelated devices keep missing during a burst.
     - minor
     - None for correctness. The workload reports the share of discarded fills, and S4 bounds the effect.
     - bench run ``test=workload`` (case R11, ``discarded_fill_pct``)
   * - S1
     - A hit's response waits in the response register while the port holds ``lookup_resp_ready`` low. An invalidation of the page and a SYNC pass, the SYNC completes, and the port later uses the old translation.
     - serious
     - The slice acknowledges a SYNC only after every lookup that read the arrays before it has had its response taken. The interface forbids a port to wait for a SYNC before taking responses.
     - bench run ``test=collisions`` (the held-response cases), pipeline model
   * - S2
     - Two misses on one page return different fills, both are written in different ways, and an AND-OR way select returns a mix of the two frames.
     - serious
     - The lowest-numbered matching way answers, and the result is specified for duplicate entries.
     - bench run ``test=collisions`` (two misses on one page, spaced and back to back)
   * - S3
     - A table walker joins a second miss to a walk opened before an invalidation and returns the old translation with the newer generation.
     - serious
     - The interface requires that a fill's generation was returned before the walk's first table read, so a newer miss starts a new walk. The slice cannot see the table walker, so this is a rule for the walker and is not tested at the ports.
     - message model (walker rule)
   * - S4
     - A stream of unrelated invalidations, one every 100 cycles, discards every fill of a port whose table walks take 150 cycles, so the port never makes progress.
     - serious
     - After a set number of consecutive generation discards the walker holds new messages until a fill is written or a timeout ends.
     - bench run ``test=generation`` (the discard-hold cases), message model
   * - S5
     - A four-cycle ``hresetn`` pulse falls between two ``ref_clk`` edges. The ``ref_clk`` side never sees it, so the sensor keeps its old configuration while AHB-Lite reads the default.
     - serious
     - Each reset indication is held until the other domain acknowledges it, and writes made meanwhile are sent afterwards.
     - bench run ``test=reset_hclk`` (one ``hclk`` cycle of ``hresetn``)
   * - A1
     - A root 187 um wide covers every north pin of slices 1 and 2. A 6 um gap between the root and the slices lies inside the top's 5 um row halo, so it holds no station or repeater, while the shared tree bus and the credit nets of four slices must run in it.
     - serious
     - The gap stays 11.8 um. The root's tree bus leaves the middle of its south edge, and each slice's credit and acknowledgement ports sit nearest that slice. The stations are placed by the placer, because placement regions for them failed in this OpenROAD.
     - global route of the new top with overflow by layer (runs 033 and 034), ``make check-targets-top`` (release run 038)
   * - A2
     - With the pins' x positions kept and a 2 um north edge, the command and fill pins stand over the root with no rows under them, and the command stage lands 78 to 120 um away, which costs more than the command link's +69.9 ps.
     - serious
     - The 8.2 um strip under the north pins stays, and the command and fill stages are placed in it under their pins.
     - ``make flat-timing`` and ``make flat-timing-tt``, with every input group's setup and hold against release 1.0 (runs 034, 037 and release run 038)
   * - A3
     - The fill buses of slices 1 and 2 crossing the root on M7 inside the mesh's bands would take the reserved third of M7, of which release 1.0 keeps 34.2% free.
     - serious
     - The band blockages stay. Signals cross the root on M7 between the bands only.
     - ``make check-targets-top`` (M7 share and signal pieces in the bands, release run 038)
   * - A4
     - A bump lattice anchored to the die's centre moves every VDD and VSS bump when the die loses 18.8 um of height, and the old VDDA pad site lands on core straps.
     - serious
     - The lattice is fixed to the die's south-west corner. VDDA and VSSA take the two sites of the lattice row nearest the sensor's centre, and the integration notes list their sites.
     - ``signoff`` grid, ir and lvs at the top, ``make ir-split`` (release run 038)
   * - A5
     - A goal of 106,500 or 108,000 um2 needs the 6 um gap and 2 um edge of A1 and A2, so it could never pass on a band that routes.
     - minor
     - The root's core is 192.02 x 36.45 um, and the top's sign-off carries the goal of at most 110,500 um2 beside the locked outline goals.
     - ``signoff`` goals at the top (7 of 7 in release run 038), derivation of the outline in the specification under "Floorplan"
   * - B1
     - Spare scan flops off the chains make the floorplan check and the scan shift simulation fail with "scan flops are on no chain", and the spares change the slice's GDS, LEF, Liberty and netlist, which the hand-off compares with release 1.0.
     - serious
     - Spare registers stay off the chains, and both chain checks count every register named ``spare_*`` apart. The hand-off compares every pin and the outline of each level with release 1.1's tables and writes release 1.2's view digests.
     - ``make slice-check-floorplan`` and its cases in CI, ``make scan-shift-slice`` and ``-root`` (run 039), ``make handoff`` and its cases
   * - B2
     - The top's lookup port buffers stand in the south band, 85 um or more from the spine, and clusters only in the north strip, the corridors, the gap and the spine leave them without a spare within 25 um.
     - serious
     - Clusters are seeded on a grid over the whole core at each level and then wherever a register or logic gate is still out of reach, so the south band under each slice's lookup pins gets its own.
     - ``make check-targets-top``, ``-slice`` and ``-root`` (``spare_reach``, run 039)
   * - B3
     - A metal-only fix can add, resize or swap no cell, a new path into a memory needs hold delay, and a spare clock gate put in front of a register later delays its clock by an amount the tree never balanced.
     - serious
     - Clusters beside the memories' and partitions' pin edges carry two hold buffers, and in the partitions every fourth cluster has a clock gate clocking a spare register of its own. The specification gives each level's endpoints with 50 ps of setup slack at SS and 20 ps of hold slack at FF. No setup margin is reserved for fixes.
     - flat timing's endpoint counts (``room.rpt``), the drill's timing
   * - B4
     - A fix in the slice rewrites its Liberty, so ``make`` rebuilds the top from synthesis and its base layers change, or the top keeps the old slice GDS and its ``levels`` check fails.
     - serious
     - The slice's drill is carried through a top variant that starts from the top's final database, reads the drilled slice's views without synthesis and merges its GDS, and must pass ``frozen``, ``levels`` and flat timing.
     - ``make top-drill-slice`` and its sign-off
   * - B5
     - Rebuilt trees with spare sinks move the clock insertion and the model's optimism, so the model compare fails or the chip's balance changes without notice.
     - serious
     - The release lists the insertion delays, the model's arcs and the guard bands as changed from release 1.1, fits the bands again on its build and keeps the ``clk`` mean insertion near 472.6 ps where the tree allows.
     - ``make top-model-compare`` on the release build, the integration notes' section on changes from release 1.1
