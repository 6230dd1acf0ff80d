include = "signoff/fdpch.limits.toml"
design = "design.json"

[vars]
synth = "build/fdpch/synth/fdpch.v"
layout = "build/fdpch/pnr"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# boundary work, timing moves, path sets, start flags, reloads and held chip events under load
[[extra_bench]]
top = "fdpch_tb"
files = ["tb/fdpch_tb.sv"]
plusargs = ["+test=aligned_zero", "+test=retime_load", "+test=paths_boundary", "+test=start_twice",
            "+test=strobe_hold", "+test=retime_reload", "+test=hold_write", "+test=walk_take",
            "+test=aligned_scan", "+test=reenable_path", "+test=scan_tie", "+test=hold_wake",
            "+test=walk_pop", "+test=paths_boundary +stalls +seed=1",
            "+test=hold_write +stalls +seed=3", "+test=rescramble"]

# input wait: long waits, clears, both resets and bursts under stalls
[[extra_bench]]
top = "fdpch_tb"
files = ["tb/fdpch_tb.sv"]
plusargs = ["+test=input_wait_hold", "+test=input_wait_clear", "+test=input_wait_resets",
            "+test=input_wait_burst +stalls +seed=5"]

# read clears of revision 1: reads against waits and drops, reads cut by resets, reads held by the walk
[[extra_bench]]
top = "fdpch_tb"
files = ["tb/fdpch_tb.sv"]
plusargs = ["+test=input_wait_read", "+test=dropped_read", "+test=event_resets", "+test=event_held"]

# cell register writes held by queued chips and cut by an APB reset, with held writes that complete
[[extra_bench]]
top = "apb_abort_tb"
files = ["tests/apb_abort/apb_abort_tb.sv"]
plusargs = ["+verilator+seed+3"]

# partial sums of a strobe-cut window, pass backlog of repeated strobes, start flag kept across skipped windows,
# passes repeated by timing changes under full load, and a move that waits for its slot with new codes
[[extra_bench]]
top = "fdpch_tb"
files = ["tb/fdpch_tb.sv"]
plusargs = ["+test=strobe_sums", "+test=strobe_storm", "+test=strobe_storm3", "+test=start_skip",
            "+test=storm_latency", "+test=start_kept", "+test=retime_return", "+test=retime_repeat",
            "+test=retime_recode"]

# moves that wait for their slot while the pass gate stands, and through an APB reset
[[extra_bench]]
top = "fdpch_tb"
files = ["tb/fdpch_tb.sv"]
plusargs = ["+test=wait_gate", "+test=wait_gate_few", "+test=wait_reset"]

# clock-domain crossings of the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_cfg_regs.acknowledge_toggle"]
reason = "toggle request and acknowledge between pclk and clk_core, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address", "u_apb_bridge.write", "u_apb_bridge.write_data", "u_cfg_regs.read_data", "u_cfg_regs.error"]
reason = "held while the toggle handshake is open, and read only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
reason = "asynchronous reset ports, asserted and released through reset_sync in each domain"

# timing room for a later metal-only change, and hold at the fast corner
[[goal]]
figure = "setup_slack_ns"
min = 0.5

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# power on the workload run, 85% of release 1.6
[[goal]]
figure = "power_mw"
max = 32.1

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
build = "python3 tests/faults/tie_pin.py build/fdpch/pnr/fdpch.final.v u_record_out.m_axis_rec_tvalid SCD 0"
command = "make check-scan"
says = "net 1'b0 has no driver"
needs = ["build/fdpch/pnr/fdpch.final.v"]
release = true

[[fault]]
name = "scan_enable_stuck"
build = "python3 tests/faults/tie_pin.py build/fdpch/pnr/fdpch.final.v u_record_out.m_axis_rec_tvalid SCE 0"
command = "make check-scan"
says = "chains did not shift the pattern through"
needs = ["build/fdpch/pnr/fdpch.final.v"]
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
command = "make check-apb-abort"
says = "after an APB reset"
release = true

[[fault]]
name = "record_valid_no_reset"
patch = "tests/faults/record_valid_no_reset.patch"
command = "make check-xprop-rtl"
says = "m_axis_rec_tvalid unknown at"
release = true

[[fault]]
name = "synth_valid_no_reset"
build = "python3 tests/faults/tie_pin.py build/fdpch/synth/fdpch.v u_record_out.m_axis_rec_tvalid RESET_B 1"
command = "make check-xprop-synth"
says = "m_axis_rec_tvalid unknown at"
needs = ["build/fdpch/synth/fdpch.v"]
release = true

[[fault]]
name = "netlist_valid_no_reset"
build = "python3 tests/faults/tie_pin.py build/fdpch/pnr/fdpch.final.v u_record_out.m_axis_rec_tvalid RESET_B 1"
command = "make check-xprop-netlist"
says = "m_axis_rec_tvalid unknown at"
needs = ["build/fdpch/pnr/fdpch.final.v"]
release = true

[[fault]]
name = "utilization_low"
build = "python3 tests/faults/change_cells.py build/fdpch/pnr/final.def remove"
command = "make check-utilization"
says = "% is under"
needs = ["build/fdpch/pnr/final.def"]

[[fault]]
name = "utilization_high"
build = "python3 tests/faults/change_cells.py build/fdpch/pnr/final.def duplicate"
command = "make check-utilization"
says = "% is over"
needs = ["build/fdpch/pnr/final.def"]

[[fault]]
name = "hold_cells_renamed"
build = "python3 tests/faults/rename_hold.py build/fdpch/pnr/final.def"
command = "make check-hold-area"
says = "FAIL: hold cells take"
needs = ["build/fdpch/pnr/final.def"]

[[fault]]
name = "offlist_and4"
build = "python3 tests/faults/swap_master.py build/fdpch/pnr/final.def sg13g2_nand3_1 sg13g2_and4_1"
command = "make check-offlist"
says = "1 off-list (sg13g2_and4_1 1)"
needs = ["build/fdpch/pnr/final.def", "build/fdpch/pnr/fdpch.final.v"]

[[fault]]
name = "tm2_close_bars"
build = "python3 tests/faults/tm2_bars.py build/fdpch/pnr/final.gds"
command = "make check-tm2"
says = "TM2.bR: 3.000 um apart"
needs = ["build/fdpch/pnr/final.gds"]

[[fault]]
name = "clock_leaf_unbuffered"
build = "python3 tests/faults/unbuffer_clock.py build/fdpch/pnr/final.def"
command = "make check-clocks CLOCK_MODES=func CLOCK_CORNERS=slow"
says = "clock nets drive more than"
needs = ["build/fdpch/pnr/final.def", "build/fdpch/pnr/fdpch.spef"]
release = true

[[fault]]
name = "clock_slew_tight"
build = "python3 tests/faults/tighten_clock_slew.py constraints/func.sdc constraints/shift.sdc"
command = "make check-clocks CLOCK_MODES=func CLOCK_CORNERS=slow"
says = "clock pins have a slew over"
needs = ["build/fdpch/pnr/final.def", "build/fdpch/pnr/fdpch.spef"]
release = true

[[fault]]
name = "chain_unbalanced"
build = "python3 tests/faults/move_scan_flop.py build/fdpch/pnr/fdpch.final.v 'u_cfg_regs.wait_count[3]$' 'u_record_out.m_axis_rec_tdata[61]$'"
command = "make check-chain-balance"
says = "FAIL: the chains differ by"
needs = ["build/fdpch/pnr/fdpch.final.v"]

[[fault]]
name = "input_wait_unregistered"
patch = "tests/faults/input_wait_unregistered.patch"
command = "make check-input-wait"
says = "ERROR: INPUT_WAIT read"
release = true

[[fault]]
name = "input_wait_count_long"
patch = "tests/faults/input_wait_count_long.patch"
command = "make check-input-wait"
says = "ERROR: INPUT_WAIT read"
release = true

[[fault]]
name = "spare_group_missing"
build = "python3 tests/faults/remove_spare_group.py build/fdpch/pnr/final.def"
command = "make check-spares"
says = "FAIL: spare group 05 is missing"
needs = ["build/fdpch/pnr/final.def"]
release = true

# a trial metal-only change that places a cell must stop the change stage
[[fault]]
name = "metal_eco_adds_cell"
build = "cp tests/faults/eco_adds_cell.tcl tests/eco/spare_trial.tcl"
command = "make check-metal-eco"
says = "a metal-only change added, removed, moved or resized 1 cells"
needs = ["build/fdpch/pnr/6_2_detail_route.odb", "build/fdpch/pnr/fdpch.spef", "build/fdpch/pnr/final.def", "build/fdpch/pnr/final.gds", "build/fdpch/synth/cells/dont_use.txt"]
release = true

# a spare flop that drives logic must be on a chain
[[fault]]
name = "spare_flop_off_chain"
build = "python3 tests/faults/use_spare_flop.py build/fdpch/pnr/fdpch.final.v spare_g05_flop_0 'u_sir_unit.state_write_data[31]$' D"
command = "make check-chain-balance"
says = "FAIL: spare flop spare_g05_flop_0 is on no chain"
needs = ["build/fdpch/pnr/fdpch.final.v"]
release = true

# spares of the routed layout against its table and the used list
[[fault]]
name = "spare_last_group_missing"
build = "python3 tests/faults/remove_spare_group.py build/fdpch/pnr/final.def --group 21"
command = "make check-spares"
says = "FAIL: spare group 21 is missing"
needs = ["build/fdpch/pnr/final.def"]

[[fault]]
name = "spare_flop_data_rewired"
build = "python3 tests/faults/rewire_spare_pin.py build/fdpch/pnr/final.def spare_g05_flop_0 D 'u_sir_unit.state_write_data[31]$' Q"
command = "make check-spares"
says = "FAIL: spare_g05_flop_0 is connected but not listed in flow/spares_used.txt: D is on"
needs = ["build/fdpch/pnr/final.def"]

[[fault]]
name = "spare_flop_clock_rewired"
build = "python3 tests/faults/rewire_spare_pin.py build/fdpch/pnr/final.def spare_g05_flop_0 CLK 'u_sir_unit.state_write_data[31]$' Q"
command = "make check-spares"
says = "FAIL: spare_g05_flop_0 is connected but not listed in flow/spares_used.txt: CLK is on"
needs = ["build/fdpch/pnr/final.def"]

# the trial change of make metal-trial against its base and the base digest
[[fault]]
name = "mask_activ_moved"
build = "python3 tests/faults/move_base_shape.py build/fdpch/metal_trial/final.gds"
command = "make check-masks"
says = "FAIL: 1/0 Activ.drawing"
needs = ["build/fdpch/metal_trial/final.gds", "build/fdpch/metal_trial/final.def", "build/fdpch/checks/base.digest"]

[[fault]]
name = "mask_strap_moved"
build = "python3 tests/faults/move_special_wire.py build/fdpch/metal_trial/final.def --layer Metal5"
command = "make check-masks"
says = "FAIL: def specialnets Metal5"
needs = ["build/fdpch/metal_trial/final.gds", "build/fdpch/metal_trial/final.def", "build/fdpch/checks/base.digest"]

[[fault]]
name = "trial_held_wire_moved"
build = "python3 tests/faults/move_metal2_wire.py build/fdpch/metal_trial/final.def build/fdpch/metal_trial/final.gds"
command = "make check-metal-trial"
says = "is not in build/fdpch/metal_trial/changed_nets.txt, but its pins or wiring differ"
needs = ["build/fdpch/metal_trial/final.gds", "build/fdpch/metal_trial/final.def", "build/fdpch/metal_trial/changed_nets.txt", "build/fdpch/pnr/final.def", "build/fdpch/checks/base.digest"]

[[fault]]
name = "trial_changed_net_unrouted"
build = "python3 tests/faults/unroute_net.py build/fdpch/metal_trial/final.def build/fdpch/metal_trial/changed_nets.txt"
command = "make check-metal-trial"
says = "pins but no wiring"
needs = ["build/fdpch/metal_trial/final.gds", "build/fdpch/metal_trial/final.def", "build/fdpch/metal_trial/changed_nets.txt", "build/fdpch/pnr/final.def", "build/fdpch/checks/base.digest"]

[[fault]]
name = "base_metal2_moved"
build = "python3 tests/faults/move_metal2_wire.py build/fdpch/pnr/final.def build/fdpch/pnr/final.gds"
command = "make check-base BASE_DIGEST=build/fdpch/checks/base.digest"
says = "FAIL: def nets Metal2: digest differs"
needs = ["build/fdpch/pnr/final.def", "build/fdpch/pnr/final.gds", "build/fdpch/checks/base.digest"]

# each read clear one cycle late, which the exact bench must see
[[fault]]
name = "dropped_clear_late"
patch = "tests/faults/dropped_late_clear.patch"
command = "make check-input-wait"
says = "ERROR: DROPPED read"

[[fault]]
name = "input_wait_clear_late"
patch = "tests/faults/input_wait_late_clear.patch"
command = "make check-input-wait"
says = "ERROR: INPUT_WAIT read"

# one record a cycle late, which passes the bench and must change the port digests
[[fault]]
name = "record_late"
patch = "tests/faults/record_late.patch"
command = "make check-digests"
says = "runs differ from the committed port digests"
release = true

# power-only enables widened: the ports stay as in release 1.6 or fail, and the enable's assertion fails
[[fault]]
name = "bank_read_wide"
patch = "tests/faults/bank_read_wide.patch"
command = "make check-digests"
says = "read in a beat that takes none of its words"
release = true

[[fault]]
name = "pin_gate_wide"
patch = "tests/faults/pin_gate_wide.patch"
command = "make check-digests"
says = "pin register gate open in a cycle that follows no read"
release = true

[[fault]]
name = "sir_start_wide"
patch = "tests/faults/sir_start_wide.patch"
command = "make check-digests"
says = "SIR start gate open in a cycle that starts no user"
release = true

[[fault]]
name = "sir_operand_wide"
patch = "tests/faults/sir_operand_wide.patch"
command = "make check-digests"
says = "SIR operand gate open in a cycle that issues no product"
release = true

[[fault]]
name = "sir_square_wide"
patch = "tests/faults/sir_square_wide.patch"
command = "make check-digests"
says = "SIR square gate open in a cycle before no compare"
release = true

[[fault]]
name = "sir_request_wide"
patch = "tests/faults/sir_request_wide.patch"
command = "make check-digests"
says = "SIR state request gate open in a cycle before no access"
release = true

[[fault]]
name = "table_request_wide"
patch = "tests/faults/table_request_wide.patch"
command = "make check-digests"
says = "path table request gate open in a cycle before no access"
release = true

[[fault]]
name = "psum_request_wide"
patch = "tests/faults/psum_request_wide.patch"
command = "make check-digests"
says = "partial sum request gate open in a cycle before no access"
release = true

[[fault]]
name = "held_read_wide"
patch = "tests/faults/held_read_wide.patch"
command = "make check-digests"
says = "read in a beat that takes none of its words"
release = true

[[fault]]
name = "data_gate_wide"
patch = "tests/faults/data_gate_wide.patch"
command = "make check-digests"
says = "sample write data gate open in a cycle before no write"
release = true

[[fault]]
name = "address_load_wide"
patch = "tests/faults/address_load_wide.patch"
command = "make check-digests"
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

# a synthesized netlist other than the committed digest's must fail the netlist digest
[[fault]]
name = "netlist_changed"
build = "sh -c 'echo // changed >> build/fdpch/synth/fdpch.v'"
command = "make check-netlist-digest LEVEL=fdpch"
says = "the committed digest is 3762b3273f59b904e10c49cb85b4eb4bc27b287252f5486fa52133b3f96cc1ba"
needs = ["build/fdpch/synth/fdpch.v"]
release = true
