# Firth-TLBI

Firth-TLBI is the translation-cache invalidation subsystem of one I/O quadrant of a server SoC's system MMU. A root takes invalidation commands (by VMID, by ASID, by VA range, invalidate-all and SYNC) from the SMMU command engine, buffers them, converts each range into a set range and a tag mask, and sends per-slice messages down a credited tree to four slices. Each slice is a 1,024-entry, 4-way translation cache for one I/O port, with a lookup pipeline, a fill port from the table walker and a range walker that clears matching entries. The top level holds the tree and fill stations, an AHB-Lite register block, the readout of a thermal and droop sensor, and the sensor itself. The design is built on ASAP7 with OpenROAD-flow-scripts for 1.0 GHz at the SS corner, as two hardened partitions (`tlbi_slice`, placed four times, and `tlbi_root`) inside `tlbi_top`.

![Routed top level](doc/images/tlbi_top_routed.png)

Release 1.1 is commit aac39f0. `make signoff SIGNOFF_FLAGS=--release`, run once from a fresh clone of that commit with an empty build folder (run 038), built every level to GDS, gave SIGNOFF PASS at every level under the release bars, passed all 29 steps with every project check, and wrote the hand-off folder. Its outline is 350.37 x 314.47 um (110,180 um2, 1.11:1), against 350.37 x 333.37 um (116,802 um2) in release 1.0. The slice's views are those of release 1.0 bit for bit, and every pin keeps its edge, order and x position, so a chip plan that placed release 1.0 moves only the north edge. `signoff/pending` is empty. The picture is the routed top of run 038.

## Targets and results

Every figure is from the release run of release 1.1, run 038 (commit aac39f0), unless its row names another source.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS with 5% OCV, routed and extracted | 1.0 GHz, slack at least 0 | slice +10.0 ps, root +195.0 ps, top +7.05 ps | sign-off |
| hold at SS and FF, routed and extracted | slack at least 0 | slice +4.8 ps, root +7.1 ps, top +8.57 ps at FF | sign-off |
| flat timing of the subsystem, SS and FF, both modes | slack at least 0 | setup +10.0 ps at SS, hold +1.3 ps at FF in `func`; `shift` passes (hold +1.3 ps at FF) | `make flat-timing` |
| flat timing at TT, setup and hold | slack at least 0 | +173.5 ps, +14.1 ps | `make flat-timing-tt` |
| hit latency, pin to pin | at most 7 cycles | 7 | bench `test=workload` in sign-off |
| lookup rate, no walk | at least 100 per 100 cycles | 100 | bench `test=workload` in sign-off |
| lookup rate during a walk | at least 50 per 100 cycles | 50 | bench `test=workload` in sign-off |
| full scan added to a SYNC | at most 520 cycles | 511 | bench `test=workload` in sign-off |
| cells, slice (plan 22,000) | at most 66,000 on the limits' 44,000 | 24,084 at synthesis, 25,792 routed | sign-off |
| cells, root (plan 19,000) | at most 57,000 on the limits' 38,000 | 13,266 at synthesis with `QUEUE_DEPTH` 12, 16,648 routed | sign-off |
| cells, top's own (plan 12,000) | at most 36,000 on the limits' 24,000 | 12,018 at synthesis, 15,531 routed | sign-off |
| `QUEUE_DEPTH` | 4 to 12, nearest 19,000 root cells | 12 | run 002 |
| outline | near square, 1:1 to 1.25:1; at most 117,000 um2, and the project's goal of at most 110,500 um2 | 350.37 x 314.47 um, 110,180 um2, 1.11:1 | sign-off goals |
| partition utilization | 54% at the start | slice 53.9%, root 53.5% at the floorplan; 55.7% and 59.8% routed | `make check-targets-slice`, `-root` |
| channels between partitions | at most 12 um | 6.0 um between slices, 11.8 um from the root to slices 1 and 2 (spine 54.0 um, reported apart) | `make check-targets-top` |
| M7 tracks kept free | at least a third | 34.2% free | `make check-targets-top` |
| SLVT share | at most 32% at each level | slice 23.8%, root 13.7%, top 0% | `make check-targets-*` |
| static IR, partitions | 0.5% | slice 0.24%, root 0.34% | sign-off |
| static IR, top | 1.5% | VDD 1.40%, VSS 1.24%, VDDA 0.99%, VSSA 0.74% | sign-off |
| static IR, summed | 2% | 1.63% with a slice, 1.73% with the root | `make ir-split` |
| DRC and LVS | no class beyond a stock block's | slice, root and top pass (DRC on sampled windows, LVS traced to the cells' pins) | sign-off |
| mutants caught | 85% of all, 70% of control (26 of 30, 14 of 20) | slice 30 of 30 and 20 of 20, root 29 and 19 with the subsystem testbench (30 and 20 with its own bench in CI), top 29 and 20 | sign-off |
| coverage | 90% lines and branches | slice 99.3% and 99.1%, root 100% and 100%, top 99.7% and 99.2% | sign-off |

Figures that rest on the SRAM and register-file views are estimates, because those views are typical only (they carry a 10% derate). Top-level timing uses partition timing views, which leave out paths inside the partitions, so the flat timing script (`make flat-timing`) times the whole subsystem from every level's netlist and parasitics.

## Release 1.2, in progress

Release 1.2 adds spare cells to every level, so that a later functional fix can be made in metal only, and keeps the RTL, the synthesized netlists, the pins and the outline of release 1.1. It is not released yet: no release run has been made. The specification's section "Spare cells" gives the clusters, their names, counts and cost, and run 039 (`runs/039-spare-cells.rst`) records the first builds.

| level | state on the working build (run 039) | verdict |
|---|---|---|
| `tlbi_slice` | 39 clusters, three ECO rounds routed in sessions of their own | SIGNOFF PASS, recorded: setup +15.4 ps, hold +10.0 ps |
| `tlbi_root` | 23 clusters, leaf buffers moved to their registers, router-marker repair stage | SIGNOFF PASS, recorded: setup +189.9 ps, hold +1.1 ps |
| `tlbi_top` | 46 clusters without clock gates, routed, two ECO rounds; port registers 29.9 ps from their mean at SS on the flow's extraction | not signed off: setup -258.8 ps at SS after the second ECO round, on fill station nets that the rounds' reroutes drew long |

The top of the working build does not close. Its base route had -21.3 ps of setup at SS, and each ECO round's reroute left nets of the fill stations of slices 1 and 2 far longer (up to 709.5 ps of wire delay). Holding the unchanged cells while the round legalizes stopped in placement (DPL-0036). The top also gets one cluster under each slice's lookup pins now, and a build with them stopped at global routing on congestion in the gap above the slices, which holds 20 of the top's clusters. Every chain check, target check and scan shift passed on the partitions, and the top's target check, scan shift and pin order passed on its first ECO round. The change flow for a metal-only fix and its drill are described in `eco/README.rst`. Until release 1.2 is signed off, release 1.1 below is the release.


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
- The slice's worst setup path (+10.0 ps at SS) is also the subsystem's in flat timing. Flat hold at FF is +1.3 ps, on the root's SYNC completion into the top's done station, and the root's own hold is +7.1 ps. These margins rest on typical-only SRAM and register-file views.
- The slice's port registers stand up to 30.3 ps from the mean at FF on the flow's extraction (run 026), at the 30 ps limit of the clock check, which sign-off passed against its own 50 ps bar. The top's own `clk` registers spread over 61.8 ps at SS, and its port registers stand up to 48.7 ps from their mean (`u_cmd_station/out_data[42]`), against 50 ps allowed and 14.7 ps in release 1.0.
- DRC runs on the windows that the command samples (231 of the top's 1,152), and LVS traces metal and vias to the cells' pins, since the kit has no LVS deck.
- The top's timing model is optimistic against flat timing, by up to 46 ps in input setup at SS, 21 ps in input hold and 36 ps in output hold at FF, and at TT by up to 36 ps, 28 ps and 47 ps (run 038), because `write_timing_model` leaves OCV out and writes the late path alone into each output arc. `doc/integration.rst` gives the chip a guard band for each port group and corner, which `make top-model-compare` checks against flat timing. The bands were last fitted on the build of run 036, and a rebuilt top with another placement can need a few ps more.
- The three SPEF files of each level are the same, because the kit has one set of extraction rules, so the FF and TT figures differ from SS only in the cells' delays.
- The partitions' `_model.sdc` files take the mean clock arrival from a helper of the sign-off command, so they can be read only where that command is installed.
- The scan shift simulation has no cell delays, so it takes shift-mode hold from the sign-off run, and it does not cover capture.
- The plan puts the stations of slices 1 and 2 in the spine above the sensor. Placement regions could not hold them there in this OpenROAD (run 033), so the placer puts them beside and under the root, with part of them in the spine.
- Every ECO round, and the root's router-marker repair, starts a new route session when the router stops on a pin with no access point (DRT-1231), up to four sessions, and fails if the same instance stops it twice. In run 039 the slice's first round stopped once and the root's repair twice, each on a register that the round had not touched, and the next session routed clean.
- In the working build of release 1.2 (run 039) the root's hold slack at FF is +1.1 ps (release 1.1: +7.1 ps), with no ECO round to repair it, and flat timing has not been run on it, because the top does not close yet.
- The top's spare clusters number 46, and 50 with the south band's, against the plan's 29, because the top's logic lies in narrow bands and the 25 um reach sets the count.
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
| `make slice-eco3`, `make root-drc`, `make top-eco2` | a level's final database and GDS (the slice after its three ECO rounds, the root after its router-marker repair, the top after its two ECO rounds); every round routes in sessions of its own and fails unless its route ends with no violation |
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
| `make slice-drill`, `make top-drill`, `make top-drill-slice` and their `-signoff` targets | the metal-only change flow's drill on a level's final database, in `build/drill`, and its sign-off with `signoff/drill` (`eco/README.rst`) |
| `make ci` | what CI runs |

The test command is `.ci/run`, which runs `make -j4 ci` (9 to 17 minutes in a fresh clone on this machine's 15 cores): `signoff run --only lock,design,bench,coverage,mutants` at every level, the slice flow through global placement with its constraint, macro and supply checks and on through detailed placement for the floorplan check, `signoff run --early` on every level, the four-state check and the late-synchronizer runs. It also runs `make route-drc-cases`. It passed in fresh clones of commits 20ee9b9, a3df881, c8f7a7e, f0c6fdb, 3132ead, d3e5228, da5e0b5, aac39f0, b897f7d, c70db9d and 4521d9e, the last six in 11, 15, 17, 14, 14 and 15 minutes with an empty HOME, the release commit aac39f0 while its release run ran beside it.

## Documents

- `doc/spec.rst`: the specification, with the structure, clocking, resets, sizes and budgets.
- `doc/interface.rst`: ports, formats, registers and the outcome of every collision.
- `doc/design_review.rst`: the review of the plan and the test that covers each finding.
- `doc/models.rst`: the protocol models and what they found.
- `doc/integration.rst`: the hand-off views, the pin order, clocks, budgets and supplies for the chip.
- `runs/`: the table of runs and a record of each run that decided something.
