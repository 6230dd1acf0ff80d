SIGNOFF_CONFIG := signoff/fdpch.toml
SIGNOFF_JOBS ?= 4
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_FLAGS ?=

.PHONY: bench eq-placed ci signoff check-footprint

# testbench, mutants and the lock through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_bench

# equivalence of the scan-stitched placed netlist with the RTL
eq-placed: $(PLACED_NETLIST)
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_SCAN=1

# continuous integration: bench and patched bench, flow through placement, equivalence, early sign-off,
# floorplan rules, exact reads on the base and on the patched RTL
ci: bench rev1-bench place eq-placed check-floorplan check-input-wait rev1-input-wait
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

include checks.mk
include spares.mk

# footprint of the hand-off abstract against release 1.2
# Outline, pins and obstructions must match byte for byte. The antenna
# figures follow the wires and gates behind each pin, so they are left out of
# the comparison and their changes are counted.
RELEASE_LEF := doc/integration/fdpch_release_1_2.lef
FOOTPRINT_DIR := $(CHECK_DIR)/footprint

check-footprint: $(VIEWS)
	$(call check_input,$(RELEASE_LEF))
	@mkdir -p $(FOOTPRINT_DIR)
	grep -v -e '^#' -e 'ANTENNA' $(VIEWS_DIR)/fdpch.lef > $(FOOTPRINT_DIR)/release_1_4.lef
	grep -v -e '^#' -e 'ANTENNA' $(RELEASE_LEF) > $(FOOTPRINT_DIR)/release_1_2.lef
	cmp $(FOOTPRINT_DIR)/release_1_4.lef $(FOOTPRINT_DIR)/release_1_2.lef
	@grep -v '^#' $(RELEASE_LEF) > $(FOOTPRINT_DIR)/antenna_1_2.lef
	@grep -v '^#' $(VIEWS_DIR)/fdpch.lef > $(FOOTPRINT_DIR)/antenna_1_4.lef
	@echo "antenna lines changed since release 1.2: $$(diff $(FOOTPRINT_DIR)/antenna_1_2.lef \
	    $(FOOTPRINT_DIR)/antenna_1_4.lef | grep -c '^>.*ANTENNA')"
	@echo "PASS: outline, pins and obstructions of the abstract equal those of release 1.2"

# whole sign-off of the base and of revision 1 on it, each with the project's own checks
# The two configurations run side by side, each with its own share of the cores.
SIGNOFF_LOGS := $(BUILD)/signoff_logs

signoff: $(FINAL_GDS) $(FINAL_SPEF) $(VIEWS) rev1-synth rev1-views
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fdpch \
	    > $(SIGNOFF_LOGS)/fdpch.log 2>&1 & base=$$!; \
	signoff run $(REV1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fdpch-rev1 \
	    > $(SIGNOFF_LOGS)/fdpch-rev1.log 2>&1 & rev1=$$!; \
	wait $$base || status=1; \
	wait $$rev1 || status=1; \
	cat $(SIGNOFF_LOGS)/fdpch.log $(SIGNOFF_LOGS)/fdpch-rev1.log; \
	$(MAKE) -k own-checks check-footprint || status=1; \
	$(MAKE) -k rev1-own-checks || status=1; \
	exit $$status
