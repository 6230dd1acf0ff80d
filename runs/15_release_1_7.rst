Release 1.7: power recovery on both products
============================================

Release 1.7 must lower the sign-off's power of each product by 15% without
changing what any port sees in any cycle. Release 1.6 signed off ``fdpch`` at
37.77 mW and ``fdpch480`` at 41.92 mW on the testbench's ``workload`` run
(typical corner, ``func`` mode, final netlist with extracted parasitics).

Breakdown of release 1.6
------------------------

Every figure in this section comes from the sign-off outputs of the release
run of release 1.6 on commit ``e037038`` (``report.json``,
``power/instances.tsv``, ``power/clocks.log``, ``activity/activity.tcl`` and
the final DEF and netlist of each level), except the access counts and load
shares, which come from the ``workload`` run (``+test=workload
+period_ns=8.68``) of the same commit's RTL and testbench with two monitors
beside it: ``tests/monitors/macro_access_monitor.sv`` counts the state of
each ``sram_sp`` in every ``clk_core`` cycle, and ``scripts/load_monitor.py``
writes a monitor of the cycles in which each register vector of the final
netlist takes a new value. ``make -f power.mk power-breakdown`` runs both and
``scripts/power_breakdown.py``, which writes the tables in ``runs/power/``::

    make -f power.mk LEVEL=fdpch BUILD=BUILD_FOLDER POWER_SOURCE=CHECKOUT_OF_e037038 \
        POWER_SIGNOFF=RELEASE_RUN/fdpch/signoff/fdpch POWER_LAYOUT=RELEASE_RUN/fdpch/pnr \
        POWER_RUN="the release run of release 1.6 on commit e037038" power-breakdown

The script stops unless the DEF is the one whose hash the sign-off recorded
and the checkout's RTL and testbench files (19 for ``fdpch``, 20 for
``fdpch480``) match the sign-off's inputs. The RTL run is 139,942 cycles of
8.68 ns at ``fdpch`` (1,214.7 us, 18.22 symbols of 7,680 cycles) and 144,366
at ``fdpch480`` (1,253.1 us, 18.80 symbols), one clock edge more than the
sign-off's activity run counted on the netlist. The sample banks are read in
14 of these symbols, 6,144 reads of each bank a symbol.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdpch`` (mW)
     - ``fdpch480`` (mW)
   * - total (``power_mw``)
     - 37.77
     - 41.92
   * - internal
     - 30.54
     - 33.23
   * - switching
     - 7.22
     - 8.68
   * - leakage
     - 0.014
     - 0.016
   * - clock
     - 6.98
     - 8.79
   * - sequential
     - 18.09
     - 19.72
   * - combinational
     - 3.47
     - 4.65
   * - macro
     - 9.23
     - 8.76

The instance table added up with the sign-off's own grouping (the ``GROUP``
lines of ``power/clocks.log``) gives each figure to 0.01 uW. The clock figure
is the whole power of every cell whose output carries a clock: the tree's
buffers, the clock gates and the ``pclk`` mux, with the switching of the nets
that they drive. The flops' own clock pin power is in the sequential figure.

Macros
~~~~~~

The access count is the Liberty's ``A_CLK`` energy of each counted read
(49.63 pJ for a 256x64 macro, 39.05 pJ for the 64x64, 68.90 pJ for the
512x64) and write (63.44, 50.50 and 80.02 pJ) over the run's length. It
leaves out the address, data and mask pins and leakage, which the sign-off
includes.

.. list-table::
   :header-rows: 1

   * - Macro
     - ``fdpch`` sign-off (mW)
     - ``fdpch`` access count (mW)
     - ``fdpch480`` sign-off (mW)
     - ``fdpch480`` access count (mW)
   * - ``u_sample_buffer.u_sbuf_bank0``
     - 2.270
     - 3.568
     - 2.140
     - 3.459
   * - ``u_sample_buffer.u_sbuf_bank1``
     - 2.275
     - 3.568
     - 2.141
     - 3.459
   * - ``u_sample_buffer.u_sbuf_bank2``
     - 2.274
     - 3.568
     - 2.141
     - 3.459
   * - ``u_sample_buffer.u_sbuf_bank3``
     - 2.274
     - 3.568
     - 2.140
     - 3.459
   * - ``u_channel_est.u_path_table``
     - 0.083
     - 0.314
     - 0.085
     - 0.335
   * - ``u_combiner.u_psum``
     - 0.038
     - 0.200
     - 0.089
     - 0.386
   * - ``u_sir_unit.u_user_state``
     - 0.013
     - 0.058
     - 0.024
     - 0.111
   * - all seven
     - 9.23
     - 14.84
     - 8.76
     - 14.67

No cycle reads and writes one macro at once, since ``sram_sp`` drives
``A_REN`` with ``enable`` and not ``write``. In two cycles the enables are
still unknown, and these are counted in no column.

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
     - Reads a symbol
     - Writes a symbol
     - Idle cycles a symbol
   * - ``u_sample_buffer.u_sbuf_bank0``
     - 86,016
     - 1,024
     - 4,720.5
     - 56.2
     - 2,903.1
   * - ``u_sample_buffer.u_sbuf_bank1``
     - 86,016
     - 1,024
     - 4,720.5
     - 56.2
     - 2,903.1
   * - ``u_sample_buffer.u_sbuf_bank2``
     - 86,016
     - 1,024
     - 4,720.5
     - 56.2
     - 2,903.1
   * - ``u_sample_buffer.u_sbuf_bank3``
     - 86,016
     - 1,024
     - 4,720.5
     - 56.2
     - 2,903.1
   * - ``u_channel_est.u_path_table``
     - 4,924
     - 2,160
     - 270.2
     - 118.5
     - 7,291.1
   * - ``u_combiner.u_psum``
     - 2,688
     - 2,736
     - 147.5
     - 150.2
     - 7,382.2
   * - ``u_sir_unit.u_user_state``
     - 345
     - 576
     - 18.9
     - 31.6
     - 7,629.3

At ``fdpch480``:

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
     - Reads a symbol
     - Writes a symbol
     - Idle cycles a symbol
   * - ``u_sample_buffer.u_sbuf_bank0``
     - 86,016
     - 1,024
     - 4,575.9
     - 54.5
     - 3,049.5
   * - ``u_sample_buffer.u_sbuf_bank1``
     - 86,016
     - 1,024
     - 4,575.9
     - 54.5
     - 3,049.5
   * - ``u_sample_buffer.u_sbuf_bank2``
     - 86,016
     - 1,024
     - 4,575.9
     - 54.5
     - 3,049.5
   * - ``u_sample_buffer.u_sbuf_bank3``
     - 86,016
     - 1,024
     - 4,575.9
     - 54.5
     - 3,049.5
   * - ``u_channel_est.u_path_table``
     - 5,260
     - 2,496
     - 279.8
     - 132.8
     - 7,267.3
   * - ``u_combiner.u_psum``
     - 5,376
     - 5,424
     - 286.0
     - 288.5
     - 7,105.4
   * - ``u_sir_unit.u_user_state``
     - 681
     - 1,152
     - 36.2
     - 61.3
     - 7,582.4

The Liberty gives the ``A_CLK`` energy for each state of ``A_MEN``,
``A_WEN`` and ``A_REN`` as ``when`` conditions. The sign-off annotates each
pin with its toggle rate and duty alone, so the timer takes the chance of a
state as the product of the three duties. For bank 0 of ``fdpch`` the
activity gives duties of 0.622 (``A_MEN``), 0.0073 (``A_WEN``) and 0.615
(``A_REN``), so the timer reads in 0.622 x 0.993 x 0.615 = 0.380 of the
cycles, while the run reads in 0.615 of them (``A_REN`` is high only in a
read). It also charges 0.31 pJ in the 23% of cycles that it gives to
``A_REN`` high with ``A_MEN`` low, a state that never occurs. From these
duties the ``A_CLK`` pin gives 2.215 mW and the other pins 0.037 mW, which
is the 2.252 mW of internal power that the sign-off reports for the bank.
The same holds for every macro (``signoff_clock_pin_mw_from_duties`` in
``macros.csv``). Because the figure follows the product of the enable and
read duties, a bank read in half as many cycles falls to about a quarter of
its sign-off figure, not to half.

Units
~~~~~

Each unit holds the cells named under its instance. Cells that synthesis and
the layout named without a unit are assigned by their connections: a cell of
the clock tree is shared among the units by the registers and macros below
it, a cell that drives a net named in a unit belongs to that unit, and any
other cell goes to the unit of most of the cells that it drives, else of
those that drive it. The cells assigned this way without the layout's
buffers agree with release 1.6's synthesis by unit (run record 14) within
9%: the despreader 3,592 against 3,718, the scheduler 11,631 against 12,293,
the register block 2,641 against 2,860, the code generator 1,883 against
2,004 and the combiner 2,487 against 2,718 at three channels.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Clock-tree buffers
     - Other cells
     - Macros
     - Total
   * - ``u_sample_buffer``
     - 4.28
     - 0.00
     - 1.21
     - 0.97
     - 9.09
     - 15.55
   * - ``u_pass_scheduler``
     - 4.22
     - 0.29
     - 1.79
     - 0.30
     - 0.00
     - 6.60
   * - ``u_sir_unit``
     - 2.53
     - 0.01
     - 0.90
     - 0.02
     - 0.01
     - 3.47
   * - ``u_despreader``
     - 1.27
     - 0.01
     - 0.34
     - 1.69
     - 0.00
     - 3.30
   * - ``u_combiner``
     - 1.63
     - 0.05
     - 0.65
     - 0.25
     - 0.04
     - 2.62
   * - ``u_cfg_regs``
     - 1.40
     - 0.06
     - 0.58
     - 0.02
     - 0.00
     - 2.06
   * - ``u_channel_est``
     - 1.04
     - 0.00
     - 0.38
     - 0.05
     - 0.08
     - 1.55
   * - ``u_code_gen``
     - 0.94
     - 0.02
     - 0.35
     - 0.15
     - 0.00
     - 1.46
   * - ``u_record_out``
     - 0.27
     - 0.01
     - 0.11
     - 0.01
     - 0.00
     - 0.39
   * - ``u_sample_writer``
     - 0.19
     - 0.01
     - 0.08
     - 0.01
     - 0.00
     - 0.28
   * - ``u_apb_bridge``
     - 0.17
     - 0.00
     - 0.07
     - 0.00
     - 0.00
     - 0.25
   * - reset synchronizers and ``pclk`` mux
     - 0.03
     - 0.00
     - 0.02
     - 0.00
     - 0.00
     - 0.05
   * - spare cells
     - 0.11
     - 0.00
     - 0.07
     - 0.00
     - 0.00
     - 0.18
   * - total
     - 18.09
     - 0.45
     - 6.53
     - 3.47
     - 9.23
     - 37.77

At ``fdpch480`` (units under ``u_fdpch``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Clock-tree buffers
     - Other cells
     - Macros
     - Total
   * - ``u_sample_buffer``
     - 4.39
     - 0.00
     - 1.26
     - 0.84
     - 8.56
     - 15.05
   * - ``u_pass_scheduler``
     - 4.62
     - 0.29
     - 2.54
     - 0.37
     - 0.00
     - 7.83
   * - ``u_despreader``
     - 1.94
     - 0.01
     - 0.52
     - 2.71
     - 0.00
     - 5.17
   * - ``u_sir_unit``
     - 2.58
     - 0.01
     - 1.06
     - 0.04
     - 0.02
     - 3.71
   * - ``u_combiner``
     - 1.79
     - 0.05
     - 0.78
     - 0.42
     - 0.09
     - 3.14
   * - ``u_cfg_regs``
     - 1.39
     - 0.06
     - 0.75
     - 0.01
     - 0.00
     - 2.22
   * - ``u_code_gen``
     - 1.18
     - 0.02
     - 0.51
     - 0.17
     - 0.00
     - 1.88
   * - ``u_channel_est``
     - 1.05
     - 0.00
     - 0.47
     - 0.05
     - 0.08
     - 1.66
   * - ``u_record_out``
     - 0.28
     - 0.01
     - 0.15
     - 0.01
     - 0.00
     - 0.45
   * - ``u_sample_writer``
     - 0.18
     - 0.01
     - 0.12
     - 0.02
     - 0.00
     - 0.33
   * - ``u_apb_bridge``
     - 0.17
     - 0.00
     - 0.08
     - 0.00
     - 0.00
     - 0.25
   * - reset synchronizers and ``pclk`` mux
     - 0.03
     - 0.00
     - 0.02
     - 0.00
     - 0.00
     - 0.05
   * - spare cells
     - 0.12
     - 0.00
     - 0.06
     - 0.00
     - 0.00
     - 0.18
   * - total
     - 19.72
     - 0.46
     - 8.33
     - 4.65
     - 8.76
     - 41.92

Clock tree
~~~~~~~~~~

The clock tree's own power here is its buffers' internal power and the
switching of every net marked ``USE CLOCK`` in the DEF, the nets from the
ports and the gated nets included. It leaves out the clock gates' internal
power and every leakage, which the sign-off's clock figure holds, and the
flops' clock pins, which are in the sequential figure.

.. list-table::
   :header-rows: 1

   * - Part
     - ``fdpch`` (mW)
     - ``fdpch480`` (mW)
   * - clock-tree buffers, internal
     - 2.215
     - 3.494
   * - nets driven by the buffers, switching
     - 4.314
     - 4.831
   * - nets driven by clock gates, switching
     - 0.014
     - 0.012
   * - nets driven by the clock ports, switching
     - 0.016
     - 0.004
   * - clock tree, own power (sum of the four above)
     - 6.559
     - 8.341
   * - clock gates, internal
     - 0.439
     - 0.449
   * - sign-off clock figure
     - 6.982
     - 8.786

Registers
~~~~~~~~~

A register's flops are behind a gate when their clock pin, traced through
the tree's buffers, reaches the output of an ``sg13g2_slgcp_1``. Of the 9,210
flops of ``fdpch``, 5,917 are behind a gate (the ``clock_gate`` wrappers, and
11 gates that synthesis inferred for 63 flops of the combiner). The other
3,293 are clocked in every cycle and draw 15.89 mW of the 17.98 mW of the
design's flops (the sequential figure adds 0.11 mW of spare flops).
Synthesis built 1,582 flops with an enable (``$_DFFE`` in their names), and
63 of them are behind an inferred gate: the rest keep their value through a
feedback multiplexer. At ``fdpch480`` 6,765 of 10,122 flops are behind a
gate, and the 3,357 others draw 16.43 mW.

The load share is the share of the run's cycles in which any bit of the
vector changes, counted in the RTL run. The clock share is the toggle
density of the flops' clock pins in ``activity/activity.tcl`` over twice
115.2 MHz. The power of the cycles clocked without a load is the flops'
energy per idle clock (below) times 115.2 MHz times the clock share less the
load share. The fifteen largest at ``fdpch``, with vectors of one RTL array
or generate loop taken together, are the same fifteen at ``fdpch480``. Every
one of them is clocked in every cycle and none is behind a gate:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Load share ``fdpch``
     - Load share ``fdpch480``
     - Power ``fdpch`` (mW)
     - Power ``fdpch480`` (mW)
     - Clocked without a load ``fdpch`` (mW)
   * - ``u_pass_scheduler.count[*][*]``
     - 96
     - 0.00001
     - 0.00001
     - 0.463
     - 0.463
     - 0.516
   * - ``u_cfg_regs.path_valid``
     - 96
     - 0.00069
     - 0.00067
     - 0.433
     - 0.423
     - 0.515
   * - ``u_pass_scheduler.old_delay[*]``
     - 72
     - 0.00000
     - 0.00000
     - 0.352
     - 0.353
     - 0.387
   * - ``u_pass_scheduler.staged_delay[*]``
     - 72
     - 0.00001
     - 0.00001
     - 0.329
     - 0.324
     - 0.387
   * - ``u_sir_unit.state_write_mask``
     - 64
     - 0.00961
     - 0.01863
     - 0.316
     - 0.318
     - 0.340
   * - ``u_sir_unit.state_write_data``
     - 64
     - 0.01228
     - 0.02288
     - 0.307
     - 0.309
     - 0.340
   * - ``u_combiner.u_psum.read_data``
     - 64
     - 0.01691
     - 0.03268
     - 0.245
     - 0.256
     - 0.338
   * - ``u_channel_est.u_path_table.read_data``
     - 64
     - 0.02229
     - 0.02393
     - 0.279
     - 0.281
     - 0.336
   * - ``u_channel_est.table_write_mask``
     - 64
     - 0.04685
     - 0.04541
     - 0.328
     - 0.328
     - 0.328
   * - ``u_sample_buffer.request_data``
     - 64
     - 0.05855
     - 0.05675
     - 0.252
     - 0.256
     - 0.324
   * - ``u_channel_est.table_write_data``
     - 64
     - 0.06406
     - 0.06842
     - 0.315
     - 0.318
     - 0.322
   * - ``u_combiner.psum_write_data``
     - 64
     - 0.11781
     - 0.22822
     - 0.263
     - 0.276
     - 0.303
   * - ``u_sir_unit.u_user_state.read_data``
     - 54
     - 0.00241
     - 0.00468
     - 0.243
     - 0.248
     - 0.290
   * - ``u_sample_buffer.half[*]``
     - 128
     - 0.61467
     - 0.59583
     - 0.957
     - 1.052
     - 0.265
   * - ``u_pass_scheduler.pointer[*]``
     - 48
     - 0.00091
     - 0.00088
     - 0.197
     - 0.197
     - 0.258

These 1,078 flops draw 5.28 mW at ``fdpch``. Over all ungated vectors the
cycles without a load come to 14.92 mW at ``fdpch`` and 15.11 mW at
``fdpch480``. The seven macro pin registers hold 438 flops (the 512x64
macro's register keeps 54 of its 64 bits) and draw 2.51 mW, 1.49 mW of it in
cycles without a load. ``registers.csv`` lists every vector and
``register_families.csv`` the groups.

A flop behind a closed gate still draws power when its D input toggles. The
scheduler's state and code copies (``cells[*].slots[*].xstate_copy`` and
``codes_copy``, 816 flops at ``fdpch`` and 1,200 at ``fdpch480``, clock share
0.0002) draw 0.63 mW and 0.98 mW, and the despreader's ``result_data`` (204
and 340 flops, clock share 0.010) 0.31 mW and 0.50 mW, with D inputs that
toggle in 15% to 23% of the cycles.

Energy of a clock without a load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's energy of a flop that does not load is the median of its 612
flops at ``fdpch`` whose D and Q never toggle and whose clock runs in every
cycle, internal power over clock cycles. It equals the Liberty's held-state
entry of the clock pin plus its unconditional entry, both at 0.1 ns slew:
the timer charges the two together. The clock pin's 2.94 fF adds its
switching on the leaf net, which the sign-off books on the leaf buffer. A
closed gate is measured on the one gate of the layout that never opened.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Sign-off, from the instances (fJ)
     - Liberty, held state (fJ)
     - Liberty, unconditional (fJ)
     - Clock pin on its net (fJ)
     - A clock in all (fJ)
   * - ``sg13g2_sdfrbpq_1``, not loading
     - 63.50
     - 42.4
     - 20.8
     - 21.2
     - 4.2
     - 46.6
   * - ``sg13g2_slgcp_1``, closed
     - 30.84
     - 14.7
     - none
     - 14.6
     - 7.2
     - 21.9
   * - ``sg13g2_and2_2``, isolation of one bit
     - 10.89
     - 
     - 
     - 
     - 
     - 

The figures at ``fdpch480`` are the same within 0.2 fJ.

Area under the utilization limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-utilization`` (``scripts/check_utilization.py``) adds every
standard cell of LEF class ``CORE`` except fill and decap (``CORE SPACER``),
antenna cells included, and the macros, and divides by the core L: the die
outline less the rows' margins of 10.08 um and 11.34 um. The sign-off's own
utilisation (42.35%) divides by the core's bounding rectangle and is not the
limit's figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Core L (um2)
     - Standard cells (um2)
     - Macros (um2)
     - Utilization
     - Under 52% (um2)
   * - ``fdpch``
     - 3,167,344
     - 976,603
     - 666,494
     - 51.88%
     - 3,922
   * - ``fdpch480``
     - 3,374,334
     - 1,084,971
     - 666,494
     - 51.91%
     - 3,188

Against the plan's estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sample-bank reads, 18.3 mW in full traffic: the counted reads confirm it
  for a symbol of full traffic (24,576 reads of 49.63 pJ in 66.67 us, 18.30
  mW), and give 14.27 mW over the run. The sign-off, on which the goal is
  measured, books 9.09 mW at ``fdpch`` and 8.56 mW at ``fdpch480`` for the
  four banks, half of the plan's figure: only 14 of the run's 18.2 symbols
  carry reads, and the timer takes the read share as 0.380 in place of
  0.615.
- Pin registers, about 0.7 mW net: the breakdown shows 1.49 mW at ``fdpch``
  in cycles without a load, before the gates' own cost, more than twice the
  plan's figure. With the plan's 25 fJ a clock the same cycles come to 0.80
  mW. The difference is the sign-off's 46.6 fJ a clock for an idle flop,
  which counts the Liberty's held-state and unconditional clock pin entries
  together. The sample banks' pin registers load in 61% of the run's cycles
  (80% only within a symbol of traffic).
- SIR unit, working 384 of 7,680 cycles at three channels with its idle
  registers mostly behind inferred gates: its registers load in 4,433 of the
  run's cycles at ``fdpch``, 243 a symbol over the run (37% under the plan)
  and 317 a symbol over the 14 symbols of traffic (17% under). The reason
  does not hold: no SIR flop is behind an inferred gate, and 554 of its 866 flops
  (all but the four queue entries) are clocked in every cycle and draw 2.51
  mW. At ``fdpch480`` the registers load in 8,299 cycles.
- ``fdpch``'s area under 52%, about 5,200 um2: 3,922 um2, 25% less.

Measures and their cost
-----------------------

The measures below are ranked on ``fdpch`` by saving per um2, with each
saving taken from the tables of the breakdown and net of the energy of any
gate that the measure adds (a closed ``sg13g2_slgcp_1`` costs 21.9 fJ a
clock, 2.5 uW). An idle flop costs 46.6 fJ a clock (5.37 uW) in the
sign-off's model, and the flops that a gate stops stop their part of the
clock tree too, which the estimates leave out. This section was written
after the first RTL change had been committed, from the tables above, which
were committed before it.

.. list-table::
   :header-rows: 1

   * - Measure
     - Flops or macros
     - Estimated saving at ``fdpch`` (mW)
     - Area (um2)
   * - sample buffer by phase: two bank reads a beat
     - four banks
     - 6.7 by the sign-off's model (9.09 to about 2.4, reads and enables
       both at about half their duty), 7.1 by counted reads; the doubled
       writes cost 0.21
     - about +400 (address logic per bank, write data swap), the held chip
       needs no register
   * - request registers of the user state, path table and partial sums
       loaded only with an access
     - 343
     - 1.74 (idle clocks 1.75, three gates 0.01)
     - +160 (three gates and their root buffers)
   * - pin registers of the three small macros clocked after a read
     - 182
     - 0.96
     - +160, and three ``read_taken`` flops
   * - SIR unit's u, v, operands and A*A loaded only when used
     - 134
     - 0.70
     - +220 (four gates)
   * - stage registers of the SIR unit, the combiner, the despreader tags,
       the pass count and register read, the code generator, the scheduler's
       read stage and pass descriptor and the sample write data: enables
       turned into gates
     - 652
     - 3.4 (idle clocks 3.75 less about 15 gates)
     - about -6,000 (652 feedback multiplexers less the gates)
   * - pin registers of the sample banks clocked after a read
     - 256
     - 0.95 once the banks are read half as often (idle in 69% of cycles)
     - +220 (four gates)
   * - operand isolation
     - none
     - not taken: combinational power is 3.5 mW in all, and the multipliers'
       and trees' inputs now hold between their loads behind the gates above
     - 0

The estimates add up to about 14.4 mW at ``fdpch`` against the 5.7 mW that
the goal needs. The area budget of ``fdpch`` is the 3,922 um2 under 52%;
the enables turned into gates pay for the rest, and the synthesized
standard-cell area falls from 755,231 um2 to 749,082 um2 (``fdpch``) and from
836,498 um2 to 829,266 um2 (``fdpch480``).

Not checked
~~~~~~~~~~~

No timer ran for this breakdown: the tables re-add the sign-off's
per-instance power, and their sums reproduce every sign-off figure. The unit
of an unnamed cell rests on its connections, checked only against the cell
counts of the synthesis by unit. The Liberty look-ups take a clock slew of
0.1 ns. They read the kit's standard-cell Liberty, which differs from the
flow platform's copy that the sign-off read in ten cells, none of them the
flop, the gate or the AND gate above; the SRAM Liberty files differ only in
the form of one capacitance limit. The access-count figures rest on the
typical SRAM Liberty alone, as the power check does.

Sample buffer by phase
----------------------

The first storage by phase registered a lower word, an upper word and a held
chip at the slot stage and rotated them into chips, with enables on every
stage register. Synthesized alone it took 16,400 um2 more than release 1.6's
sample buffer, and its first layouts came to 52.6% (``fdpch``) and 52.7%
(``fdpch480``). The held chip needs no register: a later beat of a pass from
an odd chip finds it in the pin register of the bank that the beat before
read for its last chip, because that bank is not read in between. With chip
``x`` of a beat in slot ``x[1:0]``, each slot reads the same half of one of
two banks, so the slot stage is release 1.6's half select with the bank in
place of the phase, and the rotation after it is unchanged. Synthesized
alone, this buffer is 2,500 um2 over release 1.6's, most of it the address
logic of each bank and the write data swap. The slot select meets with
+4.035 ns (``fdpch``) and +3.814 ns (``fdpch480``) at slow on the routed
layouts (``make gate-paths``), far from the worst setup paths of either
level.

Gates and area
--------------

Synthesis infers a gate for 63 of the 1,582 flops with an enable, because
the registers are kept for the equivalence proof and the RTL check, so every
enable kept its multiplexer. Enables turned into gates of the
``clock_gate`` wrapper remove those multiplexers, and they paid for the gates
that only save power. The layouts went as follows (``make
check-utilization`` on the routed layout, placed slack at slow):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``fdpch``
     - ``fdpch480``
   * - storage by phase with registered words, enables
     - 52.6%
     - 52.7%
   * - slot select, pin register gates
     - 52.0%
     - 52.3%
   * - gates of the SIR unit, combiner, despreader and registers, request
       gates
     - 52.00%
     - placed at +0.766 ns, stopped
   * - the same with the register trees built of ``buf_2`` and ``buf_4``
     - 52.43%
     - 52.23%
   * - gates of the code generator, scheduler and write data, placement
       margin of 0.9 ns at ``fdpch480``
     - 51.79%
     - 51.79%, placed at +0.894 ns
   * - spare groups from the release 1.6 tables
     - 51.90%
     - placed at -1.28 ns, stopped
   * - last placement repair without power recovery
     - 51.90%
     - 51.84%, placed at +1.100 ns

The gates of 64 to 137 registers built their trees with a ``buf_8`` at each
gate and ``buf_8`` inner nodes, 250 of them at ``fdpch`` against 92 in
release 1.6. A tree of ``buf_2`` and ``buf_4`` alone was tried to save that
area: the tree's latency rose from 2.1 ns to 3.0 ns at slow, hold repair
doubled (1,323 cells at ``fdpch``), and both levels grew, so the buffer list
stays as it was. Placement at ``fdpch480`` first repaired to its goal of
0.8 ns and then lost 0.034 ns in the legalization after the power recovery,
on the path table's filter (``read_data[32]`` to ``table_write_data[47]``),
so its repair now keeps 0.9 ns. With the spare groups of release 1.6 placed
from their tables, the legalization after the recovery left one net of the
combiner's adder with 0.15 pF of estimated wire behind a small driver, and
the placement read -1.28 ns. The stage now repairs once more without a
recovery when the legalized slack is under the margin, which gave +1.100 ns.

Recorded sign-off
-----------------

A clean checkout of commit ``8fd291a`` ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in 44 minutes: ``SIGNOFF PASS`` for
``fdpch`` and for ``fdpch480`` (30 checks each, 16 planted faults each, the
record written to ``runs/signoff.csv``), and every project check of both
levels passed, ``fdpch``'s footprint and the port digests included. The
tables of ``runs/power/fdpch_1_7`` and ``runs/power/fdpch480_1_7`` come from
that run's outputs through ``make -f power.mk power-breakdown`` on the same
checkout. ::

    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS fdpch480: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  faults       16 of 16 items passed, 138 s
    PASS: every block of 37 runs equals the digests of tests/cases/port_digests/fdpch.txt

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``fdpch`` 1.6
     - ``fdpch`` 1.7
     - ``fdpch480`` 1.6
     - ``fdpch480`` 1.7
   * - total (goal 32.1 and 35.6)
     - 37.77
     - 24.67 (-34.7%)
     - 41.92
     - 28.37 (-32.3%)
   * - internal
     - 30.54
     - 18.40
     - 33.23
     - 20.88
   * - switching
     - 7.22
     - 6.26
     - 8.68
     - 7.48
   * - clock
     - 6.98
     - 6.11
     - 8.79
     - 7.34
   * - sequential
     - 18.09
     - 12.22
     - 19.72
     - 13.58
   * - combinational
     - 3.47
     - 3.54
     - 4.65
     - 4.77
   * - macro
     - 9.23
     - 2.80
     - 8.76
     - 2.68
   * - clock tree's own (buffers and clock nets)
     - 6.56
     - 5.64
     - 8.34
     - 6.88

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - ``fdpch`` 1.6
     - ``fdpch`` 1.7
     - ``fdpch480`` 1.6
     - ``fdpch480`` 1.7
   * - ``u_sample_buffer``
     - 15.55
     - 7.98
     - 15.05
     - 7.89
   * - ``u_pass_scheduler``
     - 6.60
     - 6.51
     - 7.83
     - 7.32
   * - ``u_despreader``
     - 3.30
     - 3.13
     - 5.17
     - 4.94
   * - ``u_sir_unit``
     - 3.47
     - 1.08
     - 3.71
     - 1.26
   * - ``u_combiner``
     - 2.62
     - 1.63
     - 3.14
     - 2.15
   * - ``u_cfg_regs``
     - 2.06
     - 1.81
     - 2.22
     - 1.91
   * - ``u_code_gen``
     - 1.46
     - 0.86
     - 1.88
     - 1.07
   * - ``u_channel_est``
     - 1.55
     - 0.40
     - 1.66
     - 0.43

Each sample bank is read 43,008 to 43,344 times in the run against 86,016,
and written 2,048 times against 1,024: two banks a beat, and a third in the
first beat of each pass from an odd chip. A bank's sign-off power fell from
2.27 mW to 0.68 mW at ``fdpch``, to 30% and not to half, because the
sign-off takes the read state from the product of the enable's and the read
pin's duties, both halved. The four banks saved 6.42 mW at ``fdpch`` against
the estimate of 6.7 mW, and 5.99 mW at ``fdpch480``. By counted accesses the
four banks of ``fdpch`` fell from 14.27 mW to 7.48 mW, against the estimate
of 7.1 mW less 0.21 mW for the doubled writes. The SIR unit,
combiner, channel estimator and code generator, where most of the gates
stand, fell by 1.3 to 2.4 mW each at ``fdpch``. In all ``fdpch`` saved 13.1
mW against an estimate of about 14.4 mW, and ``fdpch480`` 13.5 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdpch`` 1.7
     - ``fdpch480`` 1.7
   * - setup at slow (goal +0.5 ns)
     - +0.896 ns
     - +0.779 ns
   * - hold at fast (goal +0.05 ns)
     - +0.107 ns
     - +0.082 ns
   * - placed setup at slow before the tree
     - +0.087 ns (goal -0.43 ns)
     - +1.100 ns (goal +0.8 ns)
   * - utilization (``make check-utilization``)
     - 51.90%
     - 51.84%
   * - clock slew, slow, typical, fast
     - 198.0, 133.9, 103.9 ps
     - 181.1, 120.3, 82.4 ps
   * - hold cells
     - 1.23%
     - 1.55%
   * - static IR drop
     - 0.066%
     - 0.052%
   * - synthesized and placed cells
     - 34,327 and 45,010
     - 38,193 and 50,388
   * - coverage, lines and branches
     - 100%, 99.4%
     - 99.8%, 99.2%
   * - mutants, all and control, by the main bench (with the extra benches)
     - 28 of 30, 17 of 20 (28, 18)
     - 27 of 30, 16 of 20 (27, 17)
   * - spare groups, worst row
     - 23 groups as in the release 1.6 table, 380.8 um
     - 24 groups as in the table, 389.0 um
   * - scan chains
     - 3 x 1,153 and 5 x 1,152 flops
     - 3 x 1,267 and 5 x 1,266 flops

The slot select meets with +4.035 ns and +3.814 ns, and the enables of the
new gates with +2.769 ns (the path table's request gate at ``fdpch480``) or
more, at slow on the routed layouts (``make gate-paths``). The survivors
among the recorded run's drawn mutants were at ``fdpch``
``register_write`` stuck at 1 in a cell's restart flag, an inverted bit of
``walk_index`` in ``walk_reading``, the APB pending term of the path table,
and a reset constant of ``old_enable``; at ``fdpch480`` a bit of the
despreader's carry-save sum, a bit of the SIR multiplier's operand, a bit of
``copy_gate_count``, ``store_cell[5].valid`` without reset, the
``work_pending`` condition and the test-mode path of a reset synchronizer.
None of them is in a power-only enable, and each is listed here with no new
test, since the locked testbench cannot change and the bars are met.

Not checked or open
~~~~~~~~~~~~~~~~~~~

- No digest compares a random start of release 1.7 with release 1.6
  (review G2); the random-start runs pass in the sign-off's bench and
  gate-level runs.
- The assertions of the power-only enables are checked by planted faults,
  not by the sign-off's mutants, which are drawn without assertions.
- The measures' costs were written after the first RTL change was committed,
  from the breakdown tables committed before it.

Release run
-----------

A clean checkout of commit ``dd72c9e``, which adds the record's figures and
these notes to ``8fd291a``, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` in 34 minutes and exited 0, with every project check of
both levels passed. ::

    PASS  faults       40 of 40 items passed, 366 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       41 of 41 items passed, 362 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fdpch480: 31 passed; not applicable: frozen, rebuilt, levels

``.ci/run`` on another clean checkout of the same commit, with an empty
``HOME``, passed in 14.5 minutes, both proofs of equivalence of each level
(synthesized netlist against the RTL, placed against synthesized) ending
``EQUIVALENT``.
