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
# any that is missing or empty, or where the slice's views or the top's pin table differ from release 1.0
.PHONY: handoff handoff-cases release-reference
handoff:
	$(call handoff_sdc,tlbi_slice,slice,func)
	$(call handoff_sdc,tlbi_slice,slice,shift)
	$(call handoff_sdc,tlbi_root,root,func)
	$(call handoff_sdc,tlbi_root,root,shift)
	HANDOFF_OUT=$(HANDOFF) HANDOFF_VIEWS=$(VIEW_BUILD) HANDOFF_SDC=$(HANDOFF_WORK) HANDOFF_SENSOR=views scripts/handoff.sh

# Copies of the views with one missing, empty or unlike release 1.0, each of which must fail
HANDOFF_VIEWS ?= $(VIEW_BUILD)
HANDOFF_SDC ?= $(HANDOFF_WORK)
HANDOFF_CASES_OUT ?= build/handoff_cases
handoff-cases:
	HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SENSOR=views HANDOFF_CASES_OUT=$(HANDOFF_CASES_OUT) \
	  tests/cases/handoff/run.sh

# Write release 1.0's slice digests and top pin table into views/release_1.0 from that release's build
# folder (make release-reference RELEASE_BUILD=FOLDER)
RELEASE ?= 1.0
RELEASE_RUN ?= 032
RELEASE_COMMIT ?= 11724bb
release-reference:
	RELEASE_BUILD=$(RELEASE_BUILD) RELEASE=$(RELEASE) RELEASE_RUN=$(RELEASE_RUN) RELEASE_COMMIT=$(RELEASE_COMMIT) \
	  scripts/release_reference.sh
