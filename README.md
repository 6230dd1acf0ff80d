# fdpch: F-DPCH power-control symbol extractor

`fdpch` despreads the F-DPCH of 12 emulated WCDMA cells in a base-station
tester and, for every enabled emulated handset, sends one 64-bit record per
slot with the received TPC bit and the handset's own power command. Samples
arrive as AXI4-Stream at one chip per 30 cycles of the 115.2 MHz core clock,
records leave as AXI4-Stream, and configuration is APB on an asynchronous
50 MHz clock. The block is one flat level on IHP SG13G2, restricted to the
fab's yield-approved cell list, with seven single-port SRAM macros on an
L-shaped outline. It runs three correlator channels per pass (the CPICH and
two F-DPCH codes), which serve 240 handsets. Release 1.3 adds a register that
gives the longest wait of a sample beat at the input.

![routed layout](doc/routed.png)

The cells that release 1.3 added to the routed release 1.2 layout are in red in
[doc/eco.png](doc/eco.png).

## Release

Release 1.3 adds the register `INPUT_WAIT` (0x0014), the longest time that a
beat waited at `s_axis_samp`, so that the buffer in front of the block can be
sized and checked in the tester ([doc/interface.rst](doc/interface.rst)). The
held input after two phase jumps of a cell is now seen in `INPUT_WAIT`, but
not removed. The register was added as a change on the routed release 1.2
database: the sources of release 1.2 are unchanged and rebuild its layout,
and `eco/input_wait.patch` (RTL, model, testbench and cases) is applied to a
copy, synthesized and added to the routed base by `eco/input_wait.tcl`, with
every base cell in its place and size, the outline, pins and LEF abstract
unchanged and the new flops on existing clock leaves
([doc/flow.rst](doc/flow.rst)). `make signoff` judges both: the base with
`signoff/fdpch.toml`, whose record check shows that it equals release 1.2,
and the change with `signoff/fdpch_eco.toml`, which has the same locked
limits, a frozen table against the base and its own size goals.

On a clean checkout of commit 49ba07a, `make signoff SIGNOFF_FLAGS=--record`
ended `SIGNOFF PASS` for both configurations and every project check passed
on both layouts (run record 10). Release 1.3 is commit f58581e, which holds
those figures: on a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` for both configurations with
the release bars (31 checks with 12 planted faults caught and the record
matched for the base, 32 checks with its fault caught and the record matched
for the change) and every project check passed on both layouts (run record
11). CI passed on the same checkout in 10.8 minutes.

Release 1.2 is commit 0df7db1 (run record 09), release 1.1 is commit 6c2a30e
(run record 07) and release 1.0 is commit 9430813 (run record 05); each
stays buildable from its own checkout.

## Targets and results

Figures come from the recorded sign-off of run record 10 (commit 49ba07a) on
the release 1.3 layout, the project's own checks on it, and `make
eco-sinks`; the base's figures are those of release 1.2 (run record 08),
which the base configuration matched within its record.

| Target | Limit | Release 1.3 | Release 1.2 | Source |
| --- | --- | --- | --- | --- |
| `clk_core` setup, slow corner, 260 ps uncertainty, 5% derate | 0 ns slack | +0.348 ns (func) | +0.932 ns | sign-off slack |
| `clk_core` hold, fast and slow corners | 0 ns slack | +0.093 ns (fast) | +0.093 ns | sign-off slack |
| `pclk` 50 MHz asynchronous, crossings bounded | every crossing listed | 5 of 5 crossing items | same | sign-off crossings |
| Modes | `func`, `shift` (25 MHz, eight chains) | both timed; eight chains shift in simulation, 1,151 to 1,152 flops | 1,147 to 1,148 | sign-off slack, `make check-scan`, `make check-chain-balance` |
| Clock-path transition | 230 ps at every tree pin and corner (150 ps typical) | 210.0 ps slow, 139.3 ps typical, 92.9 ps fast | 188.6, 123.4, 87.2 | `make check-clocks` |
| Utilization | 52% (held between 50.5% and 52%) | 51.81% | 51.66% | `make check-utilization` |
| Die area | at most 3,968,000 um2 | 3,967,276 um2 | same | sign-off goals |
| Static IR drop | 3% per rail | 0.053% | 0.053% | sign-off ir |
| Hold buffers | under 8% of cell area | 1.09% | 1.09% | `make check-hold-area` |
| Off-list instances | none | 0 | 0 | `make check-offlist` |
| Passes per symbol, 96 paths | 96 | 96 | 96 | testbench `workload` |
| Record latency | 640 chips | 466 chips | 466 | testbench |
| Instances | at most 64,000 | 44,356 placed (34,848 synthesized) | 44,098 (34,777) | `scripts/instance_count.py`, synthesis |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off drc, lvs, antenna, routing |
| TopMetal2 (TM2.bR) | no violation | nothing on TopMetal2 | same | `make check-tm2` |
| Unknown control outputs after reset | none | 0 | 0 | `make check-xprop` |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5% lines, 98.8% branches; 93.3% and 90.0% of mutants by the patched testbench | 99.5%, 98.8%; 93.3%, 85.0% | sign-off coverage, mutants |
| Power, `workload` run | none given | 38.9 mW | 38.7 mW | sign-off power |

The change against release 1.2 (frozen check, goals of `signoff/fdpch_eco.toml`):

| Budget | Limit | Release 1.3 |
| --- | --- | --- |
| Cells added | under 1% of 44,098 (441) | 266 (215 of the change, the rest repair buffers) |
| Base cells moved or resized | none | 0 and 0 |
| Base cells removed | only those that fed the replaced inputs | 8 |
| Base nets rerouted or removed | under 1% of 44,668 (446) | 201 (467 nets in all with the new cells' own) |
| Setup at slow on the new paths | above +0.5 ns | +0.348 ns, missed (see below) |
| Hold at fast | at least +0.05 ns | +0.093 ns |
| Clock leaves | fanout 8 or less, slew under 230 ps, new sinks within their leaf's spread | all leaves at 8 or less; 33 sinks on 26 leaves, at most 1.8 ps beyond their leaf's spread |
| LEF abstract | identical to release 1.2 | identical (`cmp`) |

## What is closed and what is open

Closed: the whole sign-off of both configurations with every check passed,
the project's own checks on both layouts, and the hand-off views of both.
`signoff/pending` is empty.

Open or not measured, none of them a failed check:

- Setup on the new paths is +0.348 ns at the slow corner (sign-off), below
  the change's budget of +0.5 ns, though above the specification's 0 ns. The
  worst paths are the longest count's compare and increment and the count's
  increment: the patched synthesis maps them as chains of about 15 small
  gates, since its estimate met the clock, and the free sites beside the
  register block are scattered at 51.8% utilization, so the chains' wires
  are long. Four further layouts of the change were tried and were worse at
  the flow's final timing (+0.563 ns there for the released one): setup
  repair to a 0.8 ns margin with buffers (+0.426 ns), the same by sizing
  only (+0.234 ns), the counters started from one point for the
  legalizer (-0.549 ns), which found no free sites near it, and the new
  flops at drive 2 (+0.203 ns) (run record 10).
- The frozen check counts the net of every added cell as rerouted, so its
  figure (467) is 1.04% of the base's nets; base nets rerouted or
  removed are 201.
- `INPUT_WAIT` reads are exact only where no wait and no clear overlap the
  transfer, so a fault that moves the count by a cycle inside a transfer is
  not seen (a copy with the waiting bit not registered passes every case),
  and saturation at 65,535 cannot be reached at the ports
  (doc/verification.rst).
- The plan expected the scheduler near 11,000 cells and the design near
  33,500 synthesized cells; they reach 12,345 and 34,777 in release 1.2
  (run record 08).
- A held walk can keep the input low for longer than the testbench's
  25-cycle rule, and an APB write that waits through such a hold can pass
  the testbench's transfer limit (doc/spec.rst, *Chip events*). `INPUT_WAIT`
  now shows such waits.
- Two own cases (`hold_wake`, `walk_pop`) meet their race in only a few
  steps of their sweeps (doc/verification.rst).
- The static IR drop feeds the grid at every TopMetal1 pin shape, not at the
  chip's own supply points.
- The timing models and SPEF carry the flow's nominal extraction
  (doc/integration.rst).
- The routed netlist of the change was not proved by the equivalence tool,
  whose run ended undecided (tools/README.rst); the sign-off command's own
  equivalence check proved it against the patched synthesis.
- The block serves 240 handsets (three channels per pass, `make
  channel-counts`).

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
`make integration-tables` refreshes its tables from the views. `make
eco-views` writes the same views of the release 1.3 layout into
`build/eco/views`; its LEF abstract is that of release 1.2.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `fdpch` |
| `tb/` | self-checking top-level testbench, scan and unknown-output benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | stimulus and expected records written by `model/gen_cases.py` |
| `tests/faults/` | damage scripts and patches that the release run plants to see each own check fail |
| `eco/` | the release 1.3 change: the patch of RTL, model, testbench and cases, its layout script, its make rules and design file |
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
sign-off command, applies the release 1.3 patch to a copy and runs the
patched testbench with its own cases and its coverage, synthesizes and
places the design, proves the placed scan netlist equal to the RTL, holds
the placed design to the floorplan and scan rules and runs the early
sign-off on the placed DEF (10.8 minutes on a clean checkout of release 1.3).

`make signoff` rebuilds the release 1.2 layout and the release 1.3 change to
GDS and the hand-off views of both from a clean checkout, runs the whole
sign-off of both configurations side by side and then every project check on
both layouts (49.5 minutes on a clean checkout, four threads a stage and four jobs a configuration). `make signoff SIGNOFF_FLAGS=--release` adds the
release bars and plants the faults of `tests/faults` (32.3 minutes for
release 1.3). Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make views`,
`make own-checks`, `make picture`, and for the change `make eco-synth`,
`make eco-route`, `make eco-views`, `make eco-own-checks`, `make eco-bench`,
`make eco-picture` and `make eco-sinks`. `make channel-counts` synthesizes the
design at three, four and five channels per pass into `build/synth_ch3` to
`build/synth_ch5` and lists the cells and flops of every unit
(`scripts/unit_counts.py`). `make measure` runs the `workload` and an input
burst run with monitors bound into the testbench and prints the scheduler's
walk length, the cycles from a take to the next pick and the longest refusal
of a beat. `python3 model/gen_cases.py NAME` regenerates a test case (the
locked cases are never regenerated). `build/` holds every generated file and is not committed.
