# Partition flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4

# Detailed routing is most of a partition's run time, so it alone runs on more threads.
# Both counts are fixed, because the router's result depends on the thread count.
ROUTE_CORES_slice ?= 8
ROUTE_CORES_root ?= 6
FLOW_BUILD = $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin, and yosys would map every flop to it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(2) \
  NUM_CORES=$(or $(3),$(FLOW_CORES)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = $(FLOW_BUILD)/$(2)/results/asap7/$(1)/base
flow_logs = $(FLOW_BUILD)/$(2)/logs/asap7/$(1)/base
flow_objects = $(FLOW_BUILD)/$(2)/objects/asap7/$(1)/base

# The flow's vars target appends to vars.tcl, so start it afresh
flow_vars = rm -f $(call flow_objects,$(1),$(2))/vars.tcl $(call flow_objects,$(1),$(2))/vars.gdb && \
  $(call orfs,$(1),$(2)) vars

# Stages of each partition
.PHONY: slice-synth slice-floorplan slice-place root-synth root-floorplan root-place
slice-synth:
	$(call orfs,tlbi_slice,slice) synth
slice-floorplan:
	$(call orfs,tlbi_slice,slice) floorplan
slice-place:
	$(call orfs,tlbi_slice,slice) place
root-synth:
	$(call orfs,tlbi_root,root) synth
root-floorplan:
	$(call orfs,tlbi_root,root) floorplan
root-place:
	$(call orfs,tlbi_root,root) place

# Clock tree, routing and GDS of each partition
.PHONY: slice-cts slice-grt slice-route slice-finish root-cts root-grt root-route root-finish
slice-cts:
	$(call orfs,tlbi_slice,slice) cts
slice-grt:
	$(call orfs,tlbi_slice,slice) grt
slice-route:
	$(call orfs,tlbi_slice,slice) grt
	$(call orfs,tlbi_slice,slice,$(ROUTE_CORES_slice)) route
slice-finish:
	$(call orfs,tlbi_slice,slice) finish
root-cts:
	$(call orfs,tlbi_root,root) cts
root-grt:
	$(call orfs,tlbi_root,root) grt
root-route:
	$(call orfs,tlbi_root,root) grt
	$(call orfs,tlbi_root,root,$(ROUTE_CORES_root)) route
root-finish:
	$(call orfs,tlbi_root,root) finish

# Timing ECO on the routed partition. Each round is a flow variant of its own that starts from the
# previous variant's filled database and extraction, and ends in its own 6_final database and GDS. It routes in
# the ECO route's sessions (eco_route in flow/top.mk), because the slice's first round with spare cells
# stopped on a pin without an access point (DRT-1231) in the session of its repair.
variant_results = $(FLOW_BUILD)/$(2)/results/asap7/$(1)/$(3)
partition_eco = rm -rf $(call variant_results,$(1),$(2),$(4)) && mkdir -p $(call variant_results,$(1),$(2),$(4)) && \
  cp $(call variant_results,$(1),$(2),$(3))/6_1_fill.odb $(call variant_results,$(1),$(2),$(4))/5_route.odb && \
  cp $(call variant_results,$(1),$(2),$(3))/6_1_fill.sdc $(call variant_results,$(1),$(2),$(4))/5_route.sdc && \
  $(call orfs,$(1),$(2),$(ROUTE_CORES_$(2))) FLOW_VARIANT=$(4) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
    RUN_LOG_NAME_STEM=eco ECO_SPEF=$(call variant_results,$(1),$(2),$(3))/6_final.spef \
    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN_$(4)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(4)) run && \
  $(call eco_route,$(call orfs,$(1),$(2),$(ROUTE_CORES_$(2))) FLOW_VARIANT=$(4),$(call variant_results,$(1),$(2),$(4))) && \
  test -s $(call variant_results,$(1),$(2),$(4))/6_1_fill.odb && \
  $(call orfs,$(1),$(2)) FLOW_VARIANT=$(4) do-6_final.sdc do-6_report do-gds

# Router marker repair on the routed root, a flow variant of its own (flow/common/drc_repair.tcl): the signal
# nets in the markers of a fresh check are routed again in the ECO route's sessions (eco_route in flow/top.mk)
root_drc_results = $(call variant_results,tlbi_root,root,drc)
.PHONY: root-drc
root-drc: root-base
	rm -rf $(root_drc_results) && mkdir -p $(root_drc_results)
	cp $(call variant_results,tlbi_root,root,base)/6_1_fill.odb $(root_drc_results)/5_route.odb
	cp $(call variant_results,tlbi_root,root,base)/6_1_fill.sdc $(root_drc_results)/5_route.sdc
	$(call orfs,tlbi_root,root,$(ROUTE_CORES_root)) FLOW_VARIANT=drc RUN_SCRIPT=$(CURDIR)/flow/common/drc_repair.tcl \
	  RUN_LOG_NAME_STEM=drc_repair run
	$(call eco_route,$(call orfs,tlbi_root,root,$(ROUTE_CORES_root)) FLOW_VARIANT=drc,$(root_drc_results))
	$(call orfs,tlbi_root,root) FLOW_VARIANT=drc do-6_final.sdc do-6_report do-gds

# The final database of each partition: the last ECO round's, or the base flow's where no ECO is needed.
# The slice's first round repairs slew and timing, and its second repairs timing on the first's extraction,
# because the first round's new nets have no parasitics until they are routed. The third repairs slew to
# 75% of the limit, since sign-off's extraction read the fill write enable's nets 15% heavier than the flow's.
ECO_SLEW_MARGIN_eco3 = 25
FINAL_VARIANT_slice ?= eco3
FINAL_VARIANT_root ?= drc
final_results = $(call variant_results,$(1),$(2),$(FINAL_VARIANT_$(2)))

.PHONY: slice-base root-base slice-eco slice-eco2 slice-eco3
slice-base:
	$(call orfs,tlbi_slice,slice) finish
root-base:
	$(call orfs,tlbi_root,root) finish
slice-eco: slice-base
	$(MAKE) --no-print-directory $(call variant_results,tlbi_slice,slice,eco)/6_final.gds
slice-eco2: slice-eco
	$(MAKE) --no-print-directory $(call variant_results,tlbi_slice,slice,eco2)/6_final.gds
slice-eco3: slice-eco2
	$(MAKE) --no-print-directory $(call variant_results,tlbi_slice,slice,eco3)/6_final.gds

# A round runs again when its source or the ECO script is newer than its GDS
$(call variant_results,tlbi_slice,slice,eco)/6_final.gds: $(call variant_results,tlbi_slice,slice,base)/6_1_fill.odb \
  flow/common/eco.tcl flow/common/route_drc.tcl
	$(call partition_eco,tlbi_slice,slice,base,eco)
$(call variant_results,tlbi_slice,slice,eco2)/6_final.gds: $(call variant_results,tlbi_slice,slice,eco)/6_final.gds \
  flow/common/eco.tcl flow/common/route_drc.tcl
	$(call partition_eco,tlbi_slice,slice,eco,eco2)
$(call variant_results,tlbi_slice,slice,eco3)/6_final.gds: $(call variant_results,tlbi_slice,slice,eco2)/6_final.gds \
  flow/common/eco.tcl flow/common/route_drc.tcl
	$(call partition_eco,tlbi_slice,slice,eco2,eco3)

# Views for the top, from the finished partition: abstract, netlist, parasitics, GDS, and a timing model a corner
VIEW_BUILD = $(CURDIR)/build/views

# The models come from the functional budgets less the input drivers, which write_timing_model would count
# into every arc, and less the partition's own derates, because the top derates the model's arcs itself.
# scan_en is left free so that the scan arcs are in the model too.
view_sdc = mkdir -p $(VIEW_BUILD)/$(1) && \
  { grep -v -e '^set_driving_cell' -e '^set_timing_derate' constraints/$(1)_func.sdc; \
    echo 'unset_case_analysis [get_ports scan_en]'; } > $(VIEW_BUILD)/$(1)/$(1).sdc

view_session = $(call orfs,$(1),$(2)) RUN_SCRIPT=$(CURDIR)/flow/common/views_$(3).tcl \
  RUN_LOG_NAME_STEM=views_$(3)$(4) VIEW_ODB=$(call final_results,$(1),$(2))/6_final.odb \
  VIEW_DIR=$(VIEW_BUILD)/$(1) VIEW_CORNERS='ss tt ff' VIEW_CORNER=$(4) run

partition_views = $(call view_sdc,$(1)) && \
  $(call view_session,$(1),$(2),layout,) && \
  $(call view_session,$(1),$(2),timing,ss) && \
  $(call view_session,$(1),$(2),timing,tt) && \
  $(call view_session,$(1),$(2),timing,ff) && \
  cp $(call final_results,$(1),$(2))/6_final.gds $(VIEW_BUILD)/$(1)/$(1).gds

.PHONY: slice-views root-views
slice-views: slice-$(FINAL_VARIANT_slice)
	$(call partition_views,tlbi_slice,slice)
root-views: root-$(FINAL_VARIANT_root)
	$(call partition_views,tlbi_root,root)
	$(MAKE) --no-print-directory root-output-spread

# Each root output's spread of clock-to-output at FF, which the root's timing view gives as its latest path
# alone, for the top's hold repair (flow/tlbi_root/output_spread.tcl)
ROOT_SPREAD_FILE = $(VIEW_BUILD)/tlbi_root/tlbi_root_ff_output_spread.tcl
.PHONY: root-output-spread
root-output-spread:
	$(call orfs,tlbi_root,root) RUN_SCRIPT=$(CURDIR)/flow/tlbi_root/output_spread.tcl \
	  RUN_LOG_NAME_STEM=output_spread VIEW_ODB=$(call final_results,tlbi_root,root)/6_final.odb \
	  VIEW_DIR=$(VIEW_BUILD)/tlbi_root run
	test -s $(ROOT_SPREAD_FILE)

# Restart a partition from one stage
.PHONY: slice-clean-floorplan slice-clean-place root-clean-floorplan root-clean-place
.PHONY: slice-clean-cts slice-clean-route root-clean-cts root-clean-route
slice-clean-cts:
	$(call orfs,tlbi_slice,slice) clean_cts clean_route clean_finish
slice-clean-route:
	$(call orfs,tlbi_slice,slice) clean_route clean_finish
root-clean-cts:
	$(call orfs,tlbi_root,root) clean_cts clean_route clean_finish
root-clean-route:
	$(call orfs,tlbi_root,root) clean_route clean_finish
slice-clean-floorplan:
	$(call orfs,tlbi_slice,slice) clean_floorplan clean_place
slice-clean-place:
	$(call orfs,tlbi_slice,slice) clean_place
root-clean-floorplan:
	$(call orfs,tlbi_root,root) clean_floorplan clean_place
root-clean-place:
	$(call orfs,tlbi_root,root) clean_place

# Floorplan and scan targets on the placed partitions
.PHONY: slice-check-floorplan root-check-floorplan
check_floorplan = $(call flow_vars,$(1),$(2)) && \
  CHECK_DESIGN=$(1) CHECK_ODB=$(call flow_results,$(1),$(2))/3_place.odb \
  CHECK_VARS=$(call flow_objects,$(1),$(2))/vars.tcl \
  openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl

slice-check-floorplan:
	$(call check_floorplan,tlbi_slice,slice)
root-check-floorplan:
	$(call check_floorplan,tlbi_root,root)

# Broken copies of the placed slice, each of which the floorplan check must fail
.PHONY: slice-check-floorplan-cases
slice-check-floorplan-cases:
	$(call flow_vars,tlbi_slice,slice) && \
	  CHECK_DESIGN=tlbi_slice CHECK_ODB=$(call flow_results,tlbi_slice,slice)/3_place.odb \
	  CHECK_VARS=$(call flow_objects,tlbi_slice,slice)/vars.tcl tests/cases/floorplan/run.sh

# Static IR estimate at placement, default activity, memory power as sign-off assumes it
ir_estimate = CHECK_VARS=$(call flow_objects,$(1),$(2))/vars.tcl \
  CHECK_ODB=$(call flow_results,$(1),$(2))/3_place.odb CHECK_SDC=constraints/$(1)_func.sdc MACRO_MW=$(3) \
  openroad -no_splash -threads $(FLOW_CORES) -exit flow/common/ir_estimate.tcl

.PHONY: slice-ir root-ir
slice-ir:
	$(call flow_vars,tlbi_slice,slice)
	$(call ir_estimate,tlbi_slice,slice,4.0)
root-ir:
	$(call flow_vars,tlbi_root,root)
	$(call ir_estimate,tlbi_root,root,2.0)

# CI: the slice through global placement, then its constraint, macro and supply checks
.PHONY: slice-ci
slice-ci:
	$(call orfs,tlbi_slice,slice) $(call flow_results,tlbi_slice,slice)/3_3_place_gp.odb
	$(call flow_vars,tlbi_slice,slice)
	CHECK_VARS=$(call flow_objects,tlbi_slice,slice)/vars.tcl \
	CHECK_ODB=$(call flow_results,tlbi_slice,slice)/3_3_place_gp.odb \
	CHECK_LOGS=$(call flow_logs,tlbi_slice,slice) \
	CHECK_SDCS="constraints/tlbi_slice_flow.sdc constraints/tlbi_slice_func.sdc constraints/tlbi_slice_shift.sdc" \
	openroad -no_splash -threads $(FLOW_CORES) -exit flow/common/ci_check.tcl

# Placed layout pictures, reduced to 16 colours (ImageMagick)
layout_picture = LAYOUT_ODB=$(call flow_results,$(1),$(2))/3_place.odb LAYOUT_RESOLUTION=0.25 \
  LAYOUT_PNG=$(FLOW_BUILD)/$(2)/$(1)_placed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/common/save_layout.tcl && \
  convert $(FLOW_BUILD)/$(2)/$(1)_placed.png -colors 16 PNG8:doc/images/$(1)_placed.png

.PHONY: flow-pictures
flow-pictures:
	mkdir -p doc/images
	$(call layout_picture,tlbi_slice,slice)
	$(call layout_picture,tlbi_root,root)

# Routed layout pictures
routed_picture = LAYOUT_ODB=$(call final_results,$(1),$(2))/6_final.odb LAYOUT_RESOLUTION=$(3) \
  LAYOUT_PNG=$(FLOW_BUILD)/$(2)/$(1)_routed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/common/save_layout.tcl && \
  convert $(FLOW_BUILD)/$(2)/$(1)_routed.png -colors 16 PNG8:doc/images/$(1)_routed.png

.PHONY: routed-pictures
routed-pictures:
	mkdir -p doc/images
	$(call routed_picture,tlbi_slice,slice,0.25)
	$(call routed_picture,tlbi_root,root,0.12)
