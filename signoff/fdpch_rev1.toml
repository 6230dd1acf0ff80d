include = "signoff/fdpch.limits.toml"
name = "fdpch-rev1"
design = "eco/design.json"

[vars]
base = "build/pnr"
synth = "build/rev1/synth/fdpch.v"
layout = "build/rev1/pnr"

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

# the release 1.4 runs on the patched bench and cases
[[extra_bench]]
top = "fdpch_tb"
files = ["build/rev1/src/tb/fdpch_tb.sv"]
plusargs = ["+test=aligned_zero +cases=build/rev1/src/tests/cases/",
            "+test=retime_load +cases=build/rev1/src/tests/cases/",
            "+test=paths_boundary +cases=build/rev1/src/tests/cases/",
            "+test=start_twice +cases=build/rev1/src/tests/cases/",
            "+test=strobe_hold +cases=build/rev1/src/tests/cases/",
            "+test=retime_reload +cases=build/rev1/src/tests/cases/",
            "+test=hold_write +cases=build/rev1/src/tests/cases/",
            "+test=walk_take +cases=build/rev1/src/tests/cases/",
            "+test=aligned_scan +cases=build/rev1/src/tests/cases/",
            "+test=reenable_path +cases=build/rev1/src/tests/cases/",
            "+test=scan_tie +cases=build/rev1/src/tests/cases/",
            "+test=hold_wake +cases=build/rev1/src/tests/cases/",
            "+test=walk_pop +cases=build/rev1/src/tests/cases/",
            "+test=paths_boundary +stalls +seed=1 +cases=build/rev1/src/tests/cases/",
            "+test=hold_write +stalls +seed=3 +cases=build/rev1/src/tests/cases/"]

[[extra_bench]]
top = "fdpch_tb"
files = ["build/rev1/src/tb/fdpch_tb.sv"]
plusargs = ["+test=input_wait_hold +cases=build/rev1/src/tests/cases/",
            "+test=input_wait_clear +cases=build/rev1/src/tests/cases/",
            "+test=input_wait_resets +cases=build/rev1/src/tests/cases/",
            "+test=input_wait_burst +stalls +seed=5 +cases=build/rev1/src/tests/cases/"]

# revision 1: reads of the event registers after known waits and around drops with the record output
# held, reads cut by either reset, and held accesses between reads
[[extra_bench]]
top = "fdpch_tb"
files = ["build/rev1/src/tb/fdpch_tb.sv"]
plusargs = ["+test=input_wait_read +cases=build/rev1/src/tests/cases/", "+test=dropped_read +cases=build/rev1/src/tests/cases/",
            "+test=event_resets +cases=build/rev1/src/tests/cases/", "+test=event_held +cases=build/rev1/src/tests/cases/"]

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

# the change keeps every cell of release 1.4 and rewires spares on the metal masks
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision 1 is a change of the metal and via masks alone: every cell, fill included, stays as released, the power grid on TopMetal1 and TopVia1 is not touched, and only the nets whose pins change are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 14 base nets, 8 new nets and the 4 tie nets of group 12 whose loads change
[[goal]]
figure = "nets_rerouted"
max = 26

[[goal]]
figure = "setup_slack_ns"
min = 0.5

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# APB inputs that the bridge does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on psel alone, so that a setup phase seen while the bridge was still in reset is served; the master holds penable until pready"

# faults of the checks that guard the base and the masks
[[fault]]
name = "base_metal2_moved"
build = "python3 tests/faults/move_metal2_wire.py build/pnr/final.def build/pnr/final.gds"
command = "make check-base"
says = "def nets Metal2: digest differs"
needs = ["build/pnr/final.def", "build/pnr/final.gds"]

[[fault]]
name = "mask_activ_moved"
build = "python3 tests/faults/move_base_shape.py build/rev1/pnr/final.gds"
command = "make check-masks MASK_GDS=build/rev1/pnr/final.gds MASK_DEF=build/rev1/pnr/final.def"
says = "Activ.drawing: 6274689 shapes released, 6274689 in the change, on a layer that must be held"
needs = ["build/rev1/pnr/final.gds", "build/rev1/pnr/final.def"]

[[fault]]
name = "mask_strap_moved"
build = "python3 tests/faults/move_special_wire.py build/rev1/pnr/final.def --layer Metal5"
command = "make check-masks MASK_GDS=build/rev1/pnr/final.gds MASK_DEF=build/rev1/pnr/final.def"
says = "def specialnets Metal5"
needs = ["build/rev1/pnr/final.gds", "build/rev1/pnr/final.def"]

# faults of the spare check on the change's layout
[[fault]]
name = "spare_last_group_missing"
build = "python3 tests/faults/remove_spare_group.py build/rev1/pnr/final.def --group 22"
command = "make check-spares CHECK_DEF=build/rev1/pnr/final.def SPARES_USED=eco/spares_used.txt"
says = "FAIL: spare group 22 is missing"
needs = ["build/rev1/pnr/final.def"]

[[fault]]
name = "spare_flop_data_rewired"
build = "python3 tests/faults/rewire_spare_pin.py build/rev1/pnr/final.def spare_g05_flop_0 D 'u_sir_unit.state_write_data[31]$' Q"
command = "make check-spares CHECK_DEF=build/rev1/pnr/final.def SPARES_USED=eco/spares_used.txt"
says = "FAIL: spare_g05_flop_0 is connected but not listed"
needs = ["build/rev1/pnr/final.def"]

[[fault]]
name = "spare_flop_clock_rewired"
build = "python3 tests/faults/rewire_spare_pin.py build/rev1/pnr/final.def spare_g05_flop_0 CLK 'u_sir_unit.state_write_data[31]$' Q"
command = "make check-spares CHECK_DEF=build/rev1/pnr/final.def SPARES_USED=eco/spares_used.txt"
says = "FAIL: spare_g05_flop_0 is connected but not listed"
needs = ["build/rev1/pnr/final.def"]

# a clear one cycle late in each event register, which the exact bench must see
[[fault]]
name = "dropped_clear_late"
build = "make rev1-src && patch -p1 -d build/rev1/src < eco/faults/dropped_late_clear.patch"
command = "make rev1-input-wait"
says = "returns 0, expected 1"

[[fault]]
name = "input_wait_clear_late"
build = "make rev1-src && patch -p1 -d build/rev1/src < eco/faults/input_wait_late_clear.patch"
command = "make rev1-input-wait"
says = "returns 8, expected 9"
