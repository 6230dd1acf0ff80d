.DEFAULT_GOAL := place

# level: fdpch (three channels) or fdpch480 (five channels), each in its own build folder
LEVELS := fdpch fdpch480
LEVEL ?= fdpch
export LEVEL
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
BUILD := build/$(LEVEL)

include flow/modes.mk
include flow/levels/$(LEVEL).mk

include tools/synth.mk
include tools/pnr.mk

PNR_DIR := $(BUILD)/pnr
PLACED_DEF := $(PNR_DIR)/$(SYNTH_TOP).placed.def
PLACED_NETLIST := $(PNR_DIR)/$(SYNTH_TOP).placed.v
FLOW_INPUTS := flow/settings.tcl flow/levels/$(LEVEL).tcl flow/levels/$(LEVEL).mk flow/setup.tcl $(DONT_USE_LIST)
PNR_ENV = LEVEL=$(LEVEL) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SYNTH_SDC) CLK_CORE_PERIOD=$(CLK_CORE_PERIOD) \
    DONT_USE_FILE=$(DONT_USE_LIST) PNR_DIR=$(PNR_DIR)

.PHONY: floorplan place picture early check-floorplan cts route gds views eco signoff

# worst path of each group in every mode, side by side, into reports/NAME_paths.txt
# usage: $(call mode_reports,DATABASE,NAME[,SPEF])
PATH_GOALS := --goal func=0.5 --goal func_fast=0.2 --goal shift=0
define mode_reports
	@pids=""; $(foreach mode,$(MODES),\
	    $(PNR_ENV) SDC_FILE=$(call mode_sdc,$(mode)) CLK_CORE_PERIOD=$(call mode_period,$(mode)) PATH_MODE=$(mode) \
	    PATH_STAGE=$(1) PATH_NAME=$(2) $(if $(3),PATH_SPEF=$(3)) $(PNR_RUN) flow/path_groups.tcl \
	    > $(PNR_DIR)/logs/$(2)_paths_$(mode).log 2>&1 & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { tail -5 $(PNR_DIR)/logs/$(2)_paths_*.log; exit 1; }
	python3 scripts/path_groups.py $(foreach mode,$(MODES),$(PNR_DIR)/reports/$(2)_paths_$(mode).tsv) $(PATH_GOALS) \
	    > $(PNR_DIR)/reports/$(2)_paths.txt
	@grep -A4 'setup at slow' $(PNR_DIR)/reports/$(2)_paths.txt | cut -c1-140
endef

# one stage of the layout flow: script, database name, extra environment
define run_stage
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(3) $(PNR_RUN) $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/$(2).log; rm -f $(PNR_DIR)/$(2).odb; exit 1; }
endef

# floorplan, pins and macros
$(PNR_DIR)/1_floorplan.stamp: FORCE $(SYNTH_NETLIST) $(DONT_USE_LIST)
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/floorplan.tcl $(SYNTH_NETLIST)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(call run_stage,flow/floorplan.tcl,1_floorplan)
	@cat $(PNR_DIR)/reports/floorplan.txt

floorplan: $(PNR_DIR)/1_floorplan.odb

# scan flops
$(PNR_DIR)/2_scan_swap.stamp: FORCE $(DONT_USE_LIST)
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/scan_swap.tcl

$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/2_scan_swap.stamp
	$(call run_stage,flow/scan_swap.tcl,2_scan_swap)

# power grid
$(PNR_DIR)/3_pdn.stamp: FORCE $(DONT_USE_LIST)
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/pdn.tcl

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_scan_swap.odb $(PNR_DIR)/3_pdn.stamp
	$(call run_stage,flow/pdn.tcl,3_pdn)

# global placement, scan stitching, repair and legalization
$(PNR_DIR)/4_place.stamp: FORCE $(DONT_USE_LIST)
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/report.tcl flow/place.tcl flow/spares.tcl flow/spare_cells.csv $(SPARE_TABLE) $(SYNTH_SDC)

$(PNR_DIR)/4_1_global.odb: $(PNR_DIR)/3_pdn.odb $(PNR_DIR)/4_place.stamp
	$(call run_stage,flow/place.tcl,4_1_global,PLACE_STEP=global)

$(PNR_DIR)/4_2_scan_stitch.stamp: FORCE $(DONT_USE_LIST)
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/scan_stitch.tcl

$(PNR_DIR)/4_2_scan_stitch.odb: $(PNR_DIR)/4_1_global.odb $(PNR_DIR)/4_2_scan_stitch.stamp
	$(call run_stage,flow/scan_stitch.tcl,4_2_scan_stitch)
	@cat $(PNR_DIR)/reports/scan_chains.txt

$(PNR_DIR)/4_3_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(PNR_DIR)/4_2_scan_stitch.odb $(PNR_DIR)/4_place.stamp
	$(call run_stage,flow/place.tcl,4_3_place,PLACE_STEP=detail)
	@cat $(PNR_DIR)/reports/place.txt
	$(call mode_reports,4_3_place.odb,place)

place: $(PLACED_DEF)

# checks on the placed layout
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --level $(LEVEL)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) scripts/picture.tcl
	DEF=$(PLACED_DEF) PNG=$@ WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(PNR_THREADS) scripts/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/picture.log; exit 1; }

# cells of the placed layout coloured by unit
# The placed DEF is checked, not made, so that the picture never starts a layout run.
.PHONY: unit-picture
unit-picture:
	$(call check_input,$(PLACED_DEF))
	python3 scripts/unit_picture.py $(PLACED_DEF) $(UNIT_PICTURE) $(CHECK_LEFS) --width 900

# clock trees and post-tree repair
$(PNR_DIR)/5_cts.stamp: FORCE $(DONT_USE_LIST)
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/report.tcl flow/cts.tcl $(SYNTH_SDC) $(PNR_HOOKS)

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/4_3_place.odb $(PNR_DIR)/5_cts.stamp
	$(call run_stage,flow/cts.tcl,5_cts)
	@cat $(PNR_DIR)/reports/cts.txt
	$(call mode_reports,5_cts.odb,cts)

cts: $(PNR_DIR)/5_cts.odb

# global route, repair at global route and antenna diodes
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_NETLIST := $(PNR_DIR)/$(SYNTH_TOP).final.v
FINAL_SPEF := $(PNR_DIR)/$(SYNTH_TOP).spef

$(PNR_DIR)/6_route.stamp: FORCE $(DONT_USE_LIST)
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/report.tcl flow/route.tcl $(SYNTH_SDC)

$(PNR_DIR)/6_1_global_route.odb: $(PNR_DIR)/5_cts.odb $(PNR_DIR)/6_route.stamp
	$(call run_stage,flow/route.tcl,6_1_global_route,ROUTE_STEP=global)
	@cat $(PNR_DIR)/reports/global_route.txt
	$(call mode_reports,6_1_global_route.odb,global_route)

# fill and detailed route
$(PNR_DIR)/6_2_detail_route.odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(PNR_DIR)/6_1_global_route.odb $(PNR_DIR)/6_route.stamp
	$(call run_stage,flow/route.tcl,6_2_detail_route,ROUTE_STEP=detail)
	@cat $(PNR_DIR)/reports/detail_route.txt

# extraction and routed timing
$(PNR_DIR)/7_finish.stamp: FORCE
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/report.tcl flow/finish.tcl $(SYNTH_SDC)

$(FINAL_SPEF): $(PNR_DIR)/6_2_detail_route.odb $(PNR_DIR)/7_finish.stamp
	$(call run_stage,flow/finish.tcl,7_finish)
	@cat $(PNR_DIR)/reports/final.txt
	$(call mode_reports,6_2_detail_route.odb,final,$(FINAL_SPEF))

route: $(FINAL_SPEF)

# layout with the kit's cells and macros
FINAL_GDS := $(PNR_DIR)/final.gds
PLATFORM_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd routed=$(FINAL_DEF) -rd out=$@ -rd top=$(SYNTH_TOP) -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(PLATFORM_TECH_LEF) $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    -rd gds="$(CELL_GDS)" > $(PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(PNR_DIR)/logs/gds.log

$(ROUTED_PICTURE): $(FINAL_DEF) scripts/picture.tcl
	DEF=$(FINAL_DEF) PNG=$@ WIDTH=900 LAYERS=true QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(PNR_THREADS) scripts/picture.tcl > $(PNR_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/routed_picture.log; exit 1; }

gds: $(FINAL_GDS) $(ROUTED_PICTURE)

# hand-off views
# Each timing model is written in a session that holds its corner alone, from
# its mode's constraints less set_driving_cell, which the model would otherwise
# count into every arc.
VIEWS_DIR := $(BUILD)/views
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_TABLES := $(VIEWS_DIR)/tables
VIEW_CORNERS := slow fast
VIEW_MODES := $(MODES)
# functional models are named by corner alone, the others by mode and corner
view_model = $(if $(filter func,$(1)),$(SYNTH_TOP)_$(2),$(SYNTH_TOP)_$(1)_$(2))
VIEW_LEFS := $(addprefix --lef ,$(TECH_LEFS) $(SRAM_LEFS))
VIEW_SCRIPTS := flow/views.tcl scripts/abstract_lef.py scripts/handoff_sdc.tcl scripts/handoff_timing.tcl \
    scripts/compare_models.tcl scripts/view_tables.py scripts/pin_table.py scripts/def_layout.py scripts/check_tm2.py \
    scripts/scan_chains.py scripts/cell_list.py scripts/liberty.py scripts/spare_table.py flow/spare_cells.csv
VIEWS := $(VIEWS_DIR)/$(SYNTH_TOP).gds $(VIEWS_DIR)/$(SYNTH_TOP).lef $(VIEWS_DIR)/$(SYNTH_TOP).v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(SYNTH_TOP)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(call view_model,$(mode),$(corner)).lib)) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(mode).sdc) $(VIEWS_DIR)/scan_chains.txt \
    $(VIEWS_DIR)/cell_list.py $(VIEWS_DIR)/liberty.py $(VIEWS_DIR)/cell_list.sh \
    $(VIEWS_DIR)/spares.csv $(VIEWS_DIR)/spare_groups.csv $(VIEWS_DIR)/spares_in_use.csv \
    $(foreach table,outline pins supplies models constraints,$(VIEW_TABLES)/$(table).csv)

CELL_LIST_COMMAND = python3 "$$(dirname "$$0")/cell_list.py" --liberty "$${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" approved.txt dont_use.txt
VIEW_OPENROAD = openroad -exit -no_init -threads $(PNR_THREADS)

# a failed step shows the end of its log and leaves no views behind, so that make runs them all again
view_step = echo "views: $(1)"; $(2) > $(VIEW_WORK)/$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/$(1).log; rm -f $(VIEWS); exit 1; }

$(VIEWS) &: $(FINAL_SPEF) $(FINAL_GDS) $(VIEW_SCRIPTS) constraints/func.sdc constraints/shift.sdc
	@rm -f $(VIEWS)
	@mkdir -p $(VIEW_WORK) $(VIEW_TABLES)
	$(foreach mode,$(VIEW_MODES),grep -v '^ *set_driving_cell' $(call mode_sdc,$(mode)) > $(VIEW_WORK)/$(mode).model.sdc;)

# netlist, abstract, parasitics and timing models, the functional session of a corner first
	@$(call view_step,views_abstract,$(PNR_ENV) SDC_FILE=$(VIEW_WORK)/func.model.sdc VIEWS_DIR=$(VIEWS_DIR) \
	    VIEW_WORK=$(VIEW_WORK) VIEW=abstract $(PNR_RUN) flow/views.tcl)
	@$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
	    $(call view_step,views_$(mode)_$(corner),$(PNR_ENV) SDC_FILE=$(VIEW_WORK)/$(mode).model.sdc \
	        CLK_CORE_PERIOD=$(call mode_period,$(mode)) VIEWS_DIR=$(VIEWS_DIR) \
	        VIEW_WORK=$(VIEW_WORK) VIEW=$(corner) VIEW_MODE=$(mode) VIEW_MODEL=$(call view_model,$(mode),$(corner)) \
	        $(PNR_RUN) flow/views.tcl);))
	@$(call view_step,abstract,python3 scripts/abstract_lef.py $(VIEW_WORK)/$(SYNTH_TOP).abstract.lef $(FINAL_DEF) \
	    $(VIEWS_DIR)/$(SYNTH_TOP).lef)
	@cat $(VIEW_WORK)/abstract.log

# layout, with nothing on TopMetal2
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(SYNTH_TOP).gds
	@$(call view_step,gds,python3 scripts/check_tm2.py $(VIEWS_DIR)/$(SYNTH_TOP).gds --top $(SYNTH_TOP))
	@grep -q ': 0 shapes on TopMetal2' $(VIEW_WORK)/gds.log \
	    || { head -3 $(VIEW_WORK)/gds.log; echo "views: $(SYNTH_TOP).gds has shapes on TopMetal2"; rm -f $(VIEWS); exit 1; }

# constraints of each mode without the sign-off's SDC procedures, read back at every corner
	@$(foreach mode,$(VIEW_MODES),\
	    $(call view_step,sdc_$(mode),VIEW_MODE=$(mode) VIEW_SDC=$(call mode_sdc,$(mode)) \
	        CLK_CORE_PERIOD=$(call mode_period,$(mode)) VIEWS_DIR=$(VIEWS_DIR) $(VIEW_OPENROAD) scripts/handoff_sdc.tcl); \
	    $(foreach corner,$(VIEW_CORNERS),\
	        $(call view_step,sdc_timing_$(mode)_$(corner),VIEW_MODE=$(mode) VIEW_CORNER=$(corner) VIEWS_DIR=$(VIEWS_DIR) \
	            $(VIEW_OPENROAD) scripts/handoff_timing.tcl);))

# timing models against the routed block in the same mode
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,block model,\
	    $(call view_step,compare_$(mode)_$(corner)_$(side),VIEW_SIDE=$(side) VIEW_MODE=$(mode) VIEW_CORNER=$(corner) \
	        VIEW_SDC=$(call mode_sdc,$(mode)) CLK_CORE_PERIOD=$(call mode_period,$(mode)) \
	        VIEW_MODEL=$(call view_model,$(mode),$(corner)) VIEWS_DIR=$(VIEWS_DIR) \
	        VIEW_FIGURES=$(VIEW_WORK)/$(mode).$(corner).$(side).txt $(VIEW_OPENROAD) scripts/compare_models.tcl);)))
	@$(call view_step,tables,python3 scripts/view_tables.py $(VIEW_WORK) $(VIEW_TABLES) --corners $(VIEW_CORNERS) \
	    --modes $(VIEW_MODES))
	@$(call view_step,pins,python3 scripts/pin_table.py $(FINAL_DEF) $(VIEW_TABLES))
	@cat $(VIEW_WORK)/tables.log

# scan chains of the netlist
	@$(call view_step,scan_chains,python3 scripts/scan_chains.py $(VIEWS_DIR)/$(SYNTH_TOP).v $(VIEW_LEFS))
	cp $(VIEW_WORK)/scan_chains.log $(VIEWS_DIR)/scan_chains.txt

# spare cells and groups of the layout
	@$(call view_step,spares,python3 scripts/spare_table.py $(FINAL_DEF) $(VIEW_LEFS) \
	    --cells $(VIEWS_DIR)/spares.csv --groups $(VIEWS_DIR)/spare_groups.csv \
	    --used $(SPARES_USED) --marked $(VIEWS_DIR)/spares_in_use.csv)

# cell list script with its command, checked against the lists that synthesis used
	cp scripts/cell_list.py scripts/liberty.py $(VIEWS_DIR)/
	printf '%s\n' '#!/bin/sh' '$(CELL_LIST_COMMAND)' > $(VIEWS_DIR)/cell_list.sh
	chmod +x $(VIEWS_DIR)/cell_list.sh
	@$(call view_step,cell_list,(cd $(VIEW_WORK) && PDK_ROOT=$(PDK_ROOT) sh ../cell_list.sh))
	cmp $(VIEW_WORK)/approved.txt $(APPROVED_LIST) && cmp $(VIEW_WORK)/dont_use.txt $(DONT_USE_LIST) \
	    || { echo "views: the cell list script does not give the lists of synthesis"; rm -f $(VIEWS); exit 1; }
	@ls -l $(VIEWS)

views: $(VIEWS)

# tables of the integration notes, from the views
.PHONY: integration-tables
integration-tables: $(VIEWS)
	@mkdir -p doc/integration/$(LEVEL)
	cp $(VIEW_TABLES)/*.csv $(VIEWS_DIR)/spare_groups.csv doc/integration/$(LEVEL)/

# change on the routed layout
# ECO_SCRIPT holds the edits, in the place-and-route tool's Tcl. A change
# that may add cells runs between an incremental global route and a detailed
# route of what it touched. A metal-only change (ECO_METAL_ONLY=1) unwires
# the nets whose pins it changes, routes them alone against every other net
# held as fixed wiring, and splices their wiring into the patched layout.
ECO_DIR := $(PNR_DIR)/eco
ECO_METAL_ONLY ?= 0
eco_step = $(1) > $(ECO_DIR)/$(2).log 2>&1 || { tail -20 $(ECO_DIR)/$(2).log; exit 1; }

eco: $(PNR_DIR)/6_2_detail_route.odb
	@test -n "$(ECO_SCRIPT)" || { echo "make eco: give the edits as ECO_SCRIPT=FILE"; exit 1; }
	@rm -rf $(ECO_DIR)
	@mkdir -p $(ECO_DIR)
	@$(call eco_step,$(PNR_ENV) ECO_SCRIPT=$(ECO_SCRIPT) ECO_DIR=$(ECO_DIR) ECO_METAL_ONLY=$(ECO_METAL_ONLY) \
	    $(PNR_RUN) flow/eco.tcl,eco)
ifeq ($(ECO_METAL_ONLY),1)
	@cat $(ECO_DIR)/eco_edit.txt
	@$(call eco_step,$(PNR_ENV) ECO_DIR=$(ECO_DIR) ECO_ROUTE_STEP=route $(PNR_RUN) flow/eco_route.tcl,eco_route)
	@cat $(ECO_DIR)/eco_route.txt
	python3 scripts/splice_def.py $(ECO_DIR)/patched.def $(ECO_DIR)/routed_changes.def $(ECO_DIR)/changed_nets.txt \
	    $(ECO_DIR)/final.def
	@$(call eco_step,$(PNR_ENV) ECO_DIR=$(ECO_DIR) ECO_ROUTE_STEP=load $(PNR_RUN) flow/eco_route.tcl,eco_load)
	@cat $(ECO_DIR)/eco_load.txt
else
	@cat $(ECO_DIR)/eco.txt
endif

# synthesis at each accepted channel count, with the cells and flops of every unit
# Every cell is named by its unit here. The kept unit borders buffer some high-fanout nets that the
# flow's netlist leaves to layout, so the totals run slightly above those of make synth.
CHANNEL_COUNTS := 3 4 5
CHANNEL_SYNTH_THREADS := 4
CHANNEL_TABLES := $(foreach count,$(CHANNEL_COUNTS),$(BUILD)/synth_ch$(count)/units.txt)
UNIT_COUNT_LIBS := $(addprefix --liberty ,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS))

.PHONY: channel-counts

channel-counts: $(CHANNEL_TABLES)
	@for table in $(CHANNEL_TABLES); do echo "$$table"; cat $$table; echo; done

$(BUILD)/synth_ch%/units.txt: FORCE $(APPROVED_LIST) $(DONT_USE_LIST)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(BUILD)/synth_ch$* SYNTH_PARAMETERS=NUM_CHANNELS=$* \
	    SYNTH_UNIT_NAMES=1 SYNTH_THREADS=$(CHANNEL_SYNTH_THREADS)
	python3 scripts/unit_counts.py $(BUILD)/synth_ch$*/$(SYNTH_TOP).v $(UNIT_COUNT_LIBS) \
	    --csv $(BUILD)/synth_ch$*/units.csv > $@.tmp || { rm -f $@ $@.tmp $(BUILD)/synth_ch$*/units.csv; exit 1; }
	@mv $@.tmp $@


include project.mk

# slack of the slot select and of every clock gate's enable at slow, on the routed layout
.PHONY: gate-paths
gate-paths: $(FINAL_SPEF)
	$(call run_stage,flow/gate_paths.tcl,gate_paths)
	@head -1 $(PNR_DIR)/reports/gate_paths.txt
	@tail -n +2 $(PNR_DIR)/reports/gate_paths.txt | sort -k2 -n | head -5
