# Target checks of each level's layout

# The final layout by default, or another stage of every level or of one:
# make check-targets-slice TARGETS_STAGE=4_cts, make check-targets-cases TARGETS_STAGE_top=3_place
TARGETS_STAGE ?= 6_final
TARGETS_FLOW ?= $(CURDIR)/build/flow
TARGETS_OUT = $(CURDIR)/build/targets
targets_stage = $(or $(TARGETS_STAGE_$(1)),$(TARGETS_STAGE))

# The final databases may come from an ECO variant
targets_variant = $(or $(FINAL_VARIANT_$(1)),base)

# Pass the flow's default SPARE_CELLS=0, on which the check leaves out the spare targets
SPARE_CELLS ?= 0

# The stage summary of global routing drops the step's number
check_targets = mkdir -p $(TARGETS_OUT) && set -o pipefail && \
  SPARE_CELLS=$(SPARE_CELLS) \
  CHECK_DESIGN=tlbi_$(1) \
  CHECK_ODB=$(TARGETS_FLOW)/$(1)/results/asap7/tlbi_$(1)/$(call targets_variant,$(1))/$(call targets_stage,$(1)).odb \
  CHECK_FLOORPLAN_ODB=$(TARGETS_FLOW)/$(1)/results/asap7/tlbi_$(1)/base/2_floorplan.odb \
  CHECK_SUMMARY=$(TARGETS_FLOW)/$(1)/reports/asap7/tlbi_$(1)/$(call targets_variant,$(1))/$(subst 5_1_grt,5_grt,$(call targets_stage,$(1)))_summary.rpt \
  openroad -no_splash -threads 1 -exit scripts/check_targets.tcl | tee $(TARGETS_OUT)/tlbi_$(1)_$(call targets_stage,$(1)).log

.PHONY: check-targets-slice check-targets-root check-targets-top check-targets-cases
check-targets-slice:
	$(call check_targets,slice)
check-targets-root:
	$(call check_targets,root)
check-targets-top:
	$(call check_targets,top)

# Each case breaks one target of a good database and must fail on it
check-targets-cases:
	SPARE_CELLS=$(SPARE_CELLS) FINAL_VARIANT_slice=$(FINAL_VARIANT_slice) FINAL_VARIANT_root=$(FINAL_VARIANT_root) FINAL_VARIANT_top=$(FINAL_VARIANT_top) TARGETS_FLOW=$(TARGETS_FLOW) TARGETS_STAGE=$(TARGETS_STAGE) TARGETS_STAGE_slice=$(TARGETS_STAGE_slice) \
	  TARGETS_STAGE_root=$(TARGETS_STAGE_root) TARGETS_STAGE_top=$(TARGETS_STAGE_top) tests/cases/targets/run.sh
