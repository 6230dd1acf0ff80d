# release 1.5: revision 1 on the metal masks of the routed release 1.4 layout

REV1_BUILD := $(BUILD)/rev1
REV1_SRC := $(REV1_BUILD)/src
REV1_PATCH := eco/revision1.patch
REV1_TREES := rtl tb model tests/cases tests/input_wait
REV1_DESIGN_JSON := eco/design.json
REV1_SYNTH_DIR := $(REV1_BUILD)/synth
REV1_SYNTH_NETLIST := $(REV1_SYNTH_DIR)/$(SYNTH_TOP).v
REV1_SIGNOFF_CONFIG := signoff/fdpch_rev1.toml
REV1_SPARES_USED := eco/spares_used.txt

.PHONY: rev1-src rev1-synth rev1-bench rev1-input-wait rev1-base rev1-route rev1-views rev1-masks rev1-footprint \
    rev1-mutants rev1-picture rev1-own-checks

# patched copy of the sources
# The patch must apply exactly, so a source that drifted from release 1.4 stops the build here.
$(REV1_BUILD)/src.sha256: FORCE
	@mkdir -p $(REV1_BUILD)
	@python3 scripts/stamp.py $@ $(REV1_PATCH) $(REV1_TREES)

$(REV1_SRC)/applied: $(REV1_BUILD)/src.sha256
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)/tests
	cp -r rtl tb model $(REV1_SRC)/
	cp -r tests/cases tests/input_wait $(REV1_SRC)/tests/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(REV1_SRC) < $(REV1_PATCH) > $(REV1_BUILD)/patch.log 2>&1 \
	    || { cat $(REV1_BUILD)/patch.log; rm -rf $(REV1_SRC); exit 1; }
	@grep -c '^patching file' $(REV1_BUILD)/patch.log | sed 's/^/patched files: /'
	@touch $@

rev1-src: $(REV1_SRC)/applied

# the patched testbench with its own cases, through the sign-off command
REV1_BENCH_CHECKS ?= lock,design,bench,coverage

rev1-bench: $(REV1_SRC)/applied
	signoff run $(REV1_SIGNOFF_CONFIG) --only $(REV1_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_rev1_bench

# the exact INPUT_WAIT reads of the patched bench on the patched RTL
REV1_CHECK_DIR := $(BUILD)/checks_rev1
REV1_INPUT_WAIT_BENCH := $(REV1_SRC)/tests/input_wait/input_wait_exact_tb.sv

rev1-input-wait: $(REV1_SRC)/applied
	$(MAKE) --no-print-directory check-input-wait CHECK_DIR=$(REV1_CHECK_DIR) DESIGN_JSON=$(REV1_DESIGN_JSON) \
	    INPUT_WAIT_BENCH=$(REV1_INPUT_WAIT_BENCH)

# mutants of the changed RTL against the event register runs
# The runner copies a whole patched project for each mutant, so the project is
# copied here once, without its build, and patched as the sources are.
REV1_PROJECT := $(REV1_BUILD)/project
REV1_MUTANT_JOBS ?= 3

rev1-mutants: $(REV1_SRC)/applied
	rm -rf $(REV1_PROJECT) $(REV1_BUILD)/mutants
	mkdir -p $(REV1_PROJECT)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(REV1_PROJECT)
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(REV1_PROJECT) < $(REV1_PATCH) > $(REV1_BUILD)/project_patch.log
	PDK_ROOT=$(PDK_ROOT) python3 eco/mutants/run_mutants.py --root $(REV1_PROJECT) --out $(REV1_BUILD)/mutants \
	    --jobs $(REV1_MUTANT_JOBS) --threads $(SIM_THREADS)

# synthesis of the patched RTL with the base's script and settings
rev1-synth: $(REV1_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REV1_SYNTH_DIR) DESIGN_JSON=$(REV1_DESIGN_JSON)

# the rebuilt base against the released layout
# Every layer of the GDS and every section of the DEF must match the digest
# of release 1.4, so that the masks are listed against what went to the fab.
rev1-base: $(FINAL_GDS) $(FINAL_DEF)
	$(MAKE) --no-print-directory check-base

# the change: spares of group 12 rewired, changed nets routed alone
REV1_PNR := $(REV1_BUILD)/pnr
REV1_SCRIPT := eco/revision1.tcl
REV1_STAGE_INPUTS := $(FLOW_INPUTS) flow/eco.tcl flow/eco_route.tcl flow/report.tcl scripts/splice_def.py \
    $(REV1_SCRIPT) constraints/func.sdc

$(REV1_BUILD)/stage.sha256: FORCE $(DONT_USE_LIST)
	@mkdir -p $(REV1_BUILD)
	@echo "threads $(PNR_THREADS)" > $(REV1_BUILD)/stage.settings
	@python3 scripts/stamp.py $@ $(REV1_STAGE_INPUTS) $(REV1_BUILD)/stage.settings $(FINAL_DEF)

$(REV1_PNR)/6_3_eco.odb: $(PNR_DIR)/6_2_detail_route.odb $(FINAL_SPEF) $(REV1_BUILD)/stage.sha256
	$(MAKE) --no-print-directory rev1-base
	rm -rf $(REV1_BUILD)/views
	$(MAKE) --no-print-directory eco -o $(PNR_DIR)/6_2_detail_route.odb ECO_METAL_ONLY=1 ECO_SCRIPT=$(REV1_SCRIPT) \
	    ECO_DIR=$(REV1_PNR)
	ln -sfn 6_3_eco.odb $(REV1_PNR)/6_2_detail_route.odb

# extraction, layout and views of the changed database, by the base's own rules
REV1_BASE_RULES = $(MAKE) --no-print-directory PNR_DIR=$(REV1_PNR) VIEWS_DIR=$(REV1_BUILD)/views \
    -o $(REV1_PNR)/6_2_detail_route.odb -o $(REV1_PNR)/final.def -o $(REV1_PNR)/$(SYNTH_TOP).final.v

rev1-route: $(REV1_PNR)/6_3_eco.odb
	$(REV1_BASE_RULES) route $(REV1_PNR)/final.gds

rev1-views: rev1-route
	$(REV1_BASE_RULES) SPARES_USED=$(REV1_SPARES_USED) views
	$(MAKE) --no-print-directory rev1-masks
	cp $(REV1_MASKS) $(REV1_BUILD)/views/masks_to_remake.txt
	cp $(RELEASE_DIGEST) $(REV1_BUILD)/views/

# the change's layout with the group whose spares it takes in green
REV1_PICTURE := doc/revision1.png

rev1-picture: rev1-route
	python3 scripts/spare_picture.py $(REV1_PNR)/final.def $(REV1_PICTURE) $(CHECK_LEFS) --width 900 \
	    --used $(REV1_SPARES_USED)

# masks that the change remakes
# Every layer below Metal1, TopVia1, TopMetal1 and TopMetal2 must equal release 1.4, and the DEF
# outside the regular nets (cells, pins, blockages, the power grid) too.
REV1_MASKS := $(REV1_BUILD)/masks.txt

rev1-masks: rev1-route
	$(MAKE) --no-print-directory check-masks MASK_GDS=$(REV1_PNR)/final.gds MASK_DEF=$(REV1_PNR)/final.def \
	    MASK_LIST=$(REV1_MASKS)

# the abstract of the change against that of release 1.4
# No port net is rerouted, so the two must be equal but for comment lines.
rev1-footprint: rev1-views $(VIEWS)
	@mkdir -p $(REV1_CHECK_DIR)
	grep -v '^#' $(VIEWS_DIR)/fdpch.lef > $(REV1_CHECK_DIR)/release_1_4.lef
	grep -v '^#' $(REV1_BUILD)/views/fdpch.lef > $(REV1_CHECK_DIR)/release_1_5.lef
	cmp $(REV1_CHECK_DIR)/release_1_5.lef $(REV1_CHECK_DIR)/release_1_4.lef
	@echo "PASS: the abstract of revision 1 equals that of release 1.4, antenna figures included"

# the project's own checks on the changed layout, against the patched RTL and bench
REV1_CHECK_VARS = CHECK_DIR=$(REV1_CHECK_DIR) CHECK_DEF=$(REV1_PNR)/final.def CHECK_GDS=$(REV1_PNR)/final.gds \
    CHECK_NETLIST=$(REV1_PNR)/$(SYNTH_TOP).final.v CHECK_SPEF=$(REV1_PNR)/$(SYNTH_TOP).spef \
    SYNTH_NETLIST=$(REV1_SYNTH_NETLIST) DESIGN_JSON=$(REV1_DESIGN_JSON) SPARES_USED=$(REV1_SPARES_USED) \
    INPUT_WAIT_BENCH=$(REV1_INPUT_WAIT_BENCH)
REV1_OWN_CHECKS := check-scan check-chain-balance check-xprop check-utilization check-hold-area check-offlist check-tm2 \
    check-clocks check-input-wait check-input-wait-synth check-input-wait-netlist check-spares

rev1-own-checks: rev1-synth rev1-masks
	status=0; \
	$(MAKE) --no-print-directory -k $(REV1_OWN_CHECKS) $(REV1_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory rev1-footprint || status=1; \
	exit $$status
