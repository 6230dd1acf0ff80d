First routed layout and first whole sign-off
============================================

The first routed layout was made by ``make route gds`` from the netlist of
commit a137034 (three channels, 40,966 synthesized cells), with the outline
sized for a growth of 1.20 after scan. Every stage ran on eight threads, and
the flow from netlist to GDS took about a minute. The whole sign-off command
then ran on a copy of that layout (``signoff run signoff/fdpch.toml
-D synth=... -D layout=...``, six cores, 44 minutes, most of it in DRC).

Layout figures (flow reports)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement (ideal clocks)
     - +0.15
     - -0.28
     - 8 chains of 1,421 or 1,422 flops
   * - clock tree and repair
     - +0.68
     - +0.10
     - macro clocks 0.96 ns ahead at slow, 1,933 hold cells (14,769 um2)
   * - global route
     - +0.59
     - +0.07
     - no overflow
   * - detailed route
     - +0.59
     - +0.07
     - 0 router violations, 0 antenna violations, 49.7% on the L

Sign-off result
---------------

``SIGNOFF FAIL``: 24 checks passed, among them drc (0 markers), lvs, ir
(0.09% with the supply on all TopMetal1 pin shapes), gatesim, equiv,
coverage (99.6% of lines, 98.4% of branches), mutants (93% and 95%), routing,
antenna and clocks. These failed::

    FAIL  structure    unread inputs apb_paddr[0], apb_paddr[1], apb_penable
    FAIL  crossings    scan_out[4] takes u_apb_bridge.address with no select ...
    FAIL  electrical   capacitance rebuffer7940/X 302.6 fF (at most 300);
                       scan_in[4..6] meet logic with no buffer
    FAIL  slack        hold/shift/fast: -0.015 ns, scan_in[4] to
                       u_apb_bridge.apb_prdata[1]/SCD
    FAIL  rtl          129 of 11437 registers' next states differ from the RTL:
                       u_pass_scheduler.fetch_first[0] ...
    ERROR record       runs/signoff.csv has no row for fdpch

Causes and fixes
----------------

The unread APB inputs are by design (word addressing, and an access that
starts on ``psel`` alone) and are listed under ``[[allow]]`` with their
reasons.

The crossing and the scan-input findings both came from scan stitching. A
chain ended on a ``pclk`` register and drove ``scan_out`` straight, which is a
crossing into the ``clk_core`` port budget, and three chains started on a flop
with no buffer at the port. Each scan output is now gated by ``test_mode``,
and each scan input has a port buffer and one delay cell, which also covers
the shift-mode hold check into the ``pclk`` registers.

The RTL comparison failed on the scheduler's start and reload flags, which
reset to 1. The scan flops have only a reset to 0, so synthesis kept them as
complements, and the comparison cannot pair a complement. The flags are now
stored inverted in the RTL (commit 3608fac), and the equivalence checker
proves the new netlist equal to the RTL.

The sign-off reads the core as the bounding rectangle of the L, so its
``utilisation_pct`` (40.6%) is not the figure of the target. The project's
own script measures utilization on the L.

Worst paths in the sign-off
---------------------------

Setup at the slow corner and hold at the fast corner, three paths each from
the sign-off's timing reports, one line a path (``scripts/path_summary.py``)::

    func, setup, slow
      +0.623 ns  clk_core     u_combiner.u_psum.read_data[0]$_DFF_P_ -> u_combiner.accumulator_re[30]$_DFFE_PP_
      +0.625 ns  clk_core     u_combiner.u_psum.read_data[0]$_DFF_P_ -> u_combiner.accumulator_re[31]$_DFFE_PP_
      +0.625 ns  clk_core     u_combiner.u_psum.read_data[0]$_DFF_P_ -> u_combiner.accumulator_im[30]$_DFFE_PP_
    func, hold, fast
      +0.078 ns  clk_core     u_combiner.psum_write_data[59]$_DFF_P_ -> u_sir_unit.queue_entry[3].data[50]$_DFF_P_
      +0.087 ns  clk_core     u_pass_scheduler.stored[2]$_DFF_PP0_ -> u_pass_scheduler.cells[6].parity[0].queued[3]$_DFF_PP0_
      +0.087 ns  clk_core     u_pass_scheduler.cells[2].parity[1].queued[0]$_DFF_PP0_ -> u_pass_scheduler.cells[2].parity[0].queued[6]$_DFF_PP0_
    shift, setup, slow
     +20.527 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.entry[0].u_clock_gate.u_cell
     +20.621 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.entry[1].u_clock_gate.u_cell
     +20.691 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.next_frame_pos[5]$_DFFE_PP0P_
    shift, hold, fast
      -0.015 ns  clk_core     scan_in[4] -> u_apb_bridge.apb_prdata[1]$_DFF_PP0_
      -0.002 ns  clk_core     scan_in[6] -> u_apb_bridge.write_data[13]$_DFFE_PN0P_
      -0.001 ns  clk_core     scan_in[5] -> u_apb_reset_sync.first$_DFF_P_
