Release 1.1: pass order and configuration in the path table
============================================================

Release 1.1 moves the path words of the scheduler into the path table and
replaces the 96-entry ready queue by per-cell windows and offers, with the
function, the registers, the conflict outcomes and the pass and record order
of release 1.0 (:doc:`../doc/spec`). This record gives the size attempts, the
layout and the sign-off of commit 3b050f5, run on a clean checkout with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
(40.6 minutes): ``SIGNOFF PASS`` with 30 checks passed (frozen, rebuilt,
levels and record not applicable) and every own check passed. Its figures
are in ``runs/signoff.csv``. The RTL has not changed since commit 05d2d43.

An earlier recorded run, on commit 9a6cb14, also ended ``SIGNOFF PASS`` with
every own check, and the release run on 872a263 passed as well, but CI on a
clean checkout of 872a263 failed: the equivalence proof of the placed netlist
ended undecided after 12 minutes (exit 2) on the path-table write data and
the combiner's multiplier, whose cones the setup repair at placement had
rebuilt. The synthesized netlist proved equal in two minutes. The placement
repair now only sizes and buffers (``-skip_remap -skip_pin_swap
-copy_registers off``), the placed proof passes in 22 s, and the layout and
both sign-off runs were made again. The figures below are those of 3b050f5.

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
     - 50,234
   * - routed cell area
     - 1,174,116 um2
     - 1,040,938 um2
   * - die (bounding box of the L)
     - 2,594.4 x 1,731.2 um, 4,491,529 um2
     - 2,495.5 x 1,663.2 um, 4,150,549 um2
   * - utilization on the L
     - 51.27%
     - 51.53%
   * - setup slack, slow corner
     - +0.875 ns
     - +0.745 ns
   * - hold slack, fast corner
     - +0.072 ns
     - +0.099 ns
   * - power, ``workload``, typical corner
     - 38.3 mW
     - 41.5 mW
   * - hold cells
     - 1.11% of cell area
     - 0.90% of cell area
   * - clock-path slew, slow / typical / fast
     - 174.6 / 114.2 / 79.7 ps
     - 178.2 / 117.2 / 79.4 ps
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
     - 25,853
   * - buffers and inverters of synthesis
     - 2,131
     - 3,272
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
     - 1,947
   * - port and scan port buffers
     - 264
     - 259
   * - scan enable tree
     - 2,247
     - 1,955
   * - reset trees
     - 1,222
     - 896
   * - repair buffers
     - 5,171
     - 4,585
   * - hold cells
     - 1,560
     - 1,102
   * - antenna diodes
     - 3
     - 1
   * - logic changed by repair
     - 348
     - 163
   * - total, macros and fill apart
     - 52,480
     - 50,234

The flops fall by 2,145 and with them the clock, scan-enable and reset trees.
The windows, offers and the choice add logic, so the synthesized cell count
stays at that of release 1.0 and the area falls by 10% in synthesis and 11%
after layout. The power rises by 8%: the per-cell readiness and choice logic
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
is +0.818 ns with the repair limited to sizing and buffering. Flow reports of
the layout::

    place:        setup at slow: worst slack 0.818 ns
    cts:          setup at slow: worst slack 0.556 ns
    global route: setup at slow: worst slack 0.739 ns
    final:        setup at slow: worst slack 0.913 ns; hold at fast: worst slack 0.093 ns
    cells 50234, cell area 1040938 um2, macro area 666494 um2, core 3313635 um2, utilization 51.5%
    macro clock at slow: 0.959 to 1.071 ns ahead of the mean register at 2.179 ns
    router violations 0, port markers on the notch edge 67

Worst paths at sign-off
-----------------------

::

    setup/func/slow    +0.745 ns  scan_en to u_apb_bridge.write_data[25]/SCE
    setup/func/slow    +1.148 ns  u_combiner.d_operand[0] to u_combiner.u_multiplier.low_product[23]
    setup/func/slow    +1.182 ns  u_pass_scheduler.cells[3].head[0] to u_cfg_regs.cells[6].u_codes_gate
    setup/func/slow    +1.189 ns  u_channel_est.u_path_table.read_data[48] to u_channel_est.table_write_data[62]
    hold/shift/fast    +0.099 ns  apb_pwdata[1] to u_apb_bridge.write_data[1]
    hold/func/fast     +0.102 ns  u_record_out.queue_write_data[53] to u_combiner.partial_valid/SCD
    recovery/func/slow +2.948 ns  u_core_reset_sync.second to u_code_gen.store_cell[10].y[17]/RESET_B

The worst scheduler path runs from a cell's window head through its stall
test and the chip event to the written flags of the configuration block,
whose clear gates the codes register's clock.

Sign-off excerpt
----------------

::

    PASS  bench        15 of 15 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 1007 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1981 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 12 s
    figures: bench_passes_per_symbol=96 bench_record_latency_chips=465 synth_cells=40831 die_area_um2=4.1505e+06
    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record

Coverage is 100% of lines and 99.3% of branches, all by the locked runs. The
surviving mutants and their tests are in :doc:`../doc/verification`. The
IR drop reads 0.052% on VDD and 0.052% on VSS with the supplies fed at every
TopMetal1 pin, and the clock check passes at every mode and corner. The DRC
ran the kit's deck with its extra rules; density was not checked.

Not checked: the die-area goal in the locked limits is still release 1.0's
ceiling (4,500,000 um2). The comparison of the views' clock arrival with the
sign-off's was not repeated (:doc:`../doc/integration`).
