# Hand-off views of every level in one folder

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work

# Write a partition's constraints of one mode from its final database, as the top's are written. The session
# keeps its log under the hand-off's own work folder, away from the partition's flow.
handoff_sdc = rm -f $(CURDIR)/$(HANDOFF_WORK)/$(1)/$(1)_$(3).sdc && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/flow/$(2) \
  NUM_CORES=$(FLOW_CORES) \
  RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$(3) \
  VIEW_ODB=$(call final_results,$(1),$(2))/6_final.odb VIEW_SPEF=$(VIEW_BUILD)/$(1)/$(1)_tt.spef \
  VIEW_DIR=$(CURDIR)/$(HANDOFF_WORK)/$(1) VIEW_MODE=$(3) run

# Collect every view from the views folders (make slice-views root-views top-views pin-order) and fail on
# any that is missing or empty
.PHONY: handoff handoff-cases
handoff:
	$(call handoff_sdc,tlbi_slice,slice,func)
	$(call handoff_sdc,tlbi_slice,slice,shift)
	$(call handoff_sdc,tlbi_root,root,func)
	$(call handoff_sdc,tlbi_root,root,shift)
	HANDOFF_OUT=$(HANDOFF) HANDOFF_VIEWS=$(VIEW_BUILD) HANDOFF_SDC=$(HANDOFF_WORK) HANDOFF_SENSOR=views scripts/handoff.sh

# Copies of the views with one missing or empty, each of which must fail
handoff-cases:
	HANDOFF_VIEWS=$(VIEW_BUILD) HANDOFF_SDC=$(HANDOFF_WORK) HANDOFF_SENSOR=views tests/cases/handoff/run.sh
