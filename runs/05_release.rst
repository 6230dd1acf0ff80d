Release 1.0: sign-off from a clean checkout and the release run
================================================================

Two whole runs were made, each on a fresh clone of the repository with an
empty build folder, six sign-off jobs and four layout threads. Both rebuilt
synthesis, the layout to GDS and the hand-off views before the sign-off
command and the project's own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdict
   * - recorded sign-off
     - 254e817
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``
     - 48 minutes
     - ``SIGNOFF PASS``, 30 checks passed, every own check passed
   * - release
     - 9430813
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``
     - 29 minutes
     - ``SIGNOFF PASS`` with the release bars, 31 checks passed, every
       own check passed

The layout of both runs is the layout of run record 04: the flow's reports
give the same slacks, cell counts and macro clock advance, and the sign-off
gives the same timing paths. Commit 9430813 differs from 254e817 only in
``runs/signoff.csv`` and the integration notes.

Recorded sign-off
-----------------

::

    PASS  mutants      2 of 2 items passed, 1722 s
            note: survivor 90 (control): rtl/channel_est.sv:144: 'apb_slot | apb_data_wait' stuck at 0, in the logic of u_channel_est.apb_pending
    PASS  drc          3 of 3 items passed, 2404 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 11 s
            note: 7 faults are planted only at a release
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record

The testbench of this commit catches all 30 mutants drawn over all modules
and 19 of the 20 in control logic. Coverage is 100% of lines (929) and
98.4% of branches (366 of 372). Power on the workload at the typical corner
is 38.3 mW, and the static IR drop 0.052% on VDD and 0.044% on VSS.

Worst paths, setup at the slow corner and hold at the fast corner
(``scripts/path_summary.py``)::

    func, setup, slow
      +0.875 ns  clk_core     u_sir_unit.operand_b[2]$_DFF_P_ -> u_sir_unit.u_multiplier.low_product[31]$_DFF_P_
      +0.902 ns  clk_core     u_cfg_regs.access_address[4]$_DFFE_PP_ -> u_cfg_regs.register_read[8]$_DFFE_PP_
      +0.917 ns  clk_core     scan_en -> u_pass_scheduler.bank[1].row[6].u_gate.u_cell
    func, hold, fast
      +0.082 ns  clk_core     u_combiner.psum_write_data[57]$_DFF_P_ -> u_combiner.psum_write_data[59]$_DFF_P_
      +0.087 ns  clk_core     u_combiner.u_psum.read_data[49]$_DFF_P_ -> u_combiner.accumulator_re[16]$_DFFE_PP_
      +0.087 ns  clk_core     u_combiner.psum_write_data[17]$_DFF_P_ -> u_combiner.u_psum.memory.u_macro
    shift, setup, slow
     +20.660 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.next_frame_pos[1]$_DFFE_PP0P_
     +20.671 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.next_frame_pos[4]$_DFFE_PP0P_
     +20.677 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.next_frame_pos[12]$_DFFE_PP0P_
    shift, hold, fast
      +0.072 ns  clk_core     u_apb_reset_sync.second$_DFF_P_ -> u_pass_scheduler.cells[1].path[0].delay[1]$_DFF_PP0_
      +0.082 ns  clk_core     u_combiner.psum_write_data[57]$_DFF_P_ -> u_combiner.psum_write_data[59]$_DFF_P_
      +0.087 ns  clk_core     u_combiner.u_psum.read_data[49]$_DFF_P_ -> u_combiner.accumulator_re[16]$_DFFE_PP_

The own checks after it::

    FIGURE scan_chains_failing 0
    FIGURE unknown_control_outputs 0     (RTL, synthesized and routed netlists)
    PASS: utilization 51.27% is within 50.5% to 52%
    PASS: hold cells take 1.11% of the cell area, under 8%
    PASS: no off-list instance
    PASS: no TopMetal2 wide-line spacing violation
    clock slew: worst 174.6 ps at clkbuf_leaf_3_macro_clock/A over 17243 pins, 0 over the limit of 230 ps
    clock slew: worst 114.2 ps at clkbuf_leaf_3_macro_clock/A over 17243 pins, 0 over the limit of 150 ps   (typical)

Release run
-----------

The release run planted all twelve faults of ``signoff/fdpch.toml`` in
copies of the project and saw each own check fail with its text, and found
the figures within 2% of the record::

    PASS  drc          3 of 3 items passed, 878 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 68 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Fault
     - Own check and the text it printed
   * - ``scan_chain_cut``, ``scan_enable_stuck``
     - ``check-scan``: ``net 1'b0 has no driver``, ``chains did not shift
       the pattern through``
   * - ``record_valid_no_reset``, ``synth_valid_no_reset``,
       ``netlist_valid_no_reset``
     - ``check-xprop-rtl``, ``-synth``, ``-netlist``: ``m_axis_rec_tvalid
       unknown at``
   * - ``utilization_low``, ``utilization_high``
     - ``check-utilization``: ``% is under``, ``% is over``
   * - ``hold_cells_renamed``
     - ``check-hold-area``: ``FAIL: hold cells take``
   * - ``offlist_and4``
     - ``check-offlist``: ``1 off-list (sg13g2_and4_1 1)``
   * - ``tm2_close_bars``
     - ``check-tm2``: ``TM2.bR: 3.000 um apart``
   * - ``clock_slew_tight``, ``clock_leaf_unbuffered``
     - ``check-clocks`` in ``func`` at slow: ``clock pins have a slew
       over``, ``clock nets drive more than``

Every figure equals that of the recorded run: setup +0.875 ns at slow
(``func``), hold +0.072 ns at fast (``shift``), 52,480 placed cells,
1,174,133 um2 of cells, a die of 4,491,529 um2, 38.3 mW, IR drop 0.052%,
coverage 100% of lines and 98.4% of branches, mutants 30 of 30 and 19 of
20. The own checks after it printed the same figures as those of the
recorded run.

Not checked
-----------

- The kit's extra DRC rules were not run in the release run (the sign-off
  command leaves them out of a release above 10,000 cells). The recorded run,
  on the same layout, ran them and passed. Neither run checked density.
- The static IR drop feeds the grid at every TopMetal1 pin shape, not at the
  chip's own supply points.
- The timing models and SPEF of the views carry the flow's single nominal
  extraction, and the models cover the functional mode only
  (:doc:`../doc/integration`).
- Mutant 90 survives (:doc:`../doc/verification`).
