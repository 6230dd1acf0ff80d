# fdpch: F-DPCH power-control symbol extractor

`fdpch` despreads the F-DPCH of 12 emulated WCDMA cells in a base-station
tester and, for every enabled emulated handset, sends one 64-bit record per
slot with the received TPC bit and the handset's own power command. Samples
arrive as AXI4-Stream at one chip per 30 cycles of the 115.2 MHz core clock,
records leave as AXI4-Stream, and configuration is APB on an asynchronous
50 MHz clock. The block is one flat level on IHP SG13G2, restricted to the
fab's yield-approved cell list, with seven single-port SRAM macros on an
L-shaped outline. It runs three correlator channels per pass (the CPICH and
two F-DPCH codes), which serve 240 handsets. A register gives the longest
wait of a sample beat at the input, and spare cells in the base layers take
later fixes on the metal masks alone. Revision 1 of the die (release 1.5),
made on the metal masks alone, clears the event registers on a read.

![routed layout](doc/routed.png)

The 23 spare cell groups are marked on the routed layout in
[doc/spares.png](doc/spares.png), and the group that revision 1 takes in
[doc/revision1.png](doc/revision1.png).

## Release

Release 1.5 is revision 1 of the die, a change of the metal and via masks of
the routed release 1.4 layout. A read of `DROPPED` or `INPUT_WAIT` clears the
register at the edge at which its value is taken (the end of DECODE for
`DROPPED`, the end of the answer cycle for `INPUT_WAIT`), so that no event
between a read and a clearing write is lost, and `PARAMS` reads 0x00000013
with `REVISION` 1 in [7:4] ([doc/spec.rst](doc/spec.rst), *Event registers
in revision 1*; [doc/interface.rst](doc/interface.rst)). The sources stay at
release 1.4, and `eco/revision1.patch` holds the change of the RTL, model,
testbench, cases and exact bench, which make applies to a copy. The change
(`eco/revision1.tcl`) takes eight spares of group 12 and moves four inputs
and one output of base cells. Only its 26 nets are routed again, against
every other net held as fixed wiring, so no cell, no other wire and no layer
below Metal1 or above Metal5 moves; the metal and via masks Metal1 to Metal5
are remade ([doc/flow.rst](doc/flow.rst), *Revision 1*). Before the change,
`make check-base` holds the rebuilt release 1.4 layout to a committed digest
of every GDS layer and DEF section.

On a clean checkout of commit 05e36f9, `make signoff SIGNOFF_FLAGS=--record`
rebuilt release 1.4, held it to the digest, made revision 1 on it and ended
`SIGNOFF PASS` for both configurations (the base with 30 checks, the change
with 31 checks, its goals of 0 cells added, removed, moved or resized and 26
nets rerouted, and 8 planted faults caught), and every project check passed
on both layouts, in 59 minutes (run record 13). A first recorded run on
4fe536d signed off the base but failed the change's function and logic
checks, since `make signoff` did not yet build the patched sources and their
synthesis. Release 1.5 is commit 44b5c75, which holds those figures: on a
clean checkout of it, `make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF
PASS` for the base (31 checks, 18 planted faults caught, the record matched)
and for revision 1 (32 checks, 8 planted faults caught, the record matched),
and every project check of both passed, in 42 minutes. CI passed on the same
checkout in 13 minutes.

Release 1.4 (commit 1db113f) is the base: a new layout of the release 1.3
function with `INPUT_WAIT` in the sources, on the release 1.2 footprint, with
23 groups of spare cells (run record 12). On a clean checkout of it, `make
signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` with the release bars
(31 checks, 18 planted faults caught, the record matched) in 29.8 minutes.

Release 1.3 is commit f58581e (run record 11), a change on the routed
release 1.2 layout whose patch, layout script and second sign-off
configuration live in that commit; `make signoff` there rebuilds and signs
it off. Release 1.2 is commit 0df7db1 (run record 09), release 1.1 is commit
6c2a30e (run record 07) and release 1.0 is commit 9430813 (run record 05);
each stays buildable from its own checkout.

## Targets and results

Figures of release 1.5 come from the recorded sign-off of the change in run
record 13 (commit 05e36f9) and the project's own checks on the changed layout;
those of releases 1.4 and 1.3 from run records 12 and 10.

| Target | Limit | Release 1.5 (revision 1) | Release 1.4 | Release 1.3 | Source |
| --- | --- | --- | --- | --- | --- |
| `clk_core` setup, slow corner, 260 ps uncertainty, 5% derate | 0 ns slack; +0.5 ns goal since 1.4 | +1.112 ns (func) | +1.112 ns (func) | +0.348 ns | sign-off slack, goals |
| `clk_core` hold, fast and slow corners | 0 ns slack; +0.05 ns goal since 1.4 | +0.090 ns (fast) | +0.090 ns (fast) | +0.093 ns | sign-off slack, goals |
| Metal-only change | no cell added, removed, moved or resized; nets rerouted as planned | 0 cells; 26 nets (14 base, 8 new, 4 tie); masks Metal1 to Metal5 and Via1 to Via4 | trial on group 12: 6 nets | 266 cells added (33 flops, 182 gates, 51 buffers) | sign-off frozen and goals, `make rev1-masks` |
| Base layers, TopVia1, TopMetal1, TopMetal2, power grid, pins | those of release 1.4 | identical to the release 1.4 digest | | | `make rev1-masks`, `make check-base` |
| LEF abstract | that of release 1.4 (1.2 footprint) | identical to release 1.4, antenna figures included | outline, pins, obstructions as 1.2 | as 1.2 | `make rev1-footprint`, `make check-footprint` |
| `pclk` 50 MHz asynchronous, crossings bounded | every crossing listed | 5 of 5 crossing items | same | same | sign-off crossings |
| Modes | `func`, `shift` (25 MHz, eight chains) | both timed; chains of 1,151 to 1,152 flops shift in simulation | same | 1,151 to 1,152 | sign-off slack, `make check-scan`, `make check-chain-balance` |
| Clock-path transition | 230 ps at every tree pin and corner (150 ps typical) | 181.9 ps slow, 137.3 ps typical, 113.0 ps fast | same | 210.0, 139.3, 92.9 | `make check-clocks` |
| Utilization | 52% (held between 50.5% and 52%) | 51.84% | 51.84% with the spares | 51.81% | `make check-utilization` |
| Die area | at most 3,968,000 um2 | 3,967,276 um2 | same | same | sign-off goals |
| Static IR drop | 3% per rail | 0.064% | 0.064% | 0.053% | sign-off ir |
| Hold buffers | under 8% of cell area | 1.01% | 1.01% | 1.09% | `make check-hold-area` |
| Off-list instances | none | 0 | 0 | 0 | `make check-offlist` |
| Spare cells | at least 16 groups, every row within 400 um | 8 of group 12 in use, 475 free | 23 groups, 483 cells, 6,051 um2, worst row 376.9 um | none | `make check-spares` |
| Passes per symbol, 96 paths | 96 | 96 | 96 | 96 | testbench `workload` |
| Record latency | 640 chips | 466 chips | 466 | 466 | testbench |
| Instances | at most 64,000 | 45,009 placed, as 1.4 | 45,009 placed (34,848 synthesized) | 44,356 | `scripts/instance_count.py`, synthesis |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | sign-off drc, lvs, antenna, routing |
| TopMetal2 (TM2.bR) | no violation | nothing on TopMetal2 | same | same | `make check-tm2` |
| Unknown control outputs after reset | none | 0 | 0 | 0 | `make check-xprop` |
| `INPUT_WAIT` and `DROPPED` exact reads | no mismatch | 0 on the RTL, the synthesis and the change's netlist | 0 in 1,100 reads and 506 writes | not checked | `make check-input-wait`, `-synth`, `-netlist` |
| Mutants of the changed RTL | every one killed | 12 of 12 | | | `make rev1-mutants` |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.5% lines, 98.8% branches; 93.3% and 90.0% (85.0% by the locked bench alone) | 99.5% lines, 98.8% branches; 93.3% and 85.0% | 99.5%, 98.8%; 93.3%, 90.0% | sign-off coverage, mutants |
| Power, `workload` run | none given | 38.4 mW | 38.4 mW | 38.9 mW | sign-off power |

## What is closed and what is open

Closed: the whole sign-off of the release 1.4 base and of revision 1 on it,
each with every check passed, the setup and hold goals, the goals of the
change (no cell added, removed, moved or resized, at most 26 nets rerouted),
the project's own checks on both layouts, the base check against the
release 1.4 digest, the mask check, the abstract of revision 1 equal to that
of release 1.4, the mutants of the changed RTL, and the hand-off views with
the masks to remake and the spares in use. `signoff/pending` is empty.

Open or not measured, none of them a failed check:

- The release 1.4 digest was written from a clean rebuild of its commit,
  which a second build matched, since the GDS and DEF handed off by its
  release run were not kept (doc/checks.rst).
- A read of `INPUT_WAIT` clears at the end of the answer cycle but returns
  waits counted up to the edge before, so the refused edge that starts the
  answer cycle is in neither read, as at a write clear in release 1.4: a
  one-cycle wait there is lost, and a wait through a read is reported in two
  parts, one cycle short (doc/spec.rst). The plan keeps the rules at a clear,
  so the RTL does not load that cycle's waiting bit.
- A read cut short by an APB reset loses its value when the reset falls from
  about two `clk_core` cycles before its clearing edge until `apb_pready`
  (doc/spec.rst). The exact bench sweeps the reset over the first 12 cycles
  of the transfer.
- Every changed net is routed whole, so the 14 base nets that gain or lose a
  pin move their wires and all nine metal and via masks change. Routing only
  a branch to each new pin was not tried.
- The `DROPPED` steps of the exact bench (forced drops, saturation) run on
  the RTL only, since a netlist has no `drop` net; the `INPUT_WAIT` steps
  also run on the synthesized and the changed netlist.
- The trial metal-only change of `make check-metal-eco` was signed off under
  the release 1.5 frozen table for its frozen and slack checks only (6 nets
  rerouted, setup +1.112 ns, hold +0.090 ns), since its function differs from
  the design.
- The release 1.4 abstract is not byte for byte that of release 1.2: 499
  antenna lines differ, outline, pins and obstructions do not
  (`make check-footprint`).
- Spare check: an idle spare flop moved to another `clk_core` leaf and a used
  spare with an open input still pass; the scan checks call a spare flop
  idle while its output drives nothing (doc/verification.rst).
- The exact `INPUT_WAIT` bench reads internal nets by name (the acknowledge
  toggle, `live`, the reset synchronizers) and assumes one DECODE cycle for a
  register access.
- The plan expected the scheduler near 11,000 cells and the design near
  33,500 synthesized cells; they reach 12,345 and 34,848.
- A held walk can keep the input low for longer than the testbench's
  25-cycle rule, and an APB write that waits through such a hold can pass
  the testbench's transfer limit (doc/spec.rst, *Chip events*).
- Two own cases (`hold_wake`, `walk_pop`) meet their race in only a few
  steps of their sweeps (doc/verification.rst).
- The static IR drop feeds the grid at every TopMetal1 pin shape, not at the
  chip's own supply points.
- The timing models and SPEF carry the flow's nominal extraction
  (doc/integration.rst).
- DRC density is not checked.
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
`make integration-tables` refreshes its tables from the views. The views
also list the spare cells and groups (`spares.csv`, `spare_groups.csv`) and
mark the spares in use (`spares_in_use.csv`). `make rev1-views` writes the
same views of revision 1 into `build/rev1/views`, with the masks to remake
(`masks_to_remake.txt`) and the release 1.4 digest they were listed against.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `fdpch` |
| `tb/` | self-checking top-level testbench, scan and unknown-output benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | stimulus and expected records written by `model/gen_cases.py` |
| `tests/faults/` | damage scripts and patches that the release run plants to see each own check fail |
| `tests/input_wait/`, `tests/eco/` | the exact `INPUT_WAIT` bench and the trial metal-only change |
| `eco/` | revision 1: the patch of the sources, the change script, its make rules, the spares it uses, mutants of the changed RTL and faults of its exact bench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout flow in OpenROAD Tcl, one file a stage, settings in `flow/settings.tcl` |
| `scripts/` | cell list, own checks, view writers, layout reports |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations of the base (`fdpch.toml`) and of revision 1 (`fdpch_rev1.toml`), locked limits and the pending list |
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
sign-off command on the sources and the lock, design, testbench and
coverage checks on the sources patched to revision 1, synthesizes and places
the design, proves the placed scan netlist equal to the RTL, holds the
placed design to the floorplan and scan rules, runs the exact `INPUT_WAIT`
bench on both RTLs and the early sign-off on the placed DEF.

`make signoff` rebuilds the release 1.4 layout to GDS and its views from a
clean checkout, holds it to the release 1.4 digest, makes revision 1 on it
with its GDS and views, runs the sign-off of both configurations side by
side and then the project checks of each (59 minutes on a clean checkout, four threads a
stage and four sign-off jobs each). `make signoff SIGNOFF_FLAGS=--release`
adds the release bars and plants the faults. Other targets: `make synth`,
`make place`, `make route`, `make gds`, `make views`, `make own-checks`,
`make picture`, `make spare-picture`, `make check-footprint`, `make
check-base`, `make eco ECO_SCRIPT=FILE [ECO_METAL_ONLY=1]`, and for revision
1 `make rev1-src`, `rev1-synth`, `rev1-bench`, `rev1-route`, `rev1-views`,
`rev1-masks`, `rev1-mutants` and `rev1-own-checks`.
`make channel-counts` synthesizes the
design at three, four and five channels per pass into `build/synth_ch3` to
`build/synth_ch5` and lists the cells and flops of every unit
(`scripts/unit_counts.py`). `make measure` runs the `workload` and an input
burst run with monitors bound into the testbench and prints the scheduler's
walk length, the cycles from a take to the next pick and the longest refusal
of a beat. `python3 model/gen_cases.py NAME` regenerates a test case (the
locked cases are never regenerated). `build/` holds every generated file and is not committed.
