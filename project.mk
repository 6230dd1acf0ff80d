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

# continuous integration: bench, flow through placement, equivalence, early sign-off, floorplan rules
ci: bench place eq-placed check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

include checks.mk

# whole sign-off of the routed layout, then the project's own checks
signoff: $(FINAL_GDS) $(FINAL_SPEF) $(VIEWS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fdpch || status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
