include tools/sim.mk

CHECK_DIR := $(BUILD)/checks
CHECK_DEF ?= $(PNR_DIR)/final.def
CHECK_GDS ?= $(PNR_DIR)/final.gds
CHECK_GDS_TOP ?= $(SYNTH_TOP)
CHECK_NETLIST ?= $(PNR_DIR)/$(SYNTH_TOP).final.v
CHECK_SPEF ?= $(PNR_DIR)/$(SYNTH_TOP).spef
CHECK_THREADS ?= 4
CHECK_PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
CHECK_LEFS = $(addprefix --lef ,$(TECH_LEFS) $(SRAM_LEFS))

UTILIZATION_MAX_PCT := 52
UTILIZATION_MIN_PCT := 50.5
HOLD_AREA_MAX_PCT := 8
CLOCK_MODES := $(MODES)
CLOCK_CORNERS := slow fast typ

.PHONY: own-checks check-scan check-chain-balance check-xprop check-xprop-rtl check-xprop-synth check-xprop-netlist \
    check-utilization check-hold-area check-offlist check-tm2 check-clocks measure

own-checks: check-scan check-chain-balance check-xprop check-utilization check-hold-area check-offlist check-tm2 \
    check-clocks check-input-wait check-input-wait-synth check-digests check-spares check-metal-eco check-mbist-faults \
    check-apb-abort check-latency

check_input = @test -f $(1) || { echo "$@: $(1) not found"; exit 1; }

# cell models for simulation
# the kit's own models update Q at once, so a flop behind a deeper clock path
# takes its neighbour's new value; models written from the Liberty use
# nonblocking updates and have no such race
SIM_CELLS := $(CHECK_DIR)/cells/liberty_cells.v
SIM_MODELS = $(SIM_CELLS) tb/cells/clock_gates.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

$(SIM_CELLS): $(STDCELL_SLOW_LIB)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(dir $@)/yosys.log 2>&1 \
	    || { cat $(dir $@)/yosys.log; rm -f $@; exit 1; }

# run a bench, show its summary, and pass only on exit 0 with a figure of 0
define sim_check
	@mkdir -p $(dir $(4))
	@printf '%s\n' $(5) > $(basename $(4)).f
	$(call sim_run,$(basename $(4)).f,$(1),$(2) $(BENCH_DEFINES)) > $(4) 2>&1; status=$$?; \
	grep -E '$(3)' $(4); \
	if [ $$status -ne 0 ] || ! grep -qE '^FIGURE \S+ 0$$' $(4); then \
	    grep -E '^(ERROR|FATAL|%Error)|error:' $(4) | head -5; echo "$@: failed, see $(4)"; exit 1; fi
endef

# scan shift through every chain
check-scan: $(SIM_CELLS)
	$(call check_input,$(CHECK_NETLIST))
	@mkdir -p $(CHECK_DIR)/scan
	python3 scripts/scan_chains.py $(CHECK_NETLIST) $(CHECK_LEFS) \
	    --plusargs $(CHECK_DIR)/scan/chains.f
	$(call sim_check,scan_shift_tb,-f $(CHECK_DIR)/scan/chains.f,^(chain|FIGURE),$(CHECK_DIR)/scan/sim.log,\
	    $(SIM_MODELS) $(CHECK_NETLIST) tb/scan_shift_tb.sv)

# chains within one flop of each other, traced in the netlist of the final layout
check-chain-balance:
	$(call check_input,$(CHECK_NETLIST))
	python3 scripts/scan_chains.py $(CHECK_NETLIST) $(CHECK_LEFS) --max-spread 1

# no control output unknown after reset
XPROP_RTL_FILES ?= $(SYNTH_FILES)
XPROP_SUMMARY := ^(FIGURE|\S+ unknown at|[0-9]+ clk_core)

check-xprop: check-xprop-rtl check-xprop-synth check-xprop-netlist

check-xprop-rtl: $(SIM_CELLS)
	$(call sim_check,xprop_tb,,$(XPROP_SUMMARY),$(CHECK_DIR)/xprop/rtl.log,\
	    $(SIM_MODELS) $(XPROP_RTL_FILES) tb/xprop_tb.sv)

check-xprop-synth: $(SIM_CELLS)
	$(call check_input,$(SYNTH_NETLIST))
	$(call sim_check,xprop_tb,,$(XPROP_SUMMARY),$(CHECK_DIR)/xprop/synth.log,\
	    $(SIM_MODELS) $(SYNTH_NETLIST) tb/xprop_tb.sv)

check-xprop-netlist: $(SIM_CELLS)
	$(call check_input,$(CHECK_NETLIST))
	$(call sim_check,xprop_tb,,$(XPROP_SUMMARY),$(CHECK_DIR)/xprop/netlist.log,\
	    $(SIM_MODELS) $(CHECK_NETLIST) tb/xprop_tb.sv)

# layout figures
check-utilization:
	$(call check_input,$(CHECK_DEF))
	python3 scripts/check_utilization.py $(CHECK_DEF) $(CHECK_LEFS) \
	    --min $(UTILIZATION_MIN_PCT) --max $(UTILIZATION_MAX_PCT)

check-hold-area:
	$(call check_input,$(CHECK_DEF))
	python3 scripts/check_hold_area.py $(CHECK_DEF) $(CHECK_LEFS) --max $(HOLD_AREA_MAX_PCT)

check-offlist: $(APPROVED_LIST)
	$(call check_input,$(CHECK_NETLIST))
	$(call check_input,$(CHECK_DEF))
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_offlist.py --approved $(APPROVED_LIST) $(CHECK_NETLIST) $(CHECK_DEF) \
	    > $(CHECK_DIR)/offlist.txt; status=$$?; \
	grep '^off-list' $(CHECK_DIR)/offlist.txt | head -20; \
	grep -v '^off-list' $(CHECK_DIR)/offlist.txt; \
	sed -nE 's/.* instances, .* ([0-9]+) off-list.*/\1/p' $(CHECK_DIR)/offlist.txt \
	    | awk '{ total += $$1 } END { print "FIGURE offlist_instances", total + 0 }'; \
	exit $$status

check-tm2:
	$(call check_input,$(CHECK_GDS))
	$(CHECK_PYTHON_KLAYOUT) scripts/check_tm2.py $(CHECK_GDS) --top $(CHECK_GDS_TOP)

# clock tree figures, one session for each mode and corner
check-clocks:
	$(call check_input,$(CHECK_DEF))
	@mkdir -p $(CHECK_DIR)/clocks
	@status=0; \
	for run in $(foreach mode,$(CLOCK_MODES),$(mode):$(call mode_sdc,$(mode)):$(call mode_period,$(mode))); do \
	    mode=$${run%%:*}; sdc=$$(echo $$run | cut -d: -f2); period=$${run##*:}; \
	    for corner in $(CLOCK_CORNERS); do \
	    log=$(CHECK_DIR)/clocks/$$mode.$$corner.log; \
	    CLOCK_DEF=$(CHECK_DEF) CLOCK_SDC=$$sdc CLK_CORE_PERIOD=$$period CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    CLOCK_SPEF=$$(echo "$(CHECK_SPEF)" | sed "s/CORNER/$$corner/g") \
	    timeout 1800 openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_clocks.tcl > $$log 2>&1 \
	        || status=1; \
	    grep -E '^(mode|clock|clk|pclk|macro|FIGURE|FAIL|PASS)' $$log; \
	    grep -q '^FIGURE' $$log || { grep -E 'Error|ERROR' $$log | head -3; status=1; }; \
	done; done; \
	exit $$status

# fdpch480 at 138.24 MHz: a copy of the testbench with a chip of 36 cycles on the cases written for it
FAST_DIR := $(CHECK_DIR)/fast_grade
FAST_BENCH := $(FAST_DIR)/fdpch_tb.sv
FAST_LIST := $(FAST_DIR)/files.f
FAST_CASES_DIR := tests/cases_fast
FAST_PERIOD_NS := 7.23
FAST_JOBS ?= 4
FAST_RUNS := "+test=workload" "+test=delays_wrap" "+test=config_midrun +stalls +seed=2" "+test=aligned_zero" \
    "+test=aligned_scan" "+test=paths_boundary" "+test=start_twice" "+test=strobe_hold" "+test=retime_load" \
    "+test=retime_reload" "+test=rescramble" "+test=reenable_path" "+test=walk_take" "+test=walk_pop" \
    "+test=hold_wake" "+test=scan_tie" "+test=timing_held" "+test=event_resets" "+test=event_held" \
    "+test=strobe_sums" "+test=start_skip" "+test=start_kept"

.PHONY: check-fast-grade fast-grade-run

ifeq ($(LEVEL),fdpch480)
own-checks: check-fast-grade
endif

check-fast-grade: $(SIM_CELLS)
	@test "$(LEVEL)" = fdpch480 || { echo "$@: the 138.24 MHz grade is fdpch480's alone"; exit 1; }
	python3 scripts/fast_bench.py bench tb/fdpch_tb.sv $(FAST_BENCH)
	@printf '%s\n' $(SIM_MODELS) $(SYNTH_FILES) $(FAST_BENCH) > $(FAST_LIST)
	python3 scripts/fast_bench.py run --level $(LEVEL) --list $(FAST_LIST) --cases $(FAST_CASES_DIR) \
	    --work $(FAST_DIR) --period-ns $(FAST_PERIOD_NS) --jobs $(FAST_JOBS) $(FAST_RUNS)

# one run of the copy, for scripts/fast_bench.py
fast-grade-run: SIM_THREADS := 1
fast-grade-run: SIM_TIMEOUT_S := 600
fast-grade-run:
	@test -f "$(FAST_LIST)" -a -n "$(FAST_RUN)" -a -n "$(FAST_LOG)" \
	    || { echo "$@: give FAST_LIST, FAST_RUN and FAST_LOG"; exit 1; }
	$(call sim_run,$(FAST_LIST),fdpch_tb,$(FAST_RUN) $(BENCH_DEFINES)) < /dev/null > $(FAST_LOG) 2>&1

# scheduler figures of the workload and of input bursts: walk length, cycles from a take to the next pick,
# longest refusal of a beat at a full write queue, and the longest wait of a pass after its ready chip
MEASURE_RUNS := "+test=workload" "+test=config_midrun +stalls +seed=2"
MEASURE_MONITORS := tests/monitors/refusal_monitor.sv tests/monitors/scheduler_monitor.sv tests/monitors/pass_age_monitor.sv

measure: $(SIM_CELLS)
	@mkdir -p $(CHECK_DIR)/measure
	@printf '%s\n' $(SIM_MODELS) $(SYNTH_FILES) tb/fdpch_tb.sv $(MEASURE_MONITORS) > $(CHECK_DIR)/measure/files.f
	@printf '%s\n' $(MEASURE_RUNS) > $(CHECK_DIR)/measure/runs.txt
	@status=0; index=0; while read -r run; do index=$$((index + 1)); \
	    log=$(CHECK_DIR)/measure/run$$index.log; echo "$$run"; \
	    $(call sim_run,$(CHECK_DIR)/measure/files.f,fdpch_tb,$$run $(BENCH_DEFINES)) < /dev/null > $$log 2>&1 || status=1; \
	    grep -E '^(FIGURE|BENCH)' $$log; grep -q '^BENCH PASS' $$log || status=1; \
	done < $(CHECK_DIR)/measure/runs.txt; exit $$status

# exact INPUT_WAIT reads around waits, clears and resets
INPUT_WAIT_BENCH := tests/input_wait/input_wait_exact_tb.sv
INPUT_WAIT_SUMMARY := ^(INPUT_WAIT:|FIGURE|BENCH)
input_wait_figure = @grep -qx 'FIGURE input_wait_mismatches 0' $(1) || { echo "$@: $(1) has no zero mismatch figure"; exit 1; }

.PHONY: check-input-wait check-input-wait-synth check-input-wait-netlist

check-input-wait: $(SIM_CELLS)
	$(call sim_check,input_wait_exact_tb,,$(INPUT_WAIT_SUMMARY),$(CHECK_DIR)/input_wait/rtl.log,\
	    $(SIM_MODELS) $(SYNTH_FILES) $(INPUT_WAIT_BENCH))
	$(call input_wait_figure,$(CHECK_DIR)/input_wait/rtl.log)

check-input-wait-synth: $(SIM_CELLS)
	$(call check_input,$(SYNTH_NETLIST))
	$(call sim_check,input_wait_exact_tb,-DINPUT_WAIT_NETLIST,$(INPUT_WAIT_SUMMARY),$(CHECK_DIR)/input_wait/synth.log,\
	    $(SIM_MODELS) $(SYNTH_NETLIST) $(INPUT_WAIT_BENCH))
	$(call input_wait_figure,$(CHECK_DIR)/input_wait/synth.log)

check-input-wait-netlist: $(SIM_CELLS)
	$(call check_input,$(CHECK_NETLIST))
	$(call sim_check,input_wait_exact_tb,-DINPUT_WAIT_NETLIST,$(INPUT_WAIT_SUMMARY),$(CHECK_DIR)/input_wait/netlist.log,\
	    $(SIM_MODELS) $(CHECK_NETLIST) $(INPUT_WAIT_BENCH))
	$(call input_wait_figure,$(CHECK_DIR)/input_wait/netlist.log)

# cell register writes held by queued chips and cut by an APB reset, with held writes that complete as controls
APB_ABORT_BENCH := tests/apb_abort/apb_abort_tb.sv
APB_ABORT_SUMMARY := ^(APB_ABORT:|FIGURE|BENCH)

.PHONY: check-apb-abort

check-apb-abort: $(SIM_CELLS)
	$(call sim_check,apb_abort_tb,,$(APB_ABORT_SUMMARY),$(CHECK_DIR)/apb_abort/rtl.log,\
	    $(SIM_MODELS) $(SYNTH_FILES) $(APB_ABORT_BENCH))
	@grep -qx 'FIGURE abort_mismatches 0' $(CHECK_DIR)/apb_abort/rtl.log \
	    || { echo "$@: $(CHECK_DIR)/apb_abort/rtl.log has no zero mismatch figure"; exit 1; }

# record latency in time of the strobe storms and of timing changes under load, the bench's figure from the
# acceptance of the symbol's last chip plus every cycle in which the input was refused, since a held input does not
# move the uplink slot. The bench prints no figure for a run with a reset, so the latency monitor gives it there,
# where every record is certain and received
LATENCY_DIR := $(CHECK_DIR)/latency
LATENCY_RUNS := storm_latency strobe_storm strobe_storm3 retime_return retime_repeat retime_recode wait_gate_few \
    wait_reset wait_gate
# runs over the limit that the open items list with their cause: wait_gate repeats one symbol at all 12 cells with
# every path at the last positions, 192 passes within two chips, more than the despreader's one pass in 64 cycles
# runs within 640 chips. Their figure is printed, and a failed bench still fails the check
LATENCY_LISTED := wait_gate
LATENCY_MONITOR := tests/monitors/refusal_monitor.sv tests/monitors/latency_monitor.sv
LATENCY_MAX_CHIPS := 640
LATENCY_CHIP_CYCLES := 30

.PHONY: check-latency

check-latency: $(SIM_CELLS)
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SYNTH_FILES) tb/fdpch_tb.sv $(LATENCY_MONITOR) > $(LATENCY_DIR)/files.f
	@status=0; for run in $(LATENCY_RUNS); do \
	    log=$(LATENCY_DIR)/$$run.log; \
	    $(call sim_run,$(LATENCY_DIR)/files.f,fdpch_tb,+test=$$run $(BENCH_DEFINES)) < /dev/null > $$log 2>&1; \
	    grep -E '^(FIGURE|BENCH)' $$log; \
	    listed=0; case " $(LATENCY_LISTED) " in *" $$run "*) listed=1;; esac; \
	    awk -v run=$$run -v limit=$(LATENCY_MAX_CHIPS) -v chip=$(LATENCY_CHIP_CYCLES) -v listed=$$listed ' \
	        /^BENCH PASS$$/ { passed = 1 } \
	        /^FIGURE record_latency_chips / { latency = $$3; latency_lines++; if (NF != 3 || $$3 !~ /^[0-9]+$$/) bad = 1 } \
	        /^FIGURE refused_cycles_total / { refused = $$3; refused_lines++; if (NF != 3 || $$3 !~ /^[0-9]+$$/) bad = 1 } \
	        /^FIGURE record_latency_chips_all / { all = $$3; all_lines++; if (NF != 3 || $$3 !~ /^[0-9]+$$/) bad = 1 } \
	        / records received \(/ { for (i = 4; i + 2 <= NF; i++) if ($$i == "records") { \
	            counted = $$(i - 1); certain = $$(i + 2); sub(/^\(/, "", certain); \
	            complete = ($$(i - 3) == counted && certain == counted) } } \
	        END { \
	            if (!passed) { print "LATENCY: " run " has no BENCH PASS"; exit 1 } \
	            if (all_lines != 1 || refused_lines != 1 || latency_lines > 1 || bad) { print "LATENCY: " run " figures missing or unparsed"; exit 1 } \
	            if (latency_lines == 1 && latency != all) { print "LATENCY: " run " has two latency figures"; exit 1 } \
	            if (latency_lines == 0 && !complete) { print "LATENCY: " run " has a reset and records that are not all certain"; exit 1 } \
	            latency = all; \
	            total = latency + int((refused + chip - 1) / chip); \
	            printf "LATENCY: %s %d chips after the symbol plus %d refused cycles, %d chips of %d\n", \
	                run, latency, refused, total, limit; \
	            if (total > limit && listed) { print "LATENCY: " run " is over the limit, a listed miss"; exit 0 } \
	            exit (total > limit) }' $$log || { echo "$@: $$run failed, see $$log"; status=1; }; \
	done; exit $$status

# fdpch at four channels, which neither product has, on the cases written for it. the testbench takes three and
# five channels only, so these cases run in a bench of their own. FOUR_CHANNEL_RTL and FOUR_CHANNEL_CASES may name
# other sources or case folders
FOUR_CHANNEL_DIR := $(CHECK_DIR)/four_channels
FOUR_CHANNEL_BENCH := tests/four_channels/four_channels_tb.sv
FOUR_CHANNEL_RTL ?= $(SYNTH_FILES)
FOUR_CHANNEL_CASES ?= $(sort $(dir $(wildcard tests/cases/four_channels/*/params.hex)))

.PHONY: check-four-channels

check-four-channels: $(SIM_CELLS)
	@test "$(LEVEL)" = fdpch || { echo "$@: four channels are run at LEVEL=fdpch"; exit 1; }
	@test -n "$(FOUR_CHANNEL_CASES)" || { echo "$@: no case folders"; exit 1; }
	@mkdir -p $(FOUR_CHANNEL_DIR)
	@printf '%s\n' $(SIM_MODELS) $(FOUR_CHANNEL_RTL) $(FOUR_CHANNEL_BENCH) > $(FOUR_CHANNEL_DIR)/files.f
	@status=0; for folder in $(FOUR_CHANNEL_CASES); do \
	    name=$$(basename $$folder); log=$(FOUR_CHANNEL_DIR)/$$name.log; started=$$(date +%s); \
	    $(call sim_run,$(FOUR_CHANNEL_DIR)/files.f,four_channels_tb,+case=$$folder) < /dev/null > $$log 2>&1; \
	    result=$$?; seconds=$$(($$(date +%s) - started)); \
	    latency=$$(sed -n 's/^FIGURE record_latency_chips \([0-9][0-9]*\)$$/\1/p' $$log); \
	    refused=$$(sed -n 's/^FIGURE refused_cycles_total \([0-9][0-9]*\)$$/\1/p' $$log); \
	    if [ $$result -eq 0 ] && grep -qx 'BENCH PASS' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    reason=$$(sed -n 's/^BENCH FAIL: //p' $$log | head -1); \
	    [ $$verdict = pass ] || [ -n "$$reason" ] || reason="exit $$result without a verdict"; \
	    if [ $$verdict = pass ]; then \
	        if [ $$(echo "$$latency" | wc -w) -ne 1 ] || [ $$(echo "$$refused" | wc -w) -ne 1 ]; then \
	            verdict=FAIL; status=1; reason="figures missing or unparsed"; \
	        else \
	            total=$$((latency + (refused + $(LATENCY_CHIP_CYCLES) - 1) / $(LATENCY_CHIP_CYCLES))); \
	            reason="$$total chips in time of $(LATENCY_MAX_CHIPS)"; \
	            if [ $$total -gt $(LATENCY_MAX_CHIPS) ]; then \
	                case " $(LATENCY_LISTED) " in \
	                    *" $$name "*) reason="$$reason, over the limit, a listed miss";; \
	                    *) verdict=FAIL; status=1; reason="$$reason, over the limit";; \
	                esac; \
	            fi; \
	        fi; \
	    fi; \
	    figure=$${latency:+latency $$latency chips, $$refused refused cycles}; \
	    echo "FOUR_CHANNELS: $$name $$verdict, $${figure:-no latency figure}, $$seconds s$${reason:+, $$reason}"; \
	done; \
	[ $$status -eq 0 ] || echo "$@: failed, logs in $(FOUR_CHANNEL_DIR)"; exit $$status

# port digests of every output over the testbench's runs, written from a release checkout
# (DIGEST_SOURCE) into tests/cases/port_digests by make port-digests, and checked on this checkout's RTL
DIGEST_SOURCE ?= .
DIGEST_FILE ?= tests/cases/port_digests/$(LEVEL).txt
# release 1.6, whose ports every later release keeps cycle for cycle
DIGEST_BASELINE := e037038a1f3cafe2b8571188464d2d34c820ff1d
DIGEST_DIR := $(CHECK_DIR)/port_digests
DIGEST_LIST := $(DIGEST_DIR)/files.f
DIGEST_MONITOR := tests/monitors/port_digest.sv
DIGEST_JOBS ?= 3
DIGEST_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(DIGEST_SOURCE)/$(DESIGN_JSON) 2>/dev/null)
DIGEST_OPTIONS = --level $(LEVEL) --config $(SIGNOFF_CONFIG) --source $(DIGEST_SOURCE) --list $(DIGEST_LIST) \
    --work $(DIGEST_DIR) --jobs $(DIGEST_JOBS)

.PHONY: port-digests port-digests-replace check-digests digest-run

# the runs start in DIGEST_SOURCE, so every name outside it is absolute
$(DIGEST_LIST): FORCE $(SIM_CELLS)
	@test -n "$(DIGEST_RTL)" || { echo "$@: no RTL files in $(DIGEST_SOURCE)/$(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(dir $@)
	@printf '%s\n' $(abspath $(SIM_CELLS)) $(filter-out $(SIM_CELLS),$(SIM_MODELS)) $(DIGEST_RTL) tb/fdpch_tb.sv \
	    $(abspath $(DIGEST_MONITOR)) > $@

port-digests: $(DIGEST_LIST)
	python3 scripts/port_digests.py generate $(DIGEST_OPTIONS) --output $(DIGEST_FILE)

# runs whose outputs a design change alters, written again from DIGEST_SOURCE into the committed file
# usage: make port-digests-replace DIGEST_REPLACE='--run "+test=NAME +period_ns=8.68" --reason "TEXT"'
port-digests-replace: $(DIGEST_LIST)
	python3 scripts/port_digests.py replace $(DIGEST_OPTIONS) --digests $(DIGEST_FILE) $(DIGEST_REPLACE)

check-digests: $(DIGEST_LIST)
	$(call check_input,$(DIGEST_FILE))
	python3 scripts/port_digests.py check $(DIGEST_OPTIONS) --digests $(DIGEST_FILE) --baseline $(DIGEST_BASELINE)

# one run beside the monitor, for scripts/port_digests.py
digest-run: SIM_THREADS := 4
digest-run: SIM_TIMEOUT_S := 600
digest-run:
	@test -f "$(DIGEST_LIST)" -a -n "$(DIGEST_RUN)" -a -n "$(DIGEST_LOG)" \
	    || { echo "$@: give DIGEST_LIST, DIGEST_RUN and DIGEST_LOG"; exit 1; }
	cd $(DIGEST_SOURCE) && $(call sim_run,$(abspath $(DIGEST_LIST)),fdpch_tb port_digest,\
	    $(DIGEST_RUN) $(BENCH_DEFINES)) < /dev/null > $(abspath $(DIGEST_LOG)) 2>&1

# trial of a metal-only change on the routed layout
# The trial takes three spares of one group into use and must leave every
# cell, fill included, where it stood, with the router and antenna checks clean.
METAL_TRIAL_DIR := $(BUILD)/metal_trial
METAL_TRIAL_SCRIPT := tests/eco/spare_trial.tcl
METAL_TRIAL_USED := tests/eco/spare_trial_used.txt
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
DIGEST_LAYERS = --top $(CHECK_GDS_TOP) --lyp $(KIT_LAYERS) --map $(LAYER_MAP)
DIGEST_TIMEOUT := 600
BASE_GDS ?= $(PNR_DIR)/final.gds
BASE_DEF ?= $(PNR_DIR)/final.def
LAYOUT_DIGEST ?= $(CHECK_DIR)/base.digest

.PHONY: metal-trial check-metal-eco check-metal-trial layout-digest check-base check-masks

# digest of the routed base, the reference of the mask check
layout-digest:
	$(call check_input,$(BASE_GDS))
	$(call check_input,$(BASE_DEF))
	@mkdir -p $(dir $(LAYOUT_DIGEST))
	timeout $(DIGEST_TIMEOUT) $(CHECK_PYTHON_KLAYOUT) scripts/layout_digest.py $(BASE_GDS) $(BASE_DEF) \
	    -o $(LAYOUT_DIGEST) $(DIGEST_LAYERS) --label "routed $(SYNTH_TOP) layout, base of a metal-only change"

# the change, the base digest and the merged GDS of the change, by the base's own merge
metal-trial: layout-digest
	$(call check_input,$(PNR_DIR)/6_2_detail_route.odb)
	$(MAKE) --no-print-directory eco -o $(PNR_DIR)/6_2_detail_route.odb ECO_SCRIPT=$(METAL_TRIAL_SCRIPT) \
	    ECO_METAL_ONLY=1 ECO_DIR=$(METAL_TRIAL_DIR)
	@mkdir -p $(METAL_TRIAL_DIR)/logs
	$(MAKE) --no-print-directory PNR_DIR=$(METAL_TRIAL_DIR) -o $(METAL_TRIAL_DIR)/final.def $(METAL_TRIAL_DIR)/final.gds

check-metal-eco: metal-trial
	$(MAKE) --no-print-directory check-metal-trial

# the trial's layout against its base: cells, held wiring, spares and masks
check-metal-trial:
	$(call check_input,$(METAL_TRIAL_DIR)/final.def)
	$(call check_input,$(METAL_TRIAL_DIR)/changed_nets.txt)
	python3 scripts/compare_base_layers.py $(BASE_DEF) $(METAL_TRIAL_DIR)/final.def \
	    --changed-nets $(METAL_TRIAL_DIR)/changed_nets.txt
	python3 scripts/check_spares.py $(METAL_TRIAL_DIR)/final.def $(CHECK_LEFS) --cells $(SPARE_CELLS) \
	    --table $(SPARE_TABLE) --min-groups $(SPARE_MIN_GROUPS) --reach $(SPARE_REACH_UM) --used $(METAL_TRIAL_USED)
	$(MAKE) --no-print-directory check-masks

# a rebuilt base against a digest of the same layout, such as one committed with a release
check-base:
	@test -n "$(BASE_DIGEST)" || { echo "check-base: give the digest as BASE_DIGEST=FILE"; exit 1; }
	$(call check_input,$(BASE_DIGEST))
	$(call check_input,$(BASE_GDS))
	$(call check_input,$(BASE_DEF))
	timeout $(DIGEST_TIMEOUT) $(CHECK_PYTHON_KLAYOUT) scripts/check_layout_digest.py $(BASE_DIGEST) \
	    $(BASE_GDS) $(BASE_DEF) $(DIGEST_LAYERS)

# masks that a metal-only change remakes
# Every layer below Metal1, TopVia1, TopMetal1 and TopMetal2 must equal the digest, and so must the DEF
# outside the regular nets (cells, pins, blockages, the power grid). The trial is the default change.
MASK_DIGEST ?= $(LAYOUT_DIGEST)
MASK_GDS ?= $(METAL_TRIAL_DIR)/final.gds
MASK_DEF ?= $(METAL_TRIAL_DIR)/final.def
MASK_LIST ?= $(dir $(MASK_GDS))masks_to_remake.txt

check-masks:
	$(call check_input,$(MASK_DIGEST))
	$(call check_input,$(MASK_GDS))
	$(call check_input,$(MASK_DEF))
	timeout $(DIGEST_TIMEOUT) $(CHECK_PYTHON_KLAYOUT) scripts/check_masks.py $(MASK_DIGEST) $(MASK_GDS) \
	    $(DIGEST_LAYERS) --def $(MASK_DEF) --list $(MASK_LIST)
	@cat $(MASK_LIST)

# memory self-test from APB against macro models with one planted fault a run
# The models are first held to the kit's model without a fault.
MBIST_DIR := $(CHECK_DIR)/mbist_faults
MBIST_MODELS := tests/mbist/faulty_sram.sv $(foreach macro,$(SRAM_MACROS),tests/mbist/$(macro).sv)
MBIST_JOBS ?= 2

.PHONY: check-mbist-faults mbist-fault-run

check-mbist-faults: $(SIM_CELLS)
	$(call sim_check,model_tb,,^(FIGURE|ERROR),$(MBIST_DIR)/models.log,\
	    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MBIST_MODELS) tests/mbist/model_tb.sv)
	@printf '%s\n' $(SIM_CELLS) tb/cells/clock_gates.v $(MBIST_MODELS) $(SYNTH_FILES) tests/mbist/mbist_fault_tb.sv \
	    > $(MBIST_DIR)/files.f
	python3 scripts/mbist_faults.py --level $(LEVEL) --list $(MBIST_DIR)/files.f --work $(MBIST_DIR) --jobs $(MBIST_JOBS)

# one run of the self-test bench, for scripts/mbist_faults.py
mbist-fault-run: SIM_THREADS := 1
mbist-fault-run: SIM_TIMEOUT_S := 300
mbist-fault-run:
	@test -f "$(MBIST_LIST)" -a -n "$(MBIST_LOG)" || { echo "$@: give MBIST_LIST, MBIST_RUN and MBIST_LOG"; exit 1; }
	$(call sim_run,$(MBIST_LIST),mbist_fault_tb,$(MBIST_RUN) $(BENCH_DEFINES)) < /dev/null > $(MBIST_LOG) 2>&1

# fdpch's synthesized netlist stays that of its committed digest, so that a change of the flow or the tools that
# alters it is seen
# Changes for the 138.24 MHz grade are generated for five channels alone or set in fdpch480's own settings.
NETLIST_DIGEST := flow/levels/fdpch.netlist.sha256

.PHONY: check-netlist-digest
check-netlist-digest:
	@test "$(LEVEL)" = fdpch || { echo "check-netlist-digest: only fdpch holds a released netlist"; exit 1; }
	$(call check_input,$(SYNTH_NETLIST))
	$(call check_input,$(NETLIST_DIGEST))
	@expected=$$(grep -v '^#' $(NETLIST_DIGEST)); actual=$$(sha256sum < $(SYNTH_NETLIST) | cut -d' ' -f1); \
	if [ "$$actual" != "$$expected" ]; then \
	    echo "FAIL: $(SYNTH_NETLIST) has sha256 $$actual, the committed digest is $$expected"; exit 1; fi; \
	echo "PASS: $(SYNTH_NETLIST) equals the netlist of the committed digest (sha256 $$actual)"
