Own checks
==========

The sign-off command judges the function, timing and layout of ``fdpch``,
but it does not trace the scan chains, does not simulate the block from an
unknown state and does not measure every target of the specification. The
checks below cover those. Each is a make target in ``checks.mk``, prints its
result in one line ``FIGURE name value`` and exits with an error when the
design misses its limit. A check that cannot run fails too, whether a file
or a report section is missing, a line cannot be read, or a tool crashes or
times out. ``make -k own-checks`` runs them all, with four threads where a
tool takes more.

Inputs
------

The checks read the final layout by default. Any of them can be pointed at an
earlier stage, such as ``CHECK_DEF=build/pnr/fdpch.placed.def``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Contents
   * - ``CHECK_NETLIST``
     - ``build/pnr/fdpch.final.v``
     - scan-stitched gate-level netlist
   * - ``CHECK_DEF``
     - ``build/pnr/final.def``
     - layout
   * - ``CHECK_GDS``
     - ``build/pnr/final.gds``
     - merged GDS, top cell ``CHECK_GDS_TOP`` (``fdpch``)
   * - ``CHECK_SPEF``
     - none
     - parasitics for the clock check, with ``CORNER`` in the name standing
       for ``slow``, ``fast`` or ``typ``; without it wires are estimated from
       placement

Limits
------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Passes at
     - Reads
   * - ``check-scan``
     - ``scan_chains_failing``
     - 0
     - netlist
   * - ``check-xprop``
     - ``unknown_control_outputs``
     - 0
     - RTL, synthesized netlist, netlist
   * - ``check-utilization``
     - ``utilization_pct``
     - 52 at most
     - DEF
   * - ``check-hold-area``
     - ``hold_buffer_area_pct``
     - under 8
     - DEF
   * - ``check-offlist``
     - ``offlist_instances``
     - 0
     - netlist, DEF
   * - ``check-tm2``
     - ``tm2_br_violations``
     - 0
     - GDS
   * - ``check-clocks``
     - ``clock_slew_ps_MODE_CORNER``
     - 150 ps at the typical corner, or the SDC's clock-path limit at
       every corner
     - DEF, SDC, Liberty

Scan shift
----------

``scripts/scan_chains.py`` walks each chain backwards from ``scan_out[i]``,
through buffers and inverters, from ``Q`` to ``SCD`` of every scan flop,
until it reaches a port. The number of flops passed is the chain's length.
It fails when a chain ends anywhere but ``scan_in[i]`` or when a scan flop
lies on no chain, and otherwise hands the lengths to the bench as plusargs.

``tb/scan_shift_tb.sv`` runs the netlist in four states with ``test_mode``
and ``scan_en`` high and both resets released, at the 40 ns shift period.
It drives a pseudo-random stream into every chain and compares
``scan_out[i]`` with the bit driven exactly its chain length earlier, for 256
bits beyond the longest chain. A wrong or unknown bit fails the chain.

The cell models are written from the slow Liberty by Yosys
(``read_liberty``), and the clock gates, which that leaves out, are modelled
in ``tb/cells/clock_gates.v``. The kit's own Verilog models change a flop's
output at the clock edge itself, so a flop behind a deeper clock path takes
its neighbour's new value in a simulation without delays. The SRAMs run on
the kit's functional models.

Three damaged copies of the placed netlist failed. The third was made from a
copy whose clock gates all had ``SCE`` on ``scan_en``, so that only the
damage shows.

.. list-table::
   :header-rows: 1

   * - Damage
     - Result
   * - ``SCD`` of one flop of chain 3 tied low
     - ``FAIL: chain 3: net 1'b0 has no driver after 701 flops``
   * - ``SCD`` of the middle flops of chains 2 and 3 exchanged
     - ``FAIL: chain 2: scan_out[2] traces back to scan_in[3] after 1446 flops``
   * - ``SCE`` of one flop of chain 4 tied low
     - ``chain 4: length 1446, 257 bits compared, 140 wrong, 0 unknown``

Unknown control outputs
-----------------------

``tb/xprop_tb.sv`` drives every input to a known value from time 0, while
registers and memories start unknown. Both resets are held low for their
minimum length of 200 ns and released. The bench then plays the first 24 APB
accesses of the case ``workload`` (``tests/cases``), offers its sample beats
at random, about one in 30 cycles, and toggles ``m_axis_rec_tready``. The run
lasts 5 us (``+run_ns`` changes it). The core reset is applied alone for
200 ns once 40% of that has passed after the release, and the APB reset alone
20% later.

From the end of the first 200 ns, ``s_axis_samp_tready``,
``m_axis_rec_tvalid`` and ``scan_out`` must be known at every rising edge of
``clk_core``, and ``apb_pready`` and ``apb_pslverr`` at every rising edge of
``pclk``. The bench runs on the RTL (``check-xprop-rtl``), the synthesized
netlist (``check-xprop-synth``) and ``CHECK_NETLIST``
(``check-xprop-netlist``), with the cell models of the scan check.

A copy of ``rtl/record_out.sv`` without the reset of ``m_axis_rec_tvalid``
failed with ``m_axis_rec_tvalid unknown at 553 edges, first at 203.98 ns``.

Utilization
-----------

``scripts/check_utilization.py`` requires the DEF outline to be an L with
six corners. The core is the outline shrunk by the margins between the die
and the envelope of the rows, and every row must lie inside it. Standard
cells other than fill and decap cells (LEF class ``CORE SPACER``) and the
macros are counted at their LEF size. At placement the figure is only a
guide, because the clock tree and hold repair are still to come.

A DEF whose outline was made a rectangle failed with ``FAIL: the outline is
not an L but has 4 corners``, and one with an extra 500 by 500 um block with
``FIGURE utilization_pct 54.57``.

Hold buffers
------------

``scripts/check_hold_area.py`` counts the instances that hold repair names
``hold`` and a number (``--name`` changes the pattern) and every delay cell
(``sg13g2_dlygate*``), against the standard-cell area counted as for
utilization. It passes under 8%.

A copy of the placed DEF with its 11,657 buffers and inverters renamed
``hold`` and a number, and its ``sg13g2_buf_1`` cells made delay cells,
failed with ``FIGURE hold_buffer_area_pct 9.98``.

Off-list instances
------------------

``check-offlist`` runs ``scripts/check_offlist.py`` on the netlist and the
DEF against the approved cell list. A DEF with one ``sg13g2_nand3_1`` made an
``sg13g2_and4_1`` failed with ``1 off-list (sg13g2_and4_1 1)``.

TopMetal2 spacing
-----------------

``scripts/check_tm2.py`` reads the GDS with KLayout and counts the shapes on
TopMetal2 (134/0) through the hierarchy. The block should draw none there.
It then applies the kit's rule TM2.bR to whatever is drawn: lines must be
5 um apart where one of them is wider than 5 um and they run side by side
for more than 50 um. The wide parts are those that survive shrinking by
2.5 um and growing back.

A GDS with two bars 6 um wide, 3 um apart over 60 um, failed with
``TM2.bR: 3.000 um apart within (0,6;60,9)``.

Clocks
------

``scripts/check_clocks.tcl`` runs in OpenROAD once for each mode (``func``,
``shift``) and corner (``slow``, ``fast``, ``typ``) on the DEF, that
corner's Liberty and the mode's SDC. The tree counts as built when no clock
port drives more than 8 pins, the kit's fanout limit, and every other net of
the clock network is held to the same limit.

The latency of a register is the mean of the early and late arrival of the
rising clock edge at its clock pin, and skew is the spread of those
latencies. Clock gates and macros are not register sinks. Registers behind
the ``pclk`` clock mux are reported apart. The macro clock offset is the
latency at a macro's ``A_CLK`` less the mean latency of the registers of the
same clock. The plan aims for about -1.0 ns at the slow corner, and the
offset is reported but not judged.

Every pin of the clock network (buffers, inverters, gates, the mux and the
clock pins) is measured for slew. A ``set_max_transition -clock_path`` in
the SDC is judged at every corner. The constraints set none, so the worst
slew is judged against the sign-off command's 150 ps at the typical corner
and only reported at the others.

The placed DEF, which has no tree, failed with ``FAIL: no clock tree is
built: the clock port net clk_core drives 3256 pins``.
