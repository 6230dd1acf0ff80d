SIGNOFF_JOBS ?= 4
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_FLAGS ?=
LEVEL_LOGS := build/logs

.PHONY: bench eq-placed ci ci-level signoff signoff-inputs signoff-level own-checks-level check-footprint

# testbench, mutants and the lock through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_bench

# equivalence of the scan-stitched placed netlist with the RTL, through the synthesized netlist
eq-placed: $(PLACED_NETLIST)
	$(MAKE) equivalence
	$(MAKE) equivalence-netlists EQ_NETLIST=$(PLACED_NETLIST)

# one target for every level, side by side, each with its own log
# usage: $(call each_level,TARGET,MAKE FLAGS)
define each_level
	@mkdir -p $(LEVEL_LOGS)
	@status=0; pids=""; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level $(2) $(1) > $(LEVEL_LOGS)/$$level.$(1).log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do echo "== $$level: make $(1)"; cat $(LEVEL_LOGS)/$$level.$(1).log; done; \
	exit $$status
endef

# continuous integration of one level: bench, flow through placement, equivalence, floorplan rules,
# exact INPUT_WAIT reads, held register writes cut by an APB reset, record latency of the storm runs in time,
# port digests against release 1.6 and the early sign-off, and at fdpch its synthesized netlist against its
# committed digest and the RTL at four channels
ci-level: bench place $(if $(filter fdpch,$(LEVEL)),check-netlist-digest check-four-channels) eq-placed check-floorplan \
    check-input-wait check-apb-abort check-latency check-digests early

# the levels run side by side, so each takes one digest run at a time
ci:
	$(call each_level,ci-level,DIGEST_JOBS=1)

include checks.mk
include spares.mk

# footprint of the fdpch abstract against release 1.12, the L that the sizing rule gives for its netlist
# Outline, pins and obstructions must match byte for byte. The antenna
# figures follow the wires and gates behind each pin, so they are left out of
# the comparison and their changes are counted.
RELEASE_LEF := doc/integration/fdpch_release_1_12.lef
RELEASE_FOOTPRINT := 1.12
FOOTPRINT_DIR := $(CHECK_DIR)/footprint

check-footprint: $(VIEWS)
	@test "$(LEVEL)" = fdpch || { echo "check-footprint: only fdpch holds a released footprint"; exit 1; }
	$(call check_input,$(RELEASE_LEF))
	@mkdir -p $(FOOTPRINT_DIR)
	grep -v -e '^#' -e 'ANTENNA' $(VIEWS_DIR)/fdpch.lef > $(FOOTPRINT_DIR)/layout.lef
	grep -v -e '^#' -e 'ANTENNA' $(RELEASE_LEF) > $(FOOTPRINT_DIR)/release.lef
	cmp $(FOOTPRINT_DIR)/layout.lef $(FOOTPRINT_DIR)/release.lef
	@grep -v '^#' $(RELEASE_LEF) > $(FOOTPRINT_DIR)/antenna_release.lef
	@grep -v '^#' $(VIEWS_DIR)/fdpch.lef > $(FOOTPRINT_DIR)/antenna_layout.lef
	@echo "antenna lines changed since release $(RELEASE_FOOTPRINT): $$(diff $(FOOTPRINT_DIR)/antenna_release.lef \
	    $(FOOTPRINT_DIR)/antenna_layout.lef | grep -c '^>.*ANTENNA')"
	@echo "PASS: outline, pins and obstructions of the abstract equal those of release $(RELEASE_FOOTPRINT)"

# whole sign-off of both levels, each with the project's own checks
# The levels build and sign off side by side, each with its own share of the cores.
signoff-inputs: $(FINAL_GDS) $(FINAL_SPEF) $(VIEWS) metal-trial

signoff-level:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SYNTH_TOP)

own-checks-level: own-checks $(if $(filter fdpch,$(LEVEL)),check-footprint check-netlist-digest check-four-channels)

signoff:
	$(call each_level,signoff-inputs)
	status=0; \
	$(MAKE) --no-print-directory signoff-sessions || status=1; \
	$(MAKE) --no-print-directory -k own-checks-all || status=1; \
	exit $$status

.PHONY: signoff-sessions own-checks-all
signoff-sessions:
	$(call each_level,signoff-level)

own-checks-all:
	$(call each_level,own-checks-level,-k)
