# release 1.3: INPUT_WAIT as a change on the routed release 1.2 layout

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/input_wait.patch
ECO_TREES := rtl tb model tests/cases
ECO_DESIGN_JSON := eco/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: eco-src eco-synth eco-bench

# patched copy of the sources
# the patch must apply exactly, so a source that drifted from release 1.2 stops the build here
$(ECO_BUILD)/src.sha256: FORCE
	@mkdir -p $(ECO_BUILD)
	@python3 scripts/stamp.py $@ $(ECO_PATCH) $(ECO_TREES)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch.log; rm -rf $(ECO_SRC); exit 1; }
	@grep -c '^patching file' $(ECO_BUILD)/patch.log | sed 's/^/patched files: /'
	@touch $@

eco-src: $(ECO_SRC)/applied

# the patched testbench with its own cases, through the sign-off command
ECO_BENCH_CHECKS ?= lock,design,bench,coverage

eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_eco_bench

# synthesis of the patched RTL with the base's script and settings
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)

# new and changed logic against the routed base, as data for the layout change
ECO_PNR := $(ECO_BUILD)/pnr
ECO_PATCH_TCL := $(ECO_BUILD)/patch.tcl
ECO_PATCH_LEFS := $(addprefix --lef ,$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_LEFS))

ECO_PATCH_OPTIONS := --hold scan_en=0 --ignore-output 'scan_out*' --dont-cares

# the routed base is compared in functional mode
$(ECO_BUILD)/patch.sha256: eco-synth FORCE
	@echo "options $(ECO_PATCH_OPTIONS)" > $(ECO_BUILD)/patch.settings
	@python3 scripts/stamp.py $@ $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_BUILD)/patch.settings \
	    scripts/eco_patch.py scripts/scan_chains.py scripts/liberty.py

$(ECO_PATCH_TCL): $(ECO_BUILD)/patch.sha256 $(FINAL_NETLIST)
	python3 scripts/eco_patch.py $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $@ $(ECO_PATCH_LEFS) \
	    --liberty $(STDCELL_SLOW_LIB) $(ECO_PATCH_OPTIONS) > $(ECO_BUILD)/patch.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/patch.log; rm -f $@; exit 1; }
	@head -1 $(ECO_BUILD)/patch.log

# the change on the routed base: new cells placed beside the locked base, clocked from leaves with room,
# stitched into the chains, repaired on the touched nets and routed incrementally
ECO_STAGE_INPUTS := $(FLOW_INPUTS) flow/eco.tcl flow/report.tcl eco/input_wait.tcl constraints/func.sdc

$(ECO_BUILD)/stage.sha256: FORCE $(DONT_USE_LIST)
	@mkdir -p $(ECO_PNR)
	@echo "threads $(PNR_THREADS)" > $(ECO_BUILD)/stage.settings
	@python3 scripts/stamp.py $@ $(ECO_STAGE_INPUTS) $(ECO_BUILD)/stage.settings

$(ECO_PNR)/6_3_eco.odb: $(PNR_DIR)/6_2_detail_route.odb $(FINAL_SPEF) $(ECO_PATCH_TCL) $(ECO_BUILD)/stage.sha256
	rm -rf $(ECO_PNR) $(ECO_BUILD)/views
	mkdir -p $(ECO_PNR)/logs
	$(PNR_ENV) ECO_SCRIPT=eco/input_wait.tcl ECO_DIR=$(ECO_PNR) ECO_PATCH_TCL=$(ECO_PATCH_TCL) \
	    $(PNR_RUN) flow/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/eco.log; rm -f $@; exit 1; }
	@grep -v '^removed:' $(ECO_PNR)/changes.txt | grep -v '^new clock sink:'
	@cat $(ECO_PNR)/eco.txt
	ln -sfn 6_3_eco.odb $(ECO_PNR)/6_2_detail_route.odb

# extraction, layout and views of the changed database, by the base's own rules
ECO_BASE_RULES = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) VIEWS_DIR=$(ECO_BUILD)/views \
    -o $(ECO_PNR)/6_2_detail_route.odb -o $(ECO_PNR)/final.def -o $(ECO_PNR)/$(SYNTH_TOP).final.v

.PHONY: eco-route eco-views

eco-route: $(ECO_PNR)/6_3_eco.odb
	python3 scripts/check_eco_removed.py $(ECO_PNR)/changes.txt $(ECO_SIGNOFF_CONFIG)
	$(ECO_BASE_RULES) route $(ECO_PNR)/final.gds

eco-views: eco-route
	$(ECO_BASE_RULES) views

# the project's own checks on the changed layout, against the patched RTL
ECO_CHECK_VARS = CHECK_DIR=$(BUILD)/checks_eco CHECK_DEF=$(ECO_PNR)/final.def CHECK_GDS=$(ECO_PNR)/final.gds \
    CHECK_NETLIST=$(ECO_PNR)/$(SYNTH_TOP).final.v CHECK_SPEF=$(ECO_PNR)/$(SYNTH_TOP).spef \
    SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) DESIGN_JSON=$(ECO_DESIGN_JSON)

.PHONY: eco-own-checks

eco-own-checks:
	$(MAKE) --no-print-directory -k own-checks $(ECO_CHECK_VARS)

# picture of the changed layout with the cells of the change in red
ECO_PICTURE := doc/eco.png

.PHONY: eco-picture

eco-picture: $(ECO_PNR)/6_3_eco.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_PNR)/final.def $(PNR_DIR)/final.def $(ECO_PICTURE) \
	    $(ECO_PATCH_LEFS) --cells $(ECO_BUILD)/added_cells.txt

# clock arrival of each new flop against the other sinks of its leaf, slow corner
.PHONY: eco-sinks

eco-sinks: eco-picture
	SINKS_DEF=$(ECO_PNR)/final.def SINKS_SPEF=$(ECO_PNR)/$(SYNTH_TOP).spef SINKS_CELLS=$(ECO_BUILD)/added_cells.txt \
	    openroad -exit -no_init -threads $(PNR_THREADS) scripts/eco_sinks.tcl > $(ECO_BUILD)/sinks.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/sinks.log; exit 1; }
	@grep -E '^(sink|FIGURE)' $(ECO_BUILD)/sinks.log

# tables of the integration notes, from the views of the changed layout
.PHONY: eco-integration-tables

eco-integration-tables: eco-views
	$(ECO_BASE_RULES) integration-tables
