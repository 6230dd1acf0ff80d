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

@RECORD@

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
     - @CELLS_ADDED@
     - 8
     - @NETS_REROUTED@
     - +0.563 ns

The frozen check counts every net of an added cell as rerouted. Its figure
less the added cells is the base nets rerouted or removed (goal
``base_nets_rerouted``).

Before and after
----------------

@TABLE@

New clock sinks
---------------

``make eco-sinks`` times each new flop at the slow corner on the extracted
layout against the other sinks of its leaf. The 33 flops hang on 26 leaves.
Their arrival lies between 2.080 and 2.197 ns, each within the spread of its
leaf's other sinks or at most 1.8 ps beyond it, against a mean register
arrival of 1.975 ns in the flow's final report.

Worst paths through the new logic
---------------------------------

@PATHS@

Picture
-------

.. image:: ../doc/eco.png

The 266 added cells in red on the routed layout (``make eco-picture``): the
counters and answer select sit beside the register block on the left arm,
the waiting flop beside the sample pins at the notch, and the repair's
buffers where new loads joined base nets elsewhere.

Not checked
-----------

@UNCHECKED@
