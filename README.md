# Firth-TLBI

Firth-TLBI is the translation-cache invalidation subsystem of one I/O quadrant of a server SoC's system MMU. A root takes invalidation commands (by VMID, by ASID, by VA range, invalidate-all and SYNC) from the SMMU command engine, buffers them, converts each range into a set range and a tag mask, and sends per-slice messages down a credited tree to four slices. Each slice is a 1,024-entry, 4-way translation cache for one I/O port, with a lookup pipeline, a fill port from the table walker and a range walker that clears matching entries. The top level holds the tree and fill stations, an AHB-Lite register block, the readout of a thermal and droop sensor, and the sensor itself. The design is built on ASAP7 with OpenROAD-flow-scripts for 1.0 GHz at the SS corner, as two hardened partitions (`tlbi_slice`, placed four times, and `tlbi_root`) inside `tlbi_top`.

![Routed top level](doc/images/tlbi_top_routed.png)

The design is **signed off**: `make signoff SIGNOFF_FLAGS=--release`, run from a fresh clone of commit 509f99a with an empty build folder (run 028), gave SIGNOFF PASS at every level under the release bars, with the lock compared and the figures repeating those of runs 026 and 027. The top is routed to GDS around both partitions and the sensor, and every project check passed, flat timing, the IR split, the scan shift simulations, the target checks and their bad-input cases included. The steps that later commits added to `make signoff` (the top model check and the bad RTL copies of the late-synchronizer runs and of the root's bench) were run by hand on that build at commit f54be42 and passed. The RTL is frozen at commit 5c9f890: later RTL changes need a reason from a report, a review or a failing test. `signoff/pending` is empty.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS with 5% OCV, routed and extracted | 1.0 GHz, slack at least 0 | slice +10.0 ps, root +144.2 ps, top +5.6 ps | run 028 (sign-off) |
| hold at SS and FF, routed and extracted | slack at least 0 | slice +4.8 ps, root +4.4 ps, top +10.1 ps at FF | run 028 (sign-off) |
| flat timing of the subsystem, SS and FF, both modes | slack at least 0 | setup +5.1 ps at SS, hold +5.4 ps at FF in `func`; `shift` passes (hold +5.4 ps at FF) | `make flat-timing`, run 028 |
| hit latency, pin to pin | at most 7 cycles | 7 | bench `test=workload` |
| lookup rate, no walk | at least 100 per 100 cycles | 100 | bench `test=workload` |
| lookup rate during a walk | at least 50 per 100 cycles | 50 | bench `test=workload` |
| full scan added to a SYNC | at most 520 cycles | 511 | bench `test=workload` |
| cells, slice (plan 22,000) | 44,000 | 24,084 at synthesis, 25,792 routed | runs 003, 026 |
| cells, root (plan 19,000) | 38,000 | 13,266 at synthesis with `QUEUE_DEPTH` 12, 16,787 routed | runs 002, 026 |
| cells, top's own (plan 12,000) | 24,000 | 13,096 at synthesis, 16,044 routed | run 028 |
| `QUEUE_DEPTH` | 4 to 12, nearest 19,000 root cells | 12 | run 002 |
| outline | near square, 1:1 to 1.25:1 | 350.4 x 333.4 um, 1.05:1 | run 009 |
| partition utilization | 54% at the start | slice 53.9%, root 53.4% at the floorplan; 55.7% and 59.9% routed | `make check-targets-slice`, `-root`, run 028 |
| channels between partitions | at most 12 um | 6.0 um between slices, 11.8 um from the root to slices 1 and 2 (spine 54.0 um, reported apart) | `make check-targets-top`, run 028 |
| M7 tracks kept free | at least a third | 34.2% free | `make check-targets-top`, run 028 |
| SLVT share | at most 32% at each level | slice 23.8%, root 14.1%, top 0% | `make check-targets-*`, run 028 |
| static IR, partitions | 0.5% | slice 0.24%, root 0.34% | run 028 (sign-off) |
| static IR, top | 1.5% | VDD 1.37%, VSS 1.24%, VDDA 0.83%, VSSA 0.76% | run 028 (sign-off) |
| static IR, summed | 2% | 1.61% with a slice, 1.71% with the root | `make ir-split`, run 028 |
| DRC and LVS | no class beyond a stock block's | slice, root and top pass (DRC on sampled windows, LVS traced to the cells' pins) | run 028 (sign-off) |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 20, root 29 and 19 with the subsystem testbench and 30 and 20 with its own bench, top 29 and 20 | run 028 (sign-off), CI |
| coverage (in CI) | 90% lines and branches | slice 99.3% and 99.1%, root 100% and 100%, top 99.7% and 99.2% | `make ci` |

Figures that rest on the SRAM and register-file views are estimates, because those views are typical only (they carry a 10% derate). Top-level timing uses partition timing views, which leave out paths inside the partitions, so the flat timing script (`make flat-timing`) times the whole subsystem from every level's netlist and parasitics.

## Sign-off status

| level | state | last full sign-off run | open |
|---|---|---|---|
| `tlbi_slice` | routed, three ECO rounds, GDS | SIGNOFF PASS (run 028, commit 509f99a, `make signoff` with `--release` from a fresh clone) | none |
| `tlbi_root` | routed, GDS | SIGNOFF PASS (run 028, commit 509f99a) | none |
| `tlbi_top` | routed with the partitions and the sensor, one ECO round, GDS | SIGNOFF PASS (run 028, commit 509f99a) | none |

The first such run (run 026, commit 22df1aa) gave the same figures but failed one step, because the target check's utilization cases read their floorplan from the slice's ECO folder, which has none. The cases were fixed in commit ff2c5d0, and run 027 passed every step, though in a clone outside the project's usual folder, where the command found no lock to compare. Run 028 repeated it with the release bars, the lock and the record check at every level.

## Known weaknesses

- The subsystem testbench leaves two root mutants alive, because the subsystem's ports cannot see them: `decode_walk` stuck at 1 only changes fields of SYNC and invalidate-all messages that the slices never read, and the sender's `tree_valid` stuck at 1 is masked by the stations. The root's own bench (`tb/tlbi_root_tb.sv`, an extra bench of the root's sign-off configuration) catches both at the root's ports, so CI's mutant run catches 30 of 30 and 20 of 20. `signoff run --release` counts the subsystem testbench alone, which catches 29 of 30 and 19 of 20.
- The top's surviving mutant (the SYNC tracker's `pending` stuck at 1) changes no port behaviour. `make proof-sync-tracker` proves this by k-induction on the root, given that a slice acknowledges each SYNC at most once, and `make signoff` runs it. The sign-off command still counts the mutant as a survivor.
- Two protections in the crossings, the extra stage behind each receiver's toggle and behind the status acknowledgement, only matter when a synchronizer resolves a cycle late. `make test-sync-late` shows both with a synchronizer model that resolves late at random, but the acknowledgement stage fails without it only with `hclk` slowed to 1.5 ns, which stands in for the skew that the crossing bounds allow. The model is still zero-delay logic, not metastability.
- The top's setup slack at SS is +5.6 ps in sign-off and +5.1 ps flat, on the command inputs into the command station, so the 550 ps budget of the command link leaves little margin.
- The slice's port registers stand up to 30.3 ps from the mean at FF on the flow's extraction (run 026), at the 30 ps limit of the clock check, which sign-off passed at 30.3 ps against its own 50 ps bar.
- DRC runs on the windows that the command samples (245 of the top's 1,224), and LVS traces metal and vias to the cells' pins, since the kit has no LVS deck.
- The top's timing model is optimistic against flat timing, by up to 53 ps in input setup at SS, 14 ps in input hold and 43 ps in output hold at FF, because `write_timing_model` leaves OCV out and writes the late path alone into each output arc. `doc/integration.rst` gives the chip a guard band for each port group, which `make top-model-compare` checks against flat timing. The TT model, compared with flat timing at TT on the build of run 028, is optimistic by up to 41 ps in input setup, 21 ps in input hold and 54 ps in output hold, and has bands of its own.
- The scan shift simulation has no cell delays, so it takes shift-mode hold from the sign-off run, and it does not cover capture.

## Tools

You need these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout. `make model` also needs rumur, from the Debian package of that name, `make proof-sync-tracker` needs SymbiYosys with Yices, and `make proof-slice-sync-ack` also needs Z3.

## Building and testing

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the whole design |
| `make test` | builds the testbench with Verilator and runs every run |
| `make four-state` | Icarus simulation in which no control output may be unknown after reset |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make slice-place`, `make root-place`, `make top-place` | the flow of one level through placement |
| `make slice-route`, `make root-route`, `make top-route` | the flow of one level through detailed routing |
| `make slice-eco3`, `make root-base`, `make top-eco` | a level's final database and GDS (the slice after its three ECO rounds, the top after its one) |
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
| `make proof-slice-sync-ack` | the SymbiYosys proofs that a slice acknowledges each SYNC it has received at most once and that the tree stations pass acknowledgements on one cycle later, each with a cover run; `make proof-slice-sync-ack-cases` runs them without the credit rule and on three faulty RTL copies, and all must fail |
| `make top-model-compare` | the top's timing model in a wrapper against flat timing, by port group, with the guard bands of `doc/integration.rst`; `make top-model-compare-cases` gives it bad inputs |
| `make signoff` | every level to GDS and views, `signoff run` at every level, then every check above and the hand-off folder, with steps that do not wait for each other side by side (about 15 threads); each step's log in `build/signoff_steps` |
| `make pin-order` | the pin table of every level's final database, in `build/views/NAME/NAME_pins.txt` |
| `make handoff` | every level's hand-off views and the sensor's in `build/handoff`, with a manifest; it fails on a missing or empty view, and `make handoff-cases` gives it bad inputs |
| `make ci` | what CI runs |

The test command is `.ci/run`, which runs `make -j4 ci` (13 minutes in a fresh clone on this machine's 15 cores): `signoff run --only lock,design,bench,coverage,mutants` at every level, the slice flow through global placement with its constraint, macro and supply checks and on through detailed placement for the floorplan check, `signoff run --early` on every level, the four-state check and the late-synchronizer runs. It passed in a fresh clone of commit 583051a.

## Documents

- `doc/spec.rst`: the specification, with the structure, clocking, resets, sizes and budgets.
- `doc/interface.rst`: ports, formats, registers and the outcome of every collision.
- `doc/design_review.rst`: the review of the plan and the test that covers each finding.
- `doc/models.rst`: the protocol models and what they found.
- `doc/integration.rst`: the hand-off views, the pin order, clocks, budgets and supplies for the chip.
- `runs/`: the table of runs and a record of each run that decided something.
