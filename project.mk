SIGNOFF_CONFIG := signoff/fdpch.toml
SIGNOFF_JOBS ?= 4
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_FLAGS ?=

.PHONY: bench eq-placed ci signoff

# testbench, mutants and the lock through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_bench

# equivalence of the scan-stitched placed netlist with the RTL
eq-placed: $(PLACED_NETLIST)
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_SCAN=1

# continuous integration: bench, patched bench, flow through placement, equivalence, early sign-off, floorplan rules
ci: bench eco-bench place eq-placed check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

include checks.mk

# whole sign-off of the base and of the change on it, each with the project's own checks
# The two configurations run side by side, each with its own share of the cores.
ECO_SIGNOFF_CONFIG := signoff/fdpch_eco.toml
SIGNOFF_LOGS := $(BUILD)/signoff_logs

signoff: $(FINAL_GDS) $(FINAL_SPEF) $(VIEWS) eco-views
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fdpch \
	    > $(SIGNOFF_LOGS)/fdpch.log 2>&1 & base=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fdpch-eco \
	    > $(SIGNOFF_LOGS)/fdpch-eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat $(SIGNOFF_LOGS)/fdpch.log $(SIGNOFF_LOGS)/fdpch-eco.log; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status
