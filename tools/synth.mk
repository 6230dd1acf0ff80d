# Targets: cells (approved and don't-use lists), synth (SYNTH_NETLIST with its reports), equivalence,
# equivalence-netlists.
# For other steps: SYNTH_NETLIST, SYNTH_SDC, APPROVED_LIST, DONT_USE_LIST, STDCELL_SLOW_LIB, SRAM_MACROS.
# equivalence proves EQ_NETLIST (default SYNTH_NETLIST) against the RTL; EQ_SCAN=1 for a scan-stitched netlist.
# equivalence-netlists proves a scan-stitched EQ_NETLIST against EQ_GOLDEN_NETLIST (default SYNTH_NETLIST).
# SYNTH_PARAMETERS (NAME=VALUE ..) overrides parameters of the top; SYNTH_UNIT_NAMES=1 names every cell by its unit.

BUILD ?= build
DESIGN_JSON ?= design.json
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
TECH_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: FORCE cells synth equivalence equivalence-netlists

# cell lists
CELL_DIR := $(BUILD)/synth/cells
APPROVED_LIST := $(CELL_DIR)/approved.txt
DONT_USE_LIST := $(CELL_DIR)/dont_use.txt

$(CELL_DIR)/inputs.sha256: FORCE
	@python3 scripts/stamp.py $@ scripts/cell_list.py scripts/liberty.py $(STDCELL_SLOW_LIB)

$(APPROVED_LIST) $(DONT_USE_LIST) &: $(CELL_DIR)/inputs.sha256
	python3 scripts/cell_list.py --liberty $(STDCELL_SLOW_LIB) $(APPROVED_LIST) $(DONT_USE_LIST) > $(CELL_DIR)/cell_list.log
	@cat $(CELL_DIR)/cell_list.log

cells: $(APPROVED_LIST) $(DONT_USE_LIST)

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_TOP ?= fdpch
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC := constraints/func.sdc
SYNTH_THREADS ?= 4
SYNTH_RESETS := rst_core_n presetn
SYNTH_CLOCK_GATING ?= 1
SYNTH_GATE_MIN_BITS := 4
SYNTH_TEST_ENABLE := scan_en
SYNTH_PARAMETERS ?=
SYNTH_UNIT_NAMES ?= 0

design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
    print(" ".join(value) if isinstance(value, list) else " ".join(f"{k}={v}" for k, v in value.items()))' 2>/dev/null)
SYNTH_FILES = $(call design_field,files)
SYNTH_INCLUDES = $(call design_field,inc)
SYNTH_DEFINES = $(call design_field,defines)

$(SYNTH_DIR)/inputs.sha256: FORCE $(APPROVED_LIST) $(DONT_USE_LIST)
	@test -f $(DESIGN_JSON) || { echo "synthesis: $(DESIGN_JSON) not found"; exit 1; }
	@test -n "$(SYNTH_FILES)" || { echo "synthesis: $(DESIGN_JSON) lists no files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' "top $(SYNTH_TOP)" "threads $(SYNTH_THREADS)" "resets $(SYNTH_RESETS)" \
	    "clock gating $(SYNTH_CLOCK_GATING) $(SYNTH_GATE_MIN_BITS) $(SYNTH_TEST_ENABLE)" \
	    "macros $(SRAM_MACROS)" "defines $(SYNTH_DEFINES)" \
	    $(if $(SYNTH_PARAMETERS),"parameters $(SYNTH_PARAMETERS)") \
	    $(if $(filter 1,$(SYNTH_UNIT_NAMES)),"unit names") \
	    $(if $(CLK_CORE_PERIOD),"clk_core period $(CLK_CORE_PERIOD)") > $(SYNTH_DIR)/settings.txt
	@python3 scripts/stamp.py $@ $(DESIGN_JSON) $(SYNTH_FILES) $(SYNTH_INCLUDES) $(SYNTH_SDC) \
	    tools/synth.tcl $(SYNTH_DIR)/settings.txt $(APPROVED_LIST) $(DONT_USE_LIST) \
	    $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(TECH_LEFS) $(SRAM_LEFS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(APPROVED_LIST) $(DONT_USE_LIST)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDES="$(SYNTH_INCLUDES)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_UNIT_NAMES=$(SYNTH_UNIT_NAMES) \
	SYNTH_SDC=$(SYNTH_SDC) CLK_CORE_PERIOD=$(CLK_CORE_PERIOD) SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
	SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) SYNTH_TEST_ENABLE=$(SYNTH_TEST_ENABLE) \
	SYNTH_MACROS="$(SRAM_MACROS)" APPROVED_CELLS=$(APPROVED_LIST) DONT_USE_CELLS=$(DONT_USE_LIST) \
	PDK_ROOT=$(PDK_ROOT) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001|ERROR|clock gates have SCE' $(SYNTH_DIR)/synth.log || true
	python3 scripts/check_offlist.py --approved $(APPROVED_LIST) $@ > $(SYNTH_DIR)/offlist.txt \
	    || { cat $(SYNTH_DIR)/offlist.txt; rm -f $@; exit 1; }
	@tail -1 $(SYNTH_DIR)/offlist.txt
	@sed -n '1,13p' $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# equivalence of a netlist with the RTL
# the checker refuses paths through symbolic links and inputs in its own folder, so it runs in the
# resolved build folder with every input copied one level below
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_SCAN ?= 0
EQ_CLOCKS := clk_core pclk
EQ_SCAN_OUTPUTS := scan_out
EQ_BUDGET_S ?= 3600
EQ_LIBS := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
EQ_REMOVED_PORTS = $(if $(filter 1,$(EQ_SCAN)),$(EQ_SCAN_OUTPUTS))
comma := ,
EQ_CONSTANTS = $(if $(filter 1,$(EQ_SCAN)),scan_en: 0$(comma) test_mode: 0)
EQ_OPEN_VALUES := ^(x|undriven|full_case|parallel_case)

equivalence: $(EQ_NETLIST)
	@test -d $(EQ_HINTS) || { echo "eqcheck: hints folder $(EQ_HINTS) not found"; exit 1; }
	mkdir -p $(BUILD)/eq
	set -e; eq_dir=$$(cd $(BUILD)/eq && pwd -P); \
	rm -rf $$eq_dir/*; \
	mkdir -p $$eq_dir/in; \
	cp -r $(EQ_HINTS) $$eq_dir/in/hints; \
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -I ,$(SYNTH_INCLUDES)) \
	    $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	    --findings $$eq_dir/in/ref.findings -o $$eq_dir/in/ref.v $(SYNTH_FILES) 2> $$eq_dir/ref.log \
	    || { tail -20 $$eq_dir/ref.log; exit 1; }; \
	python3 tools/eqcheck/drop_ports.py $(EQ_NETLIST) $$eq_dir/in/netlist.v $(EQ_REMOVED_PORTS); \
	golden_x=free; \
	if grep -qE '$(EQ_OPEN_VALUES) ' $$eq_dir/in/ref.findings; then \
	    golden_x=dont_care; \
	    echo "eqcheck: the RTL leaves these values open, so an x of the reference may take any value:"; \
	    grep -E '$(EQ_OPEN_VALUES) ' $$eq_dir/in/ref.findings; \
	fi; \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBERTY@|$(shell echo $(EQ_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")|" \
	    -e "s|@CLOCKS@|$(shell echo $(EQ_CLOCKS) | sed 's/ /, /g')|" \
	    -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    tools/eqcheck/job.yaml.in > $$eq_dir/job.yaml; \
	cd $$eq_dir && eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	grep -E 'Verdict|error' run.log || tail -5 run.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi

# equivalence of a scan-stitched netlist with another netlist, in functional mode
# eqcheck found no relation between the registers of the RTL and of fdpch's placed netlist at release 1.6
# (exit 2), while it proved the synthesized netlist against the RTL and the placed one against the
# synthesized one, so placed netlists are proved in these two steps
EQ_GOLDEN_NETLIST ?= $(SYNTH_NETLIST)

equivalence-netlists: $(EQ_NETLIST) $(EQ_GOLDEN_NETLIST)
	mkdir -p $(BUILD)/eq_netlists
	set -e; eq_dir=$$(cd $(BUILD)/eq_netlists && pwd -P); \
	rm -rf $$eq_dir/*; \
	mkdir -p $$eq_dir/in; \
	python3 tools/eqcheck/drop_ports.py $(EQ_GOLDEN_NETLIST) $$eq_dir/in/golden.v $(EQ_SCAN_OUTPUTS); \
	python3 tools/eqcheck/drop_ports.py $(EQ_NETLIST) $$eq_dir/in/netlist.v $(EQ_SCAN_OUTPUTS); \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	    -e "s|@LIBERTY@|$(shell echo $(EQ_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")|" \
	    -e "s|@CLOCKS@|$(shell echo $(EQ_CLOCKS) | sed 's/ /, /g')|" \
	    -e "s|@THREADS@|$(SYNTH_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    tools/eqcheck/netlists.yaml.in > $$eq_dir/job.yaml; \
	cd $$eq_dir && eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	grep -E 'Verdict|error' run.log || tail -5 run.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi
