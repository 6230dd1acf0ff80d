.DEFAULT_GOAL := place

include tools/synth.mk
include tools/pnr.mk

PNR_DIR := $(BUILD)/pnr
PLACED_DEF := $(PNR_DIR)/fdpch.placed.def
PLACED_NETLIST := $(PNR_DIR)/fdpch.placed.v
PICTURE := doc/placed.png
FLOW_INPUTS := flow/settings.tcl flow/setup.tcl $(DONT_USE_LIST)
PNR_ENV = NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SYNTH_SDC) DONT_USE_FILE=$(DONT_USE_LIST) PNR_DIR=$(PNR_DIR)

.PHONY: floorplan place picture early check-floorplan cts route gds views eco signoff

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
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/place.tcl $(SYNTH_SDC)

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

place: $(PLACED_DEF)

# checks on the placed layout
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

early: $(PLACED_DEF)
	signoff run signoff/fdpch.toml --early $(PLACED_DEF)

picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) scripts/picture.tcl
	DEF=$(PLACED_DEF) PNG=$@ WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(PNR_THREADS) scripts/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/picture.log; exit 1; }

# clock trees and post-tree repair
$(PNR_DIR)/5_cts.stamp: FORCE $(DONT_USE_LIST)
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/report.tcl flow/cts.tcl $(SYNTH_SDC) $(PNR_HOOKS)

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/4_3_place.odb $(PNR_DIR)/5_cts.stamp
	$(call run_stage,flow/cts.tcl,5_cts)
	@cat $(PNR_DIR)/reports/cts.txt

cts: $(PNR_DIR)/5_cts.odb

# global route, repair at global route and antenna diodes
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_NETLIST := $(PNR_DIR)/fdpch.final.v
FINAL_SPEF := $(PNR_DIR)/fdpch.spef

$(PNR_DIR)/6_route.stamp: FORCE $(DONT_USE_LIST)
	@python3 scripts/stamp.py $@ $(FLOW_INPUTS) flow/report.tcl flow/route.tcl $(SYNTH_SDC)

$(PNR_DIR)/6_1_global_route.odb: $(PNR_DIR)/5_cts.odb $(PNR_DIR)/6_route.stamp
	$(call run_stage,flow/route.tcl,6_1_global_route,ROUTE_STEP=global)
	@cat $(PNR_DIR)/reports/global_route.txt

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

route: $(FINAL_SPEF)

# layout with the kit's cells and macros
FINAL_GDS := $(PNR_DIR)/final.gds
ROUTED_PICTURE := doc/routed.png
PLATFORM_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd routed=$(FINAL_DEF) -rd out=$@ -rd top=fdpch -rd layer_map=$(LAYER_MAP) \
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
# Each corner's timing model is written in a session that holds that corner
# alone, from the constraints less set_driving_cell, which the model would
# otherwise count into every arc.
VIEWS_DIR := $(BUILD)/views
VIEW_SDC := $(VIEWS_DIR)/fdpch.views.sdc
VIEW_CORNERS := slow fast
VIEWS := $(VIEWS_DIR)/fdpch.gds $(VIEWS_DIR)/fdpch.lef $(VIEWS_DIR)/fdpch.v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fdpch_$(corner).lib $(VIEWS_DIR)/fdpch_$(corner).spef) \
    $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc

$(VIEWS) &: $(FINAL_SPEF) $(FINAL_GDS) flow/views.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR)
	grep -v '^ *set_driving_cell' constraints/func.sdc > $(VIEW_SDC)
	for view in abstract $(VIEW_CORNERS); do \
	    $(PNR_ENV) SDC_FILE=$(VIEW_SDC) VIEWS_DIR=$(VIEWS_DIR) VIEW=$$view \
	        $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/views_$$view.log 2>&1 \
	        || { tail -20 $(PNR_DIR)/logs/views_$$view.log; exit 1; }; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/fdpch.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	@ls -l $(VIEWS)

views: $(VIEWS)

# change on the routed layout
# ECO_SCRIPT holds the edits, in the place-and-route tool's Tcl, and runs
# between an incremental global route and a detailed route of what it touched.
ECO_DIR := $(PNR_DIR)/eco

eco: $(PNR_DIR)/6_2_detail_route.odb
	@test -n "$(ECO_SCRIPT)" || { echo "make eco: give the edits as ECO_SCRIPT=FILE"; exit 1; }
	@mkdir -p $(ECO_DIR) $(PNR_DIR)/logs
	$(PNR_ENV) ECO_SCRIPT=$(ECO_SCRIPT) ECO_DIR=$(ECO_DIR) $(PNR_RUN) flow/eco.tcl > $(PNR_DIR)/logs/eco.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/eco.log; exit 1; }
	@cat $(ECO_DIR)/eco.txt


include project.mk
