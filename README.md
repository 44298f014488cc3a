# Firth-TLBI

Firth-TLBI is the translation-cache invalidation subsystem of one I/O quadrant of a server SoC's system MMU. A root takes invalidation commands (by VMID, by ASID, by VA range, invalidate-all and SYNC) from the SMMU command engine, buffers them, converts each range into a set range and a tag mask, and sends per-slice messages down a credited tree to four slices. Each slice is a 1,024-entry, 4-way translation cache for one I/O port, with a lookup pipeline, a fill port from the table walker and a range walker that clears matching entries. The top level holds the tree and fill stations, an AHB-Lite register block, the readout of a thermal and droop sensor, and the sensor itself. The design is built on ASAP7 with OpenROAD-flow-scripts for 1.0 GHz at the SS corner, as two hardened partitions (`tlbi_slice`, placed four times, and `tlbi_root`) inside `tlbi_top`.

![Routed top level](doc/images/tlbi_top_routed.png)

Release 1.1 is commit aac39f0. `make signoff SIGNOFF_FLAGS=--release`, run once from a fresh clone of that commit with an empty build folder (run 038), built every level to GDS, gave SIGNOFF PASS at every level under the release bars, passed all 29 steps with every project check, and wrote the hand-off folder. Its outline is 350.37 x 314.47 um (110,180 um2, 1.11:1), against 350.37 x 333.37 um (116,802 um2) in release 1.0. The slice's views are those of release 1.0 bit for bit, and every pin keeps its edge, order and x position, so a chip plan that placed release 1.0 moves only the north edge. The working build after it repairs three port faults and the partitions' output hold budget (run 041), and rebalances the top's clock tree on the routed top (run 042, below). It gives SIGNOFF PASS at every level and meets flat setup and hold, but it has not had a release run, and `signoff/pending` lists the station offset check of flat timing, which it misses. The picture is the routed top of run 041, whose layout run 042 changed only in clock cells.

## Targets and results

Every figure is from run 042, the working build (the steps of `make signoff` on the top of run 042 and the partitions of run 041, which run 042 signed off again), unless its row names another source. Release 1.1's figures are in its own section below.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS with 5% OCV, routed and extracted | 1.0 GHz, slack at least 0 | slice +6.5 ps, root +196.0 ps, top +10.1 ps | sign-off |
| hold at SS and FF, routed and extracted | slack at least 0 | slice +10.2 ps, root +7.3 ps, top +10.1 ps at FF | sign-off |
| flat timing of the subsystem, SS and FF, both modes | slack at least 0 | setup +6.5 ps at SS, hold +4.9 ps at FF in `func`; `shift` hold +7.3 ps at FF; the station offset check fails (`signoff/pending`) | `make flat-timing` |
| flat timing at TT, setup and hold | slack at least 0 | +168.9 ps, +14.1 ps | `make flat-timing-tt` |
| hit latency, pin to pin | at most 7 cycles | 7 | bench `test=workload` in sign-off |
| lookup rate, no walk | at least 100 per 100 cycles | 100 | bench `test=workload` in sign-off |
| lookup rate during a walk | at least 50 per 100 cycles | 50 | bench `test=workload` in sign-off |
| full scan added to a SYNC | at most 520 cycles | 511 | bench `test=workload` in sign-off |
| cells, slice (plan 22,000) | at most 66,000 on the limits' 44,000 | 24,943 at synthesis, 26,611 routed | sign-off |
| cells, root (plan 19,000) | at most 57,000 on the limits' 38,000 | 13,266 at synthesis with `QUEUE_DEPTH` 12, 16,681 routed | sign-off |
| cells, top's own (plan 12,000) | at most 36,000 on the limits' 24,000 | 12,007 at synthesis, 14,916 routed | sign-off |
| `QUEUE_DEPTH` | 4 to 12, nearest 19,000 root cells | 12 | run 002 |
| outline | near square, 1:1 to 1.25:1; at most 117,000 um2, and the project's goal of at most 110,500 um2 | 350.37 x 314.47 um, 110,180 um2, 1.11:1 | sign-off goals |
| partition utilization | 54% at the start | slice 54.3%, root 53.5% at the floorplan; 56.0% and 59.8% routed | `make check-targets-slice`, `-root` |
| channels between partitions | at most 12 um | 6.0 um between slices, 11.8 um from the root to slices 1 and 2 (spine 54.0 um, reported apart) | `make check-targets-top` |
| M7 tracks kept free | at least a third | 34.2% free | `make check-targets-top` |
| SLVT share | at most 32% at each level | slice 18.3%, root 13.7%, top 0% | `make check-targets-*` |
| static IR, partitions | 0.5% | slice 0.26%, root 0.34% | sign-off |
| static IR, top | 1.5% | VDD 1.40%, VSS 1.24%, VDDA 0.99%, VSSA 0.74% | sign-off |
| static IR, summed | 2% | 1.66% with a slice, 1.74% with the root | `make ir-split` |
| DRC and LVS | no class beyond a stock block's | slice, root and top pass (DRC on sampled windows, LVS traced to the cells' pins) | sign-off |
| mutants caught | 85% of all, 70% of control (26 of 30, 14 of 20) | slice 30 of 30 and 20 of 20, root 29 and 19 with the subsystem testbench (30 and 20 with its own bench), top 28 and 20 | sign-off |
| coverage | 90% lines and branches | slice 99.3% and 99.1%, root 100% and 100%, top 99.7% and 99.2% | sign-off |

Figures that rest on the SRAM and register-file views are estimates, because those views are typical only (they carry a 10% derate). Top-level timing uses partition timing views, which leave out paths inside the partitions, so the flat timing script (`make flat-timing`) times the whole subsystem from every level's netlist and parasitics.

## Port repairs after release 1.1

Three faults at the subsystem's ports and a missing hold budget on the partition outputs were repaired after release 1.1, and every level was laid out again once for all four (run 041, commits 7322b3b to 927296d). None of the faults left a stale translation.

- SYNC completions left the pins in consecutive cycles when `cmd_done_ready` had held two of them back. The top's completion stage now loads its output register only while it is empty, so completions leave at most one every second cycle, as the interface requires. The command stage is the only other stage between the root and the pins, and it carries commands into the root, so it keeps its full rate.
- A lookup taken at the end of a response stall could take 8 or 9 cycles where the interface allows 7 and 8. A response now frees its place in the slice's lookup count in the cycle the port takes it, and a lookup is granted the arrays only while fewer than four are past them, as the pipeline model's decision 4 says. The response buffer is the output register and three skid entries. The SYNC acknowledgement still counts each response a cycle after it leaves, as before.
- A walk cleared a way whose old tag matched even when the way was invalid, and so took the valid bit of a fill written into that way in the walk's data cycle. The clear is now qualified with the way's valid bit, in the array update and in the fill's read-ahead of its set.
- Every output of both partitions now holds its value 30 ps past the partition's mean clock arrival (a minimum output delay of -30 ps in both modes, and `output_ns` of -0.03 in the sign-off configurations), because a top register that captures it may be clocked up to 30 ps after that mean. Flat timing checks that offset (`station_offset`) in every run, and this build misses it, as below.

The testbench has a case for each fault, each of which fails on the RTL before the repair, and a monitor of the completion spacing in every run. The held-responses case now expects the four hits that decision 4 lets read before the clear, and a miss for a fifth lookup.

The build of record places no spare cells. The top did not close with them (run 039), so `SPARE_CELLS` is 0 in `flow/common/common.mk`, and the spare clusters, their target checks and cases, and the metal-only change flow with its drill (`flow/change.mk`, `flow/common/metal_eco.tcl`, `eco/`, `signoff/drill/`) stay in the tree outside `make signoff` and CI. They run at commit 7b99beb, whose build places the clusters (runs 039 and 040).

| level | state on run 041's build | verdict |
|---|---|---|
| `tlbi_slice` | repaired RTL, outputs held 30 ps past the mean, three ECO rounds | SIGNOFF PASS, recorded: setup +6.5 ps, hold +10.2 ps |
| `tlbi_root` | outputs held 30 ps past the mean, router-marker repair stage | SIGNOFF PASS, recorded: setup +196.0 ps, hold +7.3 ps |
| `tlbi_top` | repaired completion stage, hold repair on every root output but `cmd_ready`, two ECO rounds (run 041) | SIGNOFF PASS with 7 of 7 goals, recorded: setup +4.7 ps, hold +10.1 ps |

In run 041 every step of `make signoff` passed but the two flat timing steps, which failed only on the station offset check: the top's registers that capture the root's outputs stood up to 82.9 ps after the root's mean clock arrival at FF, and those that capture the slices' outputs up to 31.6 ps at FF and 60.9 ps at SS, against the 30 ps that the output budgets assume.

## Station offset on the top's clock tree (run 042)

Run 042 reworked the top's clock tree on the routed top to close that check. It closes it only in part, and the check still fails (`runs/042-station-offset.rst`).

- **Cause.** The top's tree is balanced on placement estimates. Routed, one leaf of the north strip stood 40.8 ps after the registers' mean at FF. It hangs on a cluster net south of the root, and the net's wire to it detours around the root on M4. The root's registers stood about 40 ps before the top's at FF, and the slices' 40 to 54 ps before them at SS, because the partitions' branches are mostly wire while the top's register tree carries delay cells, so the two scale differently between the corners.
- **Clock rounds.** Two clock rounds now run ahead of the top's two ECO rounds, on the routed extraction at SS and FF (`flow/tlbi_top/clock_balance_eco.tcl`). A late leaf loses the delay cells above it, and a leaf that stays late hands its registers to the nearest leaves. The first round took 16 delay cells out of 15 late leaves and handed the strip's late leaf's 25 registers to its two neighbours, removing that leaf's buffer and delay cell. The second round took 3 more delay cells out. Every top round now keeps the cells it does not change in place, so that no other clock net is routed again. The earlier port-leaf round, whose edits undid each other, is gone.
- **Results.** The top's `clk` registers spread over 43.9 ps at SS (55.9 ps in run 041), and its port registers stand at most 26.7 ps from their mean (40.5 ps). The top signs off at +10.1 ps setup and +10.1 ps hold. Flat timing meets setup (+6.5 ps at SS) and hold (+4.9 ps at FF).
- **Still open.** The check still fails. The root's capturing registers stand up to 63.9 ps after its mean at FF, and the slices' up to 60.3 ps at SS (up to 28.1 ps at FF, now within 30 ps).
  - Padding the partitions' branches was tried on the routed top. A later slice takes hold slack from its lookup inputs. A later root moves the mean of all the subsystem's registers, from which flat timing counts the pins' budgets. Each trial missed flat setup at SS on a lookup input, by 17.5 ps and 11.7 ps, so the branches were left as they were.
  - The partitions' outputs already hold at least 84 ps past their mean at FF, 54.5 ps more than their -30 ps budget asks. A -70 ps budget in the sign-off configurations alone failed sign-off's `sdc` check, which compares them with the flow constraints. That budget therefore needs new layouts of both partitions and of the top, which this run did not make.
- **Model bands.** The top's timing model compare found the command link's input hold at TT 25.8 ps optimistic against its 25 ps band. The band is now 30 ps, by the bands' own rule, in `doc/integration.rst`, and the compare, run again, passes.

| level | state on run 042's build | verdict |
|---|---|---|
| `tlbi_slice` | run 041's layout, signed off again | SIGNOFF PASS, recorded: setup +6.5 ps, hold +10.2 ps |
| `tlbi_root` | run 041's layout, signed off again | SIGNOFF PASS, recorded: setup +196.0 ps, hold +7.3 ps |
| `tlbi_top` | run 041's routed base, two clock rounds and two ECO rounds | SIGNOFF PASS with 7 of 7 goals, recorded: setup +10.1 ps, hold +10.1 ps |

Every step of `make signoff` passed on this build but the two flat timing steps, which fail on the station offset check alone. `signoff/pending` lists it. The scan shift, target checks, pin order, IR split (1.66% with a slice, 1.74% with the root), model compare with the raised band, and the hand-off against release 1.1's pins and outline pass. `make top-eco2` and `make top-views` were run by hand just before the other steps, and the partitions' sign-off runs just before them. No run started from a fresh clone, so this build is not released.

## Pipeline model (run 043)

The pipeline model (`formal/slice_pipeline.m`) takes fills as the slice's RTL does: a fill buffer of a head entry and a skid entry, a registered `fill_ready` that stays high while one more fill fits, counting a fill that may arrive in the same cycle, and the head entry's registered request to the arbiter. A slice can take fills in two consecutive cycles, and a fill is written two cycles after it arrives at the earliest. Decision 6 and the model's description in `doc/models.rst` say so. `make model` passes all four runs with no error (run 043), and `make -C formal faults` reports every planted fault, among them a `fill_ready` that does not count the arriving fill, which lets a fourth fill arrive with both entries full. A copy of the RTL with that ready rule fails the testbench's `fill_stall` run. To keep each run within five minutes, the latency run's message FIFO holds one message and the liveness run of the drain-count fault has a one-entry response buffer, and `doc/models.rst` says what that leaves out. Run 043 changed no RTL, testbench case, constraint or layout, and `runs/043-fill-intake-model.rst` has its figures.

## Release 1.1

| level | state | verdict |
|---|---|---|
| `tlbi_slice` | routed, three ECO rounds, GDS; views equal to release 1.0's | SIGNOFF PASS with the release bars (run 038) |
| `tlbi_root` | hardened again in a wide, low shape (194.18 x 38.61 um), routed, GDS | SIGNOFF PASS with the release bars (run 038) |
| `tlbi_top` | new floorplan, routed with the partitions and the sensor, one ECO round whose detailed route runs in sessions of its own, GDS | SIGNOFF PASS with the release bars and 7 of 7 goals (run 038) |

Release 1.1 is commit aac39f0, signed off by run 038 in 3 hours 24 minutes with no step run by hand afterwards. It has the RTL, the testbench and every limit of release 1.0. The root is hardened again in a wide, low shape over slices 1 and 2, the north band is 58.6 um high instead of 77.5 um, and the top has a new floorplan with the bump lattice fixed to the die's south-west corner, so the VDD and VSS sites of release 1.0 stay where they were. `doc/integration.rst` lists what changed for a chip plan that placed release 1.0: the outline, the north pins' y, the VDDA and VSSA bump sites, the timing model's arcs and guard bands and the clock insertion. The commits after aac39f0 add the run record, these documents and the pictures of run 038's build, and change no RTL, constraint or flow script. `runs/034-top-release-1.1.rst` to `runs/038-release-1.1.rst` record how the build got there, including the failed release run of commit 44e1338 (run 035).

| figure | release 1.0 (run 032) | release 1.1 (run 038) |
|---|---|---|
| die and aspect | 350.37 x 333.37 um, 116,802 um2, 1.05:1 | 350.37 x 314.47 um, 110,180 um2, 1.11:1 |
| setup at SS, slice, root, top | +10.0, +144.2, +29.6 ps | +10.0, +195.0, +7.05 ps |
| hold at FF, slice, root, top | +4.8, +4.4, +10.4 ps | +4.8, +7.1, +8.57 ps |
| flat timing, func setup at SS and hold at FF | +10.0, +5.1 ps | +10.0, +1.3 ps |
| flat timing at TT, setup and hold | +160.3, +13.4 ps | +173.5, +14.1 ps |
| static IR, top grid (VDD, VSS, VDDA, VSSA) | 1.37%, 1.24%, 0.83%, 0.76% | 1.40%, 1.24%, 0.99%, 0.74% |
| static IR, summed with the root and with a slice | 1.71%, 1.61% | 1.73%, 1.63% |
| top's port registers from their mean, SS (limit 50 ps) | 14.7 ps | 48.7 ps |
| top's power at TT | 277.44 mW | 277.13 mW |
| hand-off folder | 44 views, 506 MB | 44 views, 497 MB |

To rebuild release 1.1 and its hand-off views from a clean checkout of commit aac39f0 or later:

```
make signoff SIGNOFF_FLAGS=--release
make handoff
```

`make signoff` already runs `make handoff` as one of its steps, so the second command is needed only to collect the views again. The views land in `build/handoff`, one folder per level and one for the sensor, with `build/handoff/MANIFEST`. `doc/integration.rst` describes them. What stays open is listed under the known weaknesses below.

## Release 1.0

Release 1.0 is commit 11724bb, signed off by run 032 in 2 hours 53 minutes with no step run by hand afterwards. It passed all 28 steps of its `make signoff` with every project check, and `signoff/pending` was empty. Its design is that of commit 20ee9b9, whose release run (run 030) failed on the top's power record alone, because that record had been written while the partitions' reports were being rewritten. The record was written again (run 031), and run 032 repeats run 030 figure for figure. The slice digests and the top's pin table that release 1.1 is compared with (`views/release_1.0`) come from run 032's build. To rebuild release 1.0, check out its commit in a fresh clone with an empty build folder and run the same two commands:

```
git checkout 11724bb
make signoff SIGNOFF_FLAGS=--release
make handoff
```

## Known weaknesses

- The subsystem testbench leaves two root mutants alive, because the subsystem's ports cannot see them: `decode_walk` stuck at 1 only changes fields of SYNC and invalidate-all messages that the slices never read, and the sender's `tree_valid` stuck at 1 is masked by the stations. The root's own bench (`tb/tlbi_root_tb.sv`, an extra bench of the root's sign-off configuration) catches both at the root's ports, so CI's mutant run catches 30 of 30 and 20 of 20. `signoff run --release` counts the subsystem testbench alone, which catches 29 of 30 and 19 of 20.
- The top's surviving mutant (the SYNC tracker's `pending` stuck at 1) is shown to change no port behaviour by proofs, not by a test, so the sign-off command still counts it as a survivor. `make proof-sync-tracker` proves by k-induction on the root that it is equivalent if each slice acknowledges a SYNC at most once, counted at the root's ports. `make proof-slice-sync-ack` proves that rule on the slice at its own ports, and on the top it proves that the tree stations carry the rule to the root's ports in exactly the form that the root proof assumes. The slice proof assumes that the root sends a slice a message only against a free credit. `make proof-root-credit` proves that bound at the root's ports for every slice, assuming only that a slice returns no credit it does not owe, which the slice proof asserts, and proves on the top that the stations carry the bound to each slice's own ports. Every step of both rules across the stations is therefore proved. What still rests on paper is the joining of the five proofs, each of which assumes what another proves. That joining is an argument, given in the specification under "Credit proof", and no tool checks it. The two root proofs also assume their rules in every cycle, while the top's tasks prove them only from the first reset, so nothing proves the rules in the cycles before that reset. `make proof-slice-sync-ack` came after commit 20ee9b9, and its task on the top's acknowledgements, the slice's credit assertion and `make proof-root-credit` came after the release commit 11724bb. Both targets are run by hand, and neither is a step of `make signoff`.
- Two protections in the crossings, the extra stage behind each receiver's toggle and behind the status acknowledgement, only matter when a synchronizer resolves a cycle late. `make test-sync-late` shows both with a synchronizer model that resolves late at random, but the acknowledgement stage fails without it only with `hclk` slowed to 1.5 ns, which stands in for the skew that the crossing bounds allow. The model is still zero-delay logic, not metastability.
- The slice's worst setup path (+6.5 ps at SS, runs 041 and 042) is also the subsystem's in flat timing. Flat hold at FF is +4.9 ps in run 042, on `lookup2_req_data[68]` into slice 2's request register, and the root's own hold is +7.3 ps. These margins rest on typical-only SRAM and register-file views.
- The slice's port registers stand up to 30.3 ps from the mean at FF on the flow's extraction (run 026), at the 30 ps limit of the clock check, which sign-off passed against its own 50 ps bar. The top's port registers stand up to 26.7 ps from their mean at SS on the flow's extraction in run 042 (`top_reset_n`), against 50 ps allowed, 40.5 ps in run 041, 48.7 ps in release 1.1 and 14.7 ps in release 1.0.
- DRC runs on the windows that the command samples (231 of the top's 1,152), and LVS traces metal and vias to the cells' pins, since the kit has no LVS deck.
- The top's timing model is optimistic against flat timing, by up to 46 ps in input setup at SS, 21 ps in input hold and 36 ps in output hold at FF, and at TT by up to 36 ps, 28 ps and 47 ps (run 038), because `write_timing_model` leaves OCV out and writes the late path alone into each output arc. `doc/integration.rst` gives the chip a guard band for each port group and corner, which `make top-model-compare` checks against flat timing. The bands were last fitted on the build of run 036, and a rebuilt top with another placement can need a few ps more.
- The three SPEF files of each level are the same, because the kit has one set of extraction rules, so the FF and TT figures differ from SS only in the cells' delays.
- The partitions' `_model.sdc` files take the mean clock arrival from a helper of the sign-off command, so they can be read only where that command is installed.
- The scan shift simulation has no cell delays, so it takes shift-mode hold from the sign-off run, and it does not cover capture.
- The plan puts the stations of slices 1 and 2 in the spine above the sensor. Placement regions could not hold them there in this OpenROAD (run 033), so the placer puts them beside and under the root, with part of them in the spine.
- Every ECO round, and the root's router-marker repair, starts a new route session when the router stops on a pin with no access point (DRT-1231), up to four sessions, and fails if the same instance stops it twice. In run 039 the slice's first round stopped once and the root's repair twice, each on a register that the round had not touched, and the next session routed clean.
- In the spare-cell build of commit 7b99beb (runs 039 and 040) the top missed setup at SS by 258.8 ps after its second ECO round, and flat timing, run on that top with the base slice and with the drilled slice, missed hold at FF by 11.9 ps from `u_slice1/u_walker/tree_credit` to `g_tree[1].u_station/root_credit` in both modes. The root's hold at FF there was +1.1 ps.
- In that build the top's spare clusters numbered 46, and 50 with the south band's, against the plan's 29, because the top's logic lies in narrow bands and the 25 um reach sets the count. The build of record places none.
- A second top mutant survives since the port repairs: `request_issue` stuck at 0 in the slice's `held_next`. It only stops a SYNC from waiting for the lookup that reads the arrays in the SYNC's own cycle, which reads the valid bits after the last clear, and the interface does not make the SYNC wait for it, so no test written from the interface can catch it. The top's sign-off catches 28 of 30 mutants (limit 85%).
- Flat timing counts the subsystem's pin budgets from the register nearest the mean clock arrival of every register it times, the partitions' 22,000 included, while the top's sign-off counts them from the top's own registers and `doc/integration.rst` from its port registers. A partition clocked later therefore moves flat timing's reference for every pin: in run 042's trial with the root's branch padded, the reference moved by about 20 ps at SS.
- Flat timing's station offset check fails on run 042's build (see above and `signoff/pending`).
- The pipeline model's arbiter and lookup port differ from the RTL's in three details, found by reading the two side by side (run 043): the RTL's arbiter also gives a cycle to a lookup that may arrive while `lookup_req_ready` is high, it forgets the last fill after a cycle with neither a walk nor a fill, and the RTL's registered `lookup_req_ready` can be low with the request register empty. The model therefore lacks some of the RTL's fill and lookup schedules. `doc/models.rst` lists this under what the models leave out.
- The sensor's layout is not part of the delivery. The chip must merge its GDS cell from the analog team's library.

## Tools

You need these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout. `make model` also needs rumur, from the Debian package of that name, `make proof-sync-tracker` and `make proof-root-credit` need SymbiYosys with Yices, and `make proof-slice-sync-ack` also needs Z3.

## Building and testing

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the whole design |
| `make test` | builds the testbench with Verilator and runs every run |
| `make four-state` | Icarus simulation in which no control output may be unknown after reset |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make slice-place`, `make root-place`, `make top-place` | the flow of one level through placement |
| `make slice-route`, `make root-route`, `make top-route` | the flow of one level through detailed routing |
| `make slice-eco3`, `make root-drc`, `make top-eco2` | a level's final database and GDS (the slice after its three ECO rounds, the root after its router-marker repair, the top after its two clock rounds and two ECO rounds); every round routes in sessions of its own and fails unless its route ends with no violation |
| `make slice-views`, `make root-views`, `make top-views` | the hand-off views of a level in `build/views/NAME`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS |
| `make slice-check-floorplan`, `make root-check-floorplan` | the floorplan and scan check of a placed partition |
| `make check-targets-slice`, `-root`, `-top` | the targets that `signoff` does not measure, on a level's final database |
| `make scan-shift-slice`, `-root`, `-top` | scan shift simulation through every chain of a level's final netlist |
| `make flat-timing` | flat timing of the whole subsystem in sta, from every level's sign-off netlist and parasitics |
| `make flat-timing-tt` | the same in the functional mode at TT, into `build/flat_tt`, for the TT model's comparison alone |
| `make ir-split` | the static IR of the top and each partition against their shares of 2% |
| `make check-targets-cases`, `make scan-shift-cases`, `make flat-timing-cases` | the bad inputs on which each of those checks must fail |
| `make test-sync-late` | the crossing runs with synchronizers that resolve a cycle late at random; `make test-sync-late-cases` runs them on RTL copies without the crossings' extra stages, which must fail |
| `make test-root-bench-cases` | the root's own bench on an RTL copy whose SYNC completes without one slice's acknowledgement, which must fail |
| `make proof-sync-tracker` | the SymbiYosys proof that no slice's SYNC acknowledgement count exceeds the outstanding SYNCs, one task per slice and a cover run (4 jobs); `make proof-sync-tracker-cases` runs it without the slices' rule and on a faulty RTL copy, and both must fail |
| `make proof-slice-sync-ack` | the SymbiYosys proofs that a slice acknowledges each SYNC it has received at most once and returns no credit it does not owe, that the tree stations pass everything on one cycle later, and that the acknowledgement rule reaches the root's ports in the form that the SYNC tracker proof assumes, each with a cover run; `make proof-slice-sync-ack-cases` runs them without the credit rule or the slice's results and on five faulty RTL copies, and all must fail |
| `make proof-root-credit` | the SymbiYosys proofs that the root sends each slice a message only against a free credit, counted at the root's ports and at each slice's own ports through the tree stations, each with a cover run; `make proof-root-credit-cases` runs them without the credit rule or the root's bound and on two faulty RTL copies, and all must fail |
| `make route-drc-cases` | the ECO route's violation count on an empty report, which must pass, and on a report with violations, one with a line of another form and a missing one, which must fail |
| `make top-model-compare` | the top's timing model in a wrapper against flat timing, by port group, with the guard bands of `doc/integration.rst`; `make top-model-compare-cases` gives it bad inputs |
| `make signoff` | every level to GDS and views, `signoff run` at every level, then every check above but `make proof-slice-sync-ack` and `make proof-root-credit`, and the hand-off folder, with steps that do not wait for each other side by side (about 15 threads); each step's log in `build/signoff_steps` |
| `make pin-order` | the pin table of every level's final database, in `build/views/NAME/NAME_pins.txt` |
| `make top-area` | the table of the top's area by floorplan region, measured on its final database |
| `make handoff` | every level's hand-off views and the sensor's in `build/handoff`, with a manifest of sizes and digests and the views' digests; it fails on a missing or empty view and when any level's pins or outline differ from release 1.1's tables in `views/release_1.1`, and `make handoff-cases` gives it bad inputs |
| `make release-reference` | a release's pin tables and view digests in `views/release_N`, written from its build folder (`RELEASE_BUILD=FOLDER`) |
| `make slice-drill`, `make top-drill`, `make top-drill-slice` and their `-signoff` targets | the metal-only change flow's drill on a level's final database, in `build/drill`, and its sign-off with `signoff/drill` (`eco/README.rst`); it needs a build with spare cells (`SPARE_CELLS=1`), so it runs at commit 7b99beb and is outside `make signoff` and CI |
| `make ci` | what CI runs |

The test command is `.ci/run`, which runs `make -j4 ci` (9 to 17 minutes in a fresh clone on this machine's 15 cores): `signoff run --only lock,design,bench,coverage,mutants` at every level, the slice flow through global placement with its constraint, macro and supply checks and on through detailed placement for the floorplan check, `signoff run --early` on every level, the four-state check and the late-synchronizer runs. It also runs `make route-drc-cases`. It passed in fresh clones of commits 20ee9b9, a3df881, c8f7a7e, f0c6fdb, 3132ead, d3e5228, da5e0b5, aac39f0, b897f7d, c70db9d, 4521d9e, 0bf8a68 and 6b77f96, the last eight in 11, 15, 17, 14, 14, 15, 13 and 14 minutes with an empty HOME, the release commit aac39f0 while its release run ran beside it. With `SPARE_CELLS` at 0, the floorplan cases skip their two spare cases.

## Documents

- `doc/spec.rst`: the specification, with the structure, clocking, resets, sizes and budgets.
- `doc/interface.rst`: ports, formats, registers and the outcome of every collision.
- `doc/design_review.rst`: the review of the plan and the test that covers each finding.
- `doc/models.rst`: the protocol models and what they found.
- `doc/integration.rst`: the hand-off views, the pin order, clocks, budgets and supplies for the chip.
- `runs/`: the table of runs and a record of each run that decided something.
