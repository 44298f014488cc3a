# Top level flow targets

FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 8
TOP_ECO_CORES ?= 8
TOP_BUILD = $(CURDIR)/build/flow/top
ABSTRACT_DIR = $(CURDIR)/build/abstracts

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin, and yosys would map every flop to it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Partition views. The top takes the final views of the routed partitions (make slice-views root-views) unless a
# stage is named for abstracts written here, as CI does with ABSTRACT_STAGE_slice=3_3_place_gp, for example.
TOP_VIEWS ?= $(if $(ABSTRACT_STAGE_slice)$(ABSTRACT_STAGE_root),abstracts,final)
ifeq ($(TOP_VIEWS),final)
SLICE_VIEW_DIR = $(CURDIR)/build/views/tlbi_slice
ROOT_VIEW_DIR = $(CURDIR)/build/views/tlbi_root
else ifeq ($(TOP_VIEWS),abstracts)
SLICE_VIEW_DIR = $(ABSTRACT_DIR)
ROOT_VIEW_DIR = $(ABSTRACT_DIR)
else
$(error TOP_VIEWS is final or abstracts, not $(TOP_VIEWS))
endif
TOP_VIEW_FILES = $(foreach view,.lef _ss.lib _tt.lib _ff.lib,$(SLICE_VIEW_DIR)/tlbi_slice$(view) $(ROOT_VIEW_DIR)/tlbi_root$(view))
ifeq ($(TOP_VIEWS),final)
TOP_VIEW_FILES += $(ROOT_VIEW_DIR)/tlbi_root_ff_output_spread.tcl
endif

top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tlbi_top/config.mk \
  WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=$(TOP_CORES) \
  TOP_VIEWS=$(TOP_VIEWS) \
  SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) \
  ROOT_VIEW_DIR=$(ROOT_VIEW_DIR) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
top_base_results = $(TOP_BUILD)/results/asap7/tlbi_top/base
top_logs = $(TOP_BUILD)/logs/asap7/tlbi_top/base

# The top's final database is its second ECO round's
FINAL_VARIANT_top ?= eco2
top_results = $(TOP_BUILD)/results/asap7/tlbi_top/$(FINAL_VARIANT_top)

# Abstracts from each partition's database at a stage, one corner a session. A stage from the clock tree on
# (ABSTRACT_STAGE_slice=4_cts) gives the clock pin the tree's insertion delay.
partition_placed = $(CURDIR)/build/flow/$(1)/results/asap7/tlbi_$(1)/base/$(or $(ABSTRACT_STAGE_$(1)),3_place).odb
abstract_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tlbi_$(1)/config.mk \
  WORK_HOME=$(ABSTRACT_DIR)/work \
  NUM_CORES=$(TOP_CORES) \
  RUN_SCRIPT=$(CURDIR)/flow/tlbi_top/abstract.tcl \
  RUN_LOG_NAME_STEM=tlbi_$(1)_$(2) \
  ABSTRACT_CORNER=$(2) \
  ABSTRACT_ODB=$(call partition_placed,$(1)) \
  ABSTRACT_SDC=$(ABSTRACT_DIR)/tlbi_$(1).sdc \
  ABSTRACT_DIR=$(ABSTRACT_DIR) \
  run

# The abstracts come from the functional budgets less the input drivers and the partition's own derates, as the
# final views do, and with scan_en free so that the scan arcs are in the model too
$(ABSTRACT_DIR)/tlbi_%.sdc: constraints/tlbi_%_func.sdc
	mkdir -p $(ABSTRACT_DIR)
	{ grep -v -e '^set_driving_cell' -e '^set_timing_derate' $<; echo 'unset_case_analysis [get_ports scan_en]'; } > $@

define partition_abstracts
$(ABSTRACT_DIR)/tlbi_$(1).lef $(ABSTRACT_DIR)/tlbi_$(1)_ss.lib &: $(ABSTRACT_DIR)/tlbi_$(1).sdc $(call partition_placed,$(1))
	$$(call abstract_session,$(1),ss)
$(ABSTRACT_DIR)/tlbi_$(1)_tt.lib: $(ABSTRACT_DIR)/tlbi_$(1).sdc $(call partition_placed,$(1))
	$$(call abstract_session,$(1),tt)
$(ABSTRACT_DIR)/tlbi_$(1)_ff.lib: $(ABSTRACT_DIR)/tlbi_$(1).sdc $(call partition_placed,$(1))
	$$(call abstract_session,$(1),ff)
endef
$(foreach name,slice root,$(eval $(call partition_abstracts,$(name))))

TOP_ABSTRACTS = $(foreach name,slice root,$(foreach view,.lef _ss.lib _tt.lib _ff.lib,$(ABSTRACT_DIR)/tlbi_$(name)$(view)))

.PHONY: top-abstracts
top-abstracts: $(TOP_ABSTRACTS)

# The final views are written by each partition's own flow
$(CURDIR)/build/views/tlbi_slice/% $(CURDIR)/build/views/tlbi_root/%:
	@echo "$@ is missing: make slice-views root-views writes the partitions' final views"
	@exit 1

# Stages of the top
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-finish
top-synth: $(TOP_VIEW_FILES)
	$(top_orfs) synth
top-floorplan: top-synth
	$(top_orfs) floorplan
top-place: top-floorplan
	$(top_orfs) place
top-cts: top-place
	$(top_orfs) cts
top-grt: top-cts
	$(top_orfs) grt
top-route: top-grt
	$(top_orfs) route
top-finish: top-route
	$(top_orfs) finish

# Slew and timing ECO on the routed top, a flow variant of its own. The router's detours under the root left
# two nets of the fill station 37 fF long behind BUFx2 drivers, at up to 351 ps of slew at SS against 320 ps,
# where global routing had them within the 256 ps that the flow repairs to. $(4) adds settings to a round.
top_eco_round = rm -rf $(TOP_BUILD)/results/asap7/tlbi_top/$(2) && mkdir -p $(TOP_BUILD)/results/asap7/tlbi_top/$(2) && \
  cp $(TOP_BUILD)/results/asap7/tlbi_top/$(1)/6_1_fill.odb $(TOP_BUILD)/results/asap7/tlbi_top/$(2)/5_route.odb && \
  cp $(TOP_BUILD)/results/asap7/tlbi_top/$(1)/6_1_fill.sdc $(TOP_BUILD)/results/asap7/tlbi_top/$(2)/5_route.sdc && \
  $(top_orfs) NUM_CORES=$(TOP_ECO_CORES) FLOW_VARIANT=$(2) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
    ECO_SPEF=$(TOP_BUILD)/results/asap7/tlbi_top/$(1)/6_final.spef ECO_SLEW_MARGIN=20 ECO_HOLD_SETUP_MARGIN=15 ECO_KEEP_PLACED=1 \
    ECO_CLOCK_TCL=$(3) $(4) run && \
  $(call eco_route,$(top_orfs) NUM_CORES=$(TOP_ECO_CORES) FLOW_VARIANT=$(2),$(TOP_BUILD)/results/asap7/tlbi_top/$(2)) && \
  $(top_orfs) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report do-gds

# Two clock rounds first bring the late leaves of clk back to the registers' mean on the routed extraction
# (flow/tlbi_top/clock_balance_eco.tcl) and only reroute; the second takes what the first one's reroute left.
# Two rounds then repair slew and timing, each on the extraction of the round before. With spare cells, one
# repair round's reroute drew a station's net from the spine to the west corridor 70 fF long behind a BUFx2
# (542 ps of slew, setup -475.1 ps at SS), which the next round mended.
.PHONY: top-clock top-eco top-eco2
top-clock: top-finish
	$(call top_eco_round,base,clock,$(CURDIR)/flow/tlbi_top/clock_balance_eco.tcl,ECO_CLOCK_ONLY=1)
	$(call top_eco_round,clock,clock2,$(CURDIR)/flow/tlbi_top/clock_balance_eco.tcl,ECO_CLOCK_ONLY=1)
top-eco: top-clock
	$(call top_eco_round,clock2,eco,)
top-eco2: top-eco
	$(call top_eco_round,eco,eco2,)

# The ECO's detailed route, in sessions of its own (flow/common/eco_route.tcl): a session that stops on a pin
# without an access point notes the pin's instance, and the next one routes again. Up to four sessions; the
# last must leave a routed database, with no violation. $(1) is the flow's command, $(2) the results folder.
eco_route = for round in 1 2 3 4; do \
    $(1) RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route$$round run || exit 1; \
    if [ -s $(2)/6_1_fill.odb ]; then break; fi; \
  done; \
  test -s $(2)/6_1_fill.odb

# Restart the top from one stage
.PHONY: top-clean-synth top-clean-floorplan top-clean-place top-clean-cts top-clean-route top-clean-finish top-clean-abstracts
top-clean-synth:
	$(top_orfs) clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish
top-clean-floorplan:
	$(top_orfs) clean_floorplan clean_place clean_cts clean_route clean_finish
top-clean-place:
	$(top_orfs) clean_place clean_cts clean_route clean_finish
top-clean-cts:
	$(top_orfs) clean_cts clean_route clean_finish
top-clean-route:
	$(top_orfs) clean_route clean_finish
top-clean-finish:
	$(top_orfs) clean_finish
top-clean-abstracts:
	rm -rf $(ABSTRACT_DIR)

# Hand-off views of the top: abstract, netlist, parasitics a corner, constraints a mode, and the GDS
TOP_VIEW_BUILD = $(CURDIR)/build/views/tlbi_top
top_view_session = $(top_orfs) RUN_SCRIPT=$(CURDIR)/flow/tlbi_top/$(1).tcl RUN_LOG_NAME_STEM=$(1)$(2) \
  VIEW_ODB=$(top_results)/6_final.odb VIEW_DIR=$(TOP_VIEW_BUILD) VIEW_CORNERS='ss tt ff' VIEW_MODE=$(2) run

# The timing models come from the functional constraints less the input drivers and derates, as the
# partitions' do, because the chip counts its own drivers and derates into the arcs
top_model_sdc = { grep -v -e '^set_driving_cell' -e '^set_timing_derate' constraints/tlbi_top_func.sdc; \
  cat constraints/tlbi_top_crossings.sdc; } > $(TOP_VIEW_BUILD)/tlbi_top_model.sdc
top_timing_session = $(top_orfs) RUN_SCRIPT=$(CURDIR)/flow/tlbi_top/views_timing.tcl RUN_LOG_NAME_STEM=views_timing$(1) \
  VIEW_ODB=$(top_results)/6_final.odb VIEW_DIR=$(TOP_VIEW_BUILD) VIEW_CORNER=$(1) run

.PHONY: top-views top-timing-views
top-views: top-$(FINAL_VARIANT_top)
	$(call top_view_session,views,)
	$(call top_view_session,views_sdc,func)
	$(call top_view_session,views_sdc,shift)
	$(MAKE) --no-print-directory top-timing-views
	cp $(top_results)/6_final.gds $(TOP_VIEW_BUILD)/tlbi_top.gds

# One corner a session, so that each model has its own corner's delays alone
top-timing-views:
	$(top_model_sdc)
	$(call top_timing_session,ss)
	$(call top_timing_session,tt)
	$(call top_timing_session,ff)

# Static IR estimate of the grid, with the cells as placed, at the typical corner
TOP_SENSOR_DIR ?= $(CURDIR)/views
IR_STAGE ?= 3_place
.PHONY: top-ir
top-ir:
	$(top_orfs) RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  IR_ODB=$(top_base_results)/$(IR_STAGE).odb IR_SDC=$(top_base_results)/$(IR_STAGE).sdc IR_SUPPLY=0.7 \
	  IR_OUT=$(TOP_BUILD)/ir IR_LIBS="$(SLICE_VIEW_DIR)/tlbi_slice_tt.lib $(ROOT_VIEW_DIR)/tlbi_root_tt.lib \
	  $(TOP_SENSOR_DIR)/thermal_droop_sensor_tt.lib" run

# Placed layout picture
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
.PHONY: top-picture
top-picture:
	$(top_orfs) 3_place.odb.def
	PICTURE_DEF=$(top_base_results)/3_place.odb.def PICTURE_PNG=$(CURDIR)/doc/images/tlbi_top_placed.png \
	PICTURE_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(SLICE_VIEW_DIR)/tlbi_slice.lef $(ROOT_VIEW_DIR)/tlbi_root.lef \
	  $(TOP_SENSOR_DIR)/thermal_droop_sensor.lef" \
	  klayout -zz -r $(CURDIR)/flow/tlbi_top/picture.py

# Routed layout picture, reduced to 16 colours (ImageMagick)
.PHONY: top-routed-picture
top-routed-picture:
	mkdir -p doc/images
	LAYOUT_ODB=$(top_results)/6_final.odb LAYOUT_RESOLUTION=0.5 LAYOUT_PNG=$(TOP_BUILD)/tlbi_top_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/save_layout.tcl
	convert $(TOP_BUILD)/tlbi_top_routed.png -colors 16 PNG8:doc/images/tlbi_top_routed.png

# Pin order of every level's final database, one table a level in its views folder
pin_order = mkdir -p $(CURDIR)/build/views/$(1) && set -o pipefail && \
  PIN_ODB=$(2) openroad -no_splash -threads 1 -exit scripts/pin_order.tcl | tee $(CURDIR)/build/views/$(1)/$(1)_pins.txt && \
  grep -q '^PIN ORDER: ' $(CURDIR)/build/views/$(1)/$(1)_pins.txt

.PHONY: pin-order
pin-order:
	$(call pin_order,tlbi_slice,$(call final_results,tlbi_slice,slice)/6_final.odb)
	$(call pin_order,tlbi_root,$(call final_results,tlbi_root,root)/6_final.odb)
	$(call pin_order,tlbi_top,$(top_results)/6_final.odb)

# The top's area by floorplan region, from its final database
AREA_ODB ?= $(top_results)/6_final.odb
.PHONY: top-area
top-area:
	AREA_ODB=$(AREA_ODB) openroad -no_splash -threads 1 -exit scripts/top_area_breakdown.tcl
