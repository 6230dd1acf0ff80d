Verification
============

The top-level testbench (``tb/fdpch_tb.sv``, module ``fdpch_tb``) was written
from :doc:`spec` and :doc:`interface` alone. It drives ``fdpch`` only through
its ports and compares every record with the reference model's, read from
the case folders that ``model/gen_cases.py`` writes (:doc:`model`). Two further
runs are the testbench's own and test the reset rules at the ports and
registers.

Testbench
---------

``clk_core`` has the period given by ``+period_ns`` (8.68 ns by default) and
``pclk`` a period of 20 ns, started 3.17 ns after it, so that the two clocks
never share an edge. Both resets are asserted together at time 0 for 200 ns,
the minimum length. The scan inputs are held low.

A case is played in beat order. Before beat N is offered, the control entries
of chip N are carried out and awaited: APB accesses, reset pulses of 200 ns,
the hold and release of ``m_axis_rec_tready`` and idle gaps. After a core
reset pulse the testbench waits until ``s_axis_samp_tready`` is high, so the
entry that follows a reset starts in the first cycles after the release.
Beats are offered at one chip per 30 cycles, and ``frame_strobe`` is high in
the first cycle of each beat that carries it. With ``+stalls`` the
beats come in bursts of 1 to 12 back-to-back beats, each burst after an idle
time of its own length, which keeps the average rate. The record sink is
always ready unless held low, or takes one record in 30 cycles when bit 0 of
the case options is set.

Every input changes 1 ns after the clock edge that it follows. Verilator lets
a nonblocking write of a resumed process reach flops on the same edge, so
inputs written at the edge would be taken one cycle early.

The APB accesses of one chip index run back to back. ``apb_psel`` stays high
and the setup phase of each access follows the access phase of the one
before.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - record value
     - equal to the open expected record of the same user and symbol. A record
       with no open expected record of its key, or carrying X, fails.
   * - record order
     - certain records arrive in model order among themselves. Uncertain
       records may be missing.
   * - missing records
     - every certain record arrives within 700 chips of the last beat of its
       user's symbol
   * - ``DROPPED``
     - equal to the number of missing records in a run that holds
       ``m_axis_rec_tready`` low, 0 in the other runs without a reset or a
       slow sink
   * - APB results
     - ``pslverr`` and read data as the control entry gives, read data 0 on
       an error
   * - AXI4-Stream
     - on both streams, ``tdata`` stays and ``tvalid`` stays high from a
       cycle with ``tvalid`` high and ``tready`` low until the handshake,
       except across a core reset
   * - unknown outputs
     - ``s_axis_samp_tready`` and ``m_axis_rec_tvalid`` are known in every
       cycle after reset. In an access phase ``apb_pready`` is known, and at
       its end ``apb_pslverr`` and, on reads, ``apb_prdata``.
   * - APB output timing
     - ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` change only within
       0.5 ns after a rising ``pclk`` edge
   * - write rate
     - a beat offered to a full write queue is accepted within 25 cycles,
       except in the first four cycles after a core reset. The design's
       own rule is given in :doc:`interface`, *Ports*
   * - core reset
     - from the fourth ``clk_core`` edge after ``rst_core_n`` falls until it
       rises, ``s_axis_samp_tready`` and ``m_axis_rec_tvalid`` are low.
       ``s_axis_samp_tready`` is high three cycles after the release.
   * - APB reset
     - from the fourth ``pclk`` edge after ``presetn`` falls, ``apb_pready``
       stays low during an access
   * - watchdog
     - a run ends with a failure after 1.5 times its expected length plus
       1 ms, and when a beat waits 20,000 cycles or an access 2,000 ``pclk``
       cycles

A run prints ``BENCH PASS`` as its last line when every check held, and
otherwise stops at the first failure with ``BENCH FAIL`` and the reason.

Figures
-------

``FIGURE passes_per_symbol`` is measured in the ``workload`` and
``backpressure`` runs. After the first two symbols of traffic the testbench
waits for the first finished pass and one more symbol, polls ``PASSES`` for
one symbol to find the longest time without a finished pass, and then reads
``PASSES`` at that point once per symbol period (7,680 cycles) until the last
beat. The figure is the smallest difference between two readings, over the
periods in which beats kept coming at the nominal rate and had not paused for
a symbol before. Reading away from the pass ends keeps the transfer's
synchronizer delay from moving a pass into the next period.

``FIGURE record_latency_chips`` is the largest time from the acceptance of
the beat that ends a user's symbol (``expected_info.hex``) to the record's
handshake, in chips, rounded up. It is printed only in runs without resets,
``+stalls`` or a slow or held record sink, where the input arrives at the
nominal rate and the output never waits.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - sustained load: 96 passes per symbol and the record latency with 12
       aligned cells and delays of 480 to 511 half-chips (review R1), 240 users
   * - ``+test=delays_wrap``
     - delays of 0, 1, 257, 510 and 511 half-chips, symbols across the frame
       wrap, a frame strobe mid-run, a code change while passes of the
       previous symbol still wait (R4 to R7)
   * - ``+test=config_midrun +stalls +seed=2``
     - configuration written between passes, a cell silent for 20 symbols
       and enabled again (R4), users switched off and on, with input bursts
       and gaps. Cell 10 swaps between two sets of code numbers at 24
       boundaries in a row, while passes of its symbol before still wait,
       and six bursts of 13 back-to-back reads and writes of estimate words
       meet its passes
   * - ``+test=backpressure``
     - ``m_axis_rec_tready`` low for 20 symbols: passes per symbol, dropped
       records counted, records after the release (R3)
   * - ``+test=sir``
     - the SIR filters and both commands, a noise-free cell
   * - ``+test=sir_cadence``
     - cells finishing on successive passes, a sink taking one record in 30
       cycles, on frame symbols 32 to 43
   * - ``+test=core_reset``
     - core reset in mid-traffic, an access right after it, traffic resumed
   * - ``+test=apb_reset``
     - APB reset in mid-traffic, cleared registers, configuration rewritten
   * - ``+test=registers``
     - reset values, refused accesses, range checks, read-back of every
       register type
   * - ``+test=reset_core`` (random start)
     - core reset alone in each cycle of an APB write and read (R2)
   * - ``+test=reset_apb`` (random start)
     - APB reset alone in each cycle of an APB write and read (R2)

The RTL's own assertions (queue and holding-register overflow, spacing of
results and estimates, no pass read over a sample write) are disabled while
``rst_core_n`` or its synchronized copy is low.

The two reset runs add ``+verilator+rand+reset+2`` and a seed, so that
Verilator starts every register and memory from a random value. Each first
plays the ``registers`` case (``+case=NAME`` selects another) after the
200 ns power-on reset and checks it exactly. The case's beats are then
repeated, and with that traffic running a reset of one domain alone (200 ns)
is asserted in every ``clk_core`` cycle of a write and of a read to
``CELL_CODES[11]``, from the setup phase to one cycle after the transfer ends.
An access to the same register starts together with the release, and a read
follows eight ``pclk`` cycles later. The register must hold a value allowed
by the outcomes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Accepted outcomes
   * - ``rst_core_n``
     - The cut access ends without abort. A read returns the held value or,
       with ``pslverr``, 0. A write that ended with ``pslverr`` may have
       taken effect. The access after the release ends normally, or with
       ``pslverr`` and no effect, and a read there never returns a value that
       the register did not hold. ``PASSES`` reads 0.
   * - ``presetn``
     - The cut access ends, or is given up by the master after four edges
       in reset. The register then holds 0, and the access after the release
       ends normally or with ``pslverr`` and no effect.

A reset of 1 us follows in each run. Inside a core reset a write and a read
must end within five ``pclk`` cycles with ``pslverr`` and data 0, and the
write must have no effect. Inside an APB reset an access is held on the bus
for six cycles without ``apb_pready``, and samples must still be accepted.
Every cell and path register and ``FILTER`` must then read their last written
values after the core resets and 0 after the APB resets. At last, after the
APB run has written the case's configuration again, at least one pass must
finish in the next three symbols.

Running
-------

The sign-off command runs every entry of ``bench.plusargs`` in
``design.json`` under Verilator, from the project root. A run on its own is
built from the RTL files of ``design.json``, the SRAM macros' Verilog models
from the PDK (``libs.ref/sg13g2_sram/verilog``, with
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``), models of the two kit cells
that the RTL instantiates (``sg13g2_slgcp_1`` and ``sg13g2_mux2_2``) and the
testbench, listed in a command file::

    verilator --binary --timing --top-module fdpch_tb -Mdir build/tb/obj -o tb -f FILES
    build/tb/obj/tb +test=workload +period_ns=8.68

The kit's own cell models take their inputs through the delayed signals of
their timing checks, which Verilator leaves undriven, so a plain behavioural
model of each cell is used there. The same files run in the four-state
simulator, as described in ``tools/README.rst``.

The bench has 11 runs. In the sign-off bench check, four at a time, they took
27.4 s together (the sum of the runs' wall times) and 24 s from start to end.

Surviving mutants
-----------------

The sign-off run of run record 03 drew 50 mutants of the release 1.0 RTL,
whose scheduler had a chip scan and a ready queue, and four of them survived
the bench. A test was then written for each from :doc:`spec` and
:doc:`interface`, and the mutant check was run again on the present bench
(``signoff run signoff/fdpch.toml --only mutants``, 264 s). It caught all 30
mutants drawn over all modules and 19 of the 20 in control logic. Mutant 90
still survives. Mutant numbers are those of ``mutants.csv``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Outcome
   * - 16: ``u_pclk_mux`` clock input inverted
     - APB output timing check, in every run
     - caught by ``registers`` in the mutant check. Every run fails on it,
       because ``apb_pready`` then rises 10 ns after a rising ``pclk`` edge
   * - 21: bit 5 of the stored symbol number of cell 3 stuck at 0
     - ``sir_cadence`` moved to frame symbols 32 to 43 (cell timing
       30,272 in place of 64, so every cell keeps its place in the pass
       order)
     - caught by ``sir_cadence``. The record of user 62 for symbol 32
       differs from the model's
   * - 27: the queued-entry count of generation 0 of cell 10 never
       decremented
     - ``config_midrun`` with cell 10 swapping its code numbers at 24
       boundaries in a row, and the write rate check
     - caught by ``config_midrun``, through the write rate check (beat 904
       refused for 26 cycles). With the write rate check turned off in a
       copy of the testbench the run passed, so the records of cell 10 do
       not show it. From reading the release 1.0 RTL, the count was read
       only to hold the chip scan at a boundary with a changed
       configuration, and the mutant held the scan there for up to 127
       cycles. Burst seeds 1 and 3 to 9 also caught it
   * - 90: the estimator's APB access in flight not counted as pending
     - six bursts of 13 back-to-back reads and writes of estimate words
       in ``config_midrun``, while cell 10's passes run, with every read
       checked against the model
     - survives. The mutant lets the estimator repeat an APB access in the
       two cycles after taking it. The repeat reads or writes the same word
       with the same data and mask, and its done pulses come after the
       configuration block has dropped its request. A monitor on that request
       and ``estimate_apb_done`` (a copy of the testbench, not kept) measured
       at least 14 ``clk_core`` cycles from a done to the next request in
       ``config_midrun`` and ``registers``. From reading ``cfg_regs``, the
       next request needs at least three cycles after a done, so no sequence
       of accesses at the ports can meet the repeat

Known weaknesses
----------------

- The write rate check allows 25 cycles, but a chip event can wait much
  longer at a frame strobe that moves the phase or soon after a timing
  change, while older passes of the cell wait, and at a move to a slot that
  is still in use (:doc:`spec`, *Chip events*). A run that meets such a wait
  could fail the check although the design works as specified. No present
  run fails it.
- The back-to-back path-table bursts of ``config_midrun`` meet the
  estimator's own table accesses and the record queue seldom (four waiting
  cycles in the whole run), so that arbitration is exercised only lightly.
- ``registers`` catches the inverted ``pclk`` mux input only through the
  APB output timing check, whose 0.5 ns window follows the bench's own
  ``pclk`` edges.
