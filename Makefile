# Firth-TLBI build

SHELL := /bin/bash
export TMPDIR := /tmp

RTL_PKG = rtl/tlbi_pkg.sv
RTL_FILES = $(RTL_PKG) $(filter-out $(RTL_PKG) rtl/thermal_droop_sensor.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_R.v \
  tb/sensor_stim_pkg.sv views/thermal_droop_sensor.v

.PHONY: all lint test test-sync-late test-sync-late-cases test-root-bench-cases four-state model ci \
  proof-sync-tracker proof-sync-tracker-cases proof-slice-sync-ack proof-slice-sync-ack-cases \
  proof-root-credit proof-root-credit-cases
all: lint test

# Lint the whole design with its simulation models
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module tlbi_top \
	  $(SIM_MODELS) $(RTL_FILES)

# Testbench runs
test:
	tb/run_bench.sh

# Crossing runs with synchronizers that resolve a cycle late at random
test-sync-late:
	tests/sync_late/run.sh

# The same runs on RTL copies without the crossings' extra stages, which must fail
test-sync-late-cases:
	tests/cases/sync_late/run.sh

# The root testbench on RTL copies with planted faults, which must fail
test-root-bench-cases:
	tests/cases/root_bench/run.sh

# Four-state simulation after reset
four-state:
	tests/four_state/run.sh

# Protocol models, outside CI
model:
	$(MAKE) -C formal

# SYNC tracker proof by k-induction, and the same proof on planted faults, which must fail
PROOF_JOBS ?= 4
proof-sync-tracker:
	PROOF_JOBS=$(PROOF_JOBS) formal/sync_tracker/run.sh

proof-sync-tracker-cases:
	PROOF_JOBS=$(PROOF_JOBS) tests/cases/sync_tracker/run.sh

# The acknowledgement rule on the slice, through the tree stations and at the root's ports by k-induction,
# and on planted faults, outside make signoff
proof-slice-sync-ack:
	PROOF_JOBS=$(PROOF_JOBS) formal/slice_sync_ack/run.sh

proof-slice-sync-ack-cases:
	PROOF_JOBS=$(PROOF_JOBS) tests/cases/slice_sync_ack/run.sh

# The root's credit bound and its passage through the tree stations by k-induction, and on planted faults,
# outside make signoff
proof-root-credit:
	PROOF_JOBS=$(PROOF_JOBS) formal/root_credit/run.sh

proof-root-credit-cases:
	PROOF_JOBS=$(PROOF_JOBS) tests/cases/root_credit/run.sh

include flow/flow.mk
include flow/top.mk
include flow/scan.mk
include flow/checks.mk
include flow/flat.mk
include flow/handoff.mk
include flow/change.mk

# Continuous integration: each level's function checks, the slice through global placement with
# its flow checks, early sign-off of every level, the floorplan check on the legalized slice, the four-state
# check and the late-synchronizer runs. The flow's own make runs one job at a
# time, because its stages are not safe side by side.
CI_OUT = build/ci
CI_FUNCTION = lock,design,bench,coverage,mutants
SLICE_GP = build/flow/slice/results/asap7/tlbi_slice/base/3_3_place_gp.odb
ROOT_SYNTH = build/flow/root/results/asap7/tlbi_root/base/1_2_yosys.v

.PHONY: ci ci-function-slice ci-function-root ci-function-top ci-slice-flow ci-root-early ci-top-early
ci: ci-slice-flow ci-root-early ci-function-slice ci-function-root ci-function-top ci-top-early four-state test-sync-late \
  route-drc-cases
	@echo "ci: PASS"

ci-function-slice:
	signoff run signoff/tlbi_slice.toml --only $(CI_FUNCTION) --out $(CI_OUT)/function_slice
ci-function-root:
	signoff run signoff/tlbi_root.toml --only $(CI_FUNCTION) --out $(CI_OUT)/function_root
ci-function-top:
	signoff run signoff/tlbi_top.toml --only $(CI_FUNCTION) --out $(CI_OUT)/function_top

ci-slice-flow:
	$(MAKE) -j1 slice-ci
	signoff run signoff/tlbi_slice.toml --early $(SLICE_GP) --out $(CI_OUT)/early_slice
	$(MAKE) -j1 slice-place
	$(MAKE) -j1 slice-check-floorplan
	$(MAKE) -j1 slice-check-floorplan-cases

ci-root-early:
	$(MAKE) -j1 root-synth
	signoff run signoff/tlbi_root.toml --early $(ROOT_SYNTH) --out $(CI_OUT)/early_root

# The top's views come from the slice at global placement and the root's floorplan
ci-top-early: ci-slice-flow ci-root-early
	$(MAKE) -j1 root-floorplan
	$(MAKE) -j1 top-synth ABSTRACT_STAGE_slice=3_3_place_gp ABSTRACT_STAGE_root=2_floorplan
	signoff run signoff/tlbi_top.toml --early build/flow/top/results/asap7/tlbi_top/base/1_2_yosys.v --out $(CI_OUT)/early_top

# Sign-off: every level from its RTL to GDS and views, the sign-off command at every level, partitions
# first, then the project's own checks and the hand-off folder. Each step runs even when an earlier one has
# failed, so that one run lists every miss, and the last step fails if any step did. Steps that do not wait
# for each other run side by side: the two partitions, then the partitions' sign-off beside the top's flow.
# Each step's log and exit code are kept in build/signoff_steps.
SIGNOFF_STEPS_DIR = build/signoff_steps
SIGNOFF_STEPS = slice-views root-views signoff-slice signoff-root top-views pin-order signoff-top \
  scan-shift-slice scan-shift-root scan-shift-top \
  check-targets-slice check-targets-root check-targets-top \
  flat-timing flat-timing-tt ir-split four-state check-targets-cases scan-shift-cases flat-timing-cases \
  top-model-compare top-model-compare-cases test-sync-late-cases test-root-bench-cases \
  proof-sync-tracker proof-sync-tracker-cases handoff handoff-cases route-drc-cases
SIGNOFF_JOBS ?= 4

# Steps that each step waits for
signoff_after_signoff-slice = slice-views
signoff_after_signoff-root = root-views
signoff_after_top-views = slice-views root-views
signoff_after_signoff-top = top-views signoff-slice signoff-root
signoff_after_pin-order = top-views
signoff_after_scan-shift-slice = slice-views
signoff_after_scan-shift-root = root-views
signoff_after_scan-shift-top = top-views
signoff_after_check-targets-slice = slice-views
signoff_after_check-targets-root = root-views
signoff_after_check-targets-top = top-views
signoff_after_flat-timing = signoff-slice signoff-root signoff-top
signoff_after_flat-timing-tt = signoff-slice signoff-root signoff-top
signoff_after_ir-split = signoff-slice signoff-root signoff-top
signoff_after_scan-shift-cases = slice-views
signoff_after_check-targets-cases = slice-views root-views top-views
signoff_after_flat-timing-cases = signoff-slice signoff-root signoff-top
signoff_after_top-model-compare = top-views flat-timing flat-timing-tt
signoff_after_top-model-compare-cases = top-views flat-timing flat-timing-tt
signoff_after_handoff = slice-views root-views top-views pin-order
signoff_after_handoff-cases = handoff
signoff_after_proof-sync-tracker = root-views
signoff_after_proof-sync-tracker-cases = root-views

# Threads of each sign-off run: the partitions' runs share the machine with the top's flow
SIGNOFF_STEP_CORES = SIGNOFF_CORES_slice=3 SIGNOFF_CORES_root=3 SIGNOFF_CORES_top=12

.PHONY: signoff signoff-steps
signoff:
	rm -rf $(SIGNOFF_STEPS_DIR)
	mkdir -p $(SIGNOFF_STEPS_DIR)
	$(MAKE) -j$(SIGNOFF_JOBS) signoff-steps
	failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat $(SIGNOFF_STEPS_DIR)/$$step.exit)" != 0 ]; then echo "signoff: FAIL $$step"; failed=1; fi; \
	done; \
	exit $$failed

signoff-steps: $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_STEPS_DIR)/$(step).exit)

# Record a step's exit code and go on, so that the steps after it still run
.SECONDEXPANSION:
$(SIGNOFF_STEPS_DIR)/%.exit: $$(foreach step,$$(signoff_after_$$*),$(SIGNOFF_STEPS_DIR)/$$(step).exit)
	@echo "signoff: $* started $$(date +%H:%M)"
	@$(MAKE) -j1 $* $(SIGNOFF_STEP_CORES) > $(SIGNOFF_STEPS_DIR)/$*.log 2>&1; \
	echo $$? > $@; \
	echo "signoff: $* exit $$(cat $@) at $$(date +%H:%M)"

# Full runs write to build/signoff/NAME, where the top's levels check reads the partitions' verdicts
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv
SIGNOFF_CORES ?= 8
SIGNOFF_CORES_slice ?= $(SIGNOFF_CORES)
SIGNOFF_CORES_root ?= $(SIGNOFF_CORES)
SIGNOFF_CORES_top ?= $(SIGNOFF_CORES)
signoff-slice:
	signoff run signoff/tlbi_slice.toml -j $(SIGNOFF_CORES_slice) $(SIGNOFF_FLAGS)
signoff-root:
	signoff run signoff/tlbi_root.toml -j $(SIGNOFF_CORES_root) $(SIGNOFF_FLAGS)
signoff-top:
	signoff run signoff/tlbi_top.toml -j $(SIGNOFF_CORES_top) $(SIGNOFF_FLAGS)

# The ECO route's violation count (flow/common/route_drc.tcl), which ends every ECO round, on its cases
.PHONY: route-drc-cases
route-drc-cases:
	tests/cases/route_drc/run.sh

ir-split:
	scripts/ir_split.py build/signoff/tlbi_top/report.json build/signoff/tlbi_slice/report.json \
	  build/signoff/tlbi_root/report.json
	tests/cases/ir_split/run.sh
