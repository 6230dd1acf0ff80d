# Power breakdown of a signed-off layout: make -f power.mk LEVEL=fdpch power-breakdown
# The workload runs on the RTL of POWER_SOURCE, which must be the checkout that the sign-off read.
.DEFAULT_GOAL := power-breakdown

LEVEL ?= fdpch
BUILD ?= build/$(LEVEL)
include flow/modes.mk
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

# power of one symbol period of full traffic: make -f power.mk LEVEL=fdpch symbol-power
# The routed netlist runs the workload three times: once to trace the pass count and the macro
# pins, once to dump the chosen window and once to dump the whole run for the comparison.
include tools/pnr.mk

SYMBOL_DIR ?= $(BUILD)/symbol_power
SYMBOL_TABLES ?= $(SYMBOL_DIR)/tables
SYMBOL_SPEF ?= $(POWER_LAYOUT)/$(SYNTH_TOP).spef
SYMBOL_SCOPE := fdpch_tb/dut
SYMBOL_SIGNOFF_LIBS = $(shell sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(POWER_SIGNOFF)/power/power.tcl | tr -d '"')
SYMBOL_MACRO_LIBS = $(filter-out %stdcell_typ_1p20V_25C.lib,$(SYMBOL_SIGNOFF_LIBS))
SYMBOL_FILES = $(abspath $(SIM_CELLS)) $(abspath tb/cells/clock_gates.v) $(filter-out $(SIM_CELLS) tb/cells/clock_gates.v,$(SIM_MODELS)) \
    $(abspath $(POWER_NETLIST)) $(abspath $(POWER_SOURCE)/tb/fdpch_tb.sv)

.PHONY: symbol-power

$(SYMBOL_DIR)/symbol_trace.sv $(SYMBOL_DIR)/symbol_dump.sv &: $(POWER_NETLIST) scripts/symbol_power.py
	@mkdir -p $(SYMBOL_DIR)
	python3 scripts/symbol_power.py monitors --netlist $(POWER_NETLIST) --prefix "$(CORE_PATH)" \
	    --trace $(SYMBOL_DIR)/symbol_trace.sv --dump $(SYMBOL_DIR)/symbol_dump.sv

$(SYMBOL_DIR)/%.f: $(SIM_CELLS) $(SYMBOL_DIR)/%.sv
	@printf '%s\n' $(SYMBOL_FILES) $(abspath $(SYMBOL_DIR)/$*.sv) > $@

# trace of the pass count and the macro pins, one line a cycle
$(SYMBOL_DIR)/trace.txt: $(SYMBOL_DIR)/symbol_trace.f
	cd $(POWER_SOURCE) && $(call sim_run,$(abspath $<),fdpch_tb symbol_trace,\
	    $(POWER_WORKLOAD) $(BENCH_DEFINES) +trace_file=$(abspath $@).tmp) < /dev/null > $(abspath $(SYMBOL_DIR))/trace.log 2>&1 \
	    || { tail -20 $(SYMBOL_DIR)/trace.log; exit 1; }
	@grep -q '^BENCH PASS' $(SYMBOL_DIR)/trace.log || { grep -E '^(ERROR|FATAL|BENCH)' $(SYMBOL_DIR)/trace.log | head -5; exit 1; }
	@mv $@.tmp $@

$(SYMBOL_DIR)/window.json: $(SYMBOL_DIR)/trace.txt
	python3 scripts/symbol_power.py window --trace $< --out $@

# the dumps end the run at their last cycle
window_cycles = $(shell python3 -c 'import json, sys; window = json.load(open(sys.argv[1])); \
    print(window["first"], window["last"]) if sys.argv[2] == "window" else print(2, window["run_cycles"])' $(1) $(2))

$(SYMBOL_DIR)/%.vcd: $(SYMBOL_DIR)/window.json $(SYMBOL_DIR)/symbol_dump.f
	$(eval cycles := $(call window_cycles,$<,$*))
	cd $(POWER_SOURCE) && $(call sim_run,$(abspath $(SYMBOL_DIR))/symbol_dump.f,fdpch_tb symbol_dump,\
	    $(POWER_WORKLOAD) $(BENCH_DEFINES) +dump_first=$(word 1,$(cycles)) +dump_last=$(word 2,$(cycles)) \
	    +dump_file=$(abspath $@).tmp) < /dev/null > $(abspath $(SYMBOL_DIR))/$*_dump.log 2>&1 \
	    || { tail -20 $(SYMBOL_DIR)/$*_dump.log; exit 1; }
	@grep '^DUMP' $(SYMBOL_DIR)/$*_dump.log
	@mv $@.tmp $@

$(SYMBOL_DIR)/%.tsv: $(SYMBOL_DIR)/%.vcd scripts/symbol_power.tcl
	$(call check_input,$(POWER_SIGNOFF)/power/power.tcl)
	POWER_LIBS="$(SYMBOL_SIGNOFF_LIBS)" POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=$(SYNTH_TOP) POWER_SPEF=$(SYMBOL_SPEF) \
	    POWER_VCD=$< POWER_SCOPE=$(SYMBOL_SCOPE) POWER_TABLE=$@.tmp \
	    $(PNR_RUN) scripts/symbol_power.tcl > $(SYMBOL_DIR)/$*_power.log 2>&1 || { tail -20 $(SYMBOL_DIR)/$*_power.log; exit 1; }
	@grep -E '^(Total|UNANNOTATED pins)' $(SYMBOL_DIR)/$*_power.log
	@mv $@.tmp $@

symbol-power: $(SYMBOL_DIR)/window.tsv $(SYMBOL_DIR)/run.tsv
	$(call check_input,$(POWER_SIGNOFF)/report.json)
	python3 scripts/symbol_power.py tables --window $(SYMBOL_DIR)/window.json --window-power $(SYMBOL_DIR)/window.tsv \
	    --run-power $(SYMBOL_DIR)/run.tsv --signoff $(POWER_SIGNOFF) --def $(POWER_LAYOUT)/final.def \
	    --source $(POWER_SOURCE) $(addprefix --liberty ,$(SYMBOL_MACRO_LIBS)) --period-ns $(POWER_PERIOD_NS) \
	    --run "$(POWER_RUN)" --out $(SYMBOL_TABLES)

# power at 138.24 MHz with the same work a chip: make -f power.mk LEVEL=fdpch480 grade-power
# The sign-off's power run again with the clock trees and every ungated clock pin toggling 8.68/7.23 times as
# often, and every other net at the workload run's rate.
.PHONY: grade-power
grade-power:
	$(call check_input,$(POWER_SIGNOFF)/power/power.tcl)
	python3 scripts/grade_power.py $(POWER_SIGNOFF)/power $(BUILD)/grade_power --period $(POWER_PERIOD_NS) \
	    --fast-period $(call mode_period,func_fast)
