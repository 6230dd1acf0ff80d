# fdpch: F-DPCH power-control symbol extractor

`fdpch` despreads the F-DPCH of 12 emulated WCDMA cells in a base-station tester and, for every enabled emulated handset, sends one 64-bit record per slot with the received TPC bit and the handset's own power command. Samples arrive as AXI4-Stream at one chip per 30 cycles of the 115.2 MHz core clock, records leave as AXI4-Stream, and configuration is APB on an asynchronous 50 MHz clock. Each product is one flat level on IHP SG13G2, restricted to the fab's yield-approved cell list, with seven SRAM macros on an L-shaped outline ([doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst)). `fdpch` runs three correlator channels per pass for 240 handsets and is the block on the die in the fab. `fdpch480` is the same RTL with `NUM_CHANNELS` 5, ten correlators and 480 handsets, and it also runs at 138.24 MHz (the functional mode `func_fast`, `clk_core` at 7.23 ns and one chip in 36 cycles) on the same layout. Release 1.11 mends two defects of release 1.10 found at the ports, and lays both levels out again.

<img src="doc/fdpch480_routed.png" alt="routed fdpch480" width="450">

The routed `fdpch480`. Its units are marked in [doc/fdpch480_units.png](doc/fdpch480_units.png), its spare groups in [doc/fdpch480_spares.png](doc/fdpch480_spares.png), and `fdpch`'s layout is in [doc/routed.png](doc/routed.png).

## Targets and results

Figures of release 1.11 come from the recorded sign-off of both levels on a clean checkout of commit 763ee08 and the project's own checks in the same run (run record 19, [runs/19_release_1_11.rst](runs/19_release_1_11.rst)). `fdpch480` has one layout for both grades, so its layout figures stand in both of its 1.11 columns. Release 1.10's figures come from its recorded run on commit 41599a1 (run record 18), and those of the die in the fab from release 1.5's record (run record 13, commit 05e36f9).

| Target | Limit | `fdpch480` `func_fast` 138.24 MHz (1.11) | `fdpch480` `func` 115.2 MHz (1.11) | `fdpch480` 1.10 (`func_fast`, `func`) | `fdpch` 1.11 | `fdpch` 1.10 | `fdpch` in the fab (1.5) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Main bench time, all runs | under 40 s | | 34.9 s | 42.4 s | 34.8 s | 38.8 s | | sign-off bench (`rtl_simulation_s`) |
| Power, `workload` run, typical corner | goal 35.6 mW (`fdpch480` at 115.2 MHz), 32.1 mW (`fdpch`) | 31.81 mW (same work a chip, no goal) | 28.58 mW | 32.38, 29.07 mW | 25.31 mW | 25.53 mW | 38.4 mW | sign-off power, goals; `make -f power.mk grade-power` |
| `clk_core` setup, slow corner, 260 ps uncertainty, 5% derate | 0 ns; goal +0.2 ns (`func_fast`), +0.5 ns (`func`) | +0.648 ns | +1.571 ns | +0.680, +1.550 ns | +0.794 ns | +1.036 ns | +1.112 ns | sign-off slack, goals |
| `clk_core` hold, fast and slow corners | 0 ns; goal +0.05 ns | +0.104 ns (fast) | +0.102 ns (shift) | +0.113 ns | +0.109 ns | +0.064 ns | +0.090 ns | sign-off slack, goals |
| Function at 36 cycles a chip | every record matched, 96 passes | 22 cases pass, 96 passes, latency 428 chips | | 21 cases | | | | `make check-fast-grade` |
| Record latency after strobe storms, in time | 640 chips | | 333, 354 and 354 chips, no beat refused | `storm_latency` 1,366 chips with the cut passes run | 332, 353 and 353 chips | 1,366 chips | | `make check-latency` |
| Start flag of a path that its windows skipped | the path's next pass takes it | | `start_kept` passes | fails (user 443) | `start_kept` passes | fails (user 223) | | extra bench |
| No pass later than its bound | 245 chips after its ready chip | | 244 chips in the storm runs, assertion in every run | 245 chips | 244 chips | 245 chips | | scheduler assertion `pass_age` |
| Held register write cut by an APB reset | reads its reset value | | 45 of 45 rounds | 45 of 45 | 45 of 45 | 45 of 45 | | `make check-apb-abort` |
| Memory self-test | every macro tested, planted faults found | | clean test passes, 352 of 352 faults found | same | clean test passes, 352 of 352 | same | no test | testbench, `make check-mbist-faults` |
| Output ports against release 1.6, no test started | equal in every cycle, runs whose records or stimulus change written again | | 18 runs equal (2 written again) | 18 runs (1 written again) | 37 runs equal (8 written again) | 37 runs (2 written again) | | `make check-digests` |
| `pclk` 50 MHz asynchronous, crossings bounded | every crossing listed | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | sign-off crossings |
| Modes | `func`, `shift` (25 MHz, eight chains); `func_fast` at `fdpch480` | timed | timed; 8 chains of 1,278 to 1,279 flops shift | 8 of 1,277 to 1,278 | 8 of 1,164 to 1,165 | 8 of 1,163 to 1,164 | same | sign-off slack, `make check-scan`, `make check-chain-balance` |
| Clock-path transition, slow, typical, fast | 230 ps at every tree pin and corner (150 ps typical) | 220.7, 149.6, 105.0 ps | 220.7, 149.6, 105.0 ps | 173.5, 128.6, 103.8 | 177.2, 129.3, 102.5 | 169.2, 118.8, 92.4 | 181.9, 137.3, 113.0 | `make check-clocks` |
| Utilization | 52% (held between 50.5% and 52%) | 51.09% | 51.09% | 51.12% | 51.95% | 51.96% | 51.84% | `make check-utilization` |
| Die area | at most 4,400,000 um2 (`fdpch480`), 4,000,000 um2 (`fdpch`) | 4,363,146 um2 | 4,363,146 um2 | 4,363,146 um2 | 3,999,838 um2 | 3,999,838 um2 | 3,967,276 um2 | sign-off goals |
| Static IR drop | 3% per rail | 0.062% | 0.062% | 0.086% | 0.061% | 0.125% | 0.064% | sign-off ir |
| Hold buffers | under 8% of cell area | 0.37% | 0.37% | 0.29% | 0.51% | 0.63% | 1.01% | `make check-hold-area` |
| Off-list instances | none | 0 | 0 | 0 | 0 | 0 | 0 | `make check-offlist` |
| Spare cells | at least 16 groups, every row within 400 um | 26 groups, worst row 399.4 um | same | same | 23 groups, 376.9 um | same | 23 groups, 8 cells in use | `make check-spares` |
| Passes per symbol, 96 paths | 96 | 96 (36-cycle check) | 96 | 96 | 96 | 96 | 96 | testbench `workload` |
| Users served by the workload | 480 and 240 | | 480 | 480 | 240 | 240 | not measured | testbench `workload` |
| Record latency, main runs | 640 chips | 428 chips (36-cycle check) | 466 chips | 466 | 466 | 466 | 466 | testbench |
| Instances | at most 64,000 | 52,431 placed (39,805 synthesized) | same | 52,324 (39,883) | 45,970 (35,573) | 46,018 (35,562) | 45,009 (34,838) | sign-off size |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean | sign-off drc, lvs, antenna, routing |
| TopMetal2 (TM2.bR) | no violation | nothing on TopMetal2 | same | same | same | same | same | `make check-tm2` |
| Unknown control outputs after reset | none | | 0 | 0 | 0 | 0 | 0 | `make check-xprop` |
| `INPUT_WAIT` and `DROPPED` exact reads | no mismatch | | 0 | 0 | 0 | 0 | 0 | `make check-input-wait`, `-synth` |
| Coverage, lines and branches, main bench | 90% | | 99.6%, 97.3% | 99.9%, 98.8% | 99.6%, 98.7% | 99.6%, 98.8% | 99.5%, 98.8% | sign-off coverage |
| Mutants, all and control, main bench | 26 of 30, 14 of 20 | | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |

## Releases

Release 1.11 mends two defects of release 1.10 shown at the ports: the passes that strobes cut still ran and queued ahead of the symbols after a storm, so that their records left up to 750 chips late in time, and a start flag kept in the slot being entered missed the path's next pass when that pass still waited at the move back. Both levels were laid out again on their release 1.10 outlines; `fdpch` came under 52% with a lower setup margin at the tree stage, a macro clock advance aimed at 1.2 ns and a power recovery after the global route, and `fdpch480`'s long clock nets take the tree's wide rule. The recorded run on a clean checkout of 763ee08 ended `SIGNOFF PASS` at both levels with every project check passed (run record 19). Release 1.11 is commit bf8d385: on a clean checkout of e1aa266, `make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` for `fdpch480` (31 checks, 46 planted faults, record 20 of 20) with every project check of both levels passed, and failed `fdpch` on one planted fault whose expected message still named release 1.10's netlist digest; bf8d385 corrects that line, and the same checkout brought to it gave `SIGNOFF PASS` for `fdpch` (31 checks, 45 planted faults, record 18 of 18). CI passed on a clean checkout of e1aa266. No change on a routed database was needed. The metal-only change of revision 1 runs from release 1.5's commit 44b5c75 and the change of release 1.3 from f58581e, each with its own scripts and patch; the general metal-only stage and its trial change (`tests/eco`, `make eco`) stay in the tree and run in the own checks of this commit.

Release 1.10 is commit ae7a60c. It mended four defects of release 1.9 shown at the ports and was released with SIGNOFF PASS at both levels, every project check and CI (run record 18).

Release 1.9 is commit 8dbd634. It added the 138.24 MHz grade `func_fast` to `fdpch480` on one layout with its 115.2 MHz sign-off, with the RTL of release 1.8, and it was released with SIGNOFF PASS at both levels, every project check and CI (run record 17).

Release 1.8 is commit e811bcf. It added a memory self-test of all seven SRAM macros to both products, started and read over APB with no new port, and put both on larger Ls of the same proportions. On a clean checkout of it, `make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` for `fdpch` and `fdpch480` with every project check of both levels passed, and CI passed on the same checkout (run record 16).

Earlier releases: 1.7 is commit dd72c9e, 1.6 is e037038, 1.5 is 44b5c75, 1.4 is 1db113f, 1.3 is f58581e, 1.2 is 0df7db1, 1.1 is 6c2a30e and 1.0 is 9430813. Each stays buildable from its own checkout. The die in the fab is release 1.4's layout with revision 1 on its metal masks (release 1.5), and it rebuilds and signs off from a checkout of release 1.5's commit with that commit's limits ([doc/flow.rst](doc/flow.rst), *Revision 1*).

## Building and testing

Required: the sign-off command `signoff` (only `SIGNOFF PASS` counts as signed off), the synthesis, place-and-route, simulation and equivalence tools of [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys, Verilator, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME`. The test command, which CI runs through `.ci/run`, is

    make ci

`make signoff` rebuilds both levels to GDS and their views from a clean checkout and runs the sign-off and the project checks of each, and `SIGNOFF_FLAGS=--release` adds the release bars and the planted faults. Layout targets take `LEVEL=fdpch` (the default) or `LEVEL=fdpch480`. The flow, its make targets and the folders are described in [doc/flow.rst](doc/flow.rst), the project checks in [doc/checks.rst](doc/checks.rst), the benches in [doc/verification.rst](doc/verification.rst) and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Open items

`signoff/pending` is empty. Each item has a section in [doc/open_items.rst](doc/open_items.rst).

Misses: none in the recorded run.

Margins and weaknesses:
- After timing changes under full load a record can leave more than 640 chips after its symbol in time: `input_wait_hold` refuses the input for 10,324 cycles at moves back into a slot still in use and measures 624 chips from acceptance. The cases `retime_return` and `retime_repeat` show it on release 1.11 with records 793 and 691 chips after their symbol in time, and `make check-latency` fails both at both levels.
- `fdpch480`'s worst clock pin reads 149.6 ps at the typical corner against 150 ps, on the root net of one clock gate.
- Three new mutant survivors of `fdpch` in the mended lines (96, 98, 102) are reasoned equivalent, not proved.
- The cut-write bench judges the registers after the reset, not the records.
- `fdpch` routes at 51.95%, about 1,500 um2 under the 52% limit, on its released footprint, and needed three layout settings to get there.
- `fdpch480` routes at 51.09% on an L scaled by about 1.016, since smaller Ls routed at 52.00% and above in release 1.10.
- `fdpch480` at 138.24 MHz draws 3.23 mW more by the project's estimate, over the plan's 1.5 to 2.5 mW (no goal).
- The 36-cycle check leaves out `hold_write`, the storm and timing change cases and the cases counted in records or `pclk` cycles.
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
