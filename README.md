# fdpch: F-DPCH power-control symbol extractor

`fdpch` despreads the F-DPCH of 12 emulated WCDMA cells in a base-station tester and, for every enabled emulated handset, sends one 64-bit record per slot with the received TPC bit and the handset's own power command. Samples arrive as AXI4-Stream at one chip per 30 cycles of the 115.2 MHz core clock, records leave as AXI4-Stream, and configuration is APB on an asynchronous 50 MHz clock. Each product is one flat level on IHP SG13G2, restricted to the fab's yield-approved cell list, with seven SRAM macros on an L-shaped outline ([doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst)). `fdpch` runs three correlator channels per pass for 240 handsets and is the block on the die in the fab. `fdpch480` is the same RTL with `NUM_CHANNELS` 5, ten correlators and 480 handsets, and it also runs at 138.24 MHz (the functional mode `func_fast`, `clk_core` at 7.23 ns and one chip in 36 cycles) on the same layout. Release 1.13 mends two defects of release 1.12's move that waits for its slot, found at the ports, and lays both levels out again on release 1.12's outlines.

<img src="doc/fdpch480_routed.png" alt="routed fdpch480" width="450">

The routed `fdpch480`. Its units are marked in [doc/fdpch480_units.png](doc/fdpch480_units.png), its spare groups in [doc/fdpch480_spares.png](doc/fdpch480_spares.png), and `fdpch`'s layout is in [doc/routed.png](doc/routed.png).

## Targets and results

Figures of release 1.13 come from the release run of both levels on a clean checkout of commit fa26ace (`make signoff SIGNOFF_FLAGS=--release`) and the project's own checks in the same run (run record 21, [runs/21_release_1_13.rst](runs/21_release_1_13.rst)). `fdpch480` has one layout for both grades, so its layout figures stand in both of its 1.13 columns. Release 1.12's figures come from its release run on commit b0c2bf0 (run record 20), and those of the die in the fab from release 1.5's record (run record 13, commit 05e36f9).

| Target | Limit | `fdpch480` `func_fast` 138.24 MHz (1.13) | `fdpch480` `func` 115.2 MHz (1.13) | `fdpch480` 1.12 (`func_fast`, `func`) | `fdpch` 1.13 | `fdpch` 1.12 | `fdpch` in the fab (1.5) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Main bench time, all runs | under 40 s | | 50.4 s, missed (release 1.12's bench reads 42 s on this machine) | 32.3 s | 52.1 s, missed (46 s for release 1.12's) | 32.5 s | | sign-off bench (`rtl_simulation_s`) |
| Power, `workload` run, typical corner | goal 35.6 mW (`fdpch480` at 115.2 MHz), 32.1 mW (`fdpch`) | 32.15 mW (same work a chip, no goal) | 28.88 mW | 31.60, 28.43 mW | 25.04 mW | 25.49 mW | 38.4 mW | sign-off power, goals; `make -f power.mk grade-power` |
| `clk_core` setup, slow corner, 260 ps uncertainty, 5% derate | 0 ns; goal +0.2 ns (`func_fast`), +0.5 ns (`func`) | +0.635 ns | +1.505 ns | +0.814, +1.684 ns | +0.896 ns | +0.799 ns | +1.112 ns | sign-off slack, goals |
| `clk_core` hold, fast and slow corners | 0 ns; goal +0.05 ns | +0.097 ns (fast) | +0.097 ns (shift) | +0.099, +0.092 ns | +0.097 ns | +0.116 ns | +0.090 ns | sign-off slack, goals |
| Function at 36 cycles a chip | every record matched, 96 passes | 22 cases pass, 96 passes, latency 420 chips | | 22 cases, 420 chips | | | | `make check-fast-grade` |
| Record latency after timing changes under full load, in time | 640 chips | | 606, 636, 594, 580 and 537 chips; `wait_gate` 694, a listed miss | 606, 636 and 594 chips | 605, 636, 593, 580 and 537 chips; `wait_gate` 693, a listed miss | 605, 636 and 593 chips | | `make check-latency` (`retime_return`, `retime_repeat`, `retime_recode`, `wait_gate_few`, `wait_reset`, `wait_gate`) |
| A move that waits for its slot under the pass gate and through an APB reset | exact records in order, no hang, every write answered | | `wait_gate`, `wait_gate_few`, `wait_reset` pass | hang, wrong records | the same, and at four channels (`make check-four-channels`) | hang, wrong records | | extra bench, four-channel bench |
| Record latency after strobe storms, in time | 640 chips | | 329, 347 and 333 chips, no beat refused | the same | 329, 344 and 330 chips, no beat refused | the same | | `make check-latency` |
| Start flag of a path that its windows skipped | the path's next pass takes it | | `start_kept` passes | passes | `start_kept` passes | passes | | extra bench |
| No pass later than its bound | 480 chips after its ready chip | | assertion held in every run | 366 chips in `retime_repeat` | assertion held in every run | 366 chips | | scheduler assertion `pass_age` |
| Held register write cut by an APB reset | reads its reset value | | 45 of 45 rounds | 45 of 45 | 45 of 45 | 45 of 45 | | `make check-apb-abort` |
| Memory self-test | every macro tested, planted faults found | | clean test passes, 352 of 352 faults found | same | clean test passes, 352 of 352 | same | no test | testbench, `make check-mbist-faults` |
| Output ports against release 1.6, no test started | equal in every cycle, runs whose records or stimulus change written again | | 18 runs equal (16 written again) | same | 37 runs equal (35 written again) | same | | `make check-digests` |
| `pclk` 50 MHz asynchronous, crossings bounded | every crossing listed | 7 of 7 items (two modes) | same | passed | 5 of 5 | 5 of 5 | 5 of 5 | sign-off crossings |
| Modes | `func`, `shift` (25 MHz, eight chains); `func_fast` at `fdpch480` | timed | timed; 8 chains of 1,210 to 1,211 flops shift | 8 of 1,207 to 1,208 | 8 of 1,096 to 1,097 | 8 of 1,093 to 1,094 | same | sign-off slack, `make check-scan`, `make check-chain-balance` |
| Clock-path transition, slow, typical, fast | 230 ps at every tree pin and corner (150 ps typical) | 166.1, 117.6, 95.8 ps | 166.1, 117.6, 95.8 ps | 166.5, 111.7, 91.3 | 195.8, 132.6, 101.2 | 178.8, 121.4, 97.8 | 181.9, 137.3, 113.0 | `make check-clocks` |
| Utilization | 52% (held between 50.5% and 52%) | 51.60% | 51.60% | 51.54% | 51.66% | 51.77% | 51.84% | `make check-utilization` |
| Die area | at most 4,400,000 um2 (`fdpch480`), 4,000,000 um2 (`fdpch`) | 4,226,144 um2 | 4,226,144 um2 | 4,226,144 um2 | 3,907,833 um2 | 3,907,833 um2 | 3,967,276 um2 | sign-off goals |
| Static IR drop | 3% per rail | 0.070% | 0.070% | 0.068% | 0.082% | 0.075% | 0.064% | sign-off ir |
| Hold buffers | under 8% of cell area | 0.37% | 0.37% | 0.37% | 0.33% | 0.59% | 1.01% | `make check-hold-area` |
| Off-list instances | none | 0 | 0 | 0 | 0 | 0 | 0 | `make check-offlist` |
| Spare cells | at least 16 groups, every row within 400 um | 25 groups, worst row 389.0 um | same | same | 22 groups, 376.9 um | same | 23 groups, 8 cells in use | `make check-spares` |
| Passes per symbol, 96 paths | 96 | 96 (36-cycle check) | 96 | 96 | 96 | 96 | 96 | testbench `workload` |
| Users served by the workload | 480 and 240 | | 480 | 480 | 240 | 240 | not measured | testbench `workload` |
| Record latency, main runs | 640 chips | 420 chips (36-cycle check) | 456 chips | 456 | 456 chips | 456 | 466 | testbench |
| Instances | at most 64,000 | 51,107 placed (38,820 synthesized) | same | 51,178 (38,777) | 43,952 (34,648) | 44,304 (34,518) | 45,009 (34,838) | sign-off size |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean | sign-off drc, lvs, antenna, routing |
| TopMetal2 (TM2.bR) | no violation | nothing on TopMetal2 | same | same | same | same | same | `make check-tm2` |
| Unknown control outputs after reset | none | | 0 | 0 | 0 | 0 | 0 | `make check-xprop` |
| `INPUT_WAIT` and `DROPPED` exact reads | no mismatch | | 0 | 0 | 0 | 0 | 0 | `make check-input-wait`, `-synth` |
| Coverage, lines and branches, main bench | 90% | | 98.8%, 96.3% | 98.8%, 96.5% | 99.6%, 98.5% | 99.3%, 98.3% | 99.5%, 98.8% | sign-off coverage |
| Mutants, all and control, main bench | 26 of 30, 14 of 20 | | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | 29 of 30, 14 of 20 | 29 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants |

## Releases

Release 1.13 is commit fa26ace. It mends two defects of release 1.12's move that waits for its slot, shown at the ports: where the passes that such a move waits for were ready at or after the chip of the pass gate of earlier moves, the gate held them and the block stopped for good, and an APB reset during the wait cleared the x state and codes that the move copies, so its window's records belonged to neither configuration. The gate's release now leaves waiting moves out and takes no pass from a waiting move's copy until its work is done, and a waiting cell keeps its two words through an APB reset until its copy. The RTL grows by 24 flops, which both released outlines hold, so both levels are laid out again on release 1.12's outlines with its footprints and spare tables. On a clean checkout of fa26ace, `make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` for `fdpch` (31 checks, 45 planted faults, record 18 of 18) and `fdpch480` (31 checks, 46 planted faults, record 20 of 20) with every project check of both levels passed, and CI passed on a clean checkout of the same commit (run record 21). The record it matched is that of the recorded run on a clean checkout of 1060d7f, which ended `SIGNOFF FAIL` at `fdpch` on the control mutants alone (13 of 20) before `cell4_change` gained a waiting move. No change on a routed database was needed. The metal-only change of revision 1 runs from release 1.5's commit 44b5c75 and the change of release 1.3 from f58581e, each with its own scripts and patch; the general metal-only stage and its trial change (`tests/eco`, `make eco`) stay in the tree and run in the own checks of this commit.

Release 1.12 is commit b0c2bf0. It mended two defects of release 1.11 in the record latency after timing changes under full load, laid both levels out on new outlines, and was released with SIGNOFF PASS at both levels, every project check and CI (run record 20).

Release 1.11 is commit bf8d385. It mended two defects of release 1.10 shown at the ports, the passes that strobes cut and a start flag kept across a move, and was released with SIGNOFF PASS at both levels, every project check and CI (run record 19).

Release 1.10 is commit ae7a60c. It mended four defects of release 1.9 shown at the ports and was released with SIGNOFF PASS at both levels, every project check and CI (run record 18).

Release 1.9 is commit 8dbd634. It added the 138.24 MHz grade `func_fast` to `fdpch480` on one layout with its 115.2 MHz sign-off, with the RTL of release 1.8, and it was released with SIGNOFF PASS at both levels, every project check and CI (run record 17).

Release 1.8 is commit e811bcf. It added a memory self-test of all seven SRAM macros to both products, started and read over APB with no new port, and put both on larger Ls of the same proportions. On a clean checkout of it, `make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` for `fdpch` and `fdpch480` with every project check of both levels passed, and CI passed on the same checkout (run record 16).

Earlier releases: 1.7 is commit dd72c9e, 1.6 is e037038, 1.5 is 44b5c75, 1.4 is 1db113f, 1.3 is f58581e, 1.2 is 0df7db1, 1.1 is 6c2a30e and 1.0 is 9430813. Each stays buildable from its own checkout. The die in the fab is release 1.4's layout with revision 1 on its metal masks (release 1.5), and it rebuilds and signs off from a checkout of release 1.5's commit with that commit's limits ([doc/flow.rst](doc/flow.rst), *Revision 1*).

## Building and testing

Required: the sign-off command `signoff` (only `SIGNOFF PASS` counts as signed off), the synthesis, place-and-route, simulation and equivalence tools of [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Yosys, Verilator, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts' IHP platform under `$FLOW_HOME`. The test command, which CI runs through `.ci/run`, is

    make ci

`make signoff` rebuilds both levels to GDS and their views from a clean checkout and runs the sign-off and the project checks of each, and `SIGNOFF_FLAGS=--release` adds the release bars and the planted faults. Layout targets take `LEVEL=fdpch` (the default) or `LEVEL=fdpch480`. The flow, its make targets and the folders are described in [doc/flow.rst](doc/flow.rst), the project checks in [doc/checks.rst](doc/checks.rst), the benches in [doc/verification.rst](doc/verification.rst) and the hand-off views in [doc/integration.rst](doc/integration.rst).

## Open items

`signoff/pending` holds the two misses below under the project's own keys; the sign-off itself has no open item. Each item has a section in [doc/open_items.rst](doc/open_items.rst).

Misses:
- `wait_gate` (every cell one chip later at one boundary, every path at the last positions) gives exact records, but its repeated records leave 692 chips after their symbol at `fdpch` and 693 at four and five channels (693 and 694 counted in time), over the 640-chip requirement: 192 passes within two chips exceed the despreader's rate of one pass in 64 cycles. `make check-latency` and `make check-four-channels` print it as a listed miss.
- The main bench took 52.1 s (`fdpch`) and 50.4 s (`fdpch480`) of CPU time in the release run, over the 40 s target. The figure follows the machine: release 1.12's bench, which read 32.5 and 32.3 s in its own release run, reads 46 and 42 s here side by side, and the longer `cell4_change` adds about 1.3 s.

Margins and weaknesses:
- A timing change of every cell at one boundary by fewer than about 51 chips (a window at `x` above about 205), with every path at the last positions, asks more passes than the despreader's rate can run within 640 chips of the repeated symbol (`wait_gate` above). Such changes repeated faster than the despreader runs them hold the input at the 480-chip backlog bound (`input_wait_hold`, 8,632 refused cycles).
- The walk can still hold the input where a cell needs a fifth window (two timing changes of a cell a few chips apart while its oldest window waits more than about 250 chips) and at a move while the cell's boundary work is pending after an APB reset or an in-flight `PATH` write; both found by reasoning, not run.
- Both products keep the footprints that release 1.12 introduced, so the chip takes those abstracts; `fdpch`'s is no longer release 1.8's.
- Mutants left alive by the release run's 12 main runs, worked through the RTL and listed in [doc/verification.rst](doc/verification.rst), *Survivors of release 1.13*: `fdpch` 98 (a move that never waits; a copy of the RTL with it at every cell fails `cell4_change`, the sign-off's mutant survives every run of both benches, and its cell was not traced); `fdpch480` 21 (`CELL_CODES[4]` never reset), 90 (a window's `e_max` left unwritten) and 97 and 99 (how a held walk resumes) have no main run that shows them; the others are reasoned equivalent, not proved.
- The bench at four channels runs on the RTL only, and the model at four channels is checked by its self-test and against the RTL alone.
- The cut-write bench judges the registers after the reset, not the records.
- `fdpch480` at 138.24 MHz draws 3.28 mW more by the project's estimate, over the plan's 1.5 to 2.5 mW (no goal).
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
