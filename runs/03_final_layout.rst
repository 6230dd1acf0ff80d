Final layout of this revision
=============================

The layout of commit fefa0c6 was built from a clean build folder by
``make synth route gds views`` on eight threads (synthesis 11 s, layout
stages about a minute). It differs from the first routed layout (record 02)
in four ways, each from a sign-off finding or a measurement:

- the outline is sized with a growth of 1.14 after scan, the growth that
  the first layout measured, so the L is 51.1% full instead of 49.7%;
- each scan output is gated by ``test_mode`` and buffered, and each scan
  input has a port buffer and one delay cell;
- inferred clock gates take ``scan_en`` on their test enable, which the scan
  simulation showed was tied low on chains 2 and 3;
- the scheduler's pending flags reset to 0 and are registers of their own
  generate blocks, for the sign-off's RTL comparison (see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow / fast (ns)
     - Cells
     - Other
   * - placement (ideal clocks)
     - +0.459
     -
     - -0.679 / -0.282
     -
     - scan flops, clock gates, 5% derate, 0.26 ns uncertainty
   * - clock tree and repair
     - +1.047
     - +3.132
     - +0.193 / +0.100
     - 53,755
     - macro clocks 0.927 to 0.932 ns ahead at slow, 0.350 to 0.406 at
       fast; 1,784 hold cells (13,844 um2)
   * - global route and repair
     - +0.963
     - +3.344
     - +0.202 / +0.100
     - 55,151
     - no overflow; 963 more hold cells (7,018 um2)
   * - detailed route and extraction
     - +1.112
     - +3.344
     - +0.163 / +0.036
     - 55,151
     - 0 router violations, 0 antenna violations, 51.3% on the L

Routing reports 67 markers between the sample and clock pins and the edge of
the notch. The sign-off's own router check and DRC find nothing there, so
they are counted apart and not treated as violations.

Areas after routing: standard cells 1,201,151 um2, macros 666,494 um2, core
of the L 3,639,066 um2 (51.3%). The die is 2,611.2 um by 1,742.6 um, with
the notch from x = 1,566.7 um and y = 960.1 um.

RTL comparison
--------------

The sign-off's RTL comparison reported 129 registers of the scheduler whose
next states differ from the RTL (``start_taken``, ``current_loaded``,
``previous_loaded`` and what they feed), while the equivalence checker proved
the same netlist equal to the RTL. Storing the flags inverted (commit
3608fac) and holding every table index inside its table (da3fbf0) did not
change the count. The flags were elements of module-level arrays written by
flops inside generate loops, and the comparison's RTL reader took them apart
from synthesis. With each flag a register of its own generate block (commit
fefa0c6), ``signoff run --only rtl`` passes (7 of 7 items, 83 of 36,351
compare points resting on 20,000 random cycles, all in the combiner's
multiplier).

Whole sign-off
--------------

``signoff run signoff/fdpch.toml -D synth=... -D layout=... -j 8 --record``
on a copy of this layout took 42 minutes, most of it in DRC with the extra
rules. Its lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  bench        15 of 15 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  crossings    5 of 5 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 121 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  corners      12 of 12 items passed, 124 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  exceptions   3 of 3 items passed, 225 s
    PASS  constrained  19 of 19 items passed, 226 s
    PASS  clocks       13 of 13 items passed, 226 s
    PASS  sdc          23 of 23 items passed, 226 s
    PASS  macros       15 of 15 items passed, 236 s
    PASS  routing      6 of 6 items passed, 397 s
    PASS  gatesim      22 of 22 items passed, 406 s
    PASS  power        4 of 4 items passed, 444 s
    PASS  ir           2 of 2 items passed, 531 s
    PASS  rtl          7 of 7 items passed, 573 s
    PASS  lvs          12 of 12 items passed, 656 s
    PASS  mutants      2 of 2 items passed, 732 s
    PASS  drc          3 of 3 items passed, 2156 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdpch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off figures: setup slack +1.310 ns (func, slow) and +20.69 ns (shift,
slow), hold slack +0.080 ns (fast, both modes), clock skew 0.238 ns, port
skew 0.138 ns, clock-pin slew 66.6 ps at typical, IR drop 0.10%, power
39.7 mW on the workload run, 0 DRC markers, LVS clean. ``runs/signoff.csv``
holds the recorded figures.

The project's checks on the same layout (``make -k own-checks``): eight
chains shift (1,421 or 1,422 flops), no unknown control output after reset in
the RTL, synthesized and routed netlists, 51.3% utilization on the L, hold
buffers 1.79% of cell area, no off-list instance, nothing on TopMetal2. The
clock check fails: 76 pins inside the clock trees exceed 150 ps at the
typical corner (worst 336.9 ps at ``clkbuf_1_0_0_clk_core/A``), while the
macro clocks lead the registers by 0.82 to 1.01 ns at the slow corner. The
scan check first failed on this layout because repair had put an inverter
pair on ``test_mode`` in front of the scan output gates; the tracer now
follows inverter pairs.

Worst paths in the sign-off
---------------------------

Setup at the slow corner and hold at the fast corner, three paths each from
the sign-off's timing reports, one line a path (``scripts/path_summary.py``)::

    func, setup, slow
      +1.310 ns  path         scan_en -> u_apb_bridge.write_data[26]$_DFFE_PN0P_
      +1.310 ns  path         scan_en -> u_apb_bridge.write_data[22]$_DFFE_PN0P_
      +1.310 ns  path         scan_en -> u_apb_bridge.write_data[16]$_DFFE_PN0P_
    func, hold, fast
      +0.081 ns  clk_core     u_apb_reset_core_sync.second$_DFF_P_ -> u_pass_scheduler.cells[3].path[3].delay[1]$_DFF_PP0_
      +0.087 ns  clk_core     u_cfg_regs.paths[26].delay[7]$_DFF_PP0_ -> u_pass_scheduler.cells[3].path[2].delay[7]$_DFF_PP0_
      +0.089 ns  clk_core     u_cfg_regs.paths[90].delay[6]$_DFF_PP0_ -> u_pass_scheduler.cells[3].path[2].delay[5]$_DFF_PP0_
    shift, setup, slow
     +20.687 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.entry[0].u_clock_gate.u_cell
     +20.773 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.entry[1].u_clock_gate.u_cell
     +20.974 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.s_axis_samp_tready$_DFF_PP0_
    shift, hold, fast
      +0.081 ns  clk_core     u_apb_reset_core_sync.second$_DFF_P_ -> u_pass_scheduler.cells[3].path[3].delay[1]$_DFF_PP0_
      +0.087 ns  clk_core     u_cfg_regs.paths[26].delay[7]$_DFF_PP0_ -> u_pass_scheduler.cells[3].path[2].delay[7]$_DFF_PP0_
      +0.089 ns  clk_core     u_cfg_regs.paths[90].delay[6]$_DFF_PP0_ -> u_pass_scheduler.cells[3].path[2].delay[5]$_DFF_PP0_
