.DEFAULT_GOAL := place

include tools/synth.mk
include tools/pnr.mk

PNR_DIR := $(BUILD)/pnr
PLACED_DEF := $(PNR_DIR)/fdpch.placed.def
PLACED_NETLIST := $(PNR_DIR)/fdpch.placed.v
PICTURE := doc/placed.png
FLOW_INPUTS := flow/settings.tcl flow/setup.tcl $(DONT_USE_LIST)
PNR_ENV = NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SYNTH_SDC) DONT_USE_FILE=$(DONT_USE_LIST) PNR_DIR=$(PNR_DIR)

.PHONY: floorplan place picture early check-floorplan cts route gds signoff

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

# later stages
cts route gds signoff:
	@echo "make $@: this stage of the flow is not written yet"
	@exit 1
