# fdpch: F-DPCH power-control symbol extractor

`fdpch` despreads the F-DPCH of 12 emulated WCDMA cells in a base-station
tester and, for every enabled emulated handset, sends one 64-bit record per
slot with the received TPC bit and the handset's own power command. Samples
arrive as AXI4-Stream at one chip per 30 cycles of the 115.2 MHz core clock,
records leave as AXI4-Stream, and configuration is APB on an asynchronous
50 MHz clock. The block is one flat level on IHP SG13G2, restricted to the
fab's yield-approved cell list, with seven single-port SRAM macros on an
L-shaped outline. It runs three correlator channels per pass (the CPICH and
two F-DPCH codes), which serve 240 handsets.

![routed layout](doc/routed.png)

## Targets and results

Figures come from commit fefa0c6: the whole sign-off run
(`signoff run signoff/fdpch.toml`, run record 03), the testbench inside it and
the project's own checks (`make own-checks`) on the same routed layout.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| `clk_core` setup, slow corner (1.08 V, 125 C), 260 ps uncertainty, 5% derate | 0 ns slack | +1.310 ns (func), +20.69 ns (shift) | sign-off slack |
| `clk_core` hold, fast and slow corners, 50 ps uncertainty | 0 ns slack | +0.080 ns (fast), +0.263 ns (slow) | sign-off slack |
| `pclk` 50 MHz asynchronous, crossings bounded | every crossing listed | 5 of 5 crossing items | sign-off crossings |
| Modes | `func`, `shift` (25 MHz, eight chains) | both timed at slow, typical and fast; eight chains of 1,421 or 1,422 flops shift in simulation | sign-off slack, `make check-scan` |
| Port budgets (samples 3.5 ns, strobe 3.9 ns, results 4.3 ns, APB 9 ns, scan 40%) | as specified | met; port skew 0.138 ns | sign-off sdc, slack, clocks |
| Utilization | 52% | 51.3% on the L (the sign-off's 41.9% divides by the bounding box) | `make check-utilization` |
| Static IR drop | 3% per rail | 0.10% (1.2 mV), supplies fed at the TopMetal1 pins | sign-off ir |
| Hold buffers | under 8% of cell area | 1.79% | `make check-hold-area` |
| Off-list instances | none | 0 | `make check-offlist` |
| Passes per symbol, 96 paths | 96 | 96 | testbench `workload` |
| Record latency | 640 chips | 465 chips | testbench, worst over runs |
| Instances | about 32,000 | 55,153 placed (40,784 synthesized) | sign-off placement and size; open |
| DRC, LVS, antennas, routing | clean | 0 DRC markers, LVS clean, 0 antenna and router violations | sign-off drc, lvs, antenna, routing |
| TopMetal2 (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make check-tm2` |
| Unknown control outputs after reset | none | 0 (RTL, synthesized and routed netlists) | `make check-xprop` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6% lines, 98.1% branches; 90% and 95% of mutants | sign-off coverage, mutants |

## What is closed and what is open

The whole sign-off run on the routed layout of commit fefa0c6 ended
`SIGNOFF PASS` (29 checks passed, none pending under the sign-off's own keys).
The RTL is frozen at that commit: a later RTL change needs a reason from a
report, a review finding or a failing test.

Open, and listed in `signoff/pending` under the project's own keys:

- **Instances.** The block has 55,153 placed instances against the planned
  32,000. The pass scheduler (its 96-entry ready queue, the active
  configuration of every cell and the code copies of two generations, about
  5,900 flops) sets the size, not the correlators. Three channels instead of
  five and an area goal in synthesis were tried; moving the ready queue into
  unused path-table words has not been tried yet.
- **Clock tree slew.** The project's clock check finds 76 pins inside the
  clock trees (tree buffer inputs on long top-level nets) above 150 ps at the
  typical corner, worst 336.9 ps. Every register and macro clock pin meets the
  sign-off's 150 ps, and the constraints set no clock-path slew limit.

Also not done: the four surviving mutants listed in `doc/verification.rst`
have no better test yet, the congestion of the channel between the path
table and the partial sums was not measured on its own, and the IR figure
feeds the grid at every TopMetal1 pin rather than at the chip's own supply
points. The block serves 240 handsets, because three channels per pass came
nearest the planned size.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `fdpch` |
| `tb/` | self-checking top-level testbench, scan and unknown-output benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | stimulus and expected records written by `model/gen_cases.py` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout flow in OpenROAD Tcl, one file a stage, settings in `flow/settings.tcl` |
| `scripts/` | cell list, off-list check, floorplan check and the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, flow, verification, checks and integration notes |
| `runs/` | run table (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and run records |

## Building and testing

Required: the sign-off command `signoff` (the project's sign-off; only
`SIGNOFF PASS` counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys, Verilator, Python 3 with NumPy, and the IHP SG13G2
kit under `$PDK_ROOT` with OpenROAD-flow-scripts' IHP platform under
`$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, testbench, coverage and mutant checks of the
sign-off command, synthesizes and places the design, proves the placed scan
netlist equal to the RTL, holds the placed design to the floorplan and scan
rules and runs the early sign-off on the placed DEF (about 12 minutes on four
threads).

`make signoff` rebuilds the layout to GDS and the hand-off views from a clean
checkout, runs the whole sign-off and then every project check. Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make views`,
`make own-checks`, `make picture`. `python3 model/gen_cases.py` regenerates
the test cases. `build/` holds every generated file and is not committed.
