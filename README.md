# fdpch: F-DPCH power-control symbol extractor

`fdpch` despreads the F-DPCH of 12 emulated WCDMA cells in a base-station tester and, for every enabled emulated handset, sends one 64-bit record per slot with the received TPC bit and the handset's own power command. Samples arrive as AXI4-Stream at one chip per 30 cycles of the 115.2 MHz core clock, records leave as AXI4-Stream, and configuration is APB on an asynchronous 50 MHz clock. Each product is one flat level on IHP SG13G2, restricted to the fab's yield-approved cell list, with seven SRAM macros on an L-shaped outline ([doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst)). `fdpch` runs three correlator channels per pass for 240 handsets and is the block on the die in the fab. `fdpch480` is the same RTL with `NUM_CHANNELS` 5, ten correlators and 480 handsets, and it also runs at 138.24 MHz (the functional mode `func_fast`, `clk_core` at 7.23 ns and one chip in 36 cycles) on the same layout. Release 1.10 mends four defects of release 1.9 found at the ports, and lays both levels out again.

<img src="doc/fdpch480_routed.png" alt="routed fdpch480" width="450">

The routed `fdpch480`. Its units are marked in [doc/fdpch480_units.png](doc/fdpch480_units.png), its spare groups in [doc/fdpch480_spares.png](doc/fdpch480_spares.png), and `fdpch`'s layout is in [doc/routed.png](doc/routed.png).

## Targets and results

Figures of release 1.10 come from the recorded sign-off of both levels on a clean checkout of commit 41599a1 and the project's own checks in the same run (run record 18, [runs/18_release_1_10.rst](runs/18_release_1_10.rst)). `fdpch480` has one layout for both grades, so its layout figures stand in both of its 1.10 columns. Release 1.9's figures come from its recorded run on commit 7877d61 (run record 17), and those of the die in the fab from release 1.5's record (run record 13, commit 05e36f9).

| Target | Limit | `fdpch480` `func_fast` 138.24 MHz (1.10) | `fdpch480` `func` 115.2 MHz (1.10) | `fdpch480` 1.9 (`func_fast`, `func`) | `fdpch` 1.10 | `fdpch` 1.9 | `fdpch` in the fab (1.5) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Main bench time, all runs | under 40 s | | **42.4 s** (missed; 39.7 s in the release run) | 45.3 s | 38.8 s (37.2 s) | 44.2 s | | sign-off bench (`rtl_simulation_s`) |
| Power, `workload` run, typical corner | goal 35.6 mW (`fdpch480` at 115.2 MHz), 32.1 mW (`fdpch`) | 32.38 mW (same work a chip, no goal) | 29.07 mW | 32.23, 28.92 mW | 25.53 mW | 25.38 mW | 38.4 mW | sign-off power, goals; `make -f power.mk grade-power` |
| `clk_core` setup, slow corner, 260 ps uncertainty, 5% derate | 0 ns; goal +0.2 ns (`func_fast`), +0.5 ns (`func`) | +0.680 ns | +1.550 ns | +0.671, +1.616 ns | +1.036 ns | +1.013 ns | +1.112 ns | sign-off slack, goals |
| `clk_core` hold, fast and slow corners | 0 ns; goal +0.05 ns | +0.113 ns (fast) | +0.113 ns | +0.085 ns | +0.064 ns | +0.109 ns | +0.090 ns | sign-off slack, goals |
| Function at 36 cycles a chip | every record matched, 96 passes | 21 cases pass, 96 passes, latency 428 chips | | 19 cases | | | | `make check-fast-grade` |
| No pass later than its bound | 245 chips after its ready chip | | 245 chips in the storm runs, assertion in every run | no bound | 245 chips | no bound | | scheduler assertion `pass_age` |
| Held register write cut by an APB reset | reads its reset value | | 45 of 45 rounds | 45 wrong | 45 of 45 | 45 wrong | | `make check-apb-abort` |
| Memory self-test | every macro tested, planted faults found | | clean test passes, 352 of 352 faults found | same | clean test passes, 352 of 352 | same | no test | testbench, `make check-mbist-faults` |
| Output ports against release 1.6, no test started | equal in every cycle, runs whose cut records change written again | | 18 runs, 4,104 blocks equal (1 written again) | 18 runs | 37 runs, 7,936 blocks equal (2 written again) | 37 runs | | `make check-digests` |
| `pclk` 50 MHz asynchronous, crossings bounded | every crossing listed | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | sign-off crossings |
| Modes | `func`, `shift` (25 MHz, eight chains); `func_fast` at `fdpch480` | timed | timed; 8 chains of 1,277 to 1,278 flops shift | 8 of 1,276 | 8 of 1,163 to 1,164 | 8 of 1,162 | same | sign-off slack, `make check-scan`, `make check-chain-balance` |
| Clock-path transition, slow, typical, fast | 230 ps at every tree pin and corner (150 ps typical) | 173.5, 128.6, 103.8 ps | 173.5, 128.6, 103.8 ps | 211.0, 146.3, 121.5 | 169.2, 118.8, 92.4 | 170.3, 117.0, 89.5 | 181.9, 137.3, 113.0 | `make check-clocks` |
| Utilization | 52% (held between 50.5% and 52%) | 51.12% | 51.12% | 51.86% | 51.96% | 51.98% | 51.84% | `make check-utilization` |
| Die area | at most 4,400,000 um2 (`fdpch480`), 4,000,000 um2 (`fdpch`) | 4,363,146 um2 | 4,363,146 um2 | 4,298,357 um2 | 3,999,838 um2 | 3,999,838 um2 | 3,967,276 um2 | sign-off goals |
| Static IR drop | 3% per rail | 0.086% | 0.086% | 0.039% | 0.125% | 0.050% | 0.064% | sign-off ir |
| Hold buffers | under 8% of cell area | 0.29% | 0.29% | 0.56% | 0.63% | 0.74% | 1.01% | `make check-hold-area` |
| Off-list instances | none | 0 | 0 | 0 | 0 | 0 | 0 | `make check-offlist` |
| Spare cells | at least 16 groups, every row within 400 um | 26 groups, worst row 399.4 um | same | 26 groups, 392.9 um | 23 groups, 376.9 um | same | 23 groups, 8 cells in use | `make check-spares` |
| Passes per symbol, 96 paths | 96 | 96 (36-cycle check) | 96 | 96 | 96 | 96 | 96 | testbench `workload` |
| Users served by the workload | 480 and 240 | | 480 | 480 | 240 | 240 | not measured | testbench `workload` |
| Record latency, main runs | 640 chips | 428 chips (36-cycle check) | 466 chips | 466 | 466 | 466 | 466 | testbench |
| Instances | at most 64,000 | 52,324 placed (39,883 synthesized) | same | 52,489 (39,781) | 46,018 (35,562) | 46,039 (35,512) | 45,009 (34,838) | sign-off size |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean | sign-off drc, lvs, antenna, routing |
| TopMetal2 (TM2.bR) | no violation | nothing on TopMetal2 | same | same | same | same | same | `make check-tm2` |
| Unknown control outputs after reset | none | | 0 | 0 | 0 | 0 | 0 | `make check-xprop` |
| `INPUT_WAIT` and `DROPPED` exact reads | no mismatch | | 0 | 0 | 0 | 0 | 0 | `make check-input-wait`, `-synth` |
| Coverage, lines and branches, main bench | 90% | | 99.9%, 98.8% | 99.9%, 98.8% | 99.6%, 98.8% | 99.6%, 98.8% | 99.5%, 98.8% | sign-off coverage |
| Mutants, all and control, main bench | 26 of 30, 14 of 20 | | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |

## Releases

Release 1.10 is commit ae7a60c. It mends four defects of release 1.9 shown at the ports: partial sums of a strobe-cut window that reached a later symbol, repeated strobes that queued passes beyond the buffer and the 640-chip latency, a start flag lost when two windows skipped its path, and a held cell register write that survived an APB reset. Both levels were laid out again, `fdpch` on release 1.8's footprint and `fdpch480` on a larger L with its partial-sum memory turned toward the combiner. On a clean checkout of it, `make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` for `fdpch` (31 checks, 44 planted faults, record 18 of 18) and `fdpch480` (31 checks, 45 faults, record 20 of 20) with every project check of both levels passed, and CI passed on the same checkout (run record 18). No change on a routed database was needed. The metal-only change of revision 1 runs from release 1.5's commit 44b5c75 and the change of release 1.3 from f58581e, each with its own scripts and patch; the general metal-only stage and its trial change (`tests/eco`, `make eco`) stay in the tree and run in the own checks of this commit.

Release 1.9 is commit 8dbd634. It added the 138.24 MHz grade `func_fast` to `fdpch480` on one layout with its 115.2 MHz sign-off, with the RTL of release 1.8, and it was released with SIGNOFF PASS at both levels, every project check and CI (run record 17).

Release 1.8 is commit e811bcf. It added a memory self-test of all seven SRAM macros to both products, started and read over APB with no new port, and put both on larger Ls of the same proportions. On a clean checkout of it, `make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` for `fdpch` and `fdpch480` with every project check of both levels passed, and CI passed on the same checkout (run record 16).

Earlier releases: 1.7 is commit dd72c9e, 1.6 is e037038, 1.5 is 44b5c75, 1.4 is 1db113f, 1.3 is f58581e, 1.2 is 0df7db1, 1.1 is 6c2a30e and 1.0 is 9430813. Each stays buildable from its own checkout. The die in the fab is release 1.4's layout with revision 1 on its metal masks (release 1.5), and it rebuilds and signs off from a checkout of release 1.5's commit with that commit's limits ([doc/flow.rst](doc/flow.rst), *Revision 1*).

## Building and testing

Required: the sign-off command `signoff` (only `SIGNOFF PASS` counts as signed off), the synthesis, place-and-route, simulation and equivalence tools of [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys, Verilator, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME`. The test command, which CI runs through `.ci/run`, is

    make ci

`make signoff` rebuilds both levels to GDS and their views from a clean checkout and runs the sign-off and the project checks of each, and `SIGNOFF_FLAGS=--release` adds the release bars and the planted faults. Layout targets take `LEVEL=fdpch` (the default) or `LEVEL=fdpch480`. The flow, its make targets and the folders are described in [doc/flow.rst](doc/flow.rst), the project checks in [doc/checks.rst](doc/checks.rst), the benches in [doc/verification.rst](doc/verification.rst) and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Open items

`signoff/pending` is empty. Each item has a section in [doc/open_items.rst](doc/open_items.rst).

Misses:
- The main bench of `fdpch480` took 42.4 s in the recorded run of release 1.10, over the 40 s that the sign-off asks for, and 39.7 s in its release run (`fdpch` 38.8 s and 37.2 s); the figure follows the machine's load.

Margins and weaknesses:
- The storm runs' latency figure (930 and 783 chips) counts the records of strobe-cut symbols, which are undefined; their certain records leave within 610 chips.
- A start flag kept across a move is not taken by a pass of the list before that still waits at that move; the first pass under the new list takes it.
- The cut-write bench judges the registers after the reset, not the records.
- `fdpch` routes at 51.96%, about 1,300 um2 under the 52% limit, on its released footprint.
- `fdpch480` routes at 51.12% on an L scaled by about 1.016, since smaller Ls routed at 52.00% and above.
- `fdpch480` at 138.24 MHz draws 3.31 mW more by the project's estimate, over the plan's 1.5 to 2.5 mW (no goal).
- The 36-cycle check leaves out `hold_write`, the storm cases and the cases counted in records or `pclk` cycles.
- The power at 138.24 MHz is scaled from the 115.2 MHz run, not simulated at 7.23 ns.
- The sign-off books the sample-bank reads at about half their counted energy.
- The self-test's broadcast meets with about 1.3 ns at slow, not the plan's roughly 6 ns.
- The fault-model check leaves out coupling within a word, linked, retention and timing faults.
- The self-test mutant with the path table's BIST write enable inverted survives.
- The port digests cover each run's release 1.7 part only, and no random start.
- The assertions of the power-only enables and of the sequencer's clock gate are held by planted faults alone.
- `fdpch480`'s random-start, `delays_wrap` and `config_midrun` runs are in an extra bench, on the RTL only.
- The ten correlators of `fdpch480` sit under the west end of bank 3, not at the inner corner as planned.
- A metal-only change reroutes the nets over each spare that it uses and remakes every mask they cross.
- A read of `INPUT_WAIT` loses a one-cycle wait at the edge that starts its answer cycle.
- A read cut short by an APB reset near its clearing edge loses its value.
- The exact `INPUT_WAIT` bench reads internal nets and did not run on the final netlists.
- The spare check passes an idle spare flop moved to another leaf and a used spare with an open input.
- A held walk can exceed the bench's 25-cycle rule, and two cases meet their race in few steps.
- The static IR drop feeds the grid at every TopMetal1 pin shape.
- The timing models and SPEF carry the flow's nominal extraction.
- DRC density is not checked.
- The die in the fab answers user addresses 240 to 479 without `pslverr` and has no self-test.
