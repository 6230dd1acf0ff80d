Release 1.3: INPUT_WAIT on the routed release 1.2 layout
========================================================

Release 1.3 adds ``INPUT_WAIT`` (:doc:`../doc/interface`) as a change on the
routed database of release 1.2. The sources of release 1.2 are unchanged, so
``make`` rebuilds the 1.2 database, and ``eco/input_wait.patch`` (RTL,
model, testbench and cases, 32 files) is applied to a copy, synthesized with
the base's script and added to the routed base by ``eco/input_wait.tcl``
(:doc:`../doc/flow`, *Release 1.3 change on the routed layout*). The
recorded sign-off ran both configurations, ``signoff/fdpch.toml`` on the
rebuilt base and ``signoff/fdpch_eco.toml`` on the change.

Recorded run
------------

Commit 49ba07a was checked out clean with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--record PNR_THREADS=4 SIGNOFF_JOBS=4`` rebuilt
synthesis and the release 1.2 layout, applied the patch, synthesized the
patched RTL, ran the change on the routed base, wrote the GDS and views of
both layouts, ran both configurations side by side and then every own check
on both layouts. It took 49.5 minutes. Both ended ``SIGNOFF PASS``, and every
own check passed on both::

    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  frozen       7 of 7 items passed, 156 s
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 33 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    figures: ... power_mw=38.885 setup_slack_ns=0.34754 hold_slack_ns=0.09289
      base_nets_rerouted=201 nets_rerouted_per_mille=10.455
    SIGNOFF PASS fdpch-eco: 31 passed; not applicable: rebuilt, levels, record

    chain lengths 1151 to 1152, spread 1
    PASS: utilization 51.81% is within 50.5% to 52%
    FIGURE clock_slew_ps_func_slow 210.0

A sign-off of the base configuration on the same sources, run before this
one without ``--record``, passed its record check against the figures of
release 1.2 (run record 08), and this run's base figures are those figures,
so the rebuilt base is release 1.2. Both configurations' figures are now in
``runs/signoff.csv``. The frozen check found no base cell moved or resized,
eight removed (the listed exceptions) and 33 new clock sinks (the listed
flops); ports, pins, pin order, outline and the clock tree's cells and
places are unchanged. The LEF abstracts of both layouts are equal
(``cmp``). By the patched testbench alone, coverage is 99.5% of lines and
98.8% of branches and 28 of 30 and 18 of 20 mutants are caught; the
survivors 25 and 26 are those of release 1.2.

The patch changes 32 files: the RTL of ``sample_writer``, ``cfg_regs`` and
``fdpch``, the testbench, the model, the case generator, the ``registers``
case and the four new cases. Its synthesis has 34,848 cells and 9,210 flops
(34,777 and 9,177 for release 1.2). ``scripts/eco_patch.py`` found 17
changed register inputs (the 16 answer bits and the error bit) and took 33
registers and 182 gates, cut at 49 base nets.

How the change was found
------------------------

A structural comparison of the two syntheses (each net hashed over its
driving cells, buffers transparent) was tried first. Synthesis restructures
the whole design for a small change (the patched netlist had 200 buffers
fewer and 160 inverters more), so 21,473 cells differed and the attempt was
dropped. Matching nets by their values over random patterns, against the
base synthesis, gave 33 registers and 292 gates, of which about 110 rebuilt
the answer select of the register block. Keeping the answer of the other
registers as a net of its own in the patched RTL (``answer_value``) took it
to 242 gates.

The first layout made that way failed the equivalence check on
``read_data``: a base net found through the pin of one of its loads had been
swapped by the base's timing repair with the other input of that gate, and
others had been replaced by repair's inverting buffers. Matching was moved
to the routed base netlist itself, with ``scan_en`` held low, so that every
cut is a net of the routed database by name. A second fault followed from
names: new nets and cells created with bare brackets were written as bus
bits, which broke the chain trace and the pairing of registers. They are now
created with escaped brackets as the database keeps them.

A sign-off of that layout (all but the bench groups) passed every check but
``clocks``::

    FAIL  clocks       12 of 13 items passed, 302 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.751 ns (at most 0.5),
            u_cfg_regs.wait_longest[13]$_DFF_PP0_/CLK at 1.323, mean 2.074; 4 of 9123 port registers over

Four new flops hung on a leaf high in the tree (``clkbuf_leaf_2``), which
had room but led the mean register by 0.75 ns, and every register is on a
port path through ``scan_en``. The change now takes only leaves whose sinks
see the clock within 0.15 ns of the mean arrival at the slow corner.

The walk back from the new registers still took some base logic again that
the patched synthesis had merged with the new terms, because the base's
answer net differs from the patched one where the answer register does not
load. Nets are now also matched where they agree wherever a register input
depends on them (observability don't-cares, found by flipping the net in
the simulation). That and taking copies of base nets below the fanout limit
first gave these figures, each a layout of the change on the same base:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Gates taken
     - Cells added (frozen)
     - Base cells removed
     - Nets rerouted (frozen)
     - Setup at slow (flow)
   * - value match, answer kept as a net
     - 242
     - 369
     - 66
     - 768
     - +0.352 ns
   * - and copies below the fanout limit first
     - 242
     - 356
     - 67
     - 747
     - +0.519 ns
   * - and observability don't-cares
     - 182
     - 266
     - 8
     - 467
     - +0.563 ns

The frozen check counts every net of an added cell as rerouted. Its figure
less the added cells is the base nets rerouted or removed (goal
``base_nets_rerouted``).

Before and after
----------------

Sign-off figures of run record 08 (release 1.2) and of this run (the
change), and the composition of the layout from ``scripts/instance_count.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, slow, ``func``
     - +0.932 ns
     - +0.348 ns (new counters)
   * - hold slack, fast
     - +0.093 ns
     - +0.093 ns
   * - hold slack, slow
     - +0.283 ns
     - +0.282 ns
   * - power, ``workload``
     - 38.65 mW
     - 38.88 mW
   * - clock-path slew, slow / typical / fast
     - 188.6 / 123.4 / 87.2 ps
     - 210.0 / 139.3 / 92.9 ps
   * - port skew
     - 0.142 ns
     - 0.137 ns
   * - hold cells, share of cell area
     - 1.09%
     - 1.09%
   * - utilization
     - 51.66%
     - 51.81%
   * - scan chains
     - 1,148 and 7 x 1,147
     - 2 x 1,152 and 6 x 1,151
   * - instances (fill apart)
     - 44,098
     - 44,356
   * - logic / flops
     - 21,177 / 9,177
     - 21,163 / 9,210
   * - scan enable tree / reset trees
     - 1,798 / 781
     - 1,807 / 791
   * - repair buffers / hold cells
     - 4,528 / 1,245
     - 4,597 / 1,245
   * - clock tree / clock gates
     - 1,920 / 243
     - 1,920 / 243

Of the 266 cells added, 215 are the change (33 flops, 182 gates) and 51 are
buffers of its repair (fanout, slew and setup). The clock-path slew rose at
the leaves that took a new flop up to 161 um from their buffer; it stays
under the limit of 230 ps, and the typical corner under 150 ps.

New clock sinks
---------------

``make eco-sinks`` times each new flop at the slow corner on the extracted
layout against the other sinks of its leaf. The 33 flops hang on 26 leaves.
Their arrival lies between 2.080 and 2.197 ns, each within the spread of its
leaf's other sinks or at most 1.8 ps beyond it, against a mean register
arrival of 1.975 ns in the flow's final report.

Worst paths through the new logic
---------------------------------

The sign-off's setup report at the slow corner (``func``) has the new
counters as its worst paths; the worst base path keeps its release 1.2
slack::

    0.3475  u_cfg_regs.wait_longest[2]  ->  u_cfg_regs.wait_longest[13]   longest-count compare and increment
    0.3789  u_cfg_regs.wait_count[8]    ->  u_cfg_regs.wait_count[15]     count increment with saturation
    0.4004  u_cfg_regs.wait_longest[2]  ->  u_cfg_regs.wait_longest[15]
    0.5312  u_cfg_regs.wait_longest[2]  ->  u_cfg_regs.wait_longest[12]

The worst of them runs through 15 gates of the patched synthesis, mostly
``nand3_1`` and ``inv_1`` at 0.25 to 0.5 ns each with 10 to 35 fF of load,
after 0.93 ns from the flop into 123 fF. The wire from ``input_waiting``
across the die and the answer select are not among the worst paths.
Four more layouts tried to win the missing 0.15 ns against the budget of
+0.5 ns, each judged by the flow's final timing, which read +0.563 ns for
the released layout: setup repair to a margin of 0.8 ns with buffers
(+0.426 ns, 55 more buffers), the same by sizing only (+0.234 ns), the
counters started from one point for the legalizer (-0.549 ns, cells moved
up to 180 um to free sites) and the new flops at drive 2 (+0.203 ns). Each
was worse, so the released layout keeps the plain repair.

Picture
-------

.. image:: ../doc/eco.png

The 266 added cells in red on the routed layout (``make eco-picture``): the
counters and answer select sit beside the register block on the left arm,
the waiting flop beside the sample pins at the notch, and the repair's
buffers where new loads joined base nets elsewhere.

Not checked
-----------

- The setup budget of the change (+0.5 ns at slow) is missed on the new
  counters (+0.348 ns); the specification's 0 ns is met.
- The equivalence tool's proof of the routed netlist of the change ended
  undecided (no relation found between the registers over the routed base's
  repair cells); the sign-off command's equivalence check proved the changed
  netlist against the patched synthesis, and its ``rtl`` check against the
  patched RTL.
- DRC density was not checked, as in release 1.2.
