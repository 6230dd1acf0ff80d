Integration notes
=================

``fdpch`` is delivered as a hard macro for the chip's top level. It is an L of
2,656.8 um by 1,772.8 um whose top-right corner is left to the down-converter,
with supplies on TopMetal1 and nothing of the block on TopMetal2. The chip
joins the supplies from TopMetal2 over the block's TopMetal1 straps.

Views
-----

``make views`` writes the hand-off views into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fdpch.gds``
     - layout merged with the kit's cells and SRAM macros
   * - ``fdpch.lef``
     - abstract with pins, obstructions on Metal1 to Metal5 and the supply
       straps
   * - ``fdpch_slow.lib``, ``fdpch_fast.lib``
     - timing models, each written with only its own corner loaded
   * - ``fdpch_slow.spef``, ``fdpch_fast.spef``
     - extracted parasitics
   * - ``fdpch.v``
     - scan-inserted netlist of the routed layout
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the two modes

The approved cell list is produced by ``scripts/cell_list.py`` from the kit's
Liberty, and ``scripts/check_offlist.py`` holds a netlist or DEF to it.

Pins
----

The sample inputs and ``clk_core`` stand on the notch's vertical edge, the
record outputs on the bottom edge left of the user-state macro, and APB,
``frame_strobe``, the resets and the scan ports on the left edge. Every port
is timed against the mean clock arrival at the registers, with the budgets of
:doc:`interface` and the constraints in ``constraints/``.

Clocks and resets
-----------------

``clk_core`` and ``pclk`` are asynchronous. The only paths between them are
the APB bridge's toggle handshake and its held data, which the block
synchronizes itself, and the constraints bound them with ``set_max_delay``.
Both resets are asynchronous at the ports and are synchronized inside, for
assertion and release. The chip must hold each reset low for at least 200 ns
with both clocks running.

The SRAM clock pins are clocked about 1.0 ns ahead of the register sinks at
the slow corner (0.4 ns at the fast one), so that the macro inputs meet their
hold times without delay cells. The timing models carry this inside the
block.

Test
----

In ``shift`` mode (``test_mode`` and ``scan_en`` high) every register is on one
of eight chains from ``scan_in[i]`` to ``scan_out[i]``, the ``pclk`` domain
runs on ``clk_core``, the reset synchronizers pass the reset ports straight
through and every clock gate is open. The scan clock is ``clk_core`` at up to
25 MHz. The scan outputs are gated by ``test_mode`` and stay low in
functional operation. The SRAMs' BIST ports are tied off.

Memories
--------

The seven macros are the kit's single-port SRAMs (four 256x64 sample banks,
a 256x64 path table, a 64x64 partial-sum memory and a 512x64 user-state
memory). Their contents are undefined after power-up. Software must write
the control word of every user before traffic (:doc:`interface`).
