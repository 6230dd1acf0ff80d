include = "signoff/fdpch.limits.toml"
name = "fdpch-eco"
design = "eco/design.json"

[vars]
base = "build/pnr"
synth = "build/eco/synth/fdpch.v"
layout = "build/eco/pnr"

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

# the release 1.2 runs on the patched bench and cases
[[extra_bench]]
top = "fdpch_tb"
files = ["build/eco/src/tb/fdpch_tb.sv"]
plusargs = ["+test=aligned_zero +cases=build/eco/src/tests/cases/",
            "+test=retime_load +cases=build/eco/src/tests/cases/",
            "+test=paths_boundary +cases=build/eco/src/tests/cases/",
            "+test=start_twice +cases=build/eco/src/tests/cases/",
            "+test=strobe_hold +cases=build/eco/src/tests/cases/",
            "+test=retime_reload +cases=build/eco/src/tests/cases/",
            "+test=hold_write +cases=build/eco/src/tests/cases/",
            "+test=walk_take +cases=build/eco/src/tests/cases/",
            "+test=aligned_scan +cases=build/eco/src/tests/cases/",
            "+test=reenable_path +cases=build/eco/src/tests/cases/",
            "+test=scan_tie +cases=build/eco/src/tests/cases/",
            "+test=hold_wake +cases=build/eco/src/tests/cases/",
            "+test=walk_pop +cases=build/eco/src/tests/cases/",
            "+test=paths_boundary +stalls +seed=1 +cases=build/eco/src/tests/cases/",
            "+test=hold_write +stalls +seed=3 +cases=build/eco/src/tests/cases/"]

# INPUT_WAIT: held walk, clears, resets and bursts
[[extra_bench]]
top = "fdpch_tb"
files = ["build/eco/src/tb/fdpch_tb.sv"]
plusargs = ["+test=input_wait_hold +cases=build/eco/src/tests/cases/",
            "+test=input_wait_clear +cases=build/eco/src/tests/cases/",
            "+test=input_wait_resets +cases=build/eco/src/tests/cases/",
            "+test=input_wait_burst +stalls +seed=5 +cases=build/eco/src/tests/cases/"]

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

# APB inputs that the bridge does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on psel alone, so that a setup phase seen while the bridge was still in reset is served; the master holds penable until pready"

# the change keeps the release 1.2 layout but for its own cells
# The removed cells are the base logic that only the old answer and error
# inputs read; make eco-route stops if the change removes any other.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_regs.wait_count*", "u_cfg_regs.wait_longest*", "u_sample_writer.input_waiting*",
          "_29398_", "_29417_", "_29426_", "_29476_", "_29481_", "_29486_", "_29491_", "_50493_"]
reason = "the 33 new flops are new sinks of existing clock leaves, and the removed cells fed only the replaced register inputs"

# size of the change: under 1% of the 44,098 cells of release 1.2 added
[[goal]]
figure = "cells_added"
max = 441

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Under 1% of the 44,668 nets of the release 1.2 layout rerouted or removed.
# nets_rerouted also counts the net that each added cell drives, which the
# change routes for the first time, so the bound is on the difference.
[[goal]]
figure = "base_nets_rerouted"
value = "nets_rerouted - cells_added"
max = 446

[[goal]]
figure = "nets_rerouted_per_mille"
value = "nets_rerouted / 44.668"

# the chain balance check on the changed layout
[[fault]]
name = "chain_unbalanced"
build = "python3 tests/faults/move_scan_flop.py build/eco/pnr/fdpch.final.v 'u_cfg_regs.wait_count[3]$' 'u_record_out.m_axis_rec_tdata[61]$'"
command = "make check-chain-balance CHECK_NETLIST=build/eco/pnr/fdpch.final.v"
says = "the chains differ by 3 flops"
needs = ["build/eco/pnr/fdpch.final.v"]
