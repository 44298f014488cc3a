# Flat timing across the levels

# Each level's netlist and parasitics come from its sign-off output (FLAT_SLICE, FLAT_ROOT and FLAT_TOP
# override the folders). One sta session a mode and corner, two side by side, one thread each.
FLAT_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLAT_RUNS = func-ss func-ff shift-ss shift-ff
FLAT_TARGETS = $(addprefix flat-timing-,$(FLAT_RUNS))

.PHONY: flat-timing flat-timing-cases $(FLAT_TARGETS)
flat-timing:
	@$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -k -j2 $(FLAT_TARGETS); \
	status=$$?; \
	echo "flat timing: summary"; \
	for run in $(subst -,_,$(FLAT_RUNS)); do \
	  grep -h -E ': [0-9]+ s, (setup|hold) WNS|s, peak|: (PASS|FAIL)$$' build/flat/$$run/flat_timing.log 2> /dev/null || \
	    echo "flat timing $$run: no log"; \
	done; \
	exit $$status

$(FLAT_TARGETS): flat-timing-%:
	scripts/flat_timing.sh $(subst -, ,$*)

# Bad inputs, each of which must fail
flat-timing-cases:
	tests/cases/flat_timing/run.sh

# Flat timing of the functional mode at TT, in a folder of its own. Sign-off is at SS and FF alone, and
# only the comparison of the top's TT model reads this run.
FLAT_TT ?= build/flat_tt

.PHONY: flat-timing-tt
flat-timing-tt:
	FLAT_OUT=$(FLAT_TT)/func_tt scripts/flat_timing.sh func tt

# The top's timing model in a wrapper against flat timing, setup at SS, hold at FF and both at TT. It reads the
# top's views (make top-views) and the boundary reports of flat timing's func runs (make flat-timing flat-timing-tt).
MODEL_VIEWS ?= build/views/tlbi_top
MODEL_FLAT ?= build/flat
MODEL_FLAT_TT ?= $(FLAT_TT)
model_inputs = MODEL_VIEWS=$(MODEL_VIEWS) MODEL_FLAT=$(MODEL_FLAT) MODEL_FLAT_TT=$(MODEL_FLAT_TT)

.PHONY: top-model-compare top-model-compare-cases
top-model-compare:
	$(model_inputs) scripts/top_model_compare.sh

# Bad inputs, each of which must fail
top-model-compare-cases:
	$(model_inputs) tests/cases/top_model_compare/run.sh
