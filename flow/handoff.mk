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

# Collect every view from the views folders (make slice-views root-views top-views pin-order) and fail on any
# that is missing or empty, or where a level's pins or outline differ from the release's in
# views/release_$(HANDOFF_RELEASE)
HANDOFF_RELEASE ?= 1.1
HANDOFF_INPUTS = HANDOFF_RELEASE=$(HANDOFF_RELEASE) \
  HANDOFF_SLICE_ODB=$(call final_results,tlbi_slice,slice)/6_final.odb \
  HANDOFF_ROOT_ODB=$(call final_results,tlbi_root,root)/6_final.odb HANDOFF_TOP_ODB=$(top_results)/6_final.odb
.PHONY: handoff handoff-cases release-reference
handoff:
	$(call handoff_sdc,tlbi_slice,slice,func)
	$(call handoff_sdc,tlbi_slice,slice,shift)
	$(call handoff_sdc,tlbi_root,root,func)
	$(call handoff_sdc,tlbi_root,root,shift)
	HANDOFF_OUT=$(HANDOFF) HANDOFF_VIEWS=$(VIEW_BUILD) HANDOFF_SDC=$(HANDOFF_WORK) HANDOFF_SENSOR=views \
	  $(HANDOFF_INPUTS) scripts/handoff.sh

# Copies of the views with one missing or empty, or with a pin or the outline unlike the release's, each of which
# must fail
HANDOFF_VIEWS ?= $(VIEW_BUILD)
HANDOFF_SDC ?= $(HANDOFF_WORK)
HANDOFF_CASES_OUT ?= build/handoff_cases
handoff-cases:
	HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SENSOR=views HANDOFF_CASES_OUT=$(HANDOFF_CASES_OUT) \
	  $(HANDOFF_INPUTS) tests/cases/handoff/run.sh

# Write a release's pin tables and outline into views/release_RELEASE: after a release run from its hand-off folder,
# with its view digests (make release-reference RELEASE=1.2 RELEASE_RUN=RUN RELEASE_COMMIT=COMMIT
# RELEASE_BUILD=FOLDER), or from a build through placement (RELEASE_FROM=placed), as release 1.1's were written
RELEASE_FROM ?= handoff
release-reference:
	RELEASE_BUILD=$(RELEASE_BUILD) RELEASE=$(RELEASE) RELEASE_RUN=$(RELEASE_RUN) RELEASE_COMMIT=$(RELEASE_COMMIT) \
	  RELEASE_FROM=$(RELEASE_FROM) scripts/release_reference.sh
