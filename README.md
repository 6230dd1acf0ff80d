# fdpch: F-DPCH power-control symbol extractor

`fdpch` despreads the F-DPCH of 12 emulated WCDMA cells in a base-station
tester and, for every enabled emulated handset, sends one 64-bit record per
slot with the received TPC bit and the handset's own power command. Samples
arrive as AXI4-Stream at one chip per 30 cycles of the 115.2 MHz core clock,
records leave as AXI4-Stream, and configuration is APB on an asynchronous
50 MHz clock. Each product is one flat level on IHP SG13G2, restricted to
the fab's yield-approved cell list, with seven single-port SRAM macros on an
L-shaped outline.

One RTL gives two products:

- `fdpch` runs three correlator channels per pass (the CPICH and two F-DPCH
  codes) and serves 240 handsets. It is the block on the die in the fab.
- `fdpch480` (`rtl/fdpch480.sv`) is `fdpch` with `NUM_CHANNELS` 5: ten
  correlators, the CPICH and four F-DPCH codes per pass, 480 handsets, on an
  outline of its own. `PARAMS` reads 0x00000015 against `fdpch`'s
  0x00000013.

Both carry revision 1's function (reads of `DROPPED` and `INPUT_WAIT` clear
them) and decode the user registers from `NUM_CHANNELS`, so an address above
the last user gets `pslverr` ([doc/interface.rst](doc/interface.rst)).

<img src="doc/fdpch480_routed.png" alt="routed fdpch480" width="450">

The routed `fdpch480`. Its units are marked in
[doc/fdpch480_units.png](doc/fdpch480_units.png), its spare groups in
[doc/fdpch480_spares.png](doc/fdpch480_spares.png), and `fdpch`'s layout in
[doc/routed.png](doc/routed.png).

## Release

Release 1.8 adds a memory self-test of all seven SRAM macros to both
products, with no new port. A write of `MBIST_CTRL` starts a March C- test
with solid and checkerboard backgrounds and a mask element through the
macros' own BIST pins at `clk_core`; `MBIST_STATUS` gives each macro's
fail flag and `MBIST_FAIL` the first mismatch
([doc/interface.rst](doc/interface.rst)). The test takes 12,292 cycles
(107 us) and holds the units ahead of the record queue as a core reset
does. While no test has been started every port sees what it saw in release
1.7 in every cycle (`make check-digests`). The test's cells did not fit
under 52% on the earlier outlines, so both products are on larger Ls of the
same proportions, `fdpch` at the die-area goal of 4,000,000 um2
([doc/integration.rst](doc/integration.rst)).

The figures below come from the recorded sign-off of both levels on a clean
checkout of commit bacf762 (`make signoff SIGNOFF_FLAGS=--record`): `SIGNOFF
PASS` for `fdpch` and `fdpch480` (30 checks each, 16 planted faults each),
and every project check of both levels passed, in 53 minutes (run record 16).

Release 1.8 is commit e811bcf: on a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` for `fdpch` (31 checks, 42
planted faults caught, the record matched 18 of 18) and for `fdpch480` (31
checks, 43 planted faults caught, the record matched 18 of 18), and every
project check of both levels passed, in 43 minutes. CI passed on the same
checkout with an empty HOME in 15 minutes. The main benches caught 29 of 30
and 17 of 20 drawn mutants at `fdpch` and 28 of 30 and 17 of 20 at
`fdpch480`.

Release 1.7 is commit dd72c9e, release 1.6 is e037038. The die in the fab
is release 1.4's layout with revision 1 on its metal masks (release 1.5). It
still rebuilds and signs off from a checkout of release 1.5's commit
(44b5c75) on its own, with that commit's limits, where `make signoff`
rebuilds release 1.4, holds it to its digest and makes revision 1 on it. A
later metal-only change of that die would bring that base line (sources,
digest, change configuration) back into the tree from that commit. Releases
1.0 to 1.5 decode users 240 to 479 at three channels without `pslverr`;
[doc/integration.rst](doc/integration.rst) gives that erratum of the die in
the fab.

Earlier releases: 1.7 is commit dd72c9e, 1.6 is e037038, 1.5 is 44b5c75,
1.4 is 1db113f, 1.3 is f58581e, 1.2 is 0df7db1, 1.1 is 6c2a30e and 1.0 is
9430813. Each stays buildable from its own checkout.

## Targets and results

Figures of release 1.8 come from the recorded sign-off of both levels on a
clean checkout and the project's own checks in the same run (run record
16). Those of release 1.7 come from its recorded sign-off on commit 8fd291a
(run record 15), and those of the die in the fab from release 1.5's record
(run record 13, commit 05e36f9), as released at commit 44b5c75.

| Target | Limit | `fdpch480` 1.8 | `fdpch480` 1.7 | `fdpch` 1.8 | `fdpch` 1.7 | `fdpch` in the fab (1.5) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Power, `workload` run, typical corner | goal 35.6 mW (`fdpch480`), 32.1 mW (`fdpch`) | 28.46 mW | 28.37 mW | 25.38 mW | 24.67 mW | 38.4 mW | sign-off power, goals |
| Memory self-test | every macro tested, planted faults found | clean test passes, 352 of 352 faults found | no test | clean test passes, 352 of 352 | no test | no test | testbench, `make check-mbist-faults` |
| Output ports against release 1.6, no test started | equal in every cycle | 18 runs, 4,104 blocks equal | 18 runs, 4,104 blocks | 37 runs, 7,936 blocks | 37 runs, 7,936 blocks | | `make check-digests` |
| `clk_core` setup, slow corner, 260 ps uncertainty, 5% derate | 0 ns; goal +0.5 ns | +1.093 ns | +0.779 ns | +1.013 ns | +0.896 ns | +1.112 ns | sign-off slack, goals |
| `clk_core` hold, fast and slow corners | 0 ns; goal +0.05 ns | +0.107 ns (fast) | +0.082 ns | +0.109 ns | +0.107 ns | +0.090 ns | sign-off slack, goals |
| Placed setup at slow, before the tree | +0.8 ns (`fdpch480`), -0.43 ns (`fdpch`) | +0.926 ns | +1.100 ns | +0.423 ns | +0.087 ns | | flow, placement report |
| `pclk` 50 MHz asynchronous, crossings bounded | every crossing listed | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | sign-off crossings |
| Modes | `func`, `shift` (25 MHz, eight chains) | both timed; 8 chains of 1,276 flops shift | 1,266 and 1,267 | 8 of 1,162 | 1,152 and 1,153 | same | sign-off slack, `make check-scan`, `make check-chain-balance` |
| Clock-path transition, slow, typical, fast | 230 ps at every tree pin and corner (150 ps typical) | 181.8, 128.2, 104.3 ps | 181.1, 120.3, 82.4 | 170.3, 117.0, 89.5 | 198.0, 133.9, 103.9 | 181.9, 137.3, 113.0 | `make check-clocks` |
| Utilization | 52% (held between 50.5% and 52%) | 51.94% | 51.84% | 51.98% | 51.90% | 51.84% | `make check-utilization` |
| Die area | at most 4,400,000 um2 (`fdpch480`), 4,000,000 um2 (`fdpch`, 3,968,000 up to 1.7) | 4,279,841 um2 | 4,226,144 um2 | 3,999,838 um2 | 3,967,276 um2 | 3,967,276 um2 | sign-off goals |
| Static IR drop | 3% per rail | 0.049% | 0.052% | 0.050% | 0.066% | 0.064% | sign-off ir |
| Hold buffers | under 8% of cell area | 1.39% | 1.55% | 0.74% | 1.23% | 1.01% | `make check-hold-area` |
| Off-list instances | none | 0 | 0 | 0 | 0 | 0 | `make check-offlist` |
| Spare cells | at least 16 groups, every row within 400 um | 23 groups, 483 cells, worst row 398.8 um | 24 groups, 504 cells, 389.0 um | 23 groups, 483 cells, 376.9 um | 23 groups, 483 cells, 380.8 um | 23 groups, 8 cells in use | `make check-spares` |
| Passes per symbol, 96 paths | 96 | 96 | 96 | 96 | 96 | 96 | testbench `workload` |
| Users served by the workload | 480 and 240 | 480 | 480 | 240 | 240 | not measured | testbench `workload` |
| Record latency | 640 chips | 466 chips | 466 | 466 | 466 | 466 | testbench |
| Instances | at most 64,000 | 52,060 placed (39,417 synthesized) | 50,388 (38,193) | 46,039 (35,512) | 45,010 (34,327) | 45,009 (34,838) | sign-off size |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | sign-off drc, lvs, antenna, routing |
| TopMetal2 (TM2.bR) | no violation | nothing on TopMetal2 | same | same | same | same | `make check-tm2` |
| Unknown control outputs after reset | none | 0 | 0 | 0 | 0 | 0 | `make check-xprop` |
| `INPUT_WAIT` and `DROPPED` exact reads | no mismatch | 0 | 0 | 0 | 0 | 0 | `make check-input-wait`, `-synth` |
| Main bench time, all runs | under 40 s | 33.8 s | 33.0 s | 31.6 s | 29.3 s | | sign-off bench (`rtl_simulation_s`; 1.7 from its release run) |
| Coverage, lines and branches, main bench | 90% | 99.9%, 98.8% | 99.8%, 99.2% (all benches) | 99.6%, 98.8% | 100%, 99.4% (all benches) | 99.5%, 98.8% | sign-off coverage |
| Mutants, all and control, main bench | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (release run) | 27 of 30, 16 of 20 | 29 of 30, 17 of 20 (release run) | 28 of 30, 17 of 20 | 28 of 30, 18 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the memory self-test on both levels (a clean test, every macro's
fail path from APB, 352 of 352 planted macro faults found by the own
check), every output port equal to release 1.6 over the release 1.7 part of
every testbench run, the whole sign-off of both levels from a clean checkout
with every check passed, the power, setup, hold, die-area, users-served and
placed-slack goals, and every project check of each level (scan shift,
chain balance, unknown outputs on RTL, synthesis and final netlist,
utilization, hold cells, off-list cells, TopMetal2, clock slew at every tree
pin and both clock pins of every macro, exact `INPUT_WAIT` reads, port
digests, the self-test's fault models, spare cells against their new
tables, the trial metal-only change with its mask list, and `fdpch`'s
footprint against the release 1.8 abstract). `signoff/pending` is empty.

Open or not measured, none of them a failed check:

- `fdpch` routes at 51.98%, 0.02 point (about 640 um2) under the 52%
  limit, on the largest L within its die-area goal, after its repair
  margins were cut (run record 16). A change that adds cells must use the
  spares.
- `fdpch`'s power rose 0.71 mW over release 1.7, against the plan's 0.5
  mW: its clock tree's trunk holds 141 more buffers on the larger L (+0.48
  mW), the macro branch clocks seven more pins (+0.09 mW) and the compares
  follow every sample-bank read (+0.13 mW). `fdpch480` rose 0.09 mW. Both
  stay within their goals.
- The sign-off books a sample bank's reads from the product of two pin
  duties, so its power is lower than counted accesses give; the chip's
  budget in [doc/integration.rst](doc/integration.rst) gives both, and a
  full-traffic symbol by the project's own method.
- The self-test's broadcast decodes the word address from the operation
  count before the wire, so it meets with 1.27 ns at slow rather than the
  plan's roughly 6 ns.
- The fault-model check covers neither coupling between two bits of one
  word nor linked, retention or timing faults, and runs on the RTL only. A
  mutant that removes one input of a reduction can only be seen by it, not
  by the sign-off's bench.
- Mutant survivors that no port or register shows in a short run are listed
  with their reasons in doc/verification.rst. One is in the self-test: the
  path table's BIST write enable inverted, under which the kit's model
  writes the expected word through on every read, so the test passes and
  the memory ends with the same pattern. Mutant 91 of `fdpch`'s release
  draw (cell 4's written flags cleared in every cycle) would show only
  through a configuration change of cell 4 in mid-traffic, which no step
  makes yet.
- The main benches' time depends on the machine's load: 31.6 s to 37.4 s in
  this release's sign-off runs, up to 46 s measured beside other jobs.
- No port digest compares a random start of release 1.8 with release 1.6
  (doc/design_review.rst G2), and the digests cover each run's release 1.7
  part only.
- The assertions of the power-only enables and of the sequencer's clock
  gate are held by planted faults; the sign-off draws its mutants without
  assertions.
- `fdpch480`'s random-start reset runs, `delays_wrap` and `config_midrun`
  stand in an extra bench, which the sign-off runs on the RTL but not on
  the netlists, and which does not count at a release.
- The ten correlators of `fdpch480` sit in the band under the west end of
  bank 3, not at the inner corner as planned, after three trials in release
  1.6 (run record 14).
- The trial metal-only change reroutes the nets whose wiring covers a spare
  in use, so a real change remakes every metal mask that those nets cross.
- A read of `INPUT_WAIT` clears at the end of the answer cycle but returns
  waits counted up to the edge before, so a one-cycle wait at the refused
  edge that starts the answer cycle is lost (doc/spec.rst).
- A read cut short by an APB reset loses its value when the reset falls from
  about two `clk_core` cycles before its clearing edge until `apb_pready`.
- The exact `INPUT_WAIT` bench reads internal nets by name (through
  `CORE_PATH` in `fdpch480`), its `DROPPED` steps run on the RTL only, and
  it was not run on the final netlists by the own checks.
- Spare check: an idle spare flop moved to another `clk_core` leaf and a used
  spare with an open input still pass (doc/verification.rst).
- A held walk can keep the input low for longer than the testbench's
  25-cycle rule, and two own cases (`hold_wake`, `walk_pop`) meet their race
  in only a few steps of their sweeps.
- The static IR drop feeds the grid at every TopMetal1 pin shape, not at the
  chip's own supply points. The timing models and SPEF carry the flow's
  nominal extraction. DRC density is not checked.
- The die in the fab answers user addresses 240 to 479 without `pslverr`
  (the erratum in doc/integration.rst), and has no memory self-test.

## Hand-off views

`make views LEVEL=fdpch` or `LEVEL=fdpch480` builds the level's layout where
it is missing and writes its views for the chip team into
`build/LEVEL/views`: the merged GDS (checked free of TopMetal2), the LEF
abstract of the L (notch free on every layer), the scan-inserted netlist,
SPEF for the slow and fast corners, timing models of the functional and
shift modes at both corners (each written in a session with its corner
alone), the SDC of both modes without the sign-off command's procedures, the
scan chain list, the spare tables (`spares.csv`, `spare_groups.csv`,
`spares_in_use.csv`) and the cell-list script with its command.
[doc/integration.rst](doc/integration.rst) gives both products, their
outlines, pins, supplies, clocks, resets, scan protocol, which commit each
die's database comes from and what the models leave out, and `make
integration-tables LEVEL=...` refreshes its tables from the views.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, tops `fdpch` and `fdpch480` |
| `tb/` | self-checking top-level testbench, scan and unknown-output benches, each taking the product from defines |
| `model/` | bit-exact reference model and the case generator, at three or five channels |
| `tests/cases/` | stimulus and expected records written by `model/gen_cases.py`, five-channel cases in `tests/cases/five_channels/` |
| `tests/faults/` | damage scripts and patches that the release run plants to see each own check fail |
| `tests/input_wait/`, `tests/eco/` | the exact `INPUT_WAIT` bench and the trial metal-only change |
| `constraints/` | SDC of the `func` and `shift` modes, shared by both levels |
| `flow/` | layout flow in OpenROAD Tcl, one file a stage, settings in `flow/settings.tcl` and by level in `flow/levels/` |
| `scripts/` | cell list, own checks, view writers, layout reports and pictures |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations of both levels, locked limits and the pending list |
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

For each level side by side, it runs the lock, design, testbench, coverage
and mutant checks of the sign-off command, synthesizes and places the
design, proves the synthesized netlist equal to the RTL and the placed scan
netlist equal to the synthesized one, holds the placed
design to the floorplan and scan rules, runs the exact `INPUT_WAIT` bench,
compares every output port over the testbench's runs with the digests of
release 1.6 (`make check-digests`) and runs the early sign-off on the placed
DEF.

`make signoff` rebuilds both levels to GDS and their views from a clean
checkout, makes the trial metal-only change on each, runs the sign-off of
both configurations side by side and then the project checks of each (four
threads a stage and four sign-off jobs for each level). `make signoff
SIGNOFF_FLAGS=--release` adds the release bars and plants the faults.

Every layout target takes `LEVEL=fdpch` (the default) or `LEVEL=fdpch480`
and builds in `build/LEVEL`: `make synth`, `make place`, `make route`, `make
gds`, `make views`, `make own-checks`, `make picture`, `make unit-picture`,
`make spare-picture`, `make check-footprint` (fdpch), `make metal-trial`,
`make check-metal-eco` and `make eco ECO_SCRIPT=FILE [ECO_METAL_ONLY=1]`.
`make channel-counts` synthesizes the design at three, four and five
channels and lists the cells and flops of every unit
(`scripts/unit_counts.py`). `make measure` runs the `workload` and an input
burst run with monitors bound into the testbench and prints the scheduler's
walk length, the cycles from a take to the next pick and the longest refusal
of a beat. `python3 model/gen_cases.py NAME [--channels 5]` regenerates a
test case. `make port-digests DIGEST_SOURCE=DIR` writes the port digests of
a level again from a release checkout in `DIR`. `build/` holds every
generated file and is not committed.
