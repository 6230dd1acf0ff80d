Reference model and test cases
==============================

The reference model (``model/fdpch_model.py``) computes every record of
``fdpch`` and ``fdpch480`` from the input beats and the control events, bit
for bit as given in :doc:`spec` and :doc:`interface`. It works per beat, not
per cycle. After each beat it writes the sample buffer and goes through every
cell and path with the staged and active configuration of each cell, the start
flags and the last-path rule. A boundary takes the staged configuration, and a
path that becomes ready at that beat runs its pass at once, so passes come in
the order of chip, cell and path. Each pass is despread with the Gold and OVSF
codes of the configuration that was active when it became ready, filtered,
combined and, after the last path, handed to the SIR unit. Records come out in
that order with their user, symbol and the beat that ends the user's symbol at
the cell's own timing.

The channel count is three by default, and ``set_channels(5)`` or
``--channels 5`` sets five. ``--channels 4`` sets four, a count that neither
product has, for the cases of :doc:`checks`, *Four channels*. The codes per
cell, the users, the ``CELL_CODES`` fields, the decoded user addresses and
``PARAMS`` follow the count (three codes, 360 users, ``PARAMS`` 0x00000014
and user registers up to 0x3678 at four channels).

The model is the reference of the function and the order, not of the
scheduler's structure. It follows the readiness rule of release 1.0, which the
windows and offers of release 1.1 reproduce, and it knows nothing of windows,
slots or the path table.

Small functions of the model can be used on their own to check units:
``gold_step``, ``gold_chips``, ``jump_matrices``, ``ovsf_chip``,
``despread_symbol``, ``channel_filter``, ``combine`` and ``sir_update``.
``python3 model/fdpch_model.py --jump-matrices`` prints the 256-chip and
2,048-chip jumps of the x and y registers as one row mask per result bit,
which the code generator's constants copy, and ``--selftest``
checks hand-worked values and a noise-free single-path cell.

Cut passes
----------

A pass whose ready chip comes less than 255 chips after a phase jump reads
chips on both sides of the jump, and the model does not run it. A phase jump
is a chip whose frame position is not the previous one plus one, other than
the first chip after a core reset. A cut pass takes no start flag, changes no
estimate or partial sum, and is not counted in
``PASSES``. It only marks the partial sums of its cell, so that a record of
the same symbol from the passes that did run is uncertain. A symbol whose
last path is cut gives no record and no user update, and its marks are
cleared at the cell's next boundary. The model lists the cut passes apart
from the passes that ran, and the case checks read both lists.

At every phase jump the model also clears every cell's partial sums before
the chip's passes, as the first pass of each new window does in the block.

What the model cannot know
--------------------------

Records and reads that depend on cycle timing are bounded, not simulated. The
model assumes that no beat is offered before its place in a schedule of one
beat every 30 ``clk_core`` cycles (plus the waits of the control entries),
that bursts hold at most 12 beats, that a pass takes at most 72 cycles plus
one cycle for each symbol that a code state kept per cell would have to
jump, and that ``m_axis_rec_tready`` is high except between a hold
and a release. The block's code generator keeps no such state and jumps
within the pass before (:doc:`spec`, *Scrambling and channelization
codes*), so the pass bound lies above its cycles. The bound is kept as it
was, so that the committed cases are written again byte for byte. A record is marked uncertain when it may be produced while
``m_axis_rec_tready`` is held low (up to 16 beats after the release), when
a core reset may cut it off, and when a pass of its symbol was cut. Such a
record keeps its predicted value, which the testbench still requires if it
arrives. Filter updates are modelled whether or not the record is dropped.

The model also tracks undefined state: the sample buffer before it is written,
the beats that a core reset may catch in the write queue, estimates and user
filters before their start flag, and any value whose update races a register
write. A case whose expected records or reads depend on such state, or whose
configuration write could land on either side of a cell boundary, is refused
by the generator. A write of the value already staged is allowed there,
because either boundary then takes the same set. It still moves the cell to a
new slot, which changes only when passes run.

Test cases
----------

``python3 model/gen_cases.py`` writes the 43 case folders of ``fdpch``
under ``tests/cases`` (a case name as argument writes only that case). With
``--channels 5`` it writes the 26 cases of ``fdpch480`` under
``tests/cases/five_channels``, and the first line of each of their files
names that option. The five-channel set holds the cases whose stimulus or
results follow the channel count, the resets, the read clears and the reload
of every slot, the cases of the mends of release 1.10 and the timing change
cases of the record latency: ``workload``, ``delays_wrap``, ``config_midrun``,
``backpressure``, ``sir``, ``core_reset``, ``apb_reset``, ``sir_cadence``,
``registers``, ``input_wait_resets``, ``input_wait_read``, ``dropped_read``,
``event_resets``, ``event_held``, ``rescramble``, ``mbist_traffic``,
``timing_held``, ``strobe_sums``, ``strobe_storm``, ``strobe_storm3``,
``start_skip``, ``storm_latency``, ``start_kept``, ``retime_return``,
``retime_repeat`` and ``retime_recode``. The scheduler's other cases do not depend on the channel
count and are written for three channels only. ``--channels 4`` writes
``workload``, ``wait_gate``, ``wait_gate_few`` and ``wait_reset`` under
``tests/cases/four_channels`` for ``make check-four-channels``
(:doc:`checks`, *Four channels*). ``backpressure``, ``dropped_read`` and
``sir`` take their lengths for any count other than three from five channels,
so they are not written at four. ``--channels 5
--beat-cycles 36`` writes the 22 cases of the 138.24 MHz grade under
``tests/cases_fast``, which :doc:`verification` lists (*Faster grade*).

The output depends only on fixed seeds, so a rerun gives identical files.
Users are named by cell, code and offset, so a case reads the same users at
either channel count. Four codes a cell give twice the records a symbol, so at
five channels ``backpressure`` and ``dropped_read`` hold the record sink for
10 and 8 symbols instead of 20 and 15, and ``sir`` runs for 18 symbols instead
of 28. ``sir`` is also drawn from seed 5050 there instead of 505, because the
draw of 505 gave the first record of a clean user a noise estimate of 1 and
failed the case's own check.

The input signal of each cell is a CPICH and ``NUM_CHANNELS`` - 1 F-DPCH codes
(two or four) carrying the TPC symbols of its ten user offsets, scrambled,
passed through up to eight paths with the configured delays and complex gains
per antenna, summed over cells, with noise, and rounded to 8 bits. The signal
follows the frame position that the block counts, so it moves with a frame
strobe or a core reset. SIR targets are set from a first run of the model,
near each user's measured SIR, so that both commands occur. That first run
keeps the partial sums across a phase jump, so that the targets, and with them
the stimulus of every case written before the sums were cleared there, stay as
they were.

Path enables are written about 256 beats after traffic starts, at a beat
clear of every cell boundary, so that the first symbols already run under
each cell's own timing.

The cases of the main bench are listed below. The others are described
with their runs in :doc:`verification`.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``workload``
     - 12 cells on one timing, eight paths each with delays of 480 to 511
       half-chips, all users (240 or 480), 15 symbols. Every symbol period
       has 96 passes.
   * - ``delays_wrap``
     - delays of 0, 1, 257, 510 and 511 half-chips among 96 paths, cells that
       cross from symbol 149 to 0 (code reload), and a frame strobe at beat
       2400 that moves every symbol boundary
   * - ``config_midrun``
     - a path moved and another disabled between two passes of one symbol, a
       cell timing, an x state and the code numbers written mid-run, one cell
       silent for 20 symbols and then enabled again. Cell 10 swaps between
       two sets of code numbers at 24 boundaries in a row while passes of its
       symbol before still wait, and six bursts of back-to-back writes and
       reads of estimate words of unused paths meet its passes
   * - ``backpressure``
     - ``m_axis_rec_tready`` held low for 20 symbols with 96 paths, so the
       record queue overflows. Records after the release are certain.
   * - ``sir``
     - a noise-free cell heard on antenna 0 only (its N stays 0 and every
       command is down) and three noisy cells heard on antenna 1 only, with
       targets that give both commands
   * - ``core_reset``
     - core reset in mid-traffic, ``PASSES`` read as 0 after it, user control
       words rewritten, traffic resumed
   * - ``apb_reset``
     - APB reset after a short pause, registers read back as cleared, traffic
       with the cleared configuration for three symbols, then rewritten
   * - ``sir_cadence``
     - 12 cells whose last paths finish on successive passes, with a record
       sink that takes one record in 30 cycles, on frame symbols 32 to 43
   * - ``registers``
     - reset values, refused accesses, range checks, read-back of every
       register type, the last user and the first user address above it
       (refused, and the last user unchanged), then short traffic and reads
       of estimates and user state

Most cases have a check of their own in the generator, which confirms that
the stimulus meets what the case is written for (boundaries, ready and cut
passes, records) and refuses to write the case otherwise. Where a check
depends on cycles, the generator estimates them from a schedule of one beat
a chip period plus the bus accesses and pauses of the control entries.
``passes_waiting`` counts the passes that became ready before a beat and
have not started when it is written, at one pass in 64 cycles.
``pass_takes`` gives the cycle at which each pass is taken, from the
scheduler's figures for a pick, a take and a pass. Cut passes are never
offered, so neither counts them. ``SlotModel`` is the model with each cell's
slot pointer added. A boundary moves the cell to its other slot after a
write of any of its cell or path registers, and the model lists every
boundary with its slot, so that ``retime_return`` can check its move back.

Held walks
~~~~~~~~~~

``hold_write``, ``input_wait_hold``, ``input_wait_clear`` and ``event_held``
need a chip walk that waits far longer than a chip period. A move into a slot
still in use now waits for the slot instead of holding the walk, so the four
cases hold it where the despreader falls behind. All 12 cells carry eight
paths at d = 510 and 511 (e = 255), so the 96 passes of a symbol are ready at
its last chip. Before each round boundary the moving cells are given a timing
one chip later. The boundary moves them to their other slot and opens a
window at x = 255 that repeats all eight paths, so up to 192 passes are ready
within two chips. A round of two symbols and a chip then brings up to 288
passes, more than the despreader runs in that time at 30 cycles a chip.

Rounds come two symbols and a chip apart, longer than the backlog bound, so
no move meets a slot still in use. The backlog then grows from round to
round until the walk waits at the chip 480 chips after a round boundary,
where the last pass taken is one of that boundary's window. The wait lasts
until the first pass of the window after it is taken. That chip is in the
event register and the next four are in the write queue, so the fifth beat
after it is refused through the hold.

At 36 cycles a chip the despreader keeps pace with such rounds. There
``event_held`` moves ten cells every symbol. Each moving cell then opens two
windows a symbol, and at the boundary one chip after a move it needs a fifth
window while the passes of the window from two moves before still wait. The
walk holds at that cell until the window has ended, with the chip in the
walk, so the sixth beat after it is refused. Each such move also waits for
its slot. The timing writes of every round come eight chips before its
boundary, after that wait has ended.

The generator estimates the holds from the pass log. Each pass is taken when
its pick stands and the descriptor is free, which it is once the code
generator has loaded the pass before, and starts when the pass before has
ended. A pass reads for 64 cycles plus one for each chip written meanwhile.
A chip waits from its arrival while the last pass taken became ready 480 or
more chips before it, until a pass of a later chip is taken, or until 160
cycles after the last take when no ready pass is left. The walk then waits
at a cell that needs a new window while four are live, until the oldest has
ended. Every hold delays the later chips by its length, and so do the bus
accesses that are known to wait (the ``PATH`` reads of ``event_held``, 29
cycles for each moving cell). The reads, writes and offers of each case are
placed on the held beats of the estimate, and the check of each case builds
the estimate again from its finished stimulus and requires:

- every chosen hold within the case's bounds,
- at least 300 cycles by which each chip that is not held escapes a hold,
  including the three chips before each chosen hold,
- in ``hold_write``, no hold but the one chosen, since it keeps the
  25-cycle rule for refused beats,
- in ``event_held``, slots free for the moves of cell 11 at its ``PATH``
  reads, and each timing write at least 300 cycles after the move before it
  has its slot.

.. list-table::
   :header-rows: 1

   * - Case
     - Moving cells, rounds
     - Holds used
     - Estimated hold required
   * - ``input_wait_hold``
     - 12, five two symbols apart
     - 2
     - at least 2,000 cycles
   * - ``input_wait_clear``
     - 12, thirteen two symbols apart
     - 10
     - at least 2,000 cycles
   * - ``hold_write``
     - 10 (not cells 5 and 11), four two symbols apart
     - 1
     - 1,000 to 3,500 cycles
   * - ``event_held``
     - 10 (cells 2 to 11), five two symbols apart, or seven a symbol apart
       at 36 cycles
     - 2
     - 1,000 to 3,500 cycles

The input wait cases need a beat refused 600 cycles and then at least 1,000
more after a clear. ``hold_write`` and ``event_held`` write a cell register
during the hold, and the write waits until every chip accepted before it has
been walked. Fewer moving cells keep their holds short, so that the write
ends within the testbench's limit of 2,000 ``pclk`` cycles an access. In
``hold_write`` cells 5 and 11 keep their timing. Cell 5 has a boundary at the
held chip of the last round, and its ``CELL_TIMING`` write five beats later
belongs to the boundary after it. A code change would serve as well in the
block, but the model flags a new code while passes of the cell from two
boundaries before still wait behind the backlog.

The model's own pass timing never holds the input, so its backlog at the end
of an overloaded case is far longer than the block's. These cases wait
before their final reads until the model has run it off.

Case files
----------

Every file is read with ``$readmemh`` and starts with a comment line. One
item is given per line.

.. list-table::
   :header-rows: 1

   * - File
     - Line contents
   * - ``params.hex``
     - number of chips, control entries and expected records, then the
       options (bit 0 set for a record sink that takes one record in 30
       cycles)
   * - ``chips.hex``
     - bit 64 pulses ``frame_strobe`` with the beat, bits 63:0 are
       ``s_axis_samp_tdata``
   * - ``control.hex``
     - [95:64] chip index N, [63:56] kind, [55:48] flags, [47:32] APB
       address, [31:0] data, sorted by N and carried out in file order after
       beat N-1 and before beat N (N may equal the number of chips)
   * - ``expected.hex``
     - the record, in model order
   * - ``expected_info.hex``
     - [63:32] beat that ends the user's symbol at the cell's own timing,
       [0] uncertain
   * - ``passes.hex``
     - for each chip index N, [63:32] most and [31:0] fewest passes finished
       when the entries of N are carried out

Control kinds are 1 (APB write), 2 (APB read with expected data), 3 (core
reset pulse of 200 ns), 4 (APB reset pulse of 200 ns), 5 (hold
``m_axis_rec_tready`` low), 6 (release it) and 7 (wait the number of cycles
in the data field before beat N is offered). Flag bit 0 expects ``pslverr``.
The patched copy of release 1.3 adds kind 8 (offer beat N at once and hold
the following entries until it has been refused for the cycles in the data
field; the run fails if it is taken earlier) and kind 9 (both resets
together), flag bit 2 (an ``INPUT_WAIT`` read that must be exact) and bit 3
(on a reset, the next access starts at the release), and option bit 1 of
``params.hex`` (long waits allowed). The model answers a read of
``INPUT_WAIT`` with no value, which the bench's wait monitor checks instead,
and its data field holds the least value that the case needs.
Reads that follow a pause are placed one chip index after it, and the beat
in between starts no pass.
