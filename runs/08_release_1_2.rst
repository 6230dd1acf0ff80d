Release 1.2: one scheduling engine for the 12 cells
===================================================

Release 1.2 serves the 12 cells with one walk, one loader and one choice scan
over per-cell arrays, and keeps the start flags in the path words, with the
function, the registers, the conflict outcomes and the pass and record order
of release 1.1 (:doc:`../doc/spec`). This record gives the size steps, the
review's fixes, the layout and the sign-off of commit 2949f4b, run on a clean
checkout with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record
PNR_THREADS=4 SIGNOFF_JOBS=4`` (39.2 minutes): ``SIGNOFF PASS`` with 30
checks passed (frozen, rebuilt, levels and record not applicable) and every
own check passed. Its figures are in ``runs/signoff.csv``. The RTL is frozen
at commit 9bacf42.

A run without ``--record`` on commit 5d9026a, with the same RTL and flow and
three own cases fewer, failed only the record check, whose figures were
still those of release 1.1, and gave the same layout and figures to the
digit.

Size
----

The scheduler was synthesized on its own (three channels, the flow's
synthesis script and cell list, 1 ns port delays) and the whole design with
unit names (``make channel-counts``).

.. list-table::
   :header-rows: 1

   * - Version of ``pass_scheduler``
     - Cells alone
     - Flops
   * - release 1.1 (unit-named synthesis of the whole design)
     - 18,288
     - 4,161
   * - one walk, loader and scan over per-cell arrays, start flags in flops
     - 13,899
     - 4,278
   * - start flags in the path words
     - 12,430
     - 4,126
   * - the same, unit-named synthesis of the whole design
     - 12,345
     - 4,110

Each group of the second version was measured by synthesizing a copy
without it: the start flags cost 2,218 cells (with the 80 flops of the
previous enables and delays that only they use), the head-window fields that
the loader reads, with windows 1 to 3, 3,701 cells and 1,692 flops, the slot
contents that the descriptor reads 1,689 cells and 782 flops, and the staged
words that the walk reads 520 cells. The start flags were then moved into
free bits of the path words, as the plan allowed, which saved 1,469 cells for
one more path-table read a pass and eight writes a move. The plan expected
about 11,000 cells. The rest of the difference is the width of the read
multiplexers (36 bits from 48 windows, 34 bits from 24 slots) over the flops
that the per-cell state keeps.

``make channel-counts`` (unit-named synthesis, cells / flops):

.. list-table::
   :header-rows: 1

   * - Unit
     - 3 channels
     - 4 channels
     - 5 channels
   * - ``pass_scheduler``
     - 12,345 / 4,110
     - 12,818 / 4,310
     - 13,310 / 4,510
   * - design
     - 35,113 / 9,177
     - 36,975 / 9,633
     - 39,003 / 10,089

Release 1.1 gave 41,171, 43,134 and 45,116 cells. Three channels stay
nearest the estimate of 32,000 instances, and ``NUM_CHANNELS`` stays 3.

Review fixes
------------

The review of the specification (:doc:`../doc/design_review`, V1 to V3) found
that an input burst can put six chips between the input and the walk, so a
configuration write completing five beats after a boundary was taken at it.
``paths_boundary`` with ``+stalls +seed=1`` then failed with record 190
(user 227, symbol 87) and ``hold_write`` with ``+stalls +seed=3`` with a beat
refused for 26 cycles, while release 1.1 passed both. Cell and path writes
now also wait while a chip is queued or walked, and both runs pass. V2 and V3
were already met by the RTL (a wake in the hold cycle, a scan repeated after
a move in mid-scan). Each fix of U1 to U3 and V1 to V3 was checked with a
copy of the scheduler without it, which fails the covering run.

The first full sign-off draw of mutants left mutant 100 alive: the boundary
work's previous delays written in every idle cycle. The own case
``reenable_path`` was written for it and catches the nearby change in which
the previous enables are set instead of cleared, but not mutant 100 itself,
which cannot change an output, since a previous delay is read only where the
same read of the cell's word has set its enable (:doc:`../doc/verification`).

Before and after
----------------

Release 1.1 is run records 06 and 07. Synthesis figures are of the flat
synthesis of the flow. Routed figures are the flow's final report and
``scripts/instance_count.py`` on ``final.def``, sign-off figures from the
sign-off command, scheduler figures from ``make measure`` (monitors bound
into the testbench, ``workload`` and ``config_midrun +stalls +seed=2``). The
refusal of release 1.1 was measured with the same monitor on its RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - synthesized cells
     - 40,838
     - 34,777
   * - flops
     - 9,228
     - 9,177
   * - synthesized standard-cell area
     - 820,693 um2
     - 752,461 um2
   * - routed standard cells, fill apart
     - 50,234
     - 44,098
   * - routed cell area
     - 1,040,938 um2
     - 969,884 um2
   * - die (bounding box of the L)
     - 2,495.5 x 1,663.2 um, 4,150,549 um2
     - 2,440.8 x 1,625.4 um, 3,967,276 um2
   * - utilization on the L
     - 51.53%
     - 51.66%
   * - setup slack, slow corner
     - +0.745 ns
     - +0.932 ns
   * - hold slack, fast corner
     - +0.099 ns
     - +0.093 ns
   * - power, ``workload``, typical corner
     - 41.5 mW
     - 38.7 mW
   * - hold cells
     - 0.90% of cell area
     - 1.09% of cell area
   * - clock-path slew, slow / typical / fast
     - 178.2 / 117.2 / 79.4 ps
     - 188.6 / 123.4 / 87.2 ps
   * - passes per symbol, record latency
     - 96, 465 chips
     - 96, 466 chips
   * - chip event (walk) length
     - 2 cycles
     - 14 cycles, every walk
   * - take to the next standing pick
     - two-cycle choice
     - 31 cycles in ``workload``, at most 65 in the burst run
   * - longest refusal of a beat at a full write queue
     - 1 cycle
     - 13 cycles (burst run), 0 in ``workload``

Instance composition of the routed layout:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - logic
     - 25,853
     - 21,177
   * - buffers and inverters of synthesis
     - 3,272
     - 2,176
   * - flops
     - 9,228
     - 9,177
   * - clock gates
     - 207
     - 243
   * - tie cells
     - 767
     - 783
   * - clock tree
     - 1,947
     - 1,920
   * - port and scan port buffers
     - 259
     - 254
   * - scan enable tree
     - 1,955
     - 1,798
   * - reset trees
     - 896
     - 781
   * - repair buffers
     - 4,585
     - 4,528
   * - hold cells
     - 1,102
     - 1,245
   * - antenna diodes
     - 1
     - 1
   * - logic changed by repair
     - 163
     - 8
   * - total, macros and fill apart
     - 50,234
     - 44,098

The logic falls by 4,676 cells and the synthesis buffers by 1,096, the flops
stay, so the cell count falls by 15% in synthesis and 12% after layout, and
the cell area by 8% and 7%. The power falls by 7%: the per-cell readiness
and choice logic of release 1.1 switched every cycle, where the walk and the
scan switch one cell's multiplexer path at a time.

Layout
------

The outline is sized from the new synthesis with the growth factor of 1.09,
which gives an L of 2,440.8 by 1,625.4 um at 51.5%. H stays above the
1,345 um that bank 2 needs below the notch, so the macro slots are those of
release 1.0. Read against the data flow, the scheduler now exchanges the
staged cell words with the configuration block, the chips with the sample
writer, path words with the path table and one descriptor a pass with the
despreader and the code generator. The placer puts its flops in the middle
of the tall arm between those units (centre of its flops at 721, 862 um,
from ``final.def``), as in release 1.1, without a region of its own. Flow
reports of the layout::

    place:        setup at slow: worst slack 0.919 ns
    cts:          setup at slow: worst slack 0.755 ns
    global route: setup at slow: worst slack 0.557 ns
    final:        setup at slow: worst slack 0.612 ns; hold at fast: worst slack 0.068 ns
    cells 44090, cell area 969878 um2, macro area 666494 um2, core 3167344 um2, utilization 51.7%
    router violations 0, port markers on the notch edge 67

The routed layout (``make gds``, ``doc/routed.png``):

.. image:: ../doc/routed.png
   :width: 600

Worst paths at sign-off
-----------------------

::

    setup/func/slow  +0.932 ns  u_combiner.product_step[1] to u_combiner.term[25]
    setup/func/slow  +1.046 ns  u_combiner.term_is_im to u_combiner.accumulator_re[30]
    setup/func/slow  +1.083 ns  u_channel_est.u_path_table.read_data[16] to u_channel_est.table_write_data[30]
    hold/func/fast   +0.093 ns  u_pass_scheduler.cells[1].slots[1].xstate_copy[0] to u_pass_scheduler.cells[2].slots[1].xstate_copy[7]/SCD
    hold/func/slow   +0.283 ns  u_sir_unit.state_write_mask[45] to u_sir_unit.u_user_state.memory.u_macro

The worst path through the scheduler, from an OpenSTA run on the routed
layout with the sign-off's slow parasitics, propagated clocks and 5% derate,
runs from the walk's chip position through the window arithmetic of the
write stage to a window's lowest position (``walk_frame_pos[0]`` to
``cells[11].window[2].low[7]``), +0.93 ns. The worst hold path is a scan
shift between two slot registers.

Sign-off excerpt
----------------

::

    PASS  bench        15 of 15 items passed, 968 s
    PASS  coverage     3 of 3 items passed, 1325 s
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
            note: branches: 98.8% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1720 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1986 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 11 s
    figures: bench_passes_per_symbol=96 bench_record_latency_chips=466 synth_cells=34770 die_area_um2=3.9673e+06
    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record

Coverage is 99.5% of lines and 98.8% of branches by the locked runs. The
mutants drew 30 over all modules and 20 in control logic; the locked runs
caught 93.3% and 85.0%. The survivors and their tests are in
:doc:`../doc/verification`. The IR drop reads 0.053% with the supplies fed at
every TopMetal1 pin, the port skew 0.142 ns, and the clock check passes at
every mode and corner. The DRC ran the kit's deck with its extra rules;
density was not checked.

Not checked: the comparison of the views' clock arrival with the sign-off's
was not repeated (:doc:`../doc/integration`).
