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
       aligned cells and delays of 480 to 511 half-chips (review R1), all 240
       users (480 in ``fdpch480``)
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
     - the SIR filters and both commands, a noise-free cell, then the case
       ``timing_held`` (see *Survivors of release 1.8*)
   * - ``+test=sir_cadence``
     - cells finishing on successive passes, a sink taking one record in 30
       cycles, on frame symbols 32 to 43
   * - ``+test=core_reset``
     - core reset in mid-traffic, an access right after it, traffic resumed,
       then memory self-tests with queued records, traffic after a test and
       a test ended by a core reset (see *Memory self-test steps*)
   * - ``+test=apb_reset``
     - APB reset in mid-traffic, cleared registers, configuration rewritten,
       then a memory self-test across an APB reset
   * - ``+test=registers``
     - reset values, refused accesses, range checks, read-back of every
       register type, the last user and the first user address above it
       (finding D5, see *Probe of the user registers*), then the memory
       self-test's registers and every macro's fail flag
   * - ``+test=cell4_change``
     - cell 4 alone, with new code numbers, path 1 moved and path 3 switched
       off at one boundary, and a new x state alone three symbols later,
       every record of its users checked (see *Survivors of release 1.8*,
       mutant 91). Since release 1.13 cell 7 then joins with eight paths at
       d = 510 and 511, takes ten chips more at chip 2859 (x = 246) and new
       code numbers five chips later, so its move back at chip 2869 waits
       for the slot of its window opened at chip 2603, whose last passes
       must keep the old codes (see *Survivors of release 1.13*)
   * - ``+test=reset_core`` (random start)
     - core reset alone in each cycle of an APB write and read (R2)
   * - ``+test=reset_apb`` (random start)
     - APB reset alone in each cycle of an APB write and read (R2)

Sixteen more runs use the same testbench as the sign-off's extra bench
(``[[extra_bench]]`` in ``signoff/fdpch.toml``). The first seven cases were
written for the review of the release 1.1 storage (:doc:`design_review`) and
for two mutants. The rest were written for the review of the release 1.2
scheduler and for one mutant, and two replay cases of the bench with input
bursts. They count for coverage and mutants while working but not at a
release, where the runs above alone must meet the bars.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=aligned_zero``
     - 12 aligned cells that all move to a new slot at one boundary, with
       d = 0 on cell 11 and d = 4 on cell 0, so the boundary work of 12 cells
       (253 cycles) runs while the first passes are ready (S1)
   * - ``+test=retime_load``
     - the ``workload`` load, one cell's timing raised by 16 chips and
       another's by 256, three windows of a cell live (S3)
   * - ``+test=paths_boundary``
     - all eight paths of a cell rewritten just before its boundary, and again
       while the boundary work of 12 cells runs (S2)
   * - ``+test=start_twice``
     - a path changed at two boundaries in a row while its pass waits, and a
       path enabled and then changed at the next boundary (T1)
   * - ``+test=strobe_hold``
     - a frame strobe one chip after a boundary under full load, with up to
       three windows of every cell live (four in release 1.10), no chip event
       held (T2)
   * - ``+test=hold_write``
     - ten cells moved in four rounds under full load bring the backlog to
       its bound, so a chip waits about 1,700 cycles in the event register,
       and a ``CELL_TIMING`` write of cell 5, whose boundary is that chip,
       five beats later is applied at the boundary after (T3, V1, see *Held
       walks*)
   * - ``+test=retime_reload``
     - timing and x state of cells 0 and 4 changed under load, so the first
       pass after each change rebuilds its code from symbol 0
   * - ``+test=walk_take``
     - cells 21 chips apart, each taking its window's last pass close to its
       next boundary, with unchanged ``CELL_XSTATE`` writes, both swept over
       the cycles around the walk of that cell (U1)
   * - ``+test=aligned_scan``
     - 12 aligned cells with paths at d = 0 and 1 and an idle despreader, a
       cell whose list is empty for two symbols, and pass gates released at
       six points of the chip period (U2)
   * - ``+test=reenable_path``
     - path 0 of a cell switched off at one boundary and on again with its
       old delay at the next, which must carry the start flag (written for
       mutant 100, see below)
   * - ``+test=scan_tie``
     - eleven cells whose passes tie one chip after a shared boundary, with a
       scan started in mid-walk (U2)
   * - ``+test=hold_wake``
     - a held walk whose only wake is the end of the cell's boundary work,
       swept around the hold decision (V2)
   * - ``+test=walk_pop``
     - frame strobes that cut a cell's window while the loader ends the old
       one, swept around the walk of that cell (U1)
   * - ``+test=paths_boundary +stalls +seed=1``, ``+test=hold_write +stalls +seed=3``
     - the two cases under input bursts that put six chips between the
       input and the walk (V1)
   * - ``+test=rescramble``
     - every cell takes a new x state at two boundaries, three cells at a
       boundary, under the ``workload`` load, so that each slot's reload
       flag alone makes the first pass rebuild the code (release 1.6)

``start_twice`` and ``strobe_hold`` fail on the RTL from before the review's
fixes (a start flag lost on symbol 83, and beats refused for 26 cycles), as
did the first form of ``hold_write``, whose walk two strobes held. ``walk_pop``, ``scan_tie``,
``hold_wake`` and the two burst runs each fail on a copy of the release 1.2
scheduler without the fix that they cover (see :doc:`design_review`).
``hold_wake`` and ``walk_pop`` meet their race in a few steps of their sweep
only (two and one), so a change of the scheduler's cycle timing can move it
out of their range. Their check functions confirm the boundaries and the
ready passes but not the cycle of the race.

Nine more runs, at both channel counts, cover the mends of release 1.10 and
of the scheduler that follows it, and form an extra bench of their own. The
first four were written for release 1.10 and failed on the RTL of release
1.9. Since cut passes are dropped, ``strobe_storm`` and ``strobe_storm3``
fail on release 1.10 as well. ``storm_latency`` and ``start_kept`` were
written for the mended scheduler and fail on release 1.10. ``retime_return``
and ``retime_repeat`` pass the testbench on release 1.11, and
``check-latency`` fails them there.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=strobe_sums``
     - cell 0 with two paths, both disabled after path 0's pass, and a strobe
       that drops path 1's entry of that window. After the empty list the
       paths are enabled again, and the first record of the next symbol must
       sum its own two passes alone. Release 1.9 added path 0's share of the
       cut window (record 4 at three channels, record 8 at five)
   * - ``+test=strobe_storm``
     - all 96 paths ready at one chip and four strobes 60 chips apart, each
       opening windows whose 96 entries become ready at one chip 50 chips
       later and are cut. No pass may start more than 480 chips after its
       ready chip, and every record must be exact and come from a symbol that
       no strobe cuts. In release 1.9 the last window's passes read chips
       that the buffer had overwritten (record 140 at three channels, 280 at
       five)
   * - ``+test=strobe_storm3``
     - the same with three strobes, which release 1.9 met without holding the
       input, so that records of the symbols after the storm left up to 753
       chips late (797 in the run's figure, which counts the cut records too)
   * - ``+test=start_skip``
     - cell 0 after a core reset, its first window and the window after a
       timing change both opened past path 0, and a move back into the first
       slot. Path 0's first pass must take its start flag and load the
       written estimate word. Release 1.9 lost the flag (record 4 at three
       channels, 8 at five)
   * - ``+test=storm_latency``
     - the input of ``strobe_storm`` with cell 11 apart, at timing 7 with one
       path at d = 500, and every user enabled. Each strobe puts cell 11 at
       x = 250, where its pass is ready and cut, and the cell's boundary
       follows six chips later. The pass of the window after the last strobe
       is ready 256 chips after that strobe, so the records of users 229 and
       239 (449 to 479 at five channels) of that symbol are exact, and
       ``check-latency`` holds the run's latency to 640 chips counted in time.
       Release 1.10 runs the cut passes and fails at the first record of a
       cut symbol (user 228 symbol 148, 448 at five channels)
   * - ``+test=start_kept``
     - cells 0 to 10 with eight paths at d = 412 and 413 and cell 11 with
       seven paths at d = 200, path 7 disabled and its estimate word written.
       Path 7 is enabled and ``CELL_TIMING[11]`` raised by 106 chips before
       the boundary B1, which moves the cell to its other slot at x = 150, so
       no pass takes the flag. Unchanged ``CELL_XSTATE`` writes move the cell
       back at B2 and into the flagged slot again at B3. Path 7's pass of
       B2's window is the last of 96 ready at one chip and is taken after B3,
       and it must carry the start flag. Release 1.10 gives the flag to B3's
       pass and fails at user 223 symbol 3 with ``0x6f81f0e6f0b798e0`` for
       ``0x6f8190a670005140`` (user 443 at five channels and at 36 cycles),
       the records that the model gives with the flag moved to B3's pass
   * - ``+test=retime_return``
     - cells 0 to 9 at timing 6037, cell 10 at 3277 and cell 11 at 6866, all
       paths at d = 510 and 511 (500 and 501 in cell 11). Cells 0 to 9 take
       56 chips more at chip 916 and open their windows at x = 200, so 80
       passes are ready at chip 915 and 96 at chip 971. Cell 11 takes timing
       26328 at chip 977, where x = 250, and an unchanged ``CELL_XSTATE[11]``
       moves it back at chip 983 into the slot of its window opened at chip
       721, whose passes are the last of chip 971. The move waits for that
       slot without holding the walk, and every record must leave within 640
       chips of its symbol in time
   * - ``+test=retime_repeat``
     - 12 aligned cells at timing 5548 with all paths at d = 510 and 511.
       Every cell takes 56 chips more at the boundary at chip 683 and opens
       its window at x = 200, so 96 passes are ready at chip 682 and 96 more
       at chip 738, the first passes after the core reset. Every record must
       leave within 640 chips of its symbol in time
   * - ``+test=retime_recode``
     - ``retime_return`` with cell 11 at x = 236 after its timing change, so
       its next boundary comes 20 chips on, and new code numbers for cell 11
       written between the two. The move back at chip 997 waits for the
       slot of the window opened at chip 721, whose passes start about 300
       chips later and must keep their own codes. Written for survivor 106
       of release 1.12's recorded run, the walk's copy made at such a move,
       which fails it at record 66 (user 225 symbol 125)
   * - ``+test=wait_gate``
     - 12 aligned cells at timing 178 with all paths at d = 510 and 511.
       Cell 6 takes timing 179 at chip 689 (x = 255), so its window of chip
       690 is ready at chip 945, behind the 88 passes of chip 944. Every
       other cell takes timing 180 at chip 945 (x = 254), which sets the
       pass gate, and cell 6 at chip 946. An unchanged ``CELL_CODES[6]``
       written between cell 6's two boundaries moves it at chip 947 into the
       slot of its window of chip 690, so the move waits for passes that
       are ready at the gate's chip. The repeated symbol asks 192 passes
       within two chips
   * - ``+test=wait_gate_few``
     - ``wait_gate`` with cells 6 to 11 alone taking the new timing, so the
       work of the moves at chip 945 still waits when cell 6 moves at chip
       947, and the repeated symbol asks 48 passes
   * - ``+test=wait_reset``
     - cells 0 to 9 at timing 229 with paths at d = 200 and 201, cell 10 at
       74 with d = 510 and 511 and cell 11 at 79 with d = 500 and 501, so all
       96 passes are ready together, cell 11's last. ``FILTER`` stays 0.
       Cell 11 takes timing 85 at chip 1102 (x = 250) and an unchanged
       ``CELL_XSTATE[11]`` moves it back at chip 1108 into the slot of its
       window opened at chip 846. An APB reset six chips later falls in the
       wait. ``CELL_XSTATE[11]`` and ``CELL_CODES[11]`` must read 0, every
       cleared register is written again with the same values, cell 11's
       after its copy, and the window of chip 1108 must give the records of
       the words that it took

Release 1.10 runs the cut passes, so the three storm runs fail there at the
first record of a cut symbol (user 8 symbol 148 in ``strobe_storm`` and
``strobe_storm3``). On the mended scheduler (see *Cases of the scheduler
mend*) ``strobe_storm``, ``strobe_storm3`` and ``storm_latency`` pass with
``record_latency_chips`` 353, 353 and 332 at three channels (354, 354 and
333 at five) and refuse no beat, which ``make check-latency`` judges in time
(:doc:`checks`, *Record latency in time*). ``start_kept`` passes there with
404, 405 and 372 chips at three channels, five channels and 36 cycles. The
extra benches give no figure to the sign-off's goals, so the latency goal is
judged on the main runs alone.

On release 1.11 both timing change runs pass the testbench with exact
records at both channel counts. ``check-latency`` fails them with the
figures below (five channels in parentheses). In ``retime_return`` beat 989
is refused for 9,927 cycles at the move back, and in ``retime_repeat`` beat
988 for 5,194 cycles at the backlog bound.

.. list-table::
   :header-rows: 1

   * - Run
     - ``record_latency_chips``
     - Refused cycles
     - Judged in time
   * - ``retime_return``
     - 792 (792)
     - 9,940 (9,940)
     - 1,124 chips (1,124)
   * - ``retime_repeat``
     - 691 (692)
     - 5,207 (5,207)
     - 865 chips (866)

The rule adds every refused cycle, also for a symbol that ended before the
hold. A monitor of every acceptance and record (not committed) gave the
latency of each record in time, counted from the cycle in which the symbol's
last chip would have been accepted without the refusals before it. In
``retime_return`` the symbols that end at chips 972 and 983 leave 785 and
792 chips after their end, and each symbol after the hold about 790 chips
(793 at most, 794 at five channels). In ``retime_repeat`` the windows opened
at chip 683 leave 691 chips after their symbol's end at chip 483 (692 at
five channels), the next symbol 648, and the symbols after the hold 646 and
640 (647 and 641).

On release 1.12 ``wait_gate`` and ``wait_gate_few`` hang at both channel
counts: the gate of chip 945 is never released, cell 6 needs a fifth window
at chip 1459, and beat 1465 is not accepted for 20,000 cycles.
``wait_reset`` fails at user 223 symbol 3 with ``0x6f81900780000000`` for
``0x6f81f0471000e620`` (user 443 with ``0xdd81900f30000000`` for
``0xdd81903450001fa0`` at five channels), a record of the cleared words. On
the mended RTL all three pass with exact records in order and no beat
refused beyond the walk's short hold at chip 947. ``record_latency_chips`` is
692 in ``wait_gate`` (693 at five channels), 580 in ``wait_gate_few`` (580)
and 537 in ``wait_reset``, which the bench prints for no run with a reset and
``check-latency`` takes from the latency monitor. ``wait_gate`` is over the
640-chip limit by the despreader's rate, a listed miss (:doc:`open_items`,
*Record latency after timing changes at every cell*).

Cases of the scheduler mend
---------------------------

The scheduler that follows release 1.10 runs no pass whose ready chip comes
less than 255 chips after a jump of the frame position, and a window that
such a jump closes gives its place to the window that opens, so strobes no
longer hold the chip walk (:doc:`spec`, *Windows* and *Chip events*). The
model drops the same passes (:doc:`model`, *Cut passes*), and every case
with a cut pass was written again. Runs named *mended* below were made on the
RTL of commit ``306d5fa``, and the others on the RTL of release 1.10
(commit ``ae7a60c``). All ran in the four-state simulator on the
committed case folders.

Strobe cases
~~~~~~~~~~~~

The strobe cases keep their beats, strobes and writes, so their
``chips.hex`` files are unchanged. Their expected records change as follows,
counted against the files of release 1.10:

.. list-table::
   :header-rows: 1

   * - Case
     - Three channels, records lost and changed
     - Five channels
     - 36 cycles
   * - ``delays_wrap``
     - 24, 185
     - 48, 348
     - 48, 348
   * - ``strobe_hold``
     - 0, 119
     - not written
     - 0, 231
   * - ``walk_pop``
     - 50, 0
     - not written
     - 100, 0
   * - ``strobe_storm``
     - 96, 143
     - 192, 288
     - not written
   * - ``strobe_storm3``
     - 72, 144
     - 144, 288
     - not written
   * - ``strobe_sums``
     - 0, 0
     - 0, 0
     - 0, 0

Every lost record is one of a symbol whose last path is cut. The changed
records are the uncertain records of partly cut symbols, which now sum only
the passes that ran, and certain records after a cut, because the cut passes
no longer filter the channel estimates or take the users' start flags. The
final reads of ``PASSES``, estimates and user state in ``control.hex``
change with them, and ``passes.hex`` with ``PASSES``, which counts no cut
pass. Checks that described cut passes running now require them cut.
``walk_pop`` requires cell 2's pass two chips after each strobe to be cut and
no pass to run around the strobe, and the storm cases require the 96 entries
of every strobe's window to be cut, none to run during the storm, and no
record to be uncertain or to come from a cut symbol.

.. list-table::
   :header-rows: 1

   * - Run
     - Mended
     - Release 1.10
   * - ``delays_wrap`` at three and five channels and 36 cycles
     - pass
     - fail at the first record of a cut symbol (user 188 symbol 148, user
       368 at five channels and 36 cycles)
   * - ``strobe_hold`` at three channels and 36 cycles
     - pass
     - fail at record 96 (192 at 36 cycles), user 9 symbol 79, whose value
       follows the cut passes that release 1.10 runs
   * - ``walk_pop`` at three channels and 36 cycles
     - pass
     - fail at the first record of a cut symbol (user 48 symbol 148, user 88
       at 36 cycles)
   * - ``strobe_storm``, ``strobe_storm3``, ``storm_latency``
     - pass
     - fail (see above)
   * - ``strobe_sums``
     - pass
     - pass

A monitor of the window fill counts bound into ``pass_scheduler`` (not
committed) saw at most three live windows of each cell in ``strobe_hold`` on
the mended scheduler and four on release 1.10. Neither holds the walk there.

Held walks
~~~~~~~~~~

``hold_write``, ``input_wait_hold``, ``input_wait_clear`` and ``event_held``
were first built on a walk that two strobes held, and then on a move of cell
0 back into a slot still in use (commit ``9a0b504``). The scheduler of commit
``363104a`` lets such a move wait for its slot without holding the input and
raises the backlog bound to 480 chips. The four cases now hold the walk at
the backlog bound, and ``event_held`` at 36 cycles where a cell needs a fifth
window (:doc:`model`, *Held walks*). The runs below were made on that
scheduler in the four-state simulator. A monitor bound into
``pass_scheduler`` (not committed) counted the cycles that each chip waited
in the event register at the bound, and the length of each walk less its 14
cycles, and ``refusal_monitor`` gave the longest refusal of a beat.

.. list-table::
   :header-rows: 1

   * - Run
     - Generator's estimate (cycles)
     - Held (cycles)
     - Longest refusal (cycles)
     - Result
   * - ``hold_write``
     - 1,401
     - 1,679
     - none
     - pass
   * - ``hold_write +stalls +seed=3``
     - 1,401
     - 1,290
     - 13, at the bursts
     - pass
   * - ``input_wait_hold``
     - 3,403 and 3,343
     - 3,614 and 3,616
     - 3,496
     - pass
   * - ``input_wait_clear``
     - 3,337 to 3,405, ten times
     - 3,561 to 3,694
     - 3,576
     - pass
   * - ``event_held``, three and five channels
     - 1,216 and 2,341
     - 1,426 and 2,453
     - 2,335
     - pass
   * - ``event_held`` at 36 cycles, in the walk
     - 2,186 and 2,089
     - 2,381 and 2,247
     - 2,217
     - pass

Every hold came at the chip that the generator estimated. The estimates lie
5 to 20% below the holds seen, and input bursts shortened the hold of
``hold_write``. The cases also hold the walk in rounds that they do not use,
``input_wait_hold`` and ``input_wait_clear`` in the third (1,601 cycles
estimated, 1,773 held) and ``event_held`` at 36 cycles in the fifth (375 and
407). ``hold_write`` refuses no beat at its hold. Its write waits in the
register block from the fifth beat after the held chip, and the testbench
offers the next beat only when the write has ended.

On a copy of that scheduler whose cell and path writes never wait
(``config_hold`` tied low), ``hold_write`` fails with ``beat 2537 refused for
26 cycles at a full write queue``, with and without input bursts. With the
rule for refused beats lifted it fails at a record of user 100 symbol 10,
because cell 5 took its new timing one boundary early. ``event_held`` passes
on that copy, because its write leaves the code numbers as they were.

The three ``PATH[11][0]`` reads of ``event_held`` come one chip after the
first three round boundaries, where cells 2 to 11 move into free slots. Each
read waits for the boundary work of the ten cells, cell 11 last, and the next
beat waits with it. At 36 cycles the later moves wait for their slots, and a
read there would also wait until the old windows of the slot had ended.

On release 1.11, whose bound is 245 chips, all seven runs fail, because the
walk waits at other chips. ``input_wait_hold``, ``input_wait_clear`` and
``event_held`` fail at their first offer entry (beat 2537, or 1805 at 36
cycles, taken before it was refused), and ``hold_write`` with ``beat 1276
refused for 26 cycles at a full write queue``.

Cut register writes
-------------------

``tests/apb_abort/apb_abort_tb.sv`` (module ``apb_abort_tb``, ``make
check-apb-abort``) judges at the ports that an APB reset ends a cell register
write that waits for queued chips. With cells 2, 7 and 9 configured and one
chip offered every 30 cycles, the source holds back 12 chips and offers them
on consecutive cycles, a write of ``CELL_TIMING``, ``CELL_XSTATE`` or
``CELL_CODES`` starts with the burst, and ``presetn`` is pulsed low for 200 ns
100 to 500 ns into the transfer while the master drops it. 30 ``clk_core``
cycles after the release the written register, the cell's other two
registers and a ``PATH`` word must read 0. Control rounds without the reset
must read back the written value. A round counts only if ``pready`` had not
come when ``presetn`` fell, and at least three quarters must count (45 of 45
do). It runs in the own checks and CI of both levels and as an extra bench of
the sign-off. On release 1.9 it fails with ``CELL_TIMING[2] after an APB
reset 100 ns into its write reads 0000207b, expected 00000000``, and the
planted fault ``abort_write_survives`` brings that back. It does not judge the
records, so that no later boundary takes an aborted value is shown only
through the cleared registers.

Release 1.3 testbench
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the bench, model and cases only in the patched copy
(``eco/input_wait.patch``, :doc:`flow`, *Release 1.3 change on the routed
layout*). The patched bench takes the folder of the cases from
``+cases=DIR`` (default ``tests/cases/``), and the sign-off of the change runs
every run above on the patched copy in ``build/eco/src``.

The bench keeps a monitor of waits at the input. It records every run of
rising ``clk_core`` edges with ``s_axis_samp_tvalid`` high and
``s_axis_samp_tready`` low, from the third edge after ``rst_core_n`` rises,
and every clear with the first and last edge at which it can act: a write
that completes normally clears within its transfer, a write that ends with
``pslverr`` clears nothing, a write that an APB reset cut short may have
cleared, and a core reset clears within three edges of its fall. Every read
of ``INPUT_WAIT`` must give [31:16] zero and [15:0] between two bounds. The
low bound is the longest wait counted up to the edge before the transfer
starts, from the latest edge at which a clear could have acted. The high
bound is the longest wait counted up to two edges before ``apb_pready``,
from the earliest edge of the last clear that surely acted. Both saturate at
65,535. A read is exact where the bounds meet, that is, where no wait and no
clear overlap its transfer. The patched ``registers`` case reads and writes
``INPUT_WAIT`` and probes the unlisted address 0x0018.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it shows
   * - ``+test=input_wait_hold``
     - a walk held at the backlog bound (see *Held walks*) makes one beat
       wait 3,496 cycles, read exactly after the hold and also while the beat
       waits, then again after a clear
   * - ``+test=input_wait_clear``
     - writes during held waits, right after a clear (where the running wait
       is the longest in every cycle) and with a longer earlier wait in the
       register, and a write swept over eight cycles around the edge at
       which a held wait overtakes a 13-cycle longest wait
   * - ``+test=input_wait_resets``
     - core reset alone, APB reset alone and both together in mid-wait, each
       followed by an access of ``INPUT_WAIT`` in the first ``pclk`` cycle
       after the release (either outcome accepted) and a settled read
   * - ``+test=input_wait_burst +stalls +seed=5``
     - input bursts, with a read and a clear every 11 chips and every fourth
       read while a beat waits (values 0 to 13)

``input_wait_hold`` and ``input_wait_clear`` set option bit 1 of
``params.hex``, which lifts the 25-cycle rule for refused beats: the held
walk that they need waits far longer by design (see *Known weaknesses*).
Each case was seen to fail on a patched RTL copy with the fault that it
targets: saturation tested on the low byte (``input_wait_hold``), a clear
that leaves the count, and a clear that loses to the longest-count update in
its cycle (``input_wait_clear``), an APB reset that clears the register, a
core reset that leaves the longest count, and a waiting bit without reset
(``input_wait_resets``), and a longest-count compare taken one early
(``input_wait_burst``). The rewritten ``input_wait_hold`` and
``input_wait_clear`` were run again on copies of the scheduler of commit
``363104a`` with the first three faults and with
``tests/faults/input_wait_count_long.patch``. Saturation on the low byte
fails ``input_wait_hold`` with ``INPUT_WAIT reads 255 (000000ff), the input
waited between 1627 and 1627 cycles over the transfer``. A clear that leaves
the count fails ``input_wait_clear`` with ``INPUT_WAIT reads 0 (00000000),
the input waited between 3064 and 3078 cycles over the transfer``, and a
clear that loses to the update with ``INPUT_WAIT reads 419 (000001a3), the
input waited between 0 and 27 cycles over the transfer``. The long count
fails both, ``input_wait_hold`` with ``INPUT_WAIT reads 1642 (0000066a), the
input waited between 1627 and 1627 cycles over the transfer``.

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

Exact input wait check
~~~~~~~~~~~~~~~~~~~~~~

``make check-input-wait`` runs a testbench of its own,
``tests/input_wait/input_wait_exact_tb.sv`` (module ``input_wait_exact_tb``),
on the RTL files of ``design.json`` with the SRAM and cell models of the
other simulations. ``make check-input-wait-synth`` runs it on the synthesized
netlist (``SYNTH_NETLIST``). It reads ``INPUT_WAIT`` exactly where the bench
above only bounds it, while a beat waits and around clears. The check passes
on exit 0 with ``FIGURE input_wait_mismatches 0``.

Clocks, drive skew and reset length are those of the locked testbench. No
cell is configured and the record sink is always ready. The walk takes one
chip in 14 cycles (:doc:`spec`, *Chip events*), so beats offered faster fill
the write queue and then wait up to 14 cycles each. After each accepted beat
the bench draws the gap before the next one: none (40%), 1 to 12 cycles
(45%) or 14 to 40 cycles (15%). Beats offered back to back wait about 13
cycles, later ones less, and the queue drains in the long gaps. Meanwhile
1,600 accesses to ``INPUT_WAIT`` follow each other 0 to 4 ``pclk`` cycles
apart, 30% of them writes.

At each rising ``clk_core`` edge the bench records whether a beat was refused
(``tvalid`` high, ``tready`` low) and whether ``u_cfg_regs.acknowledge_toggle``
changed. That toggle is the answer of the bridge handshake (:doc:`spec`,
*Unit interfaces*), and the edge at which it changes is the edge that takes
the answer. The expected value of every read is computed from these records
by the rules of :doc:`spec`, *Input wait*:

.. list-table::
   :header-rows: 1

   * - Event
     - Rule in the bench
   * - refused edge
     - seen in the register from the next edge on
   * - read answered at edge A
     - longest run of consecutive refused edges up to edge A - 2 since the
       last clear, saturating at 65,535
   * - write answered at edge A
     - clears at edge A - 1, the end of its decode cycle. Refused edges before
       it are dropped, and a wait that runs through it counts from edge A - 1
   * - core reset
     - clears, and refused edges up to the second edge after ``rst_core_n``
       rises are dropped
   * - APB reset
     - no effect

Every access must end without ``pslverr`` and with one answer edge inside its
transfer, and every read must return the expected value with [31:16] zero. A
mismatch prints an ``ERROR`` line with the read's number, the place of edge
A - 2 against the nearest wait, and both values.

The specification places the decode cycle of a write only somewhere within
the transfer. The bench takes it as the cycle before the answer cycle, which
is the register block's access sequence (decode, then answer), so a change of
that sequence will show as mismatches after clears.

Apart from the random accesses, the register is read after the power-on
reset, after a core reset with the input idle, after a core reset asserted
at the first refused edge of a wait, and after an APB reset asserted at the
first refused edge of a wait while beats keep coming back to back. The beat
held through the core reset must read 1 (:doc:`interface`, *Conflicts and
their outcome*). A last read follows with the input idle.

The bench sorts every access by the place of its edge and fails when any case
below was not met. The counts are those of the run with seed 1, which had
1,100 reads and 506 writes over 34,998 ``clk_core`` edges and 1,668 waits.
Waits in traffic were at most 14 cycles long, and the beat held through the
core reset was refused for 28 edges.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Case
     - Edge A - 2 of a read, or clear edge A - 1 of a write
     - Accesses
   * - read idle, before, first, within, last, take
     - away from any wait, one edge before a wait, at its first refused
       edge, inside it, at its last refused edge, at the edge that takes
       the beat
     - 563, 55, 48, 357, 49, 28
   * - read running longest
     - inside a wait that goes on and is the longest counted
     - 66
   * - read running shorter
     - inside a wait that goes on, with a longer one counted before it
     - 338
   * - read after a cut wait
     - the value is that of a wait cut by a clear
     - 98
   * - read after second longer, second shorter
     - the last two counted waits were those of consecutive beats, and the
       second was longer or shorter
     - 333, 220
   * - write idle, before, first, within, last, take
     - places as for reads
     - 235, 26, 20, 167, 41, 17
   * - reads after power-on, core reset, held beat, APB reset
     - as above, with 23 refused edges inside the APB reset
     - 1 each

Two faults were applied with ``patch -p1`` to copies of the project. In
``tests/faults/input_wait_unregistered.patch`` the ``input_waiting`` flop of
``rtl/sample_writer.sv`` is a wire, so a refused edge is counted at that
edge. In ``tests/faults/input_wait_count_long.patch`` ``input_waiting`` also
stays high after the edge that takes a refused beat, so every wait counts
one cycle more, and the wait of a beat refused right after it joins it.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Design
     - Command
     - Result
   * - RTL
     - ``make check-input-wait``
     - pass, in under a second
   * - synthesized netlist of the same RTL
     - ``make check-input-wait-synth``
     - pass, in about 4 s
   * - ``input_wait_unregistered``
     - ``make check-input-wait``
     - 168 mismatches, first ``ERROR: INPUT_WAIT read 4 (random, within)
       answered at edge 147 returns 6, expected 5``
   * - ``input_wait_count_long``
     - ``make check-input-wait``
     - 909 mismatches, first ``ERROR: INPUT_WAIT read 5 (random, within)
       answered at edge 170 returns 16, expected 8``

In the four-state simulator the locked ``registers`` case, which meets no
wait, passes on both copies. The four ``input_wait`` cases pass on the copy
with the unregistered bit and fail on the copy with the long count. The
faults were not synthesized, and saturation, a write cut short by an APB
reset and a ``rst_core_n`` release close to a ``clk_core`` edge are not part
of this check.

Revision 1 testbench
--------------------

Revision 1 clears ``DROPPED`` and ``INPUT_WAIT`` on a read and reads
``REVISION`` = 1 in ``PARAMS`` [7:4], so ``PARAMS`` reads 0x00000013. The
bench, model, cases and the exact bench below follow that rule. They pass on
the revision 1 RTL and fail on the release 1.4 RTL.

Bench and model
~~~~~~~~~~~~~~~

The model answers ``PARAMS`` with the revision and clears its ``DROPPED``
value on every read. A read of ``DROPPED`` while the model does not know the
count (from a hold of ``m_axis_rec_tready`` until 16 beats after its release,
and after a reset) is refused by the generator unless the entry carries flag
bit 4. The bench does not compare such an open read, but adds it to its sum.

The bench keeps both event registers as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Access
     - Rule in the bench
   * - ``INPUT_WAIT`` read, normal end
     - checked against the bounds of the wait monitor, then entered as a
       clear that surely acted between the setup phase and ``apb_pready``
   * - ``INPUT_WAIT`` read given up in an APB reset
     - entered as a clear that may have acted up to 16 edges after the end
   * - ``DROPPED`` read, normal end
     - its value is added to the sum of reads
   * - ``DROPPED`` read given up in an APB reset
     - the count may have been cleared without an answer, so the sum may
       fall short of the missing records
   * - ``DROPPED`` write
     - the sum may fall short of the missing records

At the end of a run without a core reset, ``FILTER`` is written with its own
value first when ``m_axis_rec_tready`` was held, and ``DROPPED`` is then read.
The sum of all reads of the run must equal the number of missing records
(at most that number after a ``DROPPED`` write or a cut read), and 0 in runs
without back-pressure. After a hold a second read must give 0, and a write
followed by a read 0 again.

Kind 10 of the control entries is a read of the address in the entry cut by
a reset. Data bit 31 selects the core reset (else the APB reset) and bits
30:0 give the time in picoseconds from the ``pclk`` edge that starts the
setup phase to the reset's fall, plus 0.37 ns. The core reset must not give
the read up, a read ending with ``pslverr`` must return 0, and the bench
waits eight ``pclk`` cycles after the release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it shows
   * - ``+test=input_wait_read``
     - bursts whose last beat waits 12 or 13 cycles: read after the burst,
       exactly that length and then 0. Reads started after 1 to 12 refusals,
       so that the end of the wait falls in each cycle of the read, with a
       second read chained to it and a third one exact after the queue has
       drained
   * - ``+test=dropped_read``
     - 12 cells with ``m_axis_rec_tready`` low for 15 symbols, 294 records
       dropped, 10,620 reads of ``DROPPED`` back to back (three per chip,
       after a pause of 0 to 22 cycles), summed against the missing records
   * - ``+test=event_resets``
     - reads of ``DROPPED`` and ``INPUT_WAIT`` cut by an APB reset 0 to 15
       ``clk_core`` cycles into the transfer (32 reads) and by a core reset
       (6 reads), each after a burst and with records dropped, with the
       configuration written again after each APB reset
   * - ``+test=event_held``
     - during two held chip walks (1,426 and 2,453 cycles, one beat refused
       for up to 2,335 cycles), a ``CELL_CODES`` write held in the register
       block between reads of both registers, and at three boundaries a
       ``PATH[11][0]`` read held by the boundary work of 10 cells between
       them, with ``m_axis_rec_tready`` low

``input_wait_hold``, ``input_wait_resets`` and ``input_wait_burst`` keep
their stimulus. Their reads follow the read clear: a read during a held wait
is followed by one that counts from its answer, and a read is exact only
where no wait overlapped the read before it. The locked ``registers`` case
reads 0x00000013 from ``PARAMS``.

Exact bench
~~~~~~~~~~~

``make check-input-wait`` also checks the read clear exactly. Besides the
acknowledge toggle, the bench now watches ``u_cfg_regs.live`` (which rises at
the edge that takes an access) and the second stages of both reset
synchronizers of ``clk_core``. An acknowledge change while either
synchronized reset is low is not taken as an answer. Edge A is the edge that
takes the answer and edge T the one that takes the access, so DECODE ends at
T + 1 and the answer cycle at T + 2 = A for these registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Rule in the bench
   * - ``INPUT_WAIT`` read answered at A
     - returns the longest wait counted up to edge A - 2, and clears at A.
       Refused edges before A are dropped, and a wait through A counts from A
   * - ``DROPPED`` read answered at A
     - returns the count after edge A - 2, and clears at A - 1, loading the
       drop of that edge
   * - ``DROPPED`` write answered at A
     - clears at A, loading the drop of that edge
   * - read cut by an APB reset
     - clears at its edge (T + 2 or T + 1) only if the synchronized reset is
       still high after every edge from T to the one before
   * - drop
     - forced high on ``u_record_out.drop`` for one cycle. The count
       saturates at 0xFFFFFFFF. It is loaded for the saturation steps by
       forcing ``dropped_count`` across one edge

The added steps are: 24 reads of ``INPUT_WAIT`` cut by an APB reset at half
``clk_core`` periods from the setup phase, each after a wait and followed by a
settled read. The same for ``DROPPED`` after three drops. Three reads of each
register cut by a core reset. Sixteen reads of ``DROPPED`` with one drop swept
over 16 cycles from the setup phase, each followed by a second read. Two reads
during 60 cycles with a drop in every cycle. A count loaded at 0xFFFFFFFD and
driven into saturation. Sixteen reads of a saturated count with a swept
drop. The reads of the drop steps must add up to the forced drops. The run
fails when a listed case is not met:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - RTL
     - synthesized netlist
   * - a wait ending at A - 2, A - 1, A, A + 1
     - 49, 43, 48, 45
     - 49, 43, 48, 45
   * - a wait through A
     - 315
     - 315
   * - ``INPUT_WAIT`` cut by an APB reset, cleared and kept
     - 15, 9
     - 15, 9
   * - a drop at the end of DECODE - 2 to + 2
     - 6, 2, 4, 4, 4
     - not run
   * - ``DROPPED`` cut by an APB reset, cleared and kept
     - 16, 8
     - not run
   * - reads of a saturated count
     - 17
     - not run
   * - drops forced, sum of 35 reads
     - 108, 108
     - not run

The netlist has no ``drop`` net, so the ``DROPPED`` steps run on the RTL
alone (``INPUT_WAIT_NETLIST`` leaves them out).

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Design
     - Result
   * - revision 1 RTL
     - every locked run and every extra run passes. ``make check-input-wait``
       and ``make check-input-wait-synth`` (the synthesized netlist of
       revision 1) pass with 0 mismatches. The four new runs and
       ``registers`` also pass on the synthesized netlist from a random start
   * - release 1.4 RTL
     - exact bench ``INPUT_WAIT read 6 (random, within) answered at edge 195
       returns 13, expected 6``. ``registers``: ``read of 0004 returned
       00000003, expected 00000013``. ``backpressure``: ``DROPPED reads 414
       right after a read of 414, which clears it``. ``dropped_read``: ``10618
       reads of DROPPED add up to 1416859 ... but 294 records are missing``.
       ``input_wait_read``, ``input_wait_hold``, ``event_resets`` and
       ``event_held`` fail on ``INPUT_WAIT`` bounds
   * - ``DROPPED`` cleared one cycle late
     - exact bench ``DROPPED read 1726 (second) answered at edge 40735 returns
       0, expected 1``. ``dropped_read``: ``10618 reads of DROPPED add up to
       286, the last 0, but 294 records are missing``
   * - ``INPUT_WAIT`` cleared one cycle late
     - exact bench ``INPUT_WAIT read 12 (random, within) answered at edge 322
       returns 8, expected 9``. No run of the bench fails
   * - 12 mutants of the changed lines
     - all killed (``make rev1-mutants``, ``eco/mutants``), ten of them by the
       exact bench and ten by runs of the bench

Weaknesses of the revision 1 benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- By the rule, a read clears ``INPUT_WAIT`` at A but returns waits only up
  to A - 2, so the refused edge A - 1 is counted in neither read. A wait of
  one cycle at A - 1 is lost, and a wait through the answer is reported one
  cycle short. The exact bench expects this (43 reads).
- The bench bounds ``INPUT_WAIT`` over the whole transfer, so a clear one
  cycle late passes every run and is found only by the exact bench.
- The bench cannot see where a drop falls. ``dropped_read`` met drops in the
  DECODE cycle only after pauses were added between chips, and the cycles
  around the access are shown only by the exact bench on the RTL.
- In ``event_resets`` a core reset loses queued records, so ``DROPPED`` is
  checked there only for the outcome of each cut read, not for its value.
- Saturation of ``DROPPED`` and the drop in each cycle of an access rest on
  forced internal signals and are not checked on a netlist.
- The exact bench takes the clear of a cut read from ``live`` and the reset
  synchronizer, both by hierarchical names, and assumes that DECODE of a
  register access lasts one cycle.

Two products
------------

``fdpch`` and ``fdpch480`` are verified by the same benches, each of which
takes the product from defines. With no define given a bench tests ``fdpch``
as before, so every run of ``fdpch`` is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Define
     - ``fdpch`` (default)
     - ``fdpch480``
     - Read by
   * - ``DUT_TOP``
     - ``fdpch``
     - ``fdpch480``
     - testbench, scan shift bench, unknown-output bench, exact
       ``INPUT_WAIT`` bench
   * - ``NUM_CHANNELS``
     - 3
     - 5
     - testbench, unknown-output bench
   * - ``CORE_PATH``
     - empty
     - ``u_fdpch.``
     - exact ``INPUT_WAIT`` bench

The sign-off command gives the testbench the defines of the ``bench`` entry
of ``design480.json`` and of each ``[[extra_bench]]`` of
``signoff/fdpch480.toml``. The four-state benches take them as ``-D`` options
of the simulator.

``NUM_CHANNELS`` sets the users (120 (``NUM_CHANNELS`` - 1)), the expected
``PARAMS`` (0x00000013 or 0x00000015), the bits of ``CELL_CODES[11]`` that the
reset runs write, and the folder of the cases, ``tests/cases`` at three
channels and ``tests/cases/five_channels`` at five (``+cases=DIR`` still
overrides it). The testbench stops with any other count, for which no cases
are written. The unknown-output bench plays the ``workload`` of the same
folder. ``CORE_PATH`` is put in front of the internal names that the exact
bench watches and forces: ``u_cfg_regs.acknowledge_toggle``,
``u_cfg_regs.live``, the second stages of both reset synchronizers of
``clk_core``, ``u_record_out.drop`` and ``u_record_out.dropped_count``. On the
RTL it becomes part of the hierarchical path. In a flat netlist it is pasted
into the escaped name (``dut.\u_fdpch.u_cfg_regs.live``), which the four-state
simulator reads and Verilator does not, so the netlist form of the exact bench
runs in the four-state simulator only. With these defines the exact bench
passed on the RTL and on the synthesized netlist of each product (0
mismatches), the unknown-output bench passed on the RTL of each (0 unknown
outputs), and the scan shift bench passed on the final netlist of the
``fdpch480`` layout in the build at that time (0 failing chains). Without
``CORE_PATH`` the exact bench does not elaborate on ``fdpch480``.

The ``workload`` run counts the users whose record matched an expected record,
prints ``FIGURE users_served N`` and fails when N is below the product's
users. The five-channel ``workload`` expects 672 records over 14 symbols, so
each of the 480 users has at least one. On a scratch copy of the
three-channel ``workload`` with user 5 switched off, the run printed
``FIGURE users_served 239`` and failed with ``records of 239 users matched,
fewer than the 240 users``.

Runs of fdpch480
~~~~~~~~~~~~~~~~

The bench of ``fdpch480`` plays the five-channel cases (:doc:`model`). Its
checks are those of ``fdpch``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``+test=workload``
     - 12 aligned cells with 96 paths and all 480 users: 96 passes per
       symbol, the record latency and the users served
   * - ``+test=registers``
     - as in ``fdpch``, with four codes in ``CELL_CODES``, ``PARAMS``
       0x00000015, user 479 and the refused user address 0x3E00
   * - ``+test=core_reset``, ``+test=apb_reset``
     - a reset of one domain in mid-traffic and an access right after it
   * - ``+test=backpressure``
     - ``m_axis_rec_tready`` low for 10 symbols with 96 paths, records dropped
   * - ``+test=sir``, ``+test=sir_cadence``
     - the SIR unit at four users a cell symbol: a noise-free cell of four
       codes whose N stays 0, noisy cells with both commands, and cells whose
       last paths end on successive passes with a slow record sink
   * - ``+test=input_wait_read``, ``+test=dropped_read``,
       ``+test=event_resets``, ``+test=event_held``
     - the read clears of revision 1
   * - ``+test=rescramble``
     - a new x state for every cell in both of its slots under full load

The extra bench (``[[extra_bench]]`` of ``signoff/fdpch480.toml``) adds the
random-start runs ``reset_core`` and ``reset_apb``, ``delays_wrap``,
``config_midrun +stalls +seed=2`` and ``input_wait_resets``.

The random-start runs were meant to fill the bench's last places. With
``reset_core`` as its twelfth run, the bench and its extra runs caught 25 of
the 30 mutants drawn over all modules, one short of the bar, and mutant 20 (the reload flag
of one slot of cell 3 rewritten in every cycle, so that a reload is lost) was
among the survivors. ``rescramble`` was written for it and catches it, and it
took the twelfth place because the bench alone must meet the bars at a
release. Mutant 104 (the write strobe of cell 11's registers stuck at 1) is
caught by ``reset_core`` alone, which is now in the extra bench.

The other cases of ``fdpch``, those of the scheduler and
``input_wait_hold``, ``input_wait_clear`` and ``input_wait_burst``, do not
depend on the channel count and run on ``fdpch`` only. Written at five
channels into a scratch folder, all of them except ``aligned_scan`` were
generated, and each passed in the sign-off's mutant build of ``fdpch480``
with no mutant on. At five channels ``aligned_scan`` read the estimate of a
path that its draw leaves disabled, which the generator refused. It now reads
only listed paths (see *Faster grade*).

``fdpch`` keeps its bench. Its extra benches add the four read-clear cases of
revision 1, which the revision's own configuration ran before, and
``rescramble``.

Probe of the user registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``registers`` case of each product writes ``USER_CTRL`` of the last user
(239 or 479) and reads it back, then writes 0x80000ABC to ``USER_CTRL`` of the
first user address above it (0x2F00 or 0x3E00), reads the three words of
that user, and reads the last user again. Every access above the last user
must end with ``pslverr`` and read data 0, and the last user must still read
0x00000123.

Release 1.5's RTL (commit ``44b5c75`` with the RTL part of its revision 1
patch applied, in a scratch copy) decodes users up to 479 at three channels.
The testbench of this release, built on it in Verilator, fails the
``registers`` case at the write::

    BENCH FAIL: control entry 49 (chip 0): write of 80000abc to 2f00 ended with pslverr 0, expected 1 (at 7314.170 ns, run registers)

The same build on the present RTL passes. On ``44b5c75`` without the patch
the case fails earlier, at ``read of 0004 returned 00000003, expected
00000013``. Only ``registers`` was run on these copies.

Figures of both products
~~~~~~~~~~~~~~~~~~~~~~~~

Measured with ``signoff run signoff/fdpch.toml --only
lock,design,bench,coverage,mutants -j 4`` and the same for
``signoff/fdpch480.toml``, each with the extra benches above:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``fdpch``
     - ``fdpch480``
   * - users served (``bench_users_served``)
     - 240
     - 480
   * - passes per symbol
     - 96
     - 96
   * - largest record latency
     - 466 chips
     - 466 chips
   * - simulation time of the bench's runs
     - 35.2 s
     - 33.6 s
   * - lines and branches covered
     - 100% and 99.4%
     - 99.8% and 99.2%
   * - mutants caught, all modules
     - 28 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20

The simulation time is the sign-off's sum over the bench's runs, taken
while coverage ran beside them. By their own benches alone, ``fdpch``
covered 99.5% of lines and 98.8% of branches and caught 28 of 30 and 17 of
20 mutants, and ``fdpch480`` 99.8%, 98.8%, 26 of 30 and 17 of 20. The
survivors of ``fdpch`` (24, 25, 90 and 100 of this draw) are the changes of
mutants 25, 26, 90 and 100 in the table below. Those of ``fdpch480``
over all modules are mutants 1, 11, 14 and 29. Mutant 1 adds 8,192 to an
imaginary sum of the despreader in every beat, which after the 64 beats of a
pass is 2^19 and vanishes in the 17-bit result. Mutant 11 leaves
``beat_first`` of the sample buffer without reset, and zeros are shifted
through it within five cycles of any reset. Mutant 14 drops bit 14 of the SIR
unit's multiplier operand, which needs an amplitude or a noise estimate of
16,384 or more. In trial cases with strong signals the amplitude reached
17,312 only with 35% of the samples clipped, and in four trial draws no
record had both a noise estimate with that bit set and a target of 256 or
more. Mutant 29 clears bit
8 of the copy of the gate's chip count, so a pass ready less than 256 chips
before the gate is held until the gate releases, which no case showed as a
change of record or order. In control logic, mutant 103 leaves the valid bit
of cell 5's code store without reset, and a pass after a reset rebuilds its
code anyway because the reload flags are set by the reset. Mutant 105 loads
the boundary work's cell number in idle cycles too, where no read of it
takes effect.
These were read from the RTL and not proved.

Weaknesses of the release 1.6 benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In two bench runs one after the other, with other jobs loading the
  machine, the simulation time was 33.8 s for ``fdpch480`` and 31.3 s for
  ``fdpch``, whose bench took 24.3 s on a quieter machine. The 40 s
  that the sign-off allows leave no room for another run of that size.
- The random-start reset runs of ``fdpch480`` are in its extra bench, so at a
  release they are not run on that product.
- The probe checks the first user address above the last user and, as
  before, 0x3E00 and 0x3FFC. The addresses between them are not probed one
  by one.
- The five-channel cases come from the same model as the three-channel ones.
  A rule of the channel count that the model and the RTL both get wrong
  passes the bench, so the counts of users, codes, ``PARAMS`` values and
  addresses were also compared with :doc:`spec` and :doc:`interface` by
  reading.

Memory self-test steps
----------------------

Release 1.8 adds the memory self-test (:doc:`interface`, registers
``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_FAIL``). Its steps are appended
to three runs of each level's bench, after the steps that the run had in
release 1.7, so the bench keeps its 11 runs on ``fdpch`` and its 12 on
``fdpch480`` and ``workload`` stays the power run. The steps follow the same
code at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Steps after the release 1.7 part
   * - ``+test=registers``
     - reset values of the three registers, writes of ``MBIST_STATUS`` and
       ``MBIST_FAIL`` and accesses to 0x0018, 0x001C and 0x002C refused, the
       invert field written alone with every other bit ignored. Then one test
       for each of macros 0 to 5 inverted alone and for the sets 0x7F and
       0x60, each polled to its first fail flag and ended by a core reset. A
       full test with macro 6 inverted follows, with a start and an invert
       write while it runs and the accesses of a running test (see below), and
       then a clean full test. Every ``PATH`` register reads 0 at the end,
       and the estimate and user words read the pattern of a completed test
       (see *Survivors of release 1.8*).
   * - ``+test=apb_reset``
     - a clean test with an APB reset 3,000 cycles after its start, which
       runs on to done, then a start in the first ``pclk`` cycle after a
       second APB reset
   * - ``+test=core_reset``
     - a start in the first ``pclk`` cycle after a core reset, then both
       resets and the case ``mbist_traffic``

Every start is checked the same way. The write completes without
``pslverr``, the next read of ``MBIST_STATUS`` returns exactly 1 (busy, with
done and every fail flag clear) and ``MBIST_FAIL`` reads 0, long before the
first read of the test could set a flag. ``s_axis_samp_tready`` must fall
after the write. While the testbench polls a running test, ``MBIST_STATUS``
must show busy or done but not both, and no fail flag outside the inverted
set. At the end it must read exactly ``{invert, done}``, ``MBIST_CTRL`` the
invert field with start clear, and ``MBIST_FAIL`` the expected capture:

.. list-table::
   :header-rows: 1

   * - Test
     - ``MBIST_FAIL``
   * - clean
     - 0
   * - macros inverted
     - valid, the lowest inverted macro, element 1, word 0

Every inverted macro fails first at element 1, word 0, where all macros read
together, so the capture names the lowest one. The same capture and exactly
the inverted flags are required at the first fail flag of the tests that a
core reset ends, and after that reset all three registers read 0.

The test time is taken at the ports. The held sample writer refuses the
input from the start until the held units are released, and the testbench
counts the ``clk_core`` cycles from the fall of ``s_axis_samp_tready`` to its
rise. A test from an empty record queue needs the 12,288 operation cycles
(512 words, ten operations a word on each of two backgrounds and four in the
mask element) and five more for the switch of the pins, the last compare
and the release. 12,293 cycles were measured on the first run of the RTL,
and every test from an empty queue must take exactly that. A sequencer
that drops or repeats an element, or a word, fails the check. A test that
waits for the record queue is only required to take at least 12,288.

While the test of macro 6 runs, the testbench checks what the other
interfaces do:

- a read and a write of ``PATH[9][1]``, ``EST_HI[10]``, ``EST_LO[79]`` and
  ``USER_CTRL``, ``USER_AMP`` and ``USER_NOISE`` of user 5 each end with
  ``pslverr`` and read 0. The ``PATH`` write changes nothing, so that
  register reads 0 after the test
- ``ID``, ``PARAMS``, ``PASSES``, ``FILTER`` and a cell register answer as
  usual, writes included
- a write of 0x7F01 to ``MBIST_CTRL`` (start with a new invert field) and of
  0x1500 (invert field alone) complete without ``pslverr`` and change
  nothing: ``MBIST_CTRL`` still reads 0x4001, and the test ends with the flag
  of macro 6 alone after exactly 12,293 cycles

A start in the first ``pclk`` cycle after a reset either ends with
``pslverr`` and no effect, or starts a test, as for any access after a
release. With ``pslverr`` the registers must read as before the start (0
after a core reset, and the invert field written before the reset and done
after an APB reset), otherwise the test must complete with its exact time.
On the present RTL the start after the core reset ends with ``pslverr`` and
the one after the APB reset starts a test.

The case ``mbist_traffic`` is written by ``model/gen_cases.py`` at three and
five channels. The model follows a test as a core reset of the units ahead
of the record queue. The queue keeps its records, ``PASSES`` keeps counting,
the path-word valid flops clear, and every memory word becomes undefined, so
that a read of an estimate or user word, or a measurement of a user whose
``USER_CTRL`` was not written again, is refused by the generator. A held sink
normally makes the records of its window uncertain. A hold entry with the
exact flag is instead taken as one that the queue holds whole, and the
generator refuses it when more than 64 records fall in it. The case has
three parts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Steps
   * - queued records
     - three cells with traffic for three symbols after the first boundary. The sink is held two
       symbols before the input stops, and 3,000 cycles later, with the
       records of the last symbols in the queue, a test starts. After 1,500
       more cycles ``MBIST_STATUS`` reads busy and ``PATH[0][0]`` is refused.
       The sink resumes and the test completes. Every record is certain and
       must arrive in order and unchanged.
   * - traffic after the test
     - ``MBIST_STATUS``, ``MBIST_FAIL``, ``PASSES`` and a cell register read
       as the model gives, and ``PATH[1][0]`` reads 0. ``PATH`` and
       ``USER_CTRL`` are written again and seven symbols of traffic follow,
       the first beat at frame position 0, every record checked
   * - test ended by a core reset
     - a test started in mid-traffic, so that records not yet in the queue
       become uncertain, and a core reset 4,000 cycles later. The registers
       read 0 and two symbols of traffic follow with no path written.
       ``PASSES`` stays 0, no record arrives and every ``PATH`` reads 0
       (review M4)

On both levels the bench passes with these steps, and the sign-off's bench
took 31.5 s for the 11 runs of ``fdpch`` and 37.6 s for the 12 runs of
``fdpch480`` (``rtl_simulation_s``, run with ``-j 3`` and ``-j 4``). The bench
alone reached 99.6% and 99.9% of lines and 98.7% of branches, and caught 28
of 30 mutants over all modules and 17 of 20 in control logic on each level.
Every mutant that the draws placed in the self-test (5 on ``fdpch``, 7 on
``fdpch480``, in ``mem_bist``, the wrappers' compare and depth, the register
block and the reset gate) was caught. None of the four survivors of either
level is in the self-test.

Copies of the RTL with one change each were run through the three runs in the
four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Outcome
   * - mask element skipped
     - fails, the input is refused for 10,245 cycles
   * - held units released one cycle early
     - fails, 12,292 cycles
   * - capture of the highest failing macro
     - fails, ``MBIST_FAIL`` names macro 6 in the test of 0x7F
   * - capture of the sequencer's present word address
     - fails, word 1 captured
   * - fail flag set only in the cycles of a mismatch
     - fails, the flag of macro 6 is clear at done
   * - fail flag not cleared by a start
     - fails at the start of the clean test
   * - expected bits of the upper groups swapped, or the mask element's
       first read expecting ``~D`` in the upper half
     - fails, every flag set in the clean tests
   * - depth ignored in the compare
     - fails, flags set in the clean tests
   * - test started before the record queue is empty
     - fails, a record of all ones leaves in ``mbist_traffic``
   * - path-word valid flops kept at a start
     - fails, ``PATH[9][1]`` reads 0x155 after the test
   * - memory words answered during a test
     - fails on the read of ``PATH[9][1]``
   * - start accepted while a test runs
     - fails, ``MBIST_CTRL`` reads 0x1501
   * - word address or element captured one stage early
     - passes

The last two cannot be seen at the ports. Every inverted macro fails first at
element 1, word 0, and one stage earlier the sequencer still holds that
element and, in the write phase, that word. Only a real fault at another word
would tell them apart, as for a mutant that removes one input of a group's
reduction. Such changes are left to the self-test's own fault-model check.

Port digests
------------

Release 1.7 lowers power and must leave every output port unchanged in every
cycle. The testbench compares records and register reads, but not the cycle
of each output, so both levels are also held to the ports of release 1.6
(commit ``e037038``) through digests committed in
``tests/cases/port_digests/LEVEL.txt``.

``tests/monitors/port_digest.sv`` is compiled beside ``tb/fdpch_tb.sv`` as a
second top and reads the ports through ``fdpch_tb.dut``. It samples two
streams at falling clock edges, half a period away from every register update
and from every input change of the testbench:

.. list-table::
   :header-rows: 1

   * - Stream
     - Sampled at
     - Ports
   * - ``core``
     - falling edge of ``clk_core``
     - ``s_axis_samp_tready``, ``m_axis_rec_tvalid``, ``m_axis_rec_tdata``,
       ``scan_out``
   * - ``apb``
     - falling edge of ``pclk``
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``

Each bit is taken as a value bit and an unknown bit, so 0, 1, X and Z give
different digests. The samples of a stream are counted from the first falling
edge of the simulation, the reset included, and cut into blocks of 1,024. A
block's digest is the 64-bit FNV-1a hash of the bytes of its samples. The
monitor prints one line per block, and the last, partial block at the end of
the run's release 1.7 part.

The testbench sets ``base_run_done`` at the point where the run ended in
release 1.7, before any memory self-test step. The monitor takes no sample
after it, prints the partial blocks and a line ``PORT_DIGEST_END`` with the
time, so a run with appended steps is compared over exactly its release 1.7
length. A run without such steps finishes in the same time step, and the
monitor then prints both at the end of the simulation. The check prints the
end time of each equal run, and fails a run whose log has no end line.

The runs of a level are its case folders (``tests/cases`` for ``fdpch``,
``tests/cases/five_channels`` for ``fdpch480``) as ``+test=NAME``, followed by
the entries of its bench and of its ``[[extra_bench]]`` tables on
``fdpch_tb`` that are not yet listed, each with ``+period_ns=8.68``. They run
in the four-state simulator with four threads each, three at a time
(``DIGEST_JOBS``). Registers start unknown there, and the Verilator options of
the random-start reset runs have no effect.

A digest file starts with a line that names ``scripts/port_digests.py`` and
the commit that it ran on. Each run follows as a line with its plusargs and
one line per block with the stream, block, number of samples and digest. The
files are written from a clean checkout of a release in ``DIR`` by::

    make port-digests LEVEL=fdpch DIGEST_SOURCE=DIR
    make port-digests LEVEL=fdpch480 DIGEST_SOURCE=DIR

The generator takes the RTL, testbench and cases of ``DIR`` and the monitor
and run list of this checkout. The monitor reads the testbench's end mark,
so a checkout from before release 1.8 needs the monitor of its own
commit. It simulates every run twice and writes nothing
unless every run ends in ``BENCH PASS`` with the same digests both times. A
checkout with uncommitted changes is refused. On ``e037038`` every run of both
levels passed and repeated:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - ``core`` blocks
     - ``apb`` blocks
   * - ``fdpch``
     - 37
     - 5,525
     - 2,411
   * - ``fdpch480``
     - 18
     - 2,859
     - 1,245

``make check-digests`` (with ``LEVEL=fdpch480`` for the other level) runs the
same runs on the RTL of this checkout and compares every block with the file.
For each run that differs it prints the first differing block of each stream
with its cycles, counted from 0 at the first falling edge. The check fails
when a block differs or is missing on either side, when a run of the level
has no digests, when a run does not end in ``BENCH PASS``, crashes or runs
out of its 600 s, and when a line of the file cannot be read. A run whose
case folder the baseline commit does not have (``mbist_traffic``) has no
digests by design, and is listed as new and not compared.
``FIGURE port_digest_mismatches`` counts the failing runs.

The check is part of ``make ci`` on both levels and of ``own-checks``. On a
machine shared with other jobs it took 13 s for ``fdpch`` and 6.5 s for
``fdpch480`` with three runs at a time, and 33 s and 19 s with the levels side
by side and one run at a time each, as ``make ci`` runs it. A record sent one
cycle late passes every run of the bench but fails the check
(``record_late`` in :doc:`checks`, *Planted faults*). The check also fails
unless the file names the baseline commit (``DIGEST_BASELINE`` in
``checks.mk``), so that digests written from a later commit cannot pass.

The random-start reset runs start from unknown values in the four-state
simulator, so no digest compares a random start of release 1.7 with one of
release 1.6. Those runs pass in the sign-off's bench and gate-level runs,
which check the outputs after reset against the bench alone.

Power-only enables
------------------

The enables of release 1.7 that save power without changing a port are each
checked by an assertion next to them, which fails when the enable opens in a
cycle whose loaded value is not used: a sample bank read in a beat that
takes none of its words (the held slot of a later beat of a pass from an odd
chip does not count), the sample write data loaded before no write, a bank
address changed without that bank's access, a macro's pin register gate
opened in a cycle that follows no read, and the SIR unit's start, operand,
A*A and user-state request gates and the request gates of the path table and
partial sums opened before no use. The assertions run in every simulation of
the RTL, the port digest runs included, and name the enable in their message.
Eleven planted faults widen one enable each and were seen to fail the digest
check with the assertion's message while the testbench passed (all but
``bank_read_wide`` and ``sir_start_wide``, which also change a record).

The sign-off draws its mutants from the RTL without assertions, so these
assertions kill none of them. A mutant of a power-only enable that changes no
output is replaced by the sign-off's own proof.

Faster grade
------------

At 138.24 MHz (``clk_core`` 7.23 ns) ``fdpch480`` takes a chip every 36
cycles instead of 30, and nothing else changes at its ports. The testbench
and its cases stay at 30 cycles. The grade is tested by ``make
check-fast-grade LEVEL=fdpch480`` (:doc:`checks`, *Faster grade*), which runs
a copy of the testbench with a chip of 36 cycles and a symbol of 9,216 cycles
on cases that the model writes for that period. The check is one of
``fdpch480``'s own checks, so ``make signoff`` runs it.

Cases
~~~~~

A copy that changed the chip spacing alone would count passes in windows of
7,680 cycles and see too few of them, and cases written at 30 cycles would
place their races elsewhere at 36 and pass without meeting them. The model
and the generator therefore take the chip period (``--beat-cycles``, 30 by
default). These figures follow it:

- the model's own clock, one beat in 36 cycles, which decides which records
  and reads are certain
- the slack of a beat's slot, in which the testbench hides a wait of up to
  two cycles less than the chip period (28 or 34 cycles), so that the waits
  of ``walk_take``, ``aligned_scan`` and ``walk_pop`` move a beat by the
  cycles that they intend
- the six phases of ``aligned_scan``'s boundary work, a sixth of the chip
  period apart (6 cycles at 36), so that they still cover the period against
  the scans
- the offsets of ``event_resets``' cut reads, taken in steps of the 7.23 ns
  period, so that the resets still fall in each of the first 16 cycles of a
  transfer

At 30 cycles the generator writes the 40 cases of ``tests/cases`` and the
23 of ``tests/cases/five_channels`` as they are committed, and at 36 cycles
the 22 below, and every case check passed. The strobe cases whose records
changed when cut passes were dropped are listed in *Strobe cases*.

``model/gen_cases.py --channels 5 --beat-cycles 36`` writes the cases below
to ``tests/cases_fast``. They are the cases whose races and sweeps are timed
against the chip period.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Race at the chip period
   * - ``workload``
     - 96 passes in every symbol, the record latency and all 480 users
   * - ``delays_wrap``
     - delays of 0 to 511 half-chips, the frame wrap, a strobe mid-run and a
       code change while passes of the symbol before still wait
   * - ``config_midrun +stalls +seed=2``
     - code swaps at 24 boundaries in a row while passes of the symbol before
       wait, with input bursts
   * - ``aligned_zero``, ``aligned_scan``
     - the boundary work of 12 cells while the first passes are ready, and
       its end at six phases of the chip period
   * - ``paths_boundary``, ``start_twice``, ``reenable_path``
     - paths rewritten, moved, or switched off and on again at a boundary,
       the first two while passes of the cell still wait
   * - ``strobe_hold``, ``retime_load``, ``retime_reload``, ``rescramble``
     - strobes, timing moves and new x states at boundaries under full load,
       with at least 72 passes waiting where the case asks for it
   * - ``walk_take``, ``walk_pop``, ``hold_wake``, ``scan_tie``
     - takes, writes, waits and window openings aimed at the chip walk, the
       loader and the boundary work, in cycles from the beat
   * - ``timing_held``
     - two boundaries in a row with a full write queue
   * - ``event_resets``, ``event_held``
     - reads cut by resets in each of the first 16 cycles of a transfer, and
       reads while the walk is held
   * - ``strobe_sums``, ``start_skip``, ``start_kept``
     - the window cut between path 0's and path 1's pass, the two windows
       opened past path 0, and a pass of the list before a move that is taken
       after the next move, timed in chips from the boundary

The other cases are left out for the following reasons.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Reason
   * - ``hold_write``
     - its write lands inside a hold of over 1,000 cycles, so nothing in it is
       timed against the period. Its rounds two symbols apart reach the
       backlog bound only at 30 cycles, and the generator refuses the case at
       36
   * - ``strobe_storm``, ``strobe_storm3``, ``storm_latency``
     - their passes take the same cycles at either period, so at 36 cycles
       they span fewer chips, and the 30-cycle runs that ``check-latency``
       judges in time at both levels are the harder ones. Written at 36
       cycles into a scratch folder, the three passed on the mended scheduler
       with ``record_latency_chips`` 310, 310 and 293 and no refused cycle,
       against 354, 354 and 333 at 30 cycles
   * - ``retime_return``, ``retime_repeat``
     - for the same reason. They were not written at 36 cycles
   * - ``cell4_change``
     - cell 4 runs alone on four paths, so no pass waits and no write meets
       the walk
   * - ``backpressure``, ``dropped_read``, ``sir``, ``sir_cadence``
     - holds, drops and filter results are counted in records and symbols.
       The slow sink takes a record per chip period in the copy too, and the
       pauses of ``dropped_read`` are aimed at the pass, not at the beat
   * - ``registers``, ``core_reset``, ``apb_reset``, ``mbist_traffic``
     - registers, resets and the self-test run in ``pclk`` cycles or in the
       self-test's own 12,292 cycles, whatever the chip period
   * - ``input_wait_read``, ``input_wait_resets``, ``input_wait_burst``,
       ``input_wait_hold``, ``input_wait_clear``
     - their waits come from beats offered back to back and from held walks,
       not from the spacing of beats. Exact reads are the exact bench's
       (*Exact input wait check*)

Results
~~~~~~~

Every case passed on the RTL of release 1.8 with all its certain records
matched, and ``workload`` measured 96 passes a symbol and a latency of 428
chips (466 at 30 cycles). The figures of each case and the failures seen on
bad inputs are given in :doc:`checks`, *Faster grade*.

The generator aims the sweeps of ``walk_take`` and ``hold_wake`` with bus
figures measured at 8.68 ns (16 cycles an APB access, 7 cycles to a write's
completion). At 7.23 ns an access of the same length in ``pclk`` cycles spans
about three more ``clk_core`` cycles, so the offsets of their writes can lie a
cycle or two from the estimate that the case checks hold. The takes and waits
that depend only on beats are not affected. ``hold_write`` stays untested at
36 cycles.

With the present cases, ``make check-fast-grade LEVEL=fdpch480`` on release
1.10 fails 4 of the 22 cases, ``delays_wrap``, ``strobe_hold`` and
``walk_pop``, whose cut passes release 1.10 runs, and ``start_kept``. The
same 22 runs of the copy passed on the mended scheduler.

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

The bench of ``fdpch`` has 12 runs, the sign-off's limit, and its extra
benches have 33 more on the testbench and one on ``apb_abort_tb``. That of
``fdpch480`` has 12 runs, and its extra benches 14 more and one on
``apb_abort_tb`` (see *Two products*).

Surviving mutants
-----------------

The recorded sign-off of release 1.2 (run record 08) drew 30 mutants over all
modules and 20 in control logic from the 1.2 RTL. The locked runs alone
caught 28 of the 30 (93.3%, against 85%) and 17 of the 20 (85.0%, against
70%), and the bars bind on them alone at a release. With the extra bench,
mutant 91 is caught as well (by ``retime_reload``), and four survive.
Mutant numbers are those of ``mutants.csv`` of that run.

On the patched design of release 1.3 the recorded sign-off of the change
(run record 10) caught 28 of 30 and 18 of 20 mutants with the patched
testbench. Its survivors are mutants 25 and 26 of its own draw, the same
changes as 25 and 26 below, so the new register's lines left no survivor.
The control draw set aside 95 and 97 by the rule for RAM pins.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Outcome
   * - 25: any decoded access to ``CELL_TIMING[10]`` or ``CELL_XSTATE[10]``,
       reads and refused writes too, marks cell 10 for a reload
     - ``registers`` and ``config_midrun`` (reads and refused writes of cell
       registers)
     - survives, as its twin did in release 1.1. Cell 10 then moves to a new
       slot at its next boundary and rebuilds its code, with the same
       configuration, so only the time of its first pass changes
   * - 26: bit 1 of the walk's cell index inverted in the test that the
       walk still has cells to read
     - every run
     - survives, and cannot be caught: the index runs from 0 to 12, and the
       inverted bit maps 0 to 11 onto 0 to 11 and 12 onto 14, so the test
       ``index <= 11`` gives the same answer for every value it can hold
   * - 90: the estimator's APB access in flight not counted as pending
     - six bursts of 13 back-to-back reads and writes of estimate words
       in ``config_midrun``, with every read checked against the model
     - survives, as in releases 1.0 and 1.1. The repeat that the mutant
       allows reads or writes the same word with the same data and mask,
       and from reading ``cfg_regs`` the next request needs at least three
       cycles after a done, so no sequence of accesses at the ports can meet
       it
   * - 100: the previous delays of the boundary work written in every idle
       cycle, from whatever the path table's read data holds
     - own case ``reenable_path`` (path 0 of a cell switched off and on
       again with its old delay), written for it
     - survives, and cannot be caught: from reading ``pass_scheduler``, a
       previous delay is read only where its previous enable is set, and
       both are written by the same read of the cell's word during the work,
       after the idle cycles. ``reenable_path`` catches the nearby change in
       which the previous enables are set instead of cleared (a record of
       user 64 differs), which the draw did not pick

The draw of release 1.1 (run record 06) left mutants 17, 22, 90 and 94
alive. Their code is kept (22 and 90 are drawn again above as 25 and 90) or
rewritten in release 1.2 (17 and 94, in the slot reload and the window end).

Release 1.0's mutants 16, 21 and 27 were answered by the APB output timing
check, ``sir_cadence`` on frame symbols 32 to 43 and the write rate check
(see the run records of that release). Their code changed in release 1.1,
except for the ``pclk`` multiplexer that mutant 16 inverted.

Survivors of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~

The recorded sign-off of release 1.8 left mutants 27, 28, 90 and 97 of
``fdpch`` and 1, 15, 93, 107 and 109 of ``fdpch480`` alive on the bench.
Numbers are those of that run's ``mutants.csv``. Where the description was
not enough, the change was read from the mutated netlist of the draw. Each
change that a new step was tried against was applied by hand to a copy of the
RTL and run in Verilator.

After the clean test of ``registers``, the bench reads ``EST_HI`` and
``EST_LO`` of paths 0 and 95 and the three user registers of user 0 and of
the last user (239 or 479). A completed test leaves 0x5555_5555_5555_5555 in
every word, so the fields give the following values:

.. list-table::
   :header-rows: 1

   * - Register
     - Word bits
     - Value
   * - ``EST_HI``, ``EST_LO``
     - 63:32, 31:0
     - 0x55555555
   * - ``USER_CTRL``
     - 63, 62, 61:50
     - 0x40000555
   * - ``USER_AMP``
     - 49:34
     - 0x00005555
   * - ``USER_NOISE``
     - 33:10
     - 0x00555555

Both levels pass these reads. They do not catch mutant 93.

Mutant 27 makes any decoded access to ``CELL_TIMING[10]`` or
``CELL_XSTATE[10]`` mark cell 10 as written, and the decoded address stays
after the access, so the mark is renewed at every boundary until the bus
moves on. It is answered by the case ``timing_held``, which ``sir`` plays on
both levels after its own steps, following a power-on reset. Cells 0 to 10
share one timing, and cell 10 alone has paths and users. Before a boundary
the ``CELL_CODES`` registers of cells 0 to 9 are written again with their
values, and then ``CELL_TIMING[10]`` with its timing plus one, which stays
the last access of the bus until 40 chips after the boundary. The boundary
work of 11 cells starts at the boundary, cell 10 last, and cell 10 has its
next boundary one chip on. Beats from four before the boundary to seven after
it come back to back, so the write queue is full at both boundaries. In the
unchanged design the second boundary takes no new slot and the run passes.
With mutant 27 applied by hand, cell 10 is marked again there, the walk
waits for its boundary work, and the run fails at the write rate check::

    BENCH FAIL: beat 874 refused for 26 cycles at a full write queue (at 2352996.100 ns, run sir)

The walk stayed held for the boundary work of the cells ahead of cell 10, so
the first refusal past 25 cycles ends the run. The sign-off's own mutant 27
fails ``sir`` with the same line. No port or register was found
to show the other survivors in a short run, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``fdpch`` 28: bit 1 of the walk index inverted in
       ``walk_index <= LAST_CELL``
     - as mutant 26 of release 1.2. The index holds 0 to 12 (a held cell
       loads its number, at most 11), and the inverted bit maps 0 to 11 onto 0
       to 11 and 12 onto 14, so the test gives the same answer for every value
   * - ``fdpch`` 90: the estimator's APB access in flight not counted as
       pending
     - the same change as mutant 90 of release 1.2 (see above)
   * - ``fdpch`` 97: the write enable of ``old_delay`` held high in idle
       cycles of the boundary work
     - the netlist places the inverted constant in the enable of
       ``old_delay``, not in ``old_enable``. This is the change of mutant 100
       of release 1.2: a previous delay is read only where its previous
       enable is set, and the work sets that enable from the same read that
       writes the delay. A copy in which ``old_enable[0]`` stays set in idle
       cycles instead fails ``reenable_path`` (record of user 64), but that
       case is in the extra bench, and the drawn change passes it
   * - ``fdpch480`` 1: carry term of bit 12 stuck at 1 in the imaginary
       four-chip sum of the despreader
     - the four terms are 9-bit values, so both carry rows are 0 at bit 12
       and ``carry_3[13]`` is 0 in the unchanged sum. The change sets it in
       every beat, which adds 8,192 to the sum 64 times in a pass, 2^19 in
       all, and the 17-bit accumulator drops that
   * - ``fdpch480`` 15: operand bit 14 stuck at 0 in the SIR unit's high
       partial product, ``a * b[15:8]``
     - it changes a product only for an operand of 16,384 or more with bit 14
       set and a second operand of 256 or more, that is ``A`` or the noise
       term ``mn`` of 16,384 or more, or ``N`` with bit 14 set and a target
       ``T`` of 16.0 or more. Even then the own command changes only where
       ``A``\ :sup:`2` lies less than 2\ :sup:`26` (``T`` >> 8) below
       16 ``T`` ``N``. No expected record of any case reaches ``N`` above
       2,518 or ``A`` above 3,128, and a signal that gives ``N`` of 16,384
       (``|re - im|`` of 131,072 at the SIR unit) is far beyond a short step
   * - ``fdpch480`` 93: ``bist_write`` inverted in the path table's BIST write
       enable
     - the test's writes do nothing, and each read writes the data that the
       broadcast holds under its mask. The macro passes written data through
       to ``A_DOUT``, so every read returns the expected word, and the two
       reads of element 12 leave the complement in both halves, as the
       unchanged test does. Only the contents during a test differ, and a
       test ended by a core reset leaves them undefined. The copy passes the
       reads above
   * - ``fdpch480`` 107: the valid flag of cell 5's code store never reset
     - as mutant 103 of release 1.6. The code generator and the scheduler
       share the units' reset (core reset and the memory self-test), which sets
       every reload flag, so the first pass of cell 5 after it rebuilds its
       code from ``CELL_XSTATE`` and writes the store, valid flag included,
       before the next pass of the cell is loaded
   * - ``fdpch480`` 109: ``|work_pending`` stuck at 1 in the idle state of
       the boundary work
     - the netlist applies it to the next value of ``work_cell`` alone, which
       then loads the lowest pending cell, or 0, in every idle cycle. As for
       mutant 105 of release 1.6, no request, arrival or done reads
       ``work_cell`` in idle cycles, and the cycle that leaves idle loads the
       same value as before

With these steps, ``signoff run signoff/LEVEL.toml --only
bench,coverage,mutants -j 2`` gave the following, with both levels running
side by side. The mutant figures are over the bench and the extra benches,
and those of the bench alone follow in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``fdpch``
     - ``fdpch480``
   * - simulation time of the bench's runs (``rtl_simulation_s``)
     - 36.8 s
     - 36.2 s
   * - lines and branches covered
     - 100% and 99.3%
     - 99.9% and 99.1%
   * - mutants caught, all modules
     - 29 of 30 (29)
     - 28 of 30 (28)
   * - mutants caught, control logic
     - 18 of 20 (17)
     - 17 of 20 (16)
   * - survivors
     - 28, 90, 97
     - 1, 15, 93, 107, 109

``make check-digests`` passed on both levels, with ``timing_held`` listed as
a new run and not compared.

The release run of commit ``a0b9acd`` drew two more control mutants that
the main bench left alive: 91 of ``fdpch`` (``config_taken[4]`` inverted
as the condition that clears cell 4's restart flag) and 108 of
``fdpch480`` (cell 11's register write stuck at 1, so that a write of any
cell's timing, scrambling state or codes also loads cell 11's). Mutant 108
is answered at the end of ``registers``: every cell's ``CELL_TIMING``,
``CELL_XSTATE`` and ``CELL_CODES`` are written with values of their own,
from cell 11 down to cell 0 and then from cell 0 up, and read back after
each round. With mutant 108 applied by hand the run fails::

    BENCH FAIL: CELL_TIMING after writes of every cell: register 06c0 reads 00000000, expected 00002b09 (at 1023994.170 ns, run registers)

The mutated netlist applies mutant 91 to cell 4's restart flag
(``restart_written[4]``) alone, and its written flag works as before. The
restart flag is cleared in every cycle without a write of the cell, so a
timing or x state write after the cell's first boundary moves the cell to a
new slot without its reload flag. The code generator then continues the code
state of the symbol before, which was built from the old x state. No
register shows the flag.

It is answered by the case ``cell4_change``, the twelfth run of the bench of
``fdpch``. Cell 4 runs alone on four paths. At its second boundary after the
paths are enabled it takes new code numbers, path 1 moved from 90 to 120
half-chips and path 3 switched off, and three symbols later a new x state
alone, with the timing unchanged, so the code state would continue. With the
restart flag of cell 4 changed by hand in a copy of the RTL, the run fails
at the first record after the new x state::

    BENCH FAIL: record 10 mismatch: expected 2a021115c00000c0 (user 84 symbol 4 tpc 0 up 0 start 1 A 4444 N 12 low 0), got 2a02702080000050 (user 84 symbol 4 tpc 1 up 1 start 1 A 520 N 5 low 0) (at 480364.220 ns, run cell4_change)

A copy in which both flags of cell 4 are cleared in this way fails as well,
because the path words, written after the cell's first boundary, are never
taken and ``PASSES`` reads 0 at the end. ``signoff run signoff/fdpch.toml
--only lock,design,bench,coverage,mutants -j 4`` then gave the following for
``fdpch``, with the bench alone in parentheses. Its draw is that of release
1.8, and mutant 91 is caught by ``cell4_change``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - ``fdpch``
   * - simulation time of the bench's 12 runs (``rtl_simulation_s``)
     - 37.3 s, of which 1.5 s for ``cell4_change``
   * - lines and branches covered
     - 100% and 99.3% (99.6% and 98.8%)
   * - mutants caught, all modules
     - 29 of 30 (29)
   * - mutants caught, control logic
     - 18 of 20 (18)
   * - survivors
     - 28, 90, 97

``make check-digests LEVEL=fdpch`` passes with the 37 runs of release 1.6
equal and ``cell4_change`` listed as a new run, not compared.

Survivors of the scheduler mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recorded sign-off of commit ``ba347c6`` drew new mutants in the mended
scheduler's lines. On the bench alone it left mutants 28, 90, 96, 98 and
102 of ``fdpch`` and 1, 15, 93, 106 and 108 of ``fdpch480`` alive. Mutants
28, 90, 1, 15 and 93 are the changes of the table above under the same
numbers, and 106 and 108 are the changes of its mutants 107 and 109. The
three new ones change lines of the mend, and no run can show them, for the
reasons below, which were worked through the RTL and not run as copies.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``fdpch`` 96 and 98: ``old_empty`` stuck at 0, in the flag write of
       the slot being left and in ``carried``
     - after an empty list the other slot then keeps its flag, or takes the
       flag that the new slot held, instead of being cleared. Every path
       enabled in the first list after an empty one has its flag of the new
       slot set, because no previous enable exists, and its first pass takes
       the other slot's flag with its own, since no window uses the other
       slot then. A path that is disabled there gets its flag from the
       comparison at the move that enables it, again against a list without
       it. A path whose first window skips it keeps its own flag and carries
       the other one along with it. No pass therefore changes its start flag
   * - ``fdpch`` 102: ``previous_young`` never reset
     - it marks the chip before the one in hand, and it is written at every
       walk start from ``walk_young``, which is reset. The first chip after
       a reset has no open window to close, since the fill counts are 0, so
       neither ``replace_window`` nor the closing ``e_max`` reads it before
       its first write

Survivors of release 1.12
~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of commit ``b0c2bf0`` (run record 20) drew its mutants from
the RTL of release 1.12 and judged them on the 12 main runs alone. It caught
29 of 30 and 14 of 20 at ``fdpch`` and 27 of 30 and 15 of 20 at
``fdpch480``, each at or above its bar. The survivors below were worked
through the RTL; only 106 of ``fdpch`` was run as a copy. Those marked open
change what the block does and have no main run that shows them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``fdpch`` 26: bit 1 of ``walk_index`` inverted in ``walk_index <=
       LAST_CELL``
     - equivalent. The index runs from 0 to 12, and for each of those values
       the inverted bit gives the same answer against 11
   * - ``fdpch`` 94 and 96: ``old_empty`` stuck at 0; 95: the reset of
       ``old_enable`` changed in bit 0
     - 96 is 96 of the scheduler mend above, and 94 the same change of the
       flag write. 95 leaves path 0 enabled in the list before an empty
       one, which the start flag's comparison reads only after a list
       without path 0, where every enabled path takes a flag anyway. Not
       proved
   * - ``fdpch`` 100: ``previous_young`` never reset
     - 102 of the scheduler mend above
   * - ``fdpch`` 90: ``apb_slot | apb_data_wait`` stuck at 0 in the
       estimator's APB wait
     - 90 of the scheduler mend above, the same change
   * - ``fdpch`` 106: ``~other_slot_live`` stuck at 1 in the walk's copy
     - caught by ``retime_recode`` in the extra bench, at record 66, run as
       a copy. No main run moves a cell into a slot still in use
   * - ``fdpch480`` 94: ``~load_cancel`` stuck at 0 in ``late_copy``
     - equivalent by reasoning. The copy takes the staged words, which the
       walk's read of the cell does not change, and the step that it gives
       up repeats without it, since the copy has cleared the waiting flag
   * - ``fdpch480`` 90: ``open_window`` stuck at 0 in one close gate; 29:
       ``newest`` bit 0 stuck at 1 in another
     - open. Each leaves one window's ``e_max`` of one cell unwritten where
       the window closes, and no main run reads that window's entries above
       the stale value
   * - ``fdpch480`` 97: ``~wake`` stuck at 0; 99: ``~walk_held`` stuck at 1
     - open. Both change how a walk held at a cell resumes, and the main
       runs of ``fdpch480`` hold the walk only at the backlog bound, which
       does not set ``walk_held``
   * - ``fdpch480`` 1, 15 and 93
     - 1, 15 and 93 of the scheduler mend above

Survivors of release 1.13
~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of commit ``fa26ace`` (run record 21) drew its mutants from
the RTL of release 1.13 and judged them on the 12 main runs alone. It caught
29 of 30 and 14 of 20 at ``fdpch`` and 27 of 30 and 15 of 20 at ``fdpch480``, each at or
above its bar. The survivors below were worked through the RTL; those marked
open change what the block does and have no main run that shows them. The
first bench of the mended RTL caught 13 of 20 control mutants at ``fdpch``,
so ``cell4_change`` gained a move of cell 7 that waits for its slot, which
catches 106.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``fdpch`` 26, 90, 93 to 95 and 100
     - the changes of 26, 90, 94 to 96 and 100 of release 1.12 above, with
       the same reasons
   * - ``fdpch`` 98: ``other_slot_live`` stuck at 0 where the waiting flag is
       set
     - open. The move copies nothing and its work writes the list at once.
       A copy of the RTL with the flag never set at any cell fails
       ``cell4_change`` at record 30, but the sign-off's mutant survives
       every run of both benches, and which cell it changes was not traced
   * - ``fdpch480`` 21: ``CELL_CODES[4]`` never reset
     - open. No run reads ``CELL_CODES[4]`` after an APB reset that follows
       a write of it (``wait_reset`` reads cell 11's)
   * - ``fdpch480`` 90: ``open_window`` stuck at 0 in one close gate
     - open, as 90 of release 1.12 above
   * - ``fdpch480`` 94: ``~load_cancel`` stuck at 0 in ``late_copy``
     - equivalent by reasoning, as 94 of release 1.12 above
   * - ``fdpch480`` 1, 15 and 93
     - 1, 15 and 93 of the scheduler mend above
   * - ``fdpch480`` 97 and 99
     - open, as in release 1.12

Known weaknesses
----------------

- The write rate check allows 25 cycles, but a chip event can wait much
  longer while the cell's own boundary work is pending at a move, where a
  cell needs a fifth window, and at the 480-chip backlog bound (:doc:`spec`,
  *Chip events*). A run that meets such a wait with a full write queue fails the
  check although the design works as specified. ``hold_write`` holds the walk
  for about 1,700 cycles and passes only because its held write keeps the
  next beat back, so the queue never fills. An early version of that case,
  held by strobes with all 12 cells held, failed the check after the wait:
  each empty window is freed by an offer read, one cell at a time in cell
  order, and cell 11 needed more than 25 cycles.
- A start flag set for a slot whose windows all ended before any pass of the
  path was taken (a pass dropped by a phase jump) goes to the path's next
  pass from either slot. No present case drops such a pass.
- A ``PATH`` write that the path table takes in the three cycles before a
  core reset ends with ``pslverr``, yet reaches the memory, as in release
  1.0. The reset sweep writes ``CELL_CODES[11]`` only, so this is known from
  reading the RTL.
- The back-to-back path-table bursts of ``config_midrun`` meet the
  estimator's own table accesses and the record queue seldom (four waiting
  cycles in the whole run), so that arbitration is exercised only lightly.
- ``INPUT_WAIT`` reads are exact only where no wait and no clear overlap the
  transfer. Elsewhere the bounds are as wide as the transfer, so a fault
  that moves the count by a cycle or two inside it is not seen. A copy whose
  waiting bit is not registered passes all four cases for this reason, and
  fails ``make check-input-wait`` (see *Exact input wait check*).
- That the sweep of ``input_wait_clear`` meets the overtaking edge rests on
  the present crossing timing (the clear acts about six edges after the
  write's setup phase). The bench cannot tell which step meets it.
- Saturation at 65,535 cannot be reached at the ports: held waits reach
  3,576 cycles here (``input_wait_clear``), and a wait at the backlog bound
  ends once the passes of one chip, 96 at most, have been taken.
- ``registers`` catches the inverted ``pclk`` mux input only through the
  APB output timing check, whose 0.5 ns window follows the bench's own
  ``pclk`` edges.
- The spare check compares the layout with the spare table of release 1.4
  (``doc/integration/spares_release_1_4.csv``), so a lost group, the last
  one included, or a lost, added, moved, turned or resized spare fails it.
  It judges the connections of a spare by their kind and not against the
  nets of release 1.4. An idle spare flop whose clock pin is moved to another
  leaf of the ``clk_core`` tree still counts as idle, and only the limit of
  eight sinks on a leaf and the frozen clock tree of a change's sign-off can
  see it. A damaged layout with ``spare_g05_flop_0`` on a leaf of six
  functional flops passes the check. ``spare_g19_flop_0`` is the only sink
  of its leaf in release 1.4, so a leaf is taken as a net of the tree whose
  every load is a flop's clock pin, and the check names a spare flop that is
  alone on its leaf.
- A spare flop whose data or clock pin has been rewired is in use and must be
  listed, even while its output drives nothing (planted fault
  ``spare_flop_data_rewired``). The scan checks still take a flop whose
  output drives nothing for idle and skip it, so they do not see such a
  flop, and the clock of a spare flop in use is left to the clock and timing
  checks. The trial change of ``make check-metal-eco`` takes its spare flop
  into use in this way, and lists it.
- ``make spare-table`` writes the table from whatever layout ``CHECK_DEF``
  names, so the table guards release 1.4 only while it stays as committed.
  A table written again shows in the history of the repository, not in the
  check.
- The spare check accepts a spare listed as used with an input left open.
- Paths through the asynchronous clear of ``u_cfg_regs.live`` into the
  ``DROPPED`` read clear of revision 1 are not timed, as for the other loads
  of ``live``. The exact bench covers the cut reads in simulation only.
- The exact input wait bench reads ``u_cfg_regs.acknowledge_toggle`` by a
  hierarchical name to know the cycle of each answer, and it assumes that a
  write of ``INPUT_WAIT`` is decoded in the cycle before the answer, which
  the specification does not state.
