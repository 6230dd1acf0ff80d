include = "signoff/fdpch480.limits.toml"
design = "design480.json"

[vars]
synth = "build/fdpch480/synth/fdpch480.v"
layout = "build/fdpch480/pnr"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

# both functional modes read one file, which takes the clk_core period from the mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "8.68" }

[[mode]]
name = "func_fast"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "7.23" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# resets in each cycle of a transfer from a random start, delays and code changes mid-run, input wait across resets
[[extra_bench]]
top = "fdpch_tb"
files = ["tb/fdpch_tb.sv"]
defines = { DUT_TOP = "fdpch480", NUM_CHANNELS = "5" }
plusargs = ["+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
            "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+11", "+test=delays_wrap",
            "+test=config_midrun +stalls +seed=2", "+test=input_wait_resets"]

# cell register writes held by queued chips and cut by an APB reset, with held writes that complete
[[extra_bench]]
top = "apb_abort_tb"
files = ["tests/apb_abort/apb_abort_tb.sv"]
defines = { DUT_TOP = "fdpch480", NUM_CHANNELS = "5" }
plusargs = ["+verilator+seed+3"]

# partial sums of a strobe-cut window, pass backlog of repeated strobes, start flag kept across skipped windows,
# passes repeated by timing changes under full load, and a move that waits for its slot with new codes
[[extra_bench]]
top = "fdpch_tb"
files = ["tb/fdpch_tb.sv"]
defines = { DUT_TOP = "fdpch480", NUM_CHANNELS = "5" }
plusargs = ["+test=strobe_sums", "+test=strobe_storm", "+test=strobe_storm3", "+test=start_skip",
            "+test=storm_latency", "+test=start_kept", "+test=retime_return", "+test=retime_repeat",
            "+test=retime_recode"]

# moves that wait for their slot while the pass gate stands, and through an APB reset
[[extra_bench]]
top = "fdpch_tb"
files = ["tb/fdpch_tb.sv"]
defines = { DUT_TOP = "fdpch480", NUM_CHANNELS = "5" }
plusargs = ["+test=wait_gate", "+test=wait_gate_few", "+test=wait_reset"]

# clock-domain crossings of the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_fdpch.u_apb_bridge.request_toggle", "u_fdpch.u_cfg_regs.acknowledge_toggle"]
reason = "toggle request and acknowledge between pclk and clk_core, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_fdpch.u_apb_bridge.address", "u_fdpch.u_apb_bridge.write", "u_fdpch.u_apb_bridge.write_data", "u_fdpch.u_cfg_regs.read_data", "u_fdpch.u_cfg_regs.error"]
reason = "held while the toggle handshake is open, and read only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
reason = "asynchronous reset ports, asserted and released through reset_sync in each domain"

# timing room for a later metal-only change in each functional mode, and hold at the fast corner
[[goal]]
figure = "setup_slack_func_slow_ns"
value = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.5

[[goal]]
figure = "setup_slack_func_fast_slow_ns"
value = "setup_slack_func_fast_slow_1p08V_125C_ns"
min = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# power on the workload run, 85% of release 1.6
[[goal]]
figure = "power_mw"
max = 35.6

# APB inputs that the bridge does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on psel alone, so that a setup phase seen while the bridge was still in reset is served; the master holds penable until pready"

# faults of the own checks, planted in built files of the copy
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/tie_pin.py build/fdpch480/pnr/fdpch480.final.v u_fdpch.u_record_out.m_axis_rec_tvalid SCD 0"
command = "make check-scan LEVEL=fdpch480"
says = "net 1'b0 has no driver"
needs = ["build/fdpch480/pnr/fdpch480.final.v"]
release = true

[[fault]]
name = "scan_enable_stuck"
build = "python3 tests/faults/tie_pin.py build/fdpch480/pnr/fdpch480.final.v u_fdpch.u_record_out.m_axis_rec_tvalid SCE 0"
command = "make check-scan LEVEL=fdpch480"
says = "chains did not shift the pattern through"
needs = ["build/fdpch480/pnr/fdpch480.final.v"]
release = true

[[fault]]
name = "cut_passes_run"
patch = "tests/faults/cut_passes_run.patch"
command = "make check-latency"
says = "has no BENCH PASS"
release = true

[[fault]]
name = "abort_write_survives"
patch = "tests/faults/abort_write_survives.patch"
command = "make check-apb-abort LEVEL=fdpch480"
says = "after an APB reset"
release = true

[[fault]]
name = "record_valid_no_reset"
patch = "tests/faults/record_valid_no_reset.patch"
command = "make check-xprop-rtl LEVEL=fdpch480"
says = "m_axis_rec_tvalid unknown at"
release = true

[[fault]]
name = "synth_valid_no_reset"
build = "python3 tests/faults/tie_pin.py build/fdpch480/synth/fdpch480.v u_fdpch.u_record_out.m_axis_rec_tvalid RESET_B 1"
command = "make check-xprop-synth LEVEL=fdpch480"
says = "m_axis_rec_tvalid unknown at"
needs = ["build/fdpch480/synth/fdpch480.v"]
release = true

[[fault]]
name = "netlist_valid_no_reset"
build = "python3 tests/faults/tie_pin.py build/fdpch480/pnr/fdpch480.final.v u_fdpch.u_record_out.m_axis_rec_tvalid RESET_B 1"
command = "make check-xprop-netlist LEVEL=fdpch480"
says = "m_axis_rec_tvalid unknown at"
needs = ["build/fdpch480/pnr/fdpch480.final.v"]
release = true

[[fault]]
name = "utilization_low"
build = "python3 tests/faults/change_cells.py build/fdpch480/pnr/final.def remove"
command = "make check-utilization LEVEL=fdpch480"
says = "% is under"
needs = ["build/fdpch480/pnr/final.def"]

[[fault]]
name = "utilization_high"
build = "python3 tests/faults/change_cells.py build/fdpch480/pnr/final.def duplicate"
command = "make check-utilization LEVEL=fdpch480"
says = "% is over"
needs = ["build/fdpch480/pnr/final.def"]

[[fault]]
name = "hold_cells_renamed"
build = "python3 tests/faults/rename_hold.py build/fdpch480/pnr/final.def"
command = "make check-hold-area LEVEL=fdpch480"
says = "FAIL: hold cells take"
needs = ["build/fdpch480/pnr/final.def"]

[[fault]]
name = "offlist_and4"
build = "python3 tests/faults/swap_master.py build/fdpch480/pnr/final.def sg13g2_nand3_1 sg13g2_and4_1"
command = "make check-offlist LEVEL=fdpch480"
says = "1 off-list (sg13g2_and4_1 1)"
needs = ["build/fdpch480/pnr/final.def", "build/fdpch480/pnr/fdpch480.final.v"]

[[fault]]
name = "tm2_close_bars"
build = "python3 tests/faults/tm2_bars.py build/fdpch480/pnr/final.gds --top fdpch480"
command = "make check-tm2 LEVEL=fdpch480"
says = "TM2.bR: 3.000 um apart"
needs = ["build/fdpch480/pnr/final.gds"]

[[fault]]
name = "clock_leaf_unbuffered"
build = "python3 tests/faults/unbuffer_clock.py build/fdpch480/pnr/final.def"
command = "make check-clocks LEVEL=fdpch480 CLOCK_MODES=func CLOCK_CORNERS=slow"
says = "clock nets drive more than"
needs = ["build/fdpch480/pnr/final.def", "build/fdpch480/pnr/fdpch480.spef"]
release = true

[[fault]]
name = "clock_slew_tight"
build = "python3 tests/faults/tighten_clock_slew.py constraints/func.sdc constraints/shift.sdc"
command = "make check-clocks LEVEL=fdpch480 CLOCK_MODES=func CLOCK_CORNERS=slow"
says = "clock pins have a slew over"
needs = ["build/fdpch480/pnr/final.def", "build/fdpch480/pnr/fdpch480.spef"]
release = true

[[fault]]
name = "chain_unbalanced"
build = "python3 tests/faults/move_scan_flop.py build/fdpch480/pnr/fdpch480.final.v 'u_fdpch.u_cfg_regs.wait_count[3]$' 'u_fdpch.u_record_out.m_axis_rec_tdata[61]$'"
command = "make check-chain-balance LEVEL=fdpch480"
says = "FAIL: the chains differ by"
needs = ["build/fdpch480/pnr/fdpch480.final.v"]

[[fault]]
name = "input_wait_unregistered"
patch = "tests/faults/input_wait_unregistered.patch"
command = "make check-input-wait LEVEL=fdpch480"
says = "ERROR: INPUT_WAIT read"
release = true

[[fault]]
name = "input_wait_count_long"
patch = "tests/faults/input_wait_count_long.patch"
command = "make check-input-wait LEVEL=fdpch480"
says = "ERROR: INPUT_WAIT read"
release = true

[[fault]]
name = "spare_group_missing"
build = "python3 tests/faults/remove_spare_group.py build/fdpch480/pnr/final.def"
command = "make check-spares LEVEL=fdpch480"
says = "FAIL: spare group 05 is missing"
needs = ["build/fdpch480/pnr/final.def"]
release = true

# a trial metal-only change that places a cell must stop the change stage
[[fault]]
name = "metal_eco_adds_cell"
build = "cp tests/faults/eco_adds_cell.tcl tests/eco/spare_trial.tcl"
command = "make check-metal-eco LEVEL=fdpch480"
says = "a metal-only change added, removed, moved or resized 1 cells"
needs = ["build/fdpch480/pnr/6_2_detail_route.odb", "build/fdpch480/pnr/fdpch480.spef", "build/fdpch480/pnr/final.def", "build/fdpch480/pnr/final.gds", "build/fdpch480/synth/cells/dont_use.txt"]
release = true

# a spare flop that drives logic must be on a chain
[[fault]]
name = "spare_flop_off_chain"
build = "python3 tests/faults/use_spare_flop.py build/fdpch480/pnr/fdpch480.final.v spare_g05_flop_0 'u_fdpch.u_sir_unit.state_write_data[31]$' D"
command = "make check-chain-balance LEVEL=fdpch480"
says = "FAIL: spare flop spare_g05_flop_0 is on no chain"
needs = ["build/fdpch480/pnr/fdpch480.final.v"]
release = true

# spares of the routed layout against its table and the used list
[[fault]]
name = "spare_last_group_missing"
build = "python3 tests/faults/remove_spare_group.py build/fdpch480/pnr/final.def --group 24"
command = "make check-spares LEVEL=fdpch480"
says = "FAIL: spare group 24 is missing"
needs = ["build/fdpch480/pnr/final.def"]

[[fault]]
name = "spare_flop_data_rewired"
build = "python3 tests/faults/rewire_spare_pin.py build/fdpch480/pnr/final.def spare_g05_flop_0 D 'u_fdpch.u_sir_unit.state_write_data[31]$' Q"
command = "make check-spares LEVEL=fdpch480"
says = "FAIL: spare_g05_flop_0 is connected but not listed in flow/spares_used.txt: D is on"
needs = ["build/fdpch480/pnr/final.def"]

[[fault]]
name = "spare_flop_clock_rewired"
build = "python3 tests/faults/rewire_spare_pin.py build/fdpch480/pnr/final.def spare_g05_flop_0 CLK 'u_fdpch.u_sir_unit.state_write_data[31]$' Q"
command = "make check-spares LEVEL=fdpch480"
says = "FAIL: spare_g05_flop_0 is connected but not listed in flow/spares_used.txt: CLK is on"
needs = ["build/fdpch480/pnr/final.def"]

# the trial change of make metal-trial against its base and the base digest
[[fault]]
name = "mask_activ_moved"
build = "python3 tests/faults/move_base_shape.py build/fdpch480/metal_trial/final.gds --top fdpch480"
command = "make check-masks LEVEL=fdpch480"
says = "FAIL: 1/0 Activ.drawing"
needs = ["build/fdpch480/metal_trial/final.gds", "build/fdpch480/metal_trial/final.def", "build/fdpch480/checks/base.digest"]

[[fault]]
name = "mask_strap_moved"
build = "python3 tests/faults/move_special_wire.py build/fdpch480/metal_trial/final.def --layer Metal5"
command = "make check-masks LEVEL=fdpch480"
says = "FAIL: def specialnets Metal5"
needs = ["build/fdpch480/metal_trial/final.gds", "build/fdpch480/metal_trial/final.def", "build/fdpch480/checks/base.digest"]

[[fault]]
name = "trial_held_wire_moved"
build = "python3 tests/faults/move_metal2_wire.py build/fdpch480/metal_trial/final.def build/fdpch480/metal_trial/final.gds --top fdpch480"
command = "make check-metal-trial LEVEL=fdpch480"
says = "is not in build/fdpch480/metal_trial/changed_nets.txt, but its pins or wiring differ"
needs = ["build/fdpch480/metal_trial/final.gds", "build/fdpch480/metal_trial/final.def", "build/fdpch480/metal_trial/changed_nets.txt", "build/fdpch480/pnr/final.def", "build/fdpch480/checks/base.digest"]

[[fault]]
name = "trial_changed_net_unrouted"
build = "python3 tests/faults/unroute_net.py build/fdpch480/metal_trial/final.def build/fdpch480/metal_trial/changed_nets.txt"
command = "make check-metal-trial LEVEL=fdpch480"
says = "pins but no wiring"
needs = ["build/fdpch480/metal_trial/final.gds", "build/fdpch480/metal_trial/final.def", "build/fdpch480/metal_trial/changed_nets.txt", "build/fdpch480/pnr/final.def", "build/fdpch480/checks/base.digest"]

[[fault]]
name = "base_metal2_moved"
build = "python3 tests/faults/move_metal2_wire.py build/fdpch480/pnr/final.def build/fdpch480/pnr/final.gds --top fdpch480"
command = "make check-base LEVEL=fdpch480 BASE_DIGEST=build/fdpch480/checks/base.digest"
says = "FAIL: def nets Metal2: digest differs"
needs = ["build/fdpch480/pnr/final.def", "build/fdpch480/pnr/final.gds", "build/fdpch480/checks/base.digest"]

# each read clear one cycle late, which the exact bench must see
[[fault]]
name = "dropped_clear_late"
patch = "tests/faults/dropped_late_clear.patch"
command = "make check-input-wait LEVEL=fdpch480"
says = "ERROR: DROPPED read"

[[fault]]
name = "input_wait_clear_late"
patch = "tests/faults/input_wait_late_clear.patch"
command = "make check-input-wait LEVEL=fdpch480"
says = "ERROR: INPUT_WAIT read"

# a placement under the level's placed-slack goal must stop the flow before the tree
[[fault]]
name = "placed_slack_under_goal"
build = "sed -i 's/^set place_setup_goal 0.0$/set place_setup_goal 5.0/' flow/levels/fdpch480.tcl"
command = "make place LEVEL=fdpch480"
says = "is under the goal of 5.00 ns"
needs = ["build/fdpch480/synth/fdpch480.v", "build/fdpch480/synth/inputs.sha256", "build/fdpch480/synth/settings.txt", "build/fdpch480/synth/cells/approved.txt", "build/fdpch480/synth/cells/dont_use.txt", "build/fdpch480/synth/cells/inputs.sha256"]
release = true

# one record a cycle late, which passes the bench and must change the port digests
[[fault]]
name = "record_late"
patch = "tests/faults/record_late.patch"
command = "make check-digests LEVEL=fdpch480"
says = "runs differ from the committed port digests"
release = true

# power-only enables widened: the ports stay as in release 1.6 or fail, and the enable's assertion fails
[[fault]]
name = "bank_read_wide"
patch = "tests/faults/bank_read_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "read in a beat that takes none of its words"
release = true

[[fault]]
name = "pin_gate_wide"
patch = "tests/faults/pin_gate_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "pin register gate open in a cycle that follows no read"
release = true

[[fault]]
name = "sir_start_wide"
patch = "tests/faults/sir_start_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "SIR start gate open in a cycle that starts no user"
release = true

[[fault]]
name = "sir_operand_wide"
patch = "tests/faults/sir_operand_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "SIR operand gate open in a cycle that issues no product"
release = true

[[fault]]
name = "sir_square_wide"
patch = "tests/faults/sir_square_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "SIR square gate open in a cycle before no compare"
release = true

[[fault]]
name = "sir_request_wide"
patch = "tests/faults/sir_request_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "SIR state request gate open in a cycle before no access"
release = true

[[fault]]
name = "table_request_wide"
patch = "tests/faults/table_request_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "path table request gate open in a cycle before no access"
release = true

[[fault]]
name = "psum_request_wide"
patch = "tests/faults/psum_request_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "partial sum request gate open in a cycle before no access"
release = true

[[fault]]
name = "held_read_wide"
patch = "tests/faults/held_read_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "read in a beat that takes none of its words"
release = true

[[fault]]
name = "data_gate_wide"
patch = "tests/faults/data_gate_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "sample write data gate open in a cycle before no write"
release = true

[[fault]]
name = "address_load_wide"
patch = "tests/faults/address_load_wide.patch"
command = "make check-digests LEVEL=fdpch480"
says = "address changed in a cycle without its access"
release = true

[[fault]]
name = "sequencer_gate_wide"
patch = "tests/faults/sequencer_gate_wide.patch"
command = "make check-digests"
says = "self-test sequencer gate open while no test runs"
release = true

# the self-test must find the planted macro faults and reject a sequencer that skips an element
[[fault]]
name = "mbist_skip_element"
patch = "tests/faults/mbist_skip_element.patch"
command = "make check-mbist-faults"
says = "FAIL: the self-test fails without a planted fault"
release = true

# a wrong expected record of the 36-cycle workload must fail the check of the 138.24 MHz grade
[[fault]]
name = "fast_record_changed"
patch = "tests/faults/fast_record_changed.patch"
command = "make check-fast-grade LEVEL=fdpch480"
says = "FAIL: workload: BENCH FAIL: record 100 mismatch"
