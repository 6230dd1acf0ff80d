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

## Release

Release 1.2 serves the 12 cells with one scheduling engine (a walk over the
cells at each chip, one loader of offers and one scan for the choice, over
per-cell arrays) and keeps the start flags in the path words, with the
function, registers and order of passes and records of release 1.1
([doc/spec.rst](doc/spec.rst)). On a clean checkout of commit 2949f4b,
`make signoff SIGNOFF_FLAGS=--record` rebuilt synthesis, the layout, the GDS
and the hand-off views, and the sign-off command ended `SIGNOFF PASS`
(30 checks); every project check passed after it (run record 08). Release
1.2 is commit 0df7db1, which holds those figures: on a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` with the release
bars (31 checks, the 12 planted faults caught, the record matched) and every
project check passed (run record 09). The RTL is frozen at commit 9bacf42.

Release 1.1 is commit 6c2a30e (run record 07) and release 1.0 is commit
9430813 (run record 05); both stay buildable from their own checkouts.
Against release 1.1, release 1.2 has 34,777 synthesized cells instead of
40,838 (the scheduler 12,345 instead of 18,288), 7% less routed cell area, a
die of 3,967,276 um2 instead of 4,150,549 and 38.7 mW instead of 41.5 in the
`workload` run. The scheduler now takes one chip in 14 cycles rather than one
in two, so a beat refused at a full write queue waits up to 13 cycles in the
testbench's bursts (1 in release 1.1, 25 allowed), and cell and path writes
wait while chips are queued or processed.

## Targets and results

Figures come from the recorded sign-off of run record 08 (commit 2949f4b):
the sign-off command, the testbench inside it and the project's own checks
(`make own-checks`) on the same routed layout, and `make measure` for the
scheduler figures.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| `clk_core` setup, slow corner (1.08 V, 125 C), 260 ps uncertainty, 5% derate | 0 ns slack | +0.932 ns (func) | sign-off slack |
| `clk_core` hold, fast and slow corners, 50 ps uncertainty | 0 ns slack | +0.093 ns (func and shift, fast), +0.283 ns (slow) | sign-off slack |
| `pclk` 50 MHz asynchronous, crossings bounded | every crossing listed | 5 of 5 crossing items | sign-off crossings |
| Modes | `func`, `shift` (25 MHz, eight chains) | both timed at slow, typical and fast; eight chains shift in simulation | sign-off slack, `make check-scan` |
| Port budgets (samples 3.5 ns, strobe 3.9 ns, results 4.3 ns, APB 9 ns, scan 40%) | as specified | met; port skew 0.142 ns | sign-off sdc, slack, clocks |
| Clock-path transition | 230 ps at every tree pin, every corner (150 ps at typical) | 188.6 ps slow, 123.4 ps typical, 87.2 ps fast | `make check-clocks` |
| Utilization | 52% (held between 50.5% and 52%) | 51.66% on the L | `make check-utilization` |
| Die area (bounding box of the L) | at most 4,151,000 um2 | 3,967,276 um2 (2,440.8 by 1,625.4 um) | sign-off goals |
| Static IR drop | 3% per rail | 0.053%, supplies fed at the TopMetal1 pins | sign-off ir |
| Hold buffers | under 8% of cell area | 1.09% | `make check-hold-area` |
| Off-list instances | none | 0 | `make check-offlist` |
| Passes per symbol, 96 paths | 96 | 96 | testbench `workload` |
| Record latency | 640 chips | 466 chips | testbench, worst over runs |
| Input: refused beat at a full write queue | accepted within 25 cycles (testbench) | 13 cycles in bursts | testbench, `make measure` |
| Instances | at most 64,000 (first estimate 32,000) | 44,098 placed (34,777 synthesized) | sign-off placement and size |
| DRC, LVS, antennas, routing | clean | 0 DRC markers, LVS clean, 0 antenna and router violations | sign-off drc, lvs, antenna, routing |
| TopMetal2 (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make check-tm2` |
| Unknown control outputs after reset | none | 0 (RTL, synthesized and routed netlists) | `make check-xprop` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 98.8% branches; 93.3% and 85.0% of mutants by the locked testbench | sign-off coverage, mutants |
| Power, `workload` run, typical corner | none given | 38.7 mW | sign-off power |

## What is closed and what is open

Closed: the whole sign-off with every check passed and nothing pending
(`signoff/pending` is empty), the project's own checks, and the hand-off
views from a clean checkout, with timing models of both modes.

Open or not measured, none of them a failed check:

- The plan expected the scheduler near 11,000 cells and the design near
  33,500 synthesized cells. They reach 12,345 and 34,777: the per-cell
  windows, slots and offers keep their 3,276 flops, and the loader and the
  descriptor read 36 and 34 bits through 48-to-1 and 24-to-1 multiplexers
  (run record 08).
- Four mutants survive the testbench and the extra bench: one only changes
  when a cell's first pass starts (a read marks the cell for a reload of the
  same code), two cannot change any output (an index that never passes 12,
  and previous delays rewritten while nothing reads them), and one reaches no
  port sequence (as in 1.0) (doc/verification.rst).
- A held walk can keep the input low for longer than the testbench's
  25-cycle rule after two phase jumps of a cell within the drain time of its
  oldest window (doc/spec.rst, *Chip events*), as in release 1.1, and an APB
  write that waits through such a hold can pass the testbench's transfer
  limit. No locked case shows it with a full write queue.
- Two own cases (`hold_wake`, `walk_pop`) meet their race in only a few steps
  of their sweeps, so a change of the scheduler's cycle timing can move the
  race out of their range (doc/verification.rst).
- The static IR drop feeds the grid at every TopMetal1 pin shape, not at the
  chip's own supply points, which the chip's plan does not give yet.
- The timing models and SPEF carry the flow's nominal extraction
  (doc/integration.rst).
- The block serves 240 handsets (three channels per pass). By the channel
  rule three channels stay nearest 32,000 instances (35,113, 36,975 and
  39,003 cells at 3, 4 and 5 channels, `make channel-counts`).

## Hand-off views

`make views` builds the layout where it is missing and writes the views for
the chip team into `build/views`: the merged GDS (checked free of
TopMetal2), the LEF abstract of the L (notch free on every layer), the
scan-inserted netlist, SPEF for the slow and fast corners, timing models of
the functional and shift modes at both corners (each written with its corner
alone), the SDC of both modes without the sign-off command's procedures, the
scan chain list, and the cell-list script with its command.
[doc/integration.rst](doc/integration.rst) gives the outline, pins,
supplies, clocks, resets, scan protocol and what the models leave out, and
`make integration-tables` refreshes its tables from the views.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `fdpch` |
| `tb/` | self-checking top-level testbench, scan and unknown-output benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | stimulus and expected records written by `model/gen_cases.py` |
| `tests/faults/` | damage scripts and patches that the release run plants to see each own check fail |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout flow in OpenROAD Tcl, one file a stage, settings in `flow/settings.tcl` |
| `scripts/` | cell list, own checks, view writers, layout reports |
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
rules and runs the early sign-off on the placed DEF (about 7 minutes on four
threads).

`make signoff` rebuilds the layout to GDS and the hand-off views from a clean
checkout, runs the whole sign-off and then every project check (about 50
minutes on six cores). `make signoff SIGNOFF_FLAGS=--release` adds the
release bars and plants the faults of `tests/faults`. Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make views`,
`make own-checks`, `make picture`. `make channel-counts` synthesizes the
design at three, four and five channels per pass into `build/synth_ch3` to
`build/synth_ch5` and lists the cells and flops of every unit
(`scripts/unit_counts.py`). `make measure` runs the `workload` and an input
burst run with monitors bound into the testbench and prints the scheduler's
walk length, the cycles from a take to the next pick and the longest refusal
of a beat. `python3 model/gen_cases.py NAME` regenerates a test case (the
locked cases are never regenerated). `build/` holds every generated file and is not committed.
