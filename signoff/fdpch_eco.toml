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
            "+test=input_wait_burst +stalls +seed=4 +cases=build/eco/src/tests/cases/"]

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
          "_29194_", "_29338_", "_29339_", "_29344_", "_29353_", "_29354_", "_29358_", "_29359_", "_29364_",
          "_29365_", "_29368_", "_29369_", "_29370_", "_29372_", "_29373_", "_29374_", "_29377_", "_29379_",
          "_29384_", "_29385_", "_29398_", "_29402_", "_29403_", "_29406_", "_29407_", "_29417_", "_29426_",
          "_29430_", "_29431_", "_29434_", "_29435_", "_29439_", "_29440_", "_29444_", "_29445_", "_29450_",
          "_29451_", "_29452_", "_29453_", "_29454_", "_29455_", "_29460_", "_29461_", "_29462_", "_29463_",
          "_29464_", "_29466_", "_29467_", "_29468_", "_29469_", "_29470_", "_29471_", "_29476_", "_29481_",
          "_29486_", "_29491_", "_50493_", "fanout12081", "fanout7148", "rebuffer2810", "rebuffer2812",
          "rebuffer393", "rebuffer394", "rebuffer416", "rebuffer421", "rebuffer422", "rebuffer423"]
reason = "the 33 new flops are new sinks of existing clock leaves, and the removed cells fed only the replaced register inputs"

# size of the change
[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
