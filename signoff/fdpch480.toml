include = "signoff/fdpch480.limits.toml"
design = "design480.json"

[vars]
synth = "build/fdpch480/synth/fdpch480.v"
layout = "build/fdpch480/pnr"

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

# timing room for a later metal-only change, and hold at the fast corner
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
