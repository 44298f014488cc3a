# Metal-only changes

# A change is a flow variant of its own that starts from a level's final database, uses spare cells as its
# edit list says (flow/common/metal_eco.tcl), routes the changed nets in the ECO route's sessions and ends in
# its own 6_final database, GDS and views. The level's own build is only read.
DRILL_BUILD = $(CURDIR)/build/drill
DRILL_VIEWS = $(DRILL_BUILD)/views
DRILL_SIGNOFF = build/signoff_drill
DRILL_CORES ?= 4
DRILL_ROUTE_CORES ?= 8

# The levels' final databases, taken before the drill's targets point the flow's folders elsewhere
DRILL_START_tlbi_slice := $(call final_results,tlbi_slice,slice)
DRILL_START_tlbi_root := $(call final_results,tlbi_root,root)
DRILL_START_tlbi_top := $(top_results)
DRILL_BASE_SLICE_VIEWS := $(SLICE_VIEW_DIR)

# The change stage on design $(1) as variant $(2), with the flow's command $(3), the same for detailed routing
# $(4), and the edit list $(5), if any. The start's database and constraints are copied in as 5_route. A change
# that touches no net leaves nothing to route.
drill_results = $(DRILL_BUILD)/results/asap7/$(1)/$(2)
drill_logs = $(DRILL_BUILD)/logs/asap7/$(1)/$(2)
drill_stage = started=$$(date +%s) && \
  rm -rf $(call drill_results,$(1),$(2)) && mkdir -p $(call drill_results,$(1),$(2)) && \
  cp $(DRILL_START_$(1))/6_final.odb $(call drill_results,$(1),$(2))/5_route.odb && \
  cp $(DRILL_START_$(1))/6_final.sdc $(call drill_results,$(1),$(2))/5_route.sdc && \
  $(3) FLOW_VARIANT=$(2) RUN_SCRIPT=$(CURDIR)/flow/common/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco \
    CHANGE_STEP=edit CHANGE_EDITS=$(if $(5),$(CURDIR)/$(5)) CHANGE_SPEF=$(DRILL_START_$(1))/6_final.spef run && \
  { test -s $(call drill_results,$(1),$(2))/6_1_fill.odb || \
    { $(call eco_route,$(4) FLOW_VARIANT=$(2),$(call drill_results,$(1),$(2))); }; } && \
  $(3) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report do-gds && \
  if [ -s $(call drill_results,$(1),$(2))/metal_eco_nets.txt ]; then \
    $(3) FLOW_VARIANT=$(2) RUN_SCRIPT=$(CURDIR)/flow/common/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco_timing \
      CHANGE_STEP=timing CHANGE_SPEF=$(call drill_results,$(1),$(2))/6_final.spef run; \
  fi && \
  echo "drill $(1) $(2): summary" && \
  grep -h -s -E 'FLW-99(23|31|38|39)|FLW-960[2-5]' $(call drill_logs,$(1),$(2))/metal_eco.log \
    $(call drill_logs,$(1),$(2))/eco_route*.log $(call drill_logs,$(1),$(2))/metal_eco_timing.log; \
  echo "drill $(1) $(2): $$(( $$(date +%s) - started )) s from the start database to GDS"

# Slice and root drills. Their recipes run the partitions' own recipes (flow/flow.mk) with the flow's build
# folder moved up one level, so that the variant's work folder is build/drill and its views build/drill/views.
FINAL_VARIANT_drill = drill
.PHONY: slice-drill root-drill
slice-drill root-drill: private FLOW_BUILD = $(CURDIR)/build
slice-drill root-drill: private VIEW_BUILD = $(DRILL_VIEWS)

drill_orfs = $(call orfs,$(1),drill)
drill_route_orfs = $(call orfs,$(1),drill,$(DRILL_ROUTE_CORES))
partition_drill = $(call drill_stage,$(1),drill,$(call drill_orfs,$(1)),$(call drill_route_orfs,$(1)),$(2)) && \
  $(call partition_views,$(1),drill)

slice-drill: $(DRILL_START_tlbi_slice)/6_final.odb eco/drill/tlbi_slice.tcl
	$(call partition_drill,tlbi_slice,eco/drill/tlbi_slice.tcl)
root-drill: $(DRILL_START_tlbi_root)/6_final.odb eco/drill/tlbi_root.tcl
	$(call partition_drill,tlbi_root,eco/drill/tlbi_root.tcl)

# Top drills. top-drill changes the top's own layout. top-drill-slice keeps it and takes the drilled slice's
# views and GDS in place of the slice's, without synthesis: the final report times the top with the drilled
# slice's models and the GDS merge takes its layout. The top's database holds the slice's abstract as it was
# placed, so the drilled slice's LEF must equal it.
.PHONY: top-drill top-drill-slice
top-drill top-drill-slice: private TOP_BUILD = $(DRILL_BUILD)
top-drill top-drill-slice: private TOP_CORES = $(DRILL_CORES)
top-drill: private FINAL_VARIANT_top = drill
top-drill: private TOP_VIEW_BUILD = $(DRILL_VIEWS)/tlbi_top
top-drill-slice: private FINAL_VARIANT_top = drill_slice
top-drill-slice: private TOP_VIEW_BUILD = $(DRILL_VIEWS)/tlbi_top_slice
top-drill-slice: private SLICE_VIEW_DIR = $(DRILL_VIEWS)/tlbi_slice

# The top's views, as make top-views writes them
drill_top_views = $(call top_view_session,views,) && \
  $(call top_view_session,views_sdc,func) && \
  $(call top_view_session,views_sdc,shift) && \
  $(top_model_sdc) && \
  $(call top_timing_session,ss) && \
  $(call top_timing_session,tt) && \
  $(call top_timing_session,ff) && \
  cp $(top_results)/6_final.gds $(TOP_VIEW_BUILD)/tlbi_top.gds

top_drill = $(call drill_stage,tlbi_top,$(1),$(top_orfs),$(top_orfs) NUM_CORES=$(DRILL_ROUTE_CORES),$(2)) && \
  $(drill_top_views)

top-drill: $(DRILL_START_tlbi_top)/6_final.odb eco/drill/tlbi_top.tcl
	$(call top_drill,drill,eco/drill/tlbi_top.tcl)

DRILL_SLICE_VIEWS = $(foreach view,.lef _ss.lib _tt.lib _ff.lib .gds,$(DRILL_VIEWS)/tlbi_slice/tlbi_slice$(view))
top-drill-slice: $(DRILL_START_tlbi_top)/6_final.odb $(DRILL_SLICE_VIEWS)
	cmp $(DRILL_VIEWS)/tlbi_slice/tlbi_slice.lef $(DRILL_BASE_SLICE_VIEWS)/tlbi_slice.lef
	$(call top_drill,drill_slice,)

$(DRILL_VIEWS)/tlbi_slice/%:
	@echo "$@ is missing: make slice-drill writes the drilled slice's views"
	@exit 1

# Sign-off of each drill with its own configuration, and flat timing of the top with the drilled slice.
# The top's levels check reads the drilled slice's verdict from its own output folder. Each configuration has
# its own name, so its record check needs rows of its own in runs/signoff.csv (DRILL_SIGNOFF_FLAGS=--record).
drill_signoff = signoff run $(1) -D start_variant=$(2) -j $(DRILL_CORES) --out $(DRILL_SIGNOFF)/$(3) \
  $(DRILL_SIGNOFF_FLAGS)

.PHONY: slice-drill-signoff root-drill-signoff top-drill-signoff top-drill-slice-signoff top-drill-slice-flat
slice-drill-signoff:
	$(call drill_signoff,signoff/drill/tlbi_slice.toml,$(FINAL_VARIANT_slice),tlbi_slice)
root-drill-signoff:
	$(call drill_signoff,signoff/drill/tlbi_root.toml,$(FINAL_VARIANT_root),tlbi_root)
top-drill-signoff:
	$(call drill_signoff,signoff/drill/tlbi_top.toml,$(FINAL_VARIANT_top),tlbi_top)
top-drill-slice-signoff:
	$(call drill_signoff,signoff/drill/through/tlbi_top.toml,$(FINAL_VARIANT_top),tlbi_top_slice)

top-drill-slice-flat:
	failed=0; \
	for run in $(FLAT_RUNS); do \
	  FLAT_SLICE=$(DRILL_SIGNOFF)/tlbi_slice FLAT_TOP=$(DRILL_SIGNOFF)/tlbi_top_slice \
	    FLAT_OUT=$(DRILL_SIGNOFF)/flat/$$run scripts/flat_timing.sh $${run%-*} $${run#*-} || failed=1; \
	done; \
	exit $$failed

# The whole drill, one step at a time
.PHONY: drill
drill:
	$(MAKE) --no-print-directory slice-drill
	$(MAKE) --no-print-directory slice-drill-signoff
	$(MAKE) --no-print-directory top-drill
	$(MAKE) --no-print-directory top-drill-signoff
	$(MAKE) --no-print-directory top-drill-slice
	$(MAKE) --no-print-directory top-drill-slice-signoff
	$(MAKE) --no-print-directory top-drill-slice-flat
