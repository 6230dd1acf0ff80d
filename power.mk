# Power breakdown of a signed-off layout: make -f power.mk LEVEL=fdpch power-breakdown
# The workload runs on the RTL of POWER_SOURCE, which must be the checkout that the sign-off read.
.DEFAULT_GOAL := power-breakdown

LEVEL ?= fdpch
BUILD ?= build/$(LEVEL)
include flow/levels/$(LEVEL).mk
include tools/synth.mk
PNR_DIR ?= $(BUILD)/pnr
include checks.mk

POWER_SOURCE ?= .
POWER_DIR ?= $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff/$(SYNTH_TOP)
POWER_LAYOUT ?= $(PNR_DIR)
POWER_RUN ?= the sign-off in $(POWER_SIGNOFF)
POWER_TABLES ?= runs/power/$(LEVEL)
POWER_PERIOD_NS := 8.68
POWER_WORKLOAD := +test=workload +period_ns=$(POWER_PERIOD_NS)

POWER_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_NETLIST = $(POWER_LAYOUT)/$(SYNTH_TOP).final.v
POWER_LOG = $(POWER_DIR)/workload.log
POWER_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(POWER_SOURCE)/$(DESIGN_JSON) 2>/dev/null)

# the core's path inside the top, such as u_fdpch. for fdpch480
CORE_PATH := $(patsubst -DCORE_PATH=%,%,$(filter -DCORE_PATH=%,$(BENCH_DEFINES)))
MONITOR_CORE := $(patsubst %.,%,fdpch_tb.dut.$(CORE_PATH))
MONITOR_TOPS := fdpch_tb macro_access_monitor register_load_monitor

.PHONY: power-sim power-breakdown

$(POWER_DIR)/register_load_monitor.sv: $(POWER_NETLIST) scripts/load_monitor.py scripts/netlist_graph.py
	@mkdir -p $(dir $@)
	python3 scripts/load_monitor.py $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) \
	    --prefix "$(CORE_PATH)" -o $@

# the run starts in POWER_SOURCE, so every name outside it is absolute
$(POWER_DIR)/files.f: $(SIM_CELLS) $(POWER_DIR)/register_load_monitor.sv power.mk
	@test -n "$(POWER_RTL)" || { echo "$@: no RTL files in $(POWER_SOURCE)/$(DESIGN_JSON)"; exit 1; }
	@printf '%s\n' $(abspath $(SIM_CELLS)) $(filter-out $(SIM_CELLS),$(SIM_MODELS)) $(POWER_RTL) tb/fdpch_tb.sv \
	    $(abspath tests/monitors/macro_access_monitor.sv) $(abspath $(POWER_DIR)/register_load_monitor.sv) > $@

$(POWER_LOG): $(POWER_DIR)/files.f tests/monitors/macro_access_monitor.sv
	cd $(POWER_SOURCE) && $(call sim_run,$(abspath $(POWER_DIR)/files.f),$(MONITOR_TOPS),\
	    $(POWER_WORKLOAD) $(BENCH_DEFINES) -DMONITOR_CORE=$(MONITOR_CORE)) < /dev/null > $(abspath $@).tmp 2>&1 \
	    || { tail -20 $(abspath $@).tmp; exit 1; }
	@grep -q '^BENCH PASS' $@.tmp || { grep -E '^(ERROR|FATAL|BENCH)' $@.tmp | head -5; exit 1; }
	@mv $@.tmp $@
	@grep -E '^(BENCH|ACCESS|UNIT)' $@

power-sim: $(POWER_LOG)

power-breakdown: $(POWER_LOG)
	$(call check_input,$(POWER_SIGNOFF)/report.json)
	$(call check_input,$(POWER_LAYOUT)/final.def)
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
	    --def $(POWER_LAYOUT)/final.def $(CHECK_LEFS) $(addprefix --liberty ,$(POWER_LIBS)) \
	    --simulation $(POWER_LOG) --source $(POWER_SOURCE) --prefix "$(CORE_PATH)" --run "$(POWER_RUN)" \
	    --utilization-max $(UTILIZATION_MAX_PCT) --out $(POWER_TABLES)
