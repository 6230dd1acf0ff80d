# fdpch: F-DPCH power-control symbol extractor

`fdpch` despreads the F-DPCH of 12 emulated WCDMA cells in a base-station tester and, for every enabled emulated handset, sends one 64-bit record per slot with the received TPC bit and the handset's own power command. Samples arrive as AXI4-Stream at one chip per 30 cycles of the 115.2 MHz core clock, records leave as AXI4-Stream, and configuration is APB on an asynchronous 50 MHz clock. Each product is one flat level on IHP SG13G2, restricted to the fab's yield-approved cell list, with seven SRAM macros on an L-shaped outline ([doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst)). `fdpch` runs three correlator channels per pass for 240 handsets and is the block on the die in the fab. `fdpch480` is the same RTL with `NUM_CHANNELS` 5, ten correlators and 480 handsets, and it also runs at 138.24 MHz (the functional mode `func_fast`, `clk_core` at 7.23 ns and one chip in 36 cycles) on the same layout. Release 1.12 mends two defects of release 1.11 found at the ports, in the record latency after timing changes under full load, and lays both levels out again on new outlines.

<img src="doc/fdpch480_routed.png" alt="routed fdpch480" width="450">

The routed `fdpch480`. Its units are marked in [doc/fdpch480_units.png](doc/fdpch480_units.png), its spare groups in [doc/fdpch480_spares.png](doc/fdpch480_spares.png), and `fdpch`'s layout is in [doc/routed.png](doc/routed.png).

## Targets and results

Figures of release 1.12 come from the release run of both levels on a clean checkout of commit b0c2bf0 (`make signoff SIGNOFF_FLAGS=--release`) and the project's own checks in the same run (run record 20, [runs/20_release_1_12.rst](runs/20_release_1_12.rst)). `fdpch480` has one layout for both grades, so its layout figures stand in both of its 1.12 columns. Release 1.11's figures come from its recorded run on commit 763ee08 (run record 19), and those of the die in the fab from release 1.5's record (run record 13, commit 05e36f9).

| Target | Limit | `fdpch480` `func_fast` 138.24 MHz (1.12) | `fdpch480` `func` 115.2 MHz (1.12) | `fdpch480` 1.11 (`func_fast`, `func`) | `fdpch` 1.12 | `fdpch` 1.11 | `fdpch` in the fab (1.5) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Main bench time, all runs | under 40 s | | 32.3 s | 34.9 s | 32.5 s | 34.8 s | | sign-off bench (`rtl_simulation_s`) |
| Power, `workload` run, typical corner | goal 35.6 mW (`fdpch480` at 115.2 MHz), 32.1 mW (`fdpch`) | 31.60 mW (same work a chip, no goal) | 28.43 mW | 31.81, 28.58 mW | 25.49 mW | 25.31 mW | 38.4 mW | sign-off power, goals; `make -f power.mk grade-power` |
| `clk_core` setup, slow corner, 260 ps uncertainty, 5% derate | 0 ns; goal +0.2 ns (`func_fast`), +0.5 ns (`func`) | +0.814 ns | +1.684 ns | +0.648, +1.571 ns | +0.799 ns | +0.794 ns | +1.112 ns | sign-off slack, goals |
| `clk_core` hold, fast and slow corners | 0 ns; goal +0.05 ns | +0.099 ns (fast) | +0.092 ns (shift) | +0.104, +0.102 ns | +0.116 ns | +0.109 ns | +0.090 ns | sign-off slack, goals |
| Function at 36 cycles a chip | every record matched, 96 passes | 22 cases pass, 96 passes, latency 420 chips | | 22 cases, 428 chips | | | | `make check-fast-grade` |
| Record latency after timing changes under full load, in time | 640 chips | | 606, 636 and 594 chips, no beat refused | 1,124 and 866 chips | 605, 636 and 593 chips, no beat refused | 1,124 and 865 chips | | `make check-latency` (`retime_return`, `retime_repeat`, `retime_recode`) |
| Record latency after strobe storms, in time | 640 chips | | 329, 347 and 333 chips, no beat refused | 333, 354 and 354 chips | 329, 344 and 330 chips | 332, 353 and 353 chips | | `make check-latency` |
| Start flag of a path that its windows skipped | the path's next pass takes it | | `start_kept` passes | passes | `start_kept` passes | passes | | extra bench |
| No pass later than its bound | 480 chips after its ready chip (245 in 1.11) | | 366 chips in `retime_repeat`, assertion in every run | 244 chips | 366 chips | 244 chips | | scheduler assertion `pass_age` |
| Held register write cut by an APB reset | reads its reset value | | 45 of 45 rounds | 45 of 45 | 45 of 45 | 45 of 45 | | `make check-apb-abort` |
| Memory self-test | every macro tested, planted faults found | | clean test passes, 352 of 352 faults found | same | clean test passes, 352 of 352 | same | no test | testbench, `make check-mbist-faults` |
| Output ports against release 1.6, no test started | equal in every cycle, runs whose records or stimulus change written again | | 18 runs equal (16 written again) | 18 runs (2 written again) | 37 runs equal (35 written again) | 37 runs (8 written again) | | `make check-digests` |
| `pclk` 50 MHz asynchronous, crossings bounded | every crossing listed | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | sign-off crossings |
| Modes | `func`, `shift` (25 MHz, eight chains); `func_fast` at `fdpch480` | timed | timed; 8 chains of 1,207 to 1,208 flops shift | 8 of 1,278 to 1,279 | 8 of 1,093 to 1,094 | 8 of 1,164 to 1,165 | same | sign-off slack, `make check-scan`, `make check-chain-balance` |
| Clock-path transition, slow, typical, fast | 230 ps at every tree pin and corner (150 ps typical) | 166.5, 111.7, 91.3 ps | 166.5, 111.7, 91.3 ps | 220.7, 149.6, 105.0 | 178.8, 121.4, 97.8 | 177.2, 129.3, 102.5 | 181.9, 137.3, 113.0 | `make check-clocks` |
| Utilization | 52% (held between 50.5% and 52%) | 51.54% | 51.54% | 51.09% | 51.77% | 51.95% | 51.84% | `make check-utilization` |
| Die area | at most 4,400,000 um2 (`fdpch480`), 4,000,000 um2 (`fdpch`) | 4,226,144 um2 | 4,226,144 um2 | 4,363,146 um2 | 3,907,833 um2 | 3,999,838 um2 | 3,967,276 um2 | sign-off goals |
| Static IR drop | 3% per rail | 0.068% | 0.068% | 0.062% | 0.075% | 0.061% | 0.064% | sign-off ir |
| Hold buffers | under 8% of cell area | 0.37% | 0.37% | 0.37% | 0.59% | 0.51% | 1.01% | `make check-hold-area` |
| Off-list instances | none | 0 | 0 | 0 | 0 | 0 | 0 | `make check-offlist` |
| Spare cells | at least 16 groups, every row within 400 um | 25 groups, worst row 389.0 um | same | 26 groups, 399.4 um | 22 groups, 376.9 um | 23 groups, 376.9 um | 23 groups, 8 cells in use | `make check-spares` |
| Passes per symbol, 96 paths | 96 | 96 (36-cycle check) | 96 | 96 | 96 | 96 | 96 | testbench `workload` |
| Users served by the workload | 480 and 240 | | 480 | 480 | 240 | 240 | not measured | testbench `workload` |
| Record latency, main runs | 640 chips | 420 chips (36-cycle check) | 456 chips | 466 | 456 chips | 466 | 466 | testbench |
| Instances | at most 64,000 | 51,178 placed (38,777 synthesized) | same | 52,431 (39,805) | 44,304 (34,518) | 45,970 (35,573) | 45,009 (34,838) | sign-off size |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean | sign-off drc, lvs, antenna, routing |
| TopMetal2 (TM2.bR) | no violation | nothing on TopMetal2 | same | same | same | same | same | `make check-tm2` |
| Unknown control outputs after reset | none | | 0 | 0 | 0 | 0 | 0 | `make check-xprop` |
| `INPUT_WAIT` and `DROPPED` exact reads | no mismatch | | 0 | 0 | 0 | 0 | 0 | `make check-input-wait`, `-synth` |
| Coverage, lines and branches, main bench | 90% | | 98.8%, 96.5% | 99.6%, 97.3% | 99.3%, 98.3% | 99.6%, 98.7% | 99.5%, 98.8% | sign-off coverage |
| Mutants, all and control, main bench | 26 of 30, 14 of 20 | | 27 of 30, 15 of 20 | 28 of 30, 17 of 20 | 29 of 30, 14 of 20 | 29 of 30, 16 of 20 | 28 of 30, 18 of 20 | sign-off mutants |

## Releases

Release 1.12 is commit b0c2bf0. It mends two defects of release 1.11 shown at the ports, both in the record latency after timing changes under full load: a move back into a slot still in use held the input while the passes ahead of it drained, so that records left about 790 chips after their symbol in time, and a timing change at every cell that repeats all 96 paths met a 245-chip hold, the reload jumps of the first passes and a loader kept off the path table, so that its repeated records left about 690 chips after. A move into a slot still in use now waits for the slot without holding the walk, the backlog bound is 480 chips, the code generator builds every pass's code state from symbol 0 in strides of eight symbols within the pass before, with no state kept per cell, and the loader goes ahead of the boundary work. The smaller netlist fills neither released outline, so both levels are laid out again on the Ls that the sizing rule gives, and `fdpch`'s footprint changes. On a clean checkout of b0c2bf0, `make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS` for `fdpch` (31 checks, 45 planted faults, record 18 of 18) and `fdpch480` (31 checks, 46 planted faults, record 20 of 20) with every project check of both levels passed, and CI passed on a clean checkout of the same commit (run record 20). The record it matched is that of the recorded run on a clean checkout of e2b3852, which ended `SIGNOFF FAIL` at both levels on one planted fault alone, whose build still named the last spare group of the old layouts. No change on a routed database was needed. The metal-only change of revision 1 runs from release 1.5's commit 44b5c75 and the change of release 1.3 from f58581e, each with its own scripts and patch; the general metal-only stage and its trial change (`tests/eco`, `make eco`) stay in the tree and run in the own checks of this commit.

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

`signoff/pending` is empty. Each item has a section in [doc/open_items.rst](doc/open_items.rst).

Misses: none in the release run.

Margins and weaknesses:
- A timing change of every cell at one boundary by fewer than about 51 chips (a window at `x` above about 205), with every path at the last positions, asks more passes than the despreader's rate of one in 64 cycles can run within 640 chips of the repeated symbol; its repeated records can leave up to about 690 chips after it (by reasoning, not run). Such changes repeated faster than the despreader runs them hold the input at the 480-chip backlog bound (`input_wait_hold`, 8,632 refused cycles).
- The walk can still hold the input where a cell needs a fifth window (two timing changes of a cell a few chips apart while its oldest window waits more than about 250 chips) and at a move while the cell's boundary work is pending after an APB reset or an in-flight `PATH` write; both found by reasoning, not run.
- An APB reset while a move waits for its slot gives that move's window the cleared scrambling state and codes with its old path list (by reasoning; no case runs it).
- Both products have new footprints in release 1.12, so the chip takes the new abstracts; `fdpch`'s is no longer release 1.8's.
- Mutants left alive by the release run's 12 main runs, worked through the RTL and listed in [doc/verification.rst](doc/verification.rst), *Survivors of release 1.12*: `fdpch` 106 (the walk's copy at a move that must wait) is caught only by `retime_recode` in the extra bench; `fdpch480` 90 and 29 (a window's `e_max` left unwritten) and 97 and 99 (how a held walk resumes) have no main run that shows them; the others are reasoned equivalent, not proved.
- The cut-write bench judges the registers after the reset, not the records.
- `fdpch480` at 138.24 MHz draws 3.17 mW more by the project's estimate, over the plan's 1.5 to 2.5 mW (no goal).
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
