Release 1.1: pass order and configuration in the path table
============================================================

Release 1.1 moves the path words of the scheduler into the path table and
replaces the 96-entry ready queue by per-cell windows and offers, with the
function, the registers, the conflict outcomes and the pass and record order
of release 1.0 (:doc:`../doc/spec`). This record gives the size attempts, the
layout and the sign-off of commit 9a6cb14, run on a clean checkout with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``
(39.5 minutes): ``SIGNOFF PASS`` with 30 checks passed (frozen, rebuilt,
levels and record not applicable) and every own check passed. Its figures
are in ``runs/signoff.csv``. The RTL has not changed since commit 05d2d43.

Size
----

The scheduler was synthesized on its own (three channels, the flow's
synthesis script and cell list, 1 ns port delays) after each change, and the
whole design after the last. Three attempts brought it down before the
review of the specification, whose fixes then added logic back.

.. list-table::
   :header-rows: 1

   * - Version of ``pass_scheduler``
     - Cells alone
     - Flops
   * - first version: three windows, change found by comparing the staged
       and active words, choice in one cycle
     - 20,263
     - 3,363
   * - two windows, boundary test registered when the chip arrives, choice
       picked a cycle ahead
     - 17,457
     - 2,937
   * - written flags in place of the 50-bit compares, a position counter in
       place of the age subtraction, stamps compared in pairs
     - 15,305
     - 3,129
   * - after the review: four windows, start flags per slot, two-cycle
       choice, plain clock gates on the window and slot registers
     - 18,288 (unit-named synthesis of the whole design)
     - 4,161

Each feature was measured by synthesizing a copy without it: the choice among
12 offers in one cycle cost about 2,300 cells (first version), the start-flag
take about 1,800 (third version), and each window about 1,100 at 12 cells. The fourth window and the
per-slot start flags answer review findings T1 and T2
(:doc:`../doc/design_review`) and are kept.

``make channel-counts`` (unit-named synthesis, cells / flops):

.. list-table::
   :header-rows: 1

   * - Unit
     - 3 channels
     - 4 channels
     - 5 channels
   * - ``pass_scheduler``
     - 18,288 / 4,161
     - 18,687 / 4,361
     - 19,132 / 4,561
   * - ``cfg_regs``
     - 2,665 / 883
     - 2,887 / 979
     - 3,088 / 1,075
   * - design
     - 41,171 / 9,228
     - 43,134 / 9,684
     - 45,116 / 10,140

Release 1.0's unit-named synthesis gave the scheduler 17,488 cells and 5,466
flops and ``cfg_regs`` 4,757 cells and 1,723 flops (41,284 cells in all).

Before and after
----------------

Release 1.0 is run records 04 and 05. Synthesis figures are of the flat
synthesis of the flow. Routed figures are the flow's final report and
``scripts/instance_count.py`` on ``final.def``, sign-off figures from the
sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - synthesized cells
     - 40,791
     - 40,838
   * - flops
     - 11,373
     - 9,228
   * - synthesized standard-cell area
     - 907,877 um2
     - 820,693 um2
   * - routed standard cells, fill apart
     - 52,480
     - 50,305
   * - routed cell area
     - 1,174,116 um2
     - 1,037,008 um2
   * - die (bounding box of the L)
     - 2,594.4 x 1,731.2 um, 4,491,529 um2
     - 2,495.5 x 1,663.2 um, 4,150,549 um2
   * - utilization on the L
     - 51.27%
     - 51.41%
   * - setup slack, slow corner
     - +0.875 ns
     - +0.586 ns
   * - hold slack, fast corner
     - +0.072 ns
     - +0.091 ns
   * - power, ``workload``, typical corner
     - 38.3 mW
     - 40.7 mW
   * - hold cells
     - 1.11% of cell area
     - 0.92% of cell area
   * - clock-path slew, slow / typical / fast
     - 174.6 / 114.2 / 79.7 ps
     - 199.6 / 131.5 / 86.9 ps
   * - passes per symbol, record latency
     - 96, 465 chips
     - 96, 465 chips

Instance composition of the routed layout:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
   * - logic
     - 24,398
     - 25,419
   * - buffers and inverters of synthesis
     - 2,131
     - 3,166
   * - flops
     - 11,373
     - 9,228
   * - clock gates
     - 291
     - 207
   * - tie cells
     - 833
     - 767
   * - clock tree
     - 2,639
     - 1,926
   * - port and scan port buffers
     - 264
     - 259
   * - scan enable tree
     - 2,247
     - 1,955
   * - reset trees
     - 1,222
     - 897
   * - repair buffers
     - 5,171
     - 4,829
   * - hold cells
     - 1,560
     - 1,057
   * - logic changed by repair
     - 348
     - 595
   * - total, macros and fill apart
     - 52,480
     - 50,305

The flops fall by 2,145 and with them the clock, scan-enable and reset trees.
The windows, offers and the choice add logic, so the synthesized cell count
stays at that of release 1.0 and the area falls by 10% in synthesis and 12%
after layout. The power rises by 6%: the per-cell readiness and choice logic
switches every cycle in the ``workload`` run, where the ready queue's rows
were written only on a push.

Layout
------

The outline is sized from the new synthesis with the growth factor taken from
the first 1.1 layout (1.082 measured, 1.09 used), which gives an L of
2,495.5 by 1,663.7 um at 51.5%. H stays above the 1,345 um that bank 2
needs below the notch, so the macro slots are those of release 1.0. The
scheduler is now a requester of the path table, and the placer puts it
between the path table and the configuration block without a region of its
own.

The first placement of the 1.1 netlist read -1.110 ns at the slow corner,
on an SIR-unit adder behind two drive-1 gates (read pointer to ``u[32]``),
which the tree stage repaired (+0.508 ns). The flow now runs
``repair_timing -setup`` at placement, and the placed figure of this layout
is +0.928 ns. Flow reports of the layout::

    place:        setup at slow: worst slack 0.928 ns
    cts:          setup at slow: worst slack 0.564 ns
    global route: setup at slow: worst slack 0.560 ns, overflow 0 after the reroute
    final:        setup at slow: worst slack 0.731 ns; hold at fast: worst slack 0.088 ns
    cells 50305, cell area 1037008 um2, macro area 666494 um2, core 3313635 um2, utilization 51.4%
    macro clock at slow: 0.988 to 1.054 ns ahead of the mean register at 2.184 ns
    router violations 0, port markers on the notch edge 67

Worst paths at sign-off
-----------------------

::

    setup/func/slow   +0.586 ns  scan_en to u_apb_bridge.write_data[25]/SCE
    setup/func/slow   +1.153 ns  u_pass_scheduler.cells[8].head[1] to u_pass_scheduler.chip_count[11]
    setup/func/slow   +1.300 ns  u_combiner.d_operand[0] to u_combiner.u_multiplier.low_product[23]
    setup/func/slow   +1.363 ns  u_channel_est.u_path_table.read_data[24] to u_pass_scheduler.cells[1].filled[2]
    hold/func/fast    +0.091 ns  u_combiner.psum_write_data[0] to u_combiner.u_psum A_DIN[0]
    hold/func/slow    +0.287 ns  u_combiner.psum_write_data[36] to u_combiner.u_psum A_DIN[36]
    recovery/func/slow +3.197 ns u_apb_reset_core_sync.second to u_cfg_regs.path_valid[48]/RESET_B

The worst scheduler path runs from a cell's window head through its stall
test to the chip count, the event path that the registered boundary test
shortened.

Sign-off excerpt
----------------

::

    PASS  bench        15 of 15 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 1553 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1876 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 12 s
    figures: bench_passes_per_symbol=96 bench_record_latency_chips=465 synth_cells=40831 die_area_um2=4.1505e+06
    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record

Coverage is 100% of lines and 99.3% of branches, all by the locked runs. The
surviving mutants and their tests are in :doc:`../doc/verification`. The
IR drop reads 0.056% on VDD and 0.045% on VSS with the supplies fed at every
TopMetal1 pin, and the clock check passes at every mode and corner.

Not checked: the die-area goal in the locked limits is still release 1.0's
ceiling (4,500,000 um2). The comparison of the views' clock arrival with the
sign-off's was not repeated (:doc:`../doc/integration`).
