Release 1.9: a 138.24 MHz grade of ``fdpch480``
=================================================

Release 1.9 closes ``fdpch480`` at 36 times the chip rate as a second
functional mode, ``func_fast`` (``clk_core`` 7.23 ns), on one layout that
keeps ``func`` (8.68 ns) and ``shift``. No port changes in any cycle, and at
the faster clock a chip arrives every 36 cycles. ``fdpch`` keeps release
1.8's netlist, settings and layout.

Trial at 7.23 ns
----------------

Release 1.8's ``fdpch480`` (RTL of ``e811bcf``) was synthesized with
``clk_core`` at 7.23 ns and laid out by release 1.8's flow on its outline,
with the repair aimed at 7.23 ns. Its endpoints were grouped by
``scripts/path_groups.py`` from the worst path of every endpoint
(``flow/path_groups.tcl``) at three points: global placement before any
repair, the repaired placement, and the routed layout with its extracted
parasitics. The whole tables, with every mode, are in ``runs/17_trial/``.
Setup of ``func_fast`` at slow, goal +0.2 ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Failing before repair
     - TNS before repair (ns)
     - Worst before repair (ns)
     - Worst placed (ns)
     - Worst routed (ns)
   * - register to register, ``u_pass_scheduler``
     - 9,004
     - 138
     - -79.584
     - -0.792
     - +1.082
     - +0.798
   * - register to register, ``u_sir_unit``
     - 1,671
     - 28
     - -8.389
     - -0.682
     - +0.799
     - +0.673
   * - register to register, ``u_combiner``
     - 759
     - 0
     - 0
     - +0.272
     - +1.021
     - +0.539
   * - register to register, the seven other ``clk_core`` units
     - 7,828
     - 0
     - 0
     - +0.409
     - +0.963
     - +0.825
   * - macro reads
     - 448
     - 0
     - 0
     - +0.840
     - +0.948
     - +0.767
   * - macro inputs
     - 908
     - 0
     - 0
     - +2.154
     - +2.674
     - +2.758
   * - ports at the specification's outside delays
     - 500
     - 0
     - 0
     - +0.932
     - +1.115
     - +0.740
   * - self-test broadcast
     - 972
     - 14
     - -7.740
     - -1.665
     - +1.082
     - +1.040
   * - scan enable and test mode
     - 10,473
     - all
     - (no tree yet)
     - (no tree yet)
     - +1.453
     - +0.877
   * - clock gate enables
     - 259
     - 0
     - 0
     - +0.138
     - +1.481
     - +0.919
   * - reset recovery
     - 5,285
     - 0
     - 0
     - +1.395
     - +1.857
     - +1.702
   * - self-test, other (compare and capture)
     - 117
     - 0
     - 0
     - +0.471
     - +1.437
     - +1.153

Before repair the scan enable port drives all 10,473 enables unbuffered,
since its tree is built by the placement repair. Hold was met in every group
at every point (+0.068 ns at the ports before repair, +0.050 ns at the macro
inputs after the routed layout's repair). The sign-off's timing of the
routed trial (``signoff run --only timing``) gave ``func_fast`` +0.669 ns,
``func`` +1.796 ns and hold +0.062 ns at fast, at 52.04% utilization on
release 1.8's outline.

The worst paths read:

- Broadcast: ``u_mem_bist.operation[10]`` decoded by ``locate()`` into the
  word address and sent unbuffered to ``A_BIST_ADDR`` of the far sample
  bank, about 2 mm. The placement repair buffers it, and it keeps +1.04 ns
  routed.
- Pass scheduler: ``load_cell`` selects the pointer of one of 12 cells
  (``pointer[7][1]``), a 12-way decode whose select fans out to every
  cell's pointer. Sized and buffered by the repair, +0.80 ns routed.
- SIR unit: the user-state word from the macro's pin register
  (``read_data``) through the operand select into ``operand_a``. +0.67 ns
  routed, where the worst path of the unit moves into the multiplier.
- Combiner: ``term_is_im`` selects the addend of the partial sum and feeds
  a 32-bit adder into ``psum_write_data``. It was not failing before repair
  and is the worst routed path (+0.54 ns).

Costed fixes
~~~~~~~~~~~~

Areas are estimates from the approved cells' areas (scan flop 63.5 um2,
two-input gate 10.9 um2, logic 12 um2 a gate). The units concerned have
the same size at three and five channels, so each cost holds at both.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cause
     - Area at 3 and 5 channels (um2)
     - Taken
   * - copies of the operation count near the four macro groups (sample
       banks, path table, partial sums, user state), each with its own
       decode
     - broadcast, -1.665 ns before repair
     - about 3,900 (three more 14-bit counts with their decode, 1,300 each)
     - no: the repair meets it with +1.04 ns routed
   * - one-hot cell select of the pass scheduler, registered a cycle early
       from the walk
     - ``load_cell`` to ``pointer``, -0.792 ns
     - about 900 (12 scan flops and their decode)
     - no: +0.80 ns routed
   * - operand select of the SIR unit precomputed from the step count
     - ``read_data`` to ``operand_a``, -0.682 ns
     - about 500
     - no: +0.67 ns routed
   * - one-hot addend select of the combiner from ``product_step``
     - ``term_is_im`` to ``psum_write_data``, +0.272 ns
     - about 300 (four flops)
     - no: +0.54 ns routed
   * - larger outline within the die-area goal
     - 52.04% on release 1.8's outline
     - none in cells
     - yes (scale 1.008)

The trial's routed cells took 1,111,053 um2 against release 1.8's
1,107,544 um2 on the same outline, 3,509 um2 more for the whole shorter
period, which is less than the listed RTL fixes together (about
5,600 um2). The plan had expected 22,000 to 55,000 um2 of repair. No RTL
fix is taken, so the RTL of release 1.8 stands at both levels, and the
self-test keeps its 12,292 cycles.

Constraints and configuration
-----------------------------

``constraints/func.sdc`` serves ``func`` and ``func_fast`` and takes the
``clk_core`` period from ``CLK_CORE_PERIOD`` (8.68 ns unset). The port
budgets stay the specification's outside delays in both modes, the scan
ports 40% of the period, and the crossing bounds one ``clk_core`` period.
``signoff/fdpch480.toml`` lists ``func`` (8.68 ns), ``func_fast`` (7.23
ns) and ``shift``, ``func`` first, with the goals
``setup_slack_func_slow_ns`` at least +0.5 ns and
``setup_slack_func_fast_slow_ns`` at least +0.2 ns, each read from the
sign-off's slow-corner figure of its mode, and ``hold_slack_ns`` at least
+0.05 ns in every mode. The level's setting ``flow/levels/fdpch480.mk``
gives the modes and the flow mode ``func_fast``, whose period synthesis
records in its settings. The placement goal of ``fdpch480`` is 0 ns in
``func_fast``, and its planted fault edits that setting.

``fdpch`` keeps its settings: its synthesized netlist equals release 1.8's
byte for byte (sha256 ``694585a6...``, ``make check-netlist-digest``, in CI
and in its own checks), and its routed DEF equals release 1.8's.

Verification
------------

The RTL is release 1.8's. In the recorded run the locked bench and cases
passed at both levels, and ``make check-digests`` found 37 runs (7,936
blocks) at ``fdpch`` and 18 runs (4,104 blocks) at ``fdpch480`` equal to
the committed digests. Coverage by the main bench alone was 99.6% of lines
and 98.8% of branches at ``fdpch`` and 99.9% and 98.8% at ``fdpch480``, and
the main bench alone caught 29 of 30 mutants and 18 of 20 control mutants at
``fdpch`` (bars 26 and 14) and 28 of 30 and 17 of 20 at ``fdpch480``.
Equivalence, the gate-level runs, the scan shift through all eight chains
(8 x 1,162 and 8 x 1,276 flops, spread 0) and the unknown-output runs on the
RTL, the synthesized and the final netlists passed at both levels.

``make check-fast-grade`` builds a copy of the locked bench with a chip of
36 cycles and a symbol of 9,216 cycles (``scripts/fast_bench.py``) and runs
``fdpch480``'s RTL at 7.23 ns on 19 cases that the model wrote with its beat
at 36 cycles (``tests/cases_fast``, ``doc/verification.rst``, *Faster
grade*). Every run passed with every certain record matched, 96 passes in
every symbol and ``workload``'s latency at 428 chips (466 at 30 cycles).
It failed on the planted fault ``fast_record_changed`` and on a missing case
file. The model needed a fix before it regenerated every committed case:
``event_resets`` stopped the generator since the hold windows gained a third
field.

``fdpch``'s bench gained the run ``cell4_change`` (cell 4 takes new codes
with a path moved and one switched off, then a new x state alone), which
kills mutant 91, cell 4's restart flag lost. The sign-off's bench time
(``rtl_simulation_s``, the runs' CPU time added up) read 44.2 s at ``fdpch``
and 45.3 s at ``fdpch480`` in the recorded run, with both levels signed off
side by side, over the 40 s that the sign-off asks for. The same benches
took 37.3 s and 37.9 s alone, and ``fdpch480``'s bench is unchanged since
release 1.8, where its recorded run read 33.8 s, so the figure follows the
machine's load.

Layout
------

The flow synthesizes and lays out ``fdpch480`` at 7.23 ns, and every stage
writes the worst path of each group in ``func``, ``func_fast`` and
``shift`` (``reports/STAGE_paths.txt``). The outline is release 1.6's L
scaled by 1.008 (2,538.24 by 1,693.44 um, 4,298,357 um2 against the goal
of 4,400,000 um2).

The macro clock advance was derived again for 7.23 ns. Three layouts on the
new outline, each from the same placement settings:

.. list-table::
   :header-rows: 1

   * - Advance aimed at
     - Settled at slow (ns)
     - Tree-stage hold cells
     - Utilization
     - Setup, flow (ns)
   * - 1.08 ns (release 1.8)
     - 0.996 to 1.005
     - 1,040
     - 52.2%
     - +0.600
   * - 1.2 ns
     - 1.205 to 1.211
     - 366
     - 51.87%
     - +0.720
   * - 1.3 ns
     - 1.337 to 1.349
     - 715
     - 52.5%
     - +0.660

Below 1.0 ns the macro inputs take most hold cells. At 1.3 ns the register
tree is delayed 0.14 ns more, so the input ports' hold and the paths
behind the reads take them. 1.2 ns is kept. The user-state read keeps
about 0.88 ns there.

The clock check failed one pin of the first routed layout at the typical
corner: ``clkbuf_8_56__f_clk_core/A`` read 151.0 ps against 150 ps, at the
far end of a 250 um level-7 net driven by a ``sg13g2_buf_8``. Wire slew
grows less from typical to slow than a cell's, so the 0.23 ns at slow does
not cover it. A slew aim of 0.20 ns at slow met it (141.9 ps) but added
809 hold cells and routed at 52.3%, and 0.22 ns routed at 52.1%. The
builder's non-default rule on every inner net of the trees
(``clock_tree_ndr full``) met it with 146.3 ps and kept the layout's cells.

Layout figures
~~~~~~~~~~~~~~

The recorded layout of ``fdpch480`` places at +0.832 ns in ``func_fast``
(goal 0 ns) and routes at 51.86% with 2,894 um2 of hold cells from the
tree stage and 2,758 um2 from the route stage (0.56% of the cell area). The
macro clock settled 1.152 to 1.218 ns ahead of the mean register at slow and
0.475 to 0.509 ns at fast. The clock slew reads at most 211.0 ps at slow,
146.3 ps at typical and 121.5 ps at fast in every mode. ``fdpch``'s routed
DEF equals release 1.8's byte for byte, and every figure of its sign-off
equals run record 16's except the bench time.

Worst paths by group
--------------------

Each line is the worst endpoint of its group in the routed layout of the
recorded run, from ``reports/final_paths.txt`` (``flow/path_groups.tcl`` on
the flow's extracted parasitics, every endpoint's worst path). The flow's
figures run below the sign-off's: +0.576 ns against +0.671 ns for
``func_fast`` at ``fdpch480``, and +0.834 ns against +1.013 ns at
``fdpch``. Register to register names the worst unit. ``func`` at
``fdpch480`` has the same paths as ``func_fast`` with 1.45 ns more, the
ports included, since their outside delays stay, except the scan enable,
whose input delay of 40% of the period gains only 0.87 ns.

.. list-table:: ``fdpch480``, setup at slow
   :header-rows: 1

   * - Group
     - ``func_fast``
     - ``func``
     - Worst path (``func_fast``)
   * - register to register
     - +0.576
     - +2.026
     - ``u_combiner.term_antenna`` to ``u_combiner.psum_write_data[30]``
   * - macro reads
     - +0.825
     - +2.275
     - ``u_sir_unit.u_user_state`` ``A_DOUT[33]`` to ``read_data[33]``
   * - macro inputs
     - +3.152
     - +4.602
     - ``u_sample_buffer.request_odd`` to bank 1's ``A_BM[0]``
   * - ports
     - +0.866
     - +2.316
     - ``m_axis_rec_tready`` to the gate of ``u_record_out.u_staged_gate``
   * - scan enable
     - +0.885
     - +1.755
     - ``scan_en`` to the ``SCE`` of ``u_apb_bridge.apb_pready``
   * - self-test broadcast
     - +1.098
     - +2.548
     - ``u_mem_bist.operation[10]`` to ``A_BIST_WEN`` of the partial sums
   * - self-test compare and capture
     - +1.232
     - +2.682
     - path table ``read_data[63]`` to ``u_mem_bist.capture_operation[7]``
   * - clock gate enables
     - +1.124
     - +2.574
     - ``u_pass_scheduler.load_head[1]`` to cell 4's offer gate
   * - reset recovery
     - +1.436
     - +2.886
     - ``u_core_reset_sync.second`` to cell 4's ``cell_timing_active[5]``

.. list-table:: ``fdpch480``, hold at fast (the same in both functional modes)
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Worst path
   * - register to register
     - +0.086
     - ``u_pass_scheduler.cells[10].symbol[7]`` to ``cells[6].symbol[7]``
       (``SCD``)
   * - macro reads
     - +1.180
     - bank 2's ``A_DOUT[17]`` to its ``read_data[17]``
   * - macro inputs
     - +0.116
     - ``u_channel_est.table_write_mask[17]`` to the path table's
       ``A_BM[17]``
   * - ports
     - +0.120
     - ``u_record_out.m_axis_rec_tdata[46]`` to its port
   * - scan enable
     - +0.175
     - ``scan_en`` to the ``SCE`` of ``cells[3].slots[1].xstate_copy[13]``
   * - self-test broadcast
     - +0.390
     - ``u_mem_bist.operation[1]`` to bank 2's ``A_BIST_BM[0]``
   * - self-test, other
     - +0.108
     - ``u_mem_bist.expected_first[1]`` to the ``SCD`` of
       ``u_pass_scheduler.cells[9].symbol[6]``

.. list-table:: ``fdpch``, ``func``
   :header-rows: 1

   * - Group
     - Setup at slow
     - Worst setup path
     - Hold at fast
   * - register to register
     - +0.834
     - ``u_channel_est.x[32]`` to ``table_write_data[47]``
     - +0.089 (``u_sir_unit.u_multiplier.low_product[3]`` to
       ``amp_square[5]``, ``SCD``)
   * - macro reads
     - +1.618
     - ``u_sir_unit.u_user_state`` ``A_DOUT[36]`` to ``read_data[36]``
     - +1.198
   * - macro inputs
     - +3.934
     - ``u_sample_buffer.request_odd`` to bank 3's ``A_BM[63]``
     - +0.096 (``u_channel_est.table_write_mask[18]`` to ``A_BM[18]``)
   * - ports
     - +1.801
     - ``s_axis_samp_tvalid`` to ``u_sample_writer.next_frame_pos[12]``
     - +0.101 (``m_axis_rec_tdata[0]``)
   * - scan enable
     - +1.093
     - ``scan_en`` to the ``SCE`` of ``u_apb_bridge.write_data[17]``
     - +0.148
   * - self-test broadcast
     - +1.274
     - ``u_mem_bist.operation[11]`` to ``A_BIST_WEN`` of the partial sums
     - +0.273
   * - self-test, other
     - +1.864
     - ``u_mem_bist.operation[11]`` to ``u_combiner.u_psum.read_taken``
     - +0.123

At ``fdpch480`` the worst ``func_fast`` path is the combiner's
addend select (``term_antenna``, ``term_is_im``) through the 32-bit adder
into the partial sum's write data, as in the trial. The scan enable paths,
which bound both levels at 8.68 ns, keep +0.885 ns at 7.23 ns, because the
input budget is 40% of the period.

Power
-----

The sign-off's power on the ``workload`` run is 28.92 mW at ``fdpch480``
(28.46 mW in release 1.8, goal 35.6 mW). The combinational part rose by
0.29 mW with the cells that the shorter period took, and the clock network
by 0.17 mW with the wider inner nets. ``fdpch`` stays at 25.38 mW.

At 138.24 MHz ``make -f power.mk LEVEL=fdpch480 grade-power`` gives
32.23 mW (+3.30 mW) on the recorded run's power script, with 3,460 nets at
the clock's rate 1.20 times as fast. The same method on release 1.8's run
gives 31.69 mW (+3.23 mW). The plan estimated +1.5 to +2.5 mW from the
clock trees alone (about 6 mW). The nets at the clock's rate carry about
16.5 mW, because every ungated flop's clock pin and the macros' clock pins
draw their internal energy at each edge as well. The grade has no power
goal.

The project's other power figures of ``fdpch480`` at 115.2 MHz, made on the
checkout of the recorded run (``make -f power.mk power-breakdown`` and
``symbol-power``), are 34.32 mW with every macro's counted accesses, 35.07
mW for one symbol of full traffic on the sign-off's footing and 41.29 mW for
that symbol with the macros' counted accesses (33.86, 34.59 and 40.81 mW in
release 1.8).

Before and after
----------------

Release 1.8 from its recorded run on ``bacf762`` (run record 16), release
1.9 from the recorded run on ``7877d61``. ``fdpch``'s layout is release
1.8's, so its figures stand for both releases. The tree buffers were counted
again on both layouts by ``scripts/clock_tree_counts.tcl`` (a leaf buffer
drives a clock pin), so they differ from run record 16's split.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdpch`` 1.8 and 1.9
     - ``fdpch480`` 1.8
     - ``fdpch480`` 1.9
   * - setup at slow, ``func`` (goal +0.5 ns)
     - +1.013
     - +1.093
     - +1.616
   * - setup at slow, ``func_fast`` (goal +0.2 ns)
     -
     -
     - +0.671
   * - hold at fast, every mode (goal +0.05 ns)
     - +0.109
     - +0.107
     - +0.085
   * - placed setup at slow
     - +0.423
     - +0.926 (``func``)
     - +0.832 (``func_fast``)
   * - utilization
     - 51.98%
     - 51.94%
     - 51.86%
   * - die area (um2)
     - 3,999,838
     - 4,279,841
     - 4,298,357
   * - clock slew, slow, typical, fast (ps)
     - 170.3, 117.0, 89.5
     - 181.8, 128.2, 104.3
     - 211.0, 146.3, 121.5
   * - clock tree buffers (trunk, leaf, macro branch)
     - 571, 1,776, 15
     - 754, 1,965, 15
     - 649, 1,931, 15
   * - macro clock advance at slow (ns)
     - 1.055 to 1.198
     - 1.014 to 1.055
     - 1.152 to 1.218
   * - hold cells of the cell area
     - 0.74%
     - 1.39%
     - 0.56%
   * - static IR drop, worse rail
     - 0.050%
     - 0.049%
     - 0.039%
   * - instances placed (synthesized)
     - 46,039 (35,512)
     - 52,060 (39,417)
     - 52,489 (39,781)
   * - power at 115.2 MHz, ``workload``, typical (mW)
     - 25.38
     - 28.46
     - 28.92
   * - power at 138.24 MHz, same work a chip (mW)
     -
     - 31.69
     - 32.23

Recorded and release runs
-------------------------

A clean checkout of ``7877d61`` ran ``make signoff SIGNOFF_FLAGS=--record``
in 71 minutes and ended ``SIGNOFF PASS`` for ``fdpch`` and ``fdpch480``
(30 checks each, with ``func``, ``func_fast`` and ``shift`` timed at
``fdpch480``), and every project check of both levels passed, among them
the netlist digest of ``fdpch``, its footprint against release 1.8 and the
36-cycle check of ``fdpch480``. CI passed from a clean checkout of
``649bfab`` (the same flow) with an empty HOME in 17 minutes. Excerpts of
both levels' sign-off logs and project checks are in ``runs/17_signoff/``.

On a clean checkout of ``8dbd634``, ``make signoff SIGNOFF_FLAGS=--release``
ended ``SIGNOFF PASS`` for ``fdpch`` (31 checks, 43 planted faults caught,
record 18 of 18 matched) and ``fdpch480`` (31 checks, 44 faults, record 20
of 20, goals 8 of 8), and every project check of both levels passed, in 58
minutes. The main benches alone caught 29 of 30 and 18 of 20 control
mutants at ``fdpch`` and 28 of 30 and 17 of 20 at ``fdpch480``, the draws of
the recorded run. The bench time read 41.1 s and 42.4 s.
CI passed on a clean checkout of ``8dbd634`` with an empty HOME in 16
minutes.

Not checked or open
-------------------

- The sign-off's bench time read 44.2 s and 45.3 s in the recorded run and
  41.1 s and 42.4 s in the release run, over 40 s, with the benches
  unchanged or 1.5 s longer, so the figure is the machine's load.
- The 36-cycle check leaves out ``hold_write``, whose race the generator
  cannot reach at 36 cycles, and the cases that are counted in records or
  pclk cycles. It tells a case written at 30 cycles only by its origin line,
  and the generator's APB figures were measured at 8.68 ns
  (``doc/verification.rst``, *Faster grade*).
- The power at 138.24 MHz scales the clock-rate nets of the 115.2 MHz run
  and was not simulated at 7.23 ns.
- The costed fixes of the trial are estimates, not built.
- The path groups come from the names of a path's ends, so a scan path from
  a self-test flop counts under the self-test.
