F-DPCH power-control symbol extractor
======================================

The block despreads the fractional dedicated physical channel (F-DPCH) of 12
emulated WCDMA cells. For every enabled user it produces one 64-bit record
per slot with the received TPC bit and the handset's own power command,
derived from a signal-to-interference estimate against the user's target. It
is built on IHP SG13G2, restricted to the yield-approved cell list, clocked by
``clk_core`` at 115.2 MHz (30 cycles per chip) and configured over APB on
``pclk`` (50 MHz, asynchronous). It contains seven SRAM macros, and its
standard-cell count is given under *Sizing*. ``fdpch480`` also has a
faster grade at 138.24 MHz (36 cycles per chip), with the same function in
every cycle (see *Clocks, resets and modes*).

One RTL gives two products, which differ only in ``NUM_CHANNELS``, the
correlator channels per pass (see *Products*):

- ``fdpch`` has three channels and serves 240 emulated handsets.
- ``fdpch480`` has five channels and serves 480. Its top holds ``fdpch``
  with ``NUM_CHANNELS`` set to 5 as ``u_fdpch`` and adds nothing, so its
  ports, clocks, modes, register map, record format and cycle rules are those
  of ``fdpch``. The instance names of this document lie under ``u_fdpch``
  in it.

Each product is synthesized flat and laid out as a level of its own, so both
can stand on one chip.

Release 1.2 serves the 12 cells with one copy of the scheduling logic: a
walk over the cells for each chip, one loader of offers and one scan for the
choice, over per-cell state kept in arrays. Its function, register map,
outcome of conflicting requests and order of passes and records are those of
release 1.1, which kept the pass order and the path configuration in the path
table, with those of release 1.0. At the ports, the scheduler takes one chip
in 14 cycles rather than one in two, so a beat refused at a full write queue
can wait up to 15 cycles (see *Chip events*). As in release 1.1, the input
can be held after two phase jumps of a cell within the time that its oldest
window takes to drain.

Release 1.3 adds the register ``INPUT_WAIT``, the longest time that a beat
waited at ``s_axis_samp``, so that the buffer in front of the block can be
sized and checked in the tester (see *Input wait*). The held input itself is
unchanged. Release 1.3 reached the layout as a change on the routed release
1.2 database. Release 1.4 has the same function, cycle for cycle, with the
register in the sources, and is a full layout again on the release 1.2
footprint (outline, pins and abstract). It carries groups of spare cells in
the base layers, so that a later fix can be made on the metal masks alone
(see *Spare cells*).

Release 1.5 is revision 1 of the 240-handset die, made on the metal masks
of the routed release 1.4 layout. A read of ``DROPPED`` or ``INPUT_WAIT``
clears the register at the clock edge at which its value is taken, so that
no event between a read and a clearing write is lost, and ``PARAMS`` gives
the revision (see *Event registers in revision 1*). On that die the logic of
revision 1 is made of spare cells of one group.

Release 1.6 takes revision 1 into the sources, so both products carry it,
and adds ``fdpch480``. It also decodes the user registers from
``NUM_CHANNELS``. Releases 1.0 to 1.5 answer the user registers of users 240
to 479 at three channels, an erratum of the released die
(:doc:`integration`, *Users above 239 on the released die*).

Release 1.7 lowers the power of both products with every port unchanged,
cycle for cycle. Release 1.8 adds a memory self-test of the seven macros,
started and read over APB (see *Memory self-test*). It runs a March test
through the macros' BIST pins at ``clk_core`` and gives each macro's result in
three new registers. No port is added, and until a test is started the
ports behave as in release 1.7 (:doc:`interface`, *Memory self-test*).
Release 1.9 adds that grade, on the same layout as 115.2 MHz and with the
RTL of release 1.8. Release 1.10 mends four behaviours at the ports: a
window cut by a strobe no longer leaves its partial sums to a later symbol,
no pass starts more than 245 chips after its ready chip, a path's start flag
survives two windows that skip the path, and an APB reset ends a held cell
register write (see *Combining*, *Chip events*, *Start flags* and
:doc:`interface`, *Resets*). Release 1.11 runs no pass whose chips reach back
across a jump of the frame position, so a record of a symbol that no strobe
cuts leaves in time after any sequence of strobes, and a start flag that a
cell's windows skipped goes to the path's next pass also when that pass is
one of the list before a move (see *Windows* and *Start flags*). Release
1.12 no longer holds the input at a move into a slot still in use, lets a
pass wait up to 480 chips, and builds every pass's code state from symbol 0
within the pass before, so the records after timing changes under full load
leave in time where the despreader's rate allows it (see *Generation
slots*, *Scrambling and channelization codes* and *Record latency*). Release
1.13 lets such a move wait for its slot while the pass gate of earlier moves
stands, and keeps the words that it copies through an APB reset in the wait
(see *Generation slots* and *Boundary work*).

Ports, registers, the record format and the outcome of conflicting requests
are given in :doc:`interface`. This document gives the function, the
arithmetic, the units and their interfaces, clocking, resets and the sizing.
Every quantity here is bit exact. The reference model
(``model/fdpch_model.py``) follows this document and the testbench compares
every record with it.

Timing units
------------

Both products run at 115.2 MHz, 30 times the chip rate. ``fdpch480`` also
runs at 138.24 MHz, 36 times the chip rate. No counter of the block assumes
a chip spacing, so only the figures below that depend on it differ between
the grades.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 115.2 MHz
     - 138.24 MHz (``fdpch480``)
   * - ``clk_core`` period in the constraints
     - 8.68 ns (1/115.2 MHz = 8.6806 ns)
     - 7.23 ns (1/138.24 MHz = 7.2338 ns)
   * - Cycles per chip
     - 30
     - 36
   * - Symbol (256 chips)
     - 7,680 cycles
     - 9,216 cycles
   * - Slot (10 symbols)
     - 76,800 cycles
     - 92,160 cycles
   * - Frame (15 slots, 150 symbols, 38,400 chips)
     - 1,152,000 cycles
     - 1,382,400 cycles
   * - Pass (one path, one symbol, four chips a cycle)
     - 64 read cycles
     - 64 read cycles

Signal model
------------

Each cell ``c`` (0 to 11) has a frame timing ``T[c]`` in chips (0 to 38,399)
relative to the input frame position, a downlink scrambling code given by its
18-bit x-register start state, a CPICH on OVSF code 0 and ``NUM_CHANNELS - 1``
F-DPCH codes of
spreading factor 256 with configurable code numbers. Symbol ``k`` (0 to 149)
of cell ``c`` occupies frame positions ``T[c] + 256 k`` to ``T[c] + 256 k +
255``, modulo 38,400. On each F-DPCH code, symbol ``k`` carries the TPC symbol
of user offset ``k mod 10``. The user number is::

    user = (c * (NUM_CHANNELS - 1) + code) * 10 + (k mod 10)

so the block serves 120 (``NUM_CHANNELS`` - 1) users, numbered from 0.

Each cell has eight paths. Path ``p`` has an enable and a delay ``d`` of 0 to
511 half-chips. Chip ``i`` (0 to 255) of symbol ``k`` on that path is the
input chip at frame position ``T[c] + 256 k + (d >> 1) + i`` in half-chip
phase ``d[0]``.

Products
--------

Every quantity that depends on the channel count follows from
``NUM_CHANNELS``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - From ``NUM_CHANNELS``
     - ``fdpch``
     - ``fdpch480``
   * - ``NUM_CHANNELS``
     -
     - 3
     - 5
   * - F-DPCH codes a cell (code ``n``)
     - ``NUM_CHANNELS`` - 1
     - 2 (0 and 1)
     - 4 (0 to 3)
   * - users
     - 120 (``NUM_CHANNELS`` - 1)
     - 240
     - 480
   * - correlators
     - 2 ``NUM_CHANNELS``
     - 6
     - 10
   * - combiner products a pass
     - 8 (``NUM_CHANNELS`` - 1)
     - 16
     - 32
   * - sums handed to the SIR unit, and users updated, a cell symbol
     - ``NUM_CHANNELS`` - 1
     - 2
     - 4
   * - records a slot with every user enabled
     - 120 (``NUM_CHANNELS`` - 1)
     - 240
     - 480
   * - partial-sum words in use (``4c + n``)
     - 12 (``NUM_CHANNELS`` - 1)
     - 24
     - 48

The register values and addresses that follow from it are given in
:doc:`interface`, *Products*. Everything else is the same in both products: the 12 cells
and 96 paths, the seven macros, the path table, the record queue, the pass
rate and the cycle rules at the ports and registers.

The code generator makes the chips of four codes and the despreader holds
ten correlators whatever ``NUM_CHANNELS`` is. In ``fdpch`` the code fields 2
and 3 are 0 and the results of correlators 6 to 9 are left unconnected, so
synthesis removes those correlators, and the synthesized ``fdpch`` netlist
holds the accumulators of correlators 0 to 5 alone.

Input samples
-------------

One AXI4-Stream beat of ``s_axis_samp_tdata`` carries one chip: two
half-chip phases, two antennas, 8-bit two's complement I and Q::

    tdata[32*phase + 16*antenna +: 16] = {Q[7:0], I[7:0]}

``frame_strobe`` marks the frame start. The first beat accepted in or after a
cycle with ``frame_strobe`` high has frame position 0. Every other beat has
the previous beat's frame position plus one, modulo 38,400. The first beat
after a core reset has frame position 0 if no strobe came.

The block keeps a free-running 10-bit write position ``w`` (the buffer index
of the chip written next), reset to 0. The frame position is kept apart from
``w``, because 38,400 is not a multiple of 1,024.

Sample storage
~~~~~~~~~~~~~~

Each 64-bit word of the four sample banks holds two consecutive chips of one
half-chip phase, so that a pass reads only the words of its own phase. Phase
``p`` of chip ``w`` (32 bits, two antennas) is stored as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - bank
     - ``{w[2] ^ p, w[1]}``
   * - word address
     - ``{p, w[9:3]}``
   * - half of the word
     - bits 31:0 for even ``w``, bits 63:32 for odd ``w``

A chip is written in one cycle. Its phase 0 goes to bank ``{w[2], w[1]}`` and
its phase 1 to the bank two above, each under a 32-bit bit mask that selects
the half.

A read beat takes the four chips ``s`` to ``s + 3`` of a pass. Chip ``x`` of
the beat lands in slot ``x[1:0]``, and a slot always reads the same half of
one of two banks, so the slot select is a 2:1 choice of bank. A beat that
starts on an even chip reads two words in two banks. A pass that starts on an
odd chip reads three words in its first beat. Each later beat of such a pass
then finds its first chip in the upper half of the word that the beat before
read for its last chip. That bank is not read in between, so its pin register
still holds the word, and the beat reads two banks.

A bank's address register loads only in a cycle with an access of that bank,
and the write data and mask registers, common to the four banks, only in a
cycle with a write. A bank's pin register is clocked only in the cycle after
one of its reads, which leaves it holding the same word as a register clocked
in every cycle, because the macro holds ``A_DOUT`` until its next read.

Scheduling
----------

Each cell's configuration is written over APB into a staged copy and becomes
active at the cell's symbol boundaries. A written chip with frame position
``f`` is a boundary of cell ``c`` when::

    (f - T_active[c] - 255) mod 256 = 0

That chip is the last chip of a symbol at zero delay, so it opens the window
of 256 chips in which the paths of that symbol become ready. At a boundary
the cell takes its staged timing, scrambling state, code numbers, path delays
and enables as one set. Every path of a symbol then becomes ready under one
set of delays and enables, and each symbol of a cell is closed once.

A write of a cell register reaches the staged copy when its APB access
completes. A write of a path register reaches the path table a few cycles
earlier and sets the word's valid flop when it completes. Either write marks
the cell (see *Generation slots*), and it is applied at the first boundary of
the cell processed after it completes (the walk's write stage of the cell,
see *Chip events*). A boundary processed while a path write
is in flight can also take it (see *Boundary work*). Because up to four beats
can wait in the write queue, a write that completes within four beats of a
boundary at the input may be applied at that boundary or at the next one.
After a core reset the active timing is 0, so the first boundary is the 256th
chip after the reset, and every pass reads written chips.

A path becomes *ready* for symbol ``k`` when the last chip that the pass
reads has been written. With ``r = (d >> 1) + 255`` this is the chip whose
frame position satisfies::

    (f - T_active[c] - r) mod 256 = 0
    k = ((f - T_active[c] - r) mod 38,400) >> 8

The pass reads buffer chips ``w_start`` to ``w_start + 255`` (modulo 1,024)
with ``w_start = w_f - 255``, where ``w_f`` is the buffer index of chip ``f``.

Passes start in the order in which they became ready: by chip, the oldest
first across the frame wrap, then by cell, then by path. A pass carries its
cell, path, symbol ``k``, ``w_start``, phase, the *last* flag and the *start*
flag.

The last flag marks the cell's last enabled path of the symbol: the enabled
path with the largest ``d >> 1`` in the active configuration, the highest path
number among equals. The start flag of a path is set at the boundary where the
path's active delay changes while it is enabled, or where its enable goes from
0 to 1, and after a core reset for every path. It travels with the path's next
pass and is then cleared.

Path delays lie within 0 to 511 half-chips, so every pass of symbol ``k`` of a
cell becomes ready before any pass of its symbol ``k + 1``. A frame strobe that
moves the frame position by other than a multiple of 256 chips breaks this for
the symbols that it cuts, those of which a pass reads chips on both sides of
the strobe. A strobe that moves it by a multiple of 256 chips keeps this
order, but opens new windows in the same way (see *Windows*), so it cuts
symbols in the same way. Such a pass,
whose ready chip comes less than 255 chips after the jump, is not run. A cut
symbol whose last enabled path is not run gives no record and no filter
update, and one whose last path runs gives a record of the passes that ran.
Every other record is exact.

The scheduler meets these rules without scanning the paths. Each cell keeps
the enabled paths of a taken configuration as a list, sorted once when the
boundary takes it, and offers the next pass of that list.

Scheduler engines
~~~~~~~~~~~~~~~~~

The scheduler keeps the state of the 12 cells in arrays indexed by cell, and
four engines serve the cells in turn: the walk, which processes chip events,
the loader, which loads offers, the choice, which picks the next pass, and
the boundary work, which takes path words. Each engine reads the fields that
it needs through a multiplexer by cell and writes them from one shared bus,
through a clock gate per cell and field group. No arithmetic or compare is
repeated per cell.

.. list-table::
   :header-rows: 1

   * - Field group (per cell)
     - Bits
     - Written by
     - Read by
   * - active timing, slot pointer, core-reset mark
     - 16 + 1 + 1
     - walk, at a boundary
     - walk, boundary work
   * - slot contents, two slots of x state, code numbers
     - 2 x (18 + 8 (``NUM_CHANNELS`` - 1))
     - walk, when the cell moves to a new slot
     - choice (descriptor)
   * - list counts, two slots
     - 2 x 4
     - boundary work
     - loader, boundary work
   * - windows: base stamp, symbol, lowest position and slot
     - 4 x 29
     - walk, when a window opens
     - loader, walk (slots only)
   * - windows: highest position
     - 4 x 8
     - walk, when a window closes
     - loader
   * - position counter
     - 8
     - walk, at every chip
     - walk
   * - head and fill count of the windows
     - 2 + 3
     - walk (fill, when a window opens), loader (both, when a window ends)
     - walk, loader, choice
   * - work flag and copy of the valid flops
     - 1 + 8
     - set and copied by the walk at a move, cleared by the boundary work
     - walk, loader, boundary work
   * - offer: valid flag, stamp, path, delay, last flag, symbol, slot and
       the path's two start flags
     - 1 + 12 + 3 + 9 + 1 + 8 + 1 + 2
     - loader; the flag is cleared by the choice and by the walk
     - choice
   * - pointer into the head window's list
     - 4
     - loader (skip, window end), choice (take)
     - loader, choice
   * - head window taken flag
     - 1
     - choice (set at a take), loader (cleared when the head window ends)
     - choice
   * - load request flag
     - 1
     - set by the walk, the choice and the boundary work, cleared by the
       loader
     - loader, choice

Chip events
~~~~~~~~~~~

The sample writer passes every chip that it writes to the scheduler as a chip
event with its frame position. The scheduler keeps a 12-bit chip count,
cleared by core reset together with the write position and advanced by each
event, so the low ten bits of the count equal the buffer index ``w`` of the
chip in hand. The count gives the stamps and ``w_start`` below.

The scheduler takes a chip into its event register when the register is
empty. The jump test is registered with it: it finds a chip whose frame
position is not the previous chip's plus one, modulo 38,400, and never fires
on the first chip after a core reset. The walk then takes the event and frees
the register, so the next chip can wait there while the walk runs.

The walk processes the event for the cells in turn, cell 0 first, in two
pipeline stages. In the read stage the cell's fields are read through the
multiplexers and registered. In the write stage the boundary test, the window
arithmetic and the hold conditions are computed, and the results are
written: windows open and close, the position counter moves, and at a
boundary the cell takes its staged timing and, if it must, moves to its other
slot. The staged cell words, the written flags, the valid flops and the work
flags are read as they stand in the write stage, not in the read stage. The read of the next cell overlaps the write of the one before, so a
walk takes 14 cycles from the event register to the end of cell 11, and the
scheduler takes one chip in 14 cycles at most. The input rate is one chip in
30 cycles (36 at 138.24 MHz), and the 4-entry write queue absorbs bursts.

From its read to its write a cell belongs to the walk. The loader neither
reads a cell that the walk writes in that cycle nor writes a cell that the
walk reads or writes in that cycle; such a load step is given up and
repeated. The choice does not take a pass of the cell that the walk writes in
that cycle, and takes it in the next one. ``N_done``, the chip count of the
walk's chip, is set when the walk has written cell 11.

A cell holds the walk when it needs a new window at that chip and cannot take
one. This happens in two cases:

- All four windows of the cell are live, and the open window, which the chip
  closes, is the head or can still hold an entry. A phase jump (a frame strobe
  that moves the phase, or a boundary that changes the timing) opens a window,
  and the boundary after it opens another. A window that closes less than 255
  chips after a jump of the frame position holds no entry that may run, and
  the window that opens takes its place (see *Windows*), so jumps of the frame
  position never bring a fifth window. Only timing changes at boundaries a
  few chips apart, while the oldest window still has passes waiting more than
  about 250 chips, can.
- The chip is a boundary at which the cell moves to a new slot, and the
  cell's own boundary work from an earlier move is still pending.

A move into a slot that a live window of the cell still uses does not hold
the walk. The move waits for the slot instead (see *Generation slots*).

The held cell writes nothing. Cells before it have taken the chip and cells
after it have not. The walk reads the held cell again whenever a window of
any cell ends or the boundary work finishes a cell, including a window end or
a finish in the cycle of the hold decision itself, and goes on when the
condition has cleared. The passes, the loader and the boundary work go on
during the wait. From the cycle after the walk stops until it has written
cell 11, a write of any ``CELL_TIMING``, ``CELL_XSTATE``, ``CELL_CODES`` or
``PATH`` register waits before it changes a register or requests the path
table, so no cell after the held one takes a write that completes after the
held chip.

Such a write also waits while a chip is in the write queue, in the event
register or in the walk. A burst of beats can put six chips between the
input and the walk's write stage (four in the queue, one in the event
register and one in the walk), and a write that completed among them could be
taken at a boundary up to six beats before it. With the wait, every chip
accepted before the write completes has been processed by every cell, so the
write is applied at the first boundary after it at the input. This costs an
APB write up to 14 cycles in steady operation and up to about 170 cycles
after a burst of 12 beats. The write queue fills meanwhile, so
``s_axis_samp_tready`` can stay low for as long as the oldest window's passes
take to start or the boundary work takes to finish (about 400 cycles).
Neither case occurs in steady operation. A second move while the first one's
work is pending needs writes of the cell less than about 13 chips apart
around two boundaries, or, while a move waits for its slot, an APB reset or
a ``PATH`` write that was already in flight at the boundary chip, because
every other write of the cell waits until the slot is free.

The walk also takes no chip from the event register while a ready pass waits
that became ready 480 or more chips before that chip. Passes are taken oldest
first, so the ready chip of the last taken pass, which the pass descriptor
keeps as ``w_start + 255``, is never later than that of a waiting ready pass.
The walk waits while that chip lies 480 or more chips before the chip in the
event register, until a scan during which no offer changed, and at whose end
no cell loads, finds no ready pass. The sample writer stops behind it, so no
pass starts more than 480 chips after its ready chip (see *Buffer lifetime*).
Steady operation stays far below the limit, because 96 passes that become
ready at one chip start within 228 chips at the worst rate of *Pass rate*,
and the boundary wait adds up to 13 chips only where cells move. Jumps of the
frame position add no passes, because the passes that they cut are not run
(244 chips in ``strobe_storm``). A timing change at a boundary can repeat
every path of its cell (see *Windows*), so all 12 cells changed at one
boundary can queue 192 passes at once, whose last starts about 366
chips after it became ready (``retime_repeat``). Only input that asks more
passes of the despreader than it can run, such as such changes at every
symbol, reaches the wait.

Generation slots
~~~~~~~~~~~~~~~~

Each cell has two generation slots and a slot pointer that names its current
slot. A slot holds one taken configuration: the x state, the code numbers and
the list of enabled paths. The list is kept in the path words
(see *Memories*) and its length, the count of 0 to 8, in a register. Slots
are selected by the pointer rather than by symbol parity, because a timing
change can repeat or skip a symbol number.

``cfg_regs`` keeps a written flag per cell, ``config_written``, set by a
write of the cell's ``CELL_TIMING``, ``CELL_XSTATE``, ``CELL_CODES`` or any of
its ``PATH`` registers and by the APB reset. It is cleared when a boundary
moves the cell to a new slot, in the walk's write stage of that cell. A write
that completes in that cycle leaves it set, so the write is taken at the next
boundary. A write that completes between the cell's read and write stages is
taken at this boundary, since the write stage reads the flag and the staged
words as they stand.

The cell takes its staged timing at every boundary. It moves to its other
slot when its ``config_written`` flag is set, and at its first boundary after
a core reset. Values are not compared, so a write of an unchanged value also
moves the cell. The staged x state and code numbers are copied into the new
slot when the boundary chip is processed, and the boundary work is queued for
the cell. At a boundary without a move the current slot is kept and the path
table is not accessed.

Every pass takes the x state and code numbers of the slot of its own window,
and the code generator builds the pass's code state from them at symbol 0
(see *Scrambling and channelization codes*), so a write of an unchanged
value costs only the boundary work.

A move needs the cell's boundary work from an earlier move to be done,
otherwise the walk waits at the cell (see *Chip events*). It also needs the
other slot free of live windows. At a normal boundary the older windows have
ended long before, since a window's last pass starts within 228 chips of its
last ready chip in steady operation. After timing changes under full load
they may not have, and the move then waits for the slot without holding the
walk. The cell takes its timing and opens its window in that slot at the
boundary chip as at any move, and its boundary work is queued. The copy of
the staged x state and code numbers into the slot, and the boundary work,
wait until the old windows of that slot have ended, which the loader finds
when the cell's head window is one of the slot being left. The copy is then
made in one cycle in which the walk writes no cell. Until the copy, a write of the cell's ``CELL_TIMING``,
``CELL_XSTATE`` or ``CELL_CODES`` waits in ``cfg_regs``, as an access to its
``PATH`` registers waits until the boundary work is done, so the copy and
the work still take the staged words as of the boundary chip. An APB reset
during the wait clears the cell's staged x state and code numbers only in
the cycle after the copy (``clear_owed``, one flop a cell). Reads of
``CELL_XSTATE`` and ``CELL_CODES`` give 0 from the reset on, and writes of
the cell's words wait until they are cleared. The valid flops of the path
words are copied at the boundary chip (see *Boundary work*), so the whole
set is that of the boundary chip. The window
that the move's chip closes keeps its place even if it holds no entry that
may run (see *Windows*), so a window of the slot being left always lies
between the old windows and the new one. The old windows' passes take the
slot's earlier contents, and the new window's passes, which become ready at
or after the boundary chip, wait for the work as after every move (see
*Boundary work*). Records and their order are those of a walk that held at
the move until the slot was free.

Boundary work
~~~~~~~~~~~~~

One engine takes the path words of every cell with work queued, the lowest
cell first, and a cell whose move waits for its slot only after the copy of
its staged words (see *Generation slots*). For each cell it reads the cell's eight path words. They give the
staged field of every path and the list of the slot being left, which gives
each path's previous enable and delay. The staged fields are qualified by a
copy of the cell's eight valid flops (``boundary_valid``, 96 flops in all),
taken when the boundary chip is processed, so an APB reset during the work
cannot mix cleared and written words in one set. The engine then ranks each
enabled path by ``d >> 1`` and path number, seven comparisons a cycle. It
writes the path's entry ``{p, d}`` into the new slot's field of word
``96 + 8c + rank`` with the bit mask, and sets the slot's count and the start
flags (see *Start flags*).

With the port free a cell takes 29 cycles: 8 reads, 3 cycles of read
latency, 8 rank cycles with a write for each enabled path, 8 start-flag
writes (see *Start flags*) and 2 cycles to pass to the next cell. The work of
12 aligned cells that all move takes about 350 cycles, and up to about 400
while the estimator and the record queue use the port.

The words are taken as one set as of the boundary chip. From the processing
of the boundary chip until the engine has written the cell's new list, APB
accesses to that cell's ``PATH`` registers wait before they request the path
table. Accesses to the path words of other cells do not wait. A write that
completes after the wait is applied at the next boundary, as the four-beat
rule allows. A ``PATH`` write that already requested the path table when the
boundary chip was processed is not held back, and always completes. It
reaches the memory before or after the engine reads the word, because the
engine's reads come first on the port. The boundary takes the new value if
the write landed first and the word's valid flop was already set, and the old
value otherwise, and the next boundary takes the new value in any case. Both
outcomes lie within the four-beat rule.

While the walk waits at a cell, writes of cell and path registers wait as
given in *Chip events*. A held boundary therefore takes no write that
completes after its chip was written, which keeps the four-beat rule during
the wait.

While boundary work is pending, no pass is chosen whose ready chip is at or
after the boundary chip that queued the work, because the list of that
boundary is not yet complete. The gate keeps the chip count of the first
boundary chip with a move after the engine was last idle, until all pending
work is done, and compares stamps with it modulo 4,096 chips. The work of a
move that waits for its slot is left out of the release, because the move
waits for passes of the old windows, which can be ready at or after the
gate's chip. Those passes are ready before the move's own boundary chip, and
until the copy the cell's offer is one of them or the cell is loading, so
passes taken oldest first take none at or after the move's chip. From the
copy until the cell's work is done, the gate lets no pass be chosen
(``gate_all``), and the copy starts a new scan. A cell's offer is not loaded
from a slot whose list is being written. This keeps the order of the
readiness rule, at the cost of up to about 400 cycles (13 chips) of delay at
a boundary where cells move.

Windows
~~~~~~~

For a chip of frame position ``f``, the position of cell ``c`` is::

    x = (f - T_active[c] - 255) mod 256

A path with ``e = d >> 1`` is ready at the chip where ``x = e``. A window is
one symbol of one cell under one phase of the frame position. Each cell has
four windows, used in turn: the open window, which the chips reach, and up
to three closed windows before it, whose passes may still wait. A new window opens at
every boundary and at every jump. Its fields are set when the opening chip is
processed, under the timing that is active after that chip. At a boundary
that changes the timing, ``x`` is therefore taken under the new timing and
need not be 0.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - base stamp ``B``
     - 12
     - chip count of the opening chip minus its ``x``, plus 1,024 when every
       entry of the window is cut
   * - symbol ``k``
     - 8
     - ``((f - T_active[c] - 255) mod 38,400) >> 8`` of the opening chip
   * - lowest position ``e_min``
     - 8
     - ``x + 255 - a`` of the opening chip, at most 255, where ``a`` is the
       age of the opening chip
   * - highest position ``e_max``
     - 8
     - the position counter when the window closes, but 254 where the counter
       is 255 and the age of the last chip processed is below 255
   * - slot
     - 1
     - the cell's current slot, after any move at that chip

The age of a chip is the number of chips since the last jump of the frame
position, 0 at the jump and 255 for 255 or more, and it is 255 from a core
reset until the first jump. Every jump lands on frame position 0, so the age
of a chip younger than 255 is its frame position, and the scheduler keeps only
a flag for the chip in hand and one for the chip before. A pass of an entry
whose ready chip has an age below 255 reads chips on both sides of the jump,
so its symbol is cut, and ``e_min`` leaves out exactly those entries. A window
opened at a chip of age ``a`` has them all cut when ``x + 255 - a`` exceeds
255. Its ``e_min`` is then 255, and its stamps are 1,024 chips later, so that an
entry at 255 is not ready before the window closes, which it does within 256
chips, with ``e_max`` below it.

Each cell also has an 8-bit position counter, the ``x`` of the last chip
processed in its open window. It is loaded with the opening chip's ``x`` when
a window opens and advanced by every other chip event. An entry of the open
window is ready when its ``e`` is not above the counter, which the offers test
through their stamps (see *Offers and the loader*). The open window closes
when the next one opens, and its ``e_max`` is then the counter, 255 at a
normal boundary. An entry of a window's slot list belongs to the window when
``e_min <= e <= e_max``. Its ready chip has the stamp ``B + e``, its pass
reads from ``w_start = (B + e)[9:0] - 255``, and its symbol is the window's
``k``.

These windows give the readiness rule at every chip, including the passes that
a frame strobe repeats or skips. When a strobe moves the phase, the entries of
the closed window that were not yet ready are dropped, and the new window
rebuilds them at the new phase. A timing change taken at a boundary moves the
phase in the same way. The window that it opens takes only the entries at or
above its ``x``, and its record sums those paths. Each cell has a flag that a
pass of its head window has been taken, set by the take and cleared when the
head window ends, and a take without it starts the window's sums (see
*Combining*).

A closed window ends when its last pass has been chosen (see *Offers and the
choice*), and its place is then free for the next window. A window that closes
while the age of the last chip processed is below 255 holds no entry that may
run. When it is not the head, the window that opens at that chip takes its
place and the fill count stays, unless that chip moves the cell into a slot
that a live window still uses (see *Generation slots*). The head is ended by the loader as any closed
window is, since every entry lies below its ``e_min`` or above its ``e_max``.
A cell that needs a new window while all four are live holds the chip event
(see *Chip events*).

Offers and the loader
~~~~~~~~~~~~~~~~~~~~~

Each cell offers one pass at a time, from its oldest live window, the head.
The offer holds the entry at the cell's pointer in that window's slot list,
loaded by one read of word ``96 + 8c + pointer``: the path number, the delay,
the stamp ``B + e``, the last flag, which is set for the entry at position
``count - 1``, and the window's symbol and slot. An offer is ready when its
stamp is not after ``N_done``, compared modulo 4,096 chips. This is the
readiness rule, since ``B`` plus the position counter is the count of the
cell's last processed chip, and every closed window's entries lie at or below
its ``e_max``.

One loader serves every cell whose load request flag is set, the lowest cell
first. The flag is set when a window of the cell opens (which drops a loaded
offer), when the choice takes the cell's offer, when the boundary work
finishes the cell and when it carries a start flag of the cell (which also
drops a loaded offer, see *Start flags*). The loader reads the cell's head and fill count, pointer,
list count and head window in one cycle and decides in the next:

.. list-table::
   :header-rows: 1

   * - Cell state
     - Loader action
   * - a move of the cell waits for its slot, and the head window is one of
       the slot being left
     - copies the staged words into the cell's slot (see *Generation
       slots*) and decides as below. In a cycle in which the walk writes a
       cell, the step is given up and repeated
   * - offer loaded, no live window, or the head window's slot list being
       written by the boundary work
     - clears the flag
   * - pointer at the count, head window open
     - clears the flag
   * - pointer at the count, head window closed
     - ends the head window (head moves on, fill count down, pointer 0) and
       keeps the flag
   * - otherwise
     - reads word ``96 + 8c + pointer``
   * - read entry below the window's ``e_min``
     - moves the pointer on and keeps the flag
   * - read entry above ``e_max`` of a closed window
     - ends the head window and keeps the flag
   * - otherwise
     - writes the offer's fields and reads the word of the offer's path for
       its start flags (see *Start flags*)
   * - start flags read
     - loads the offer and clears the flag

A set of the flag in the cycle of the loader's read or decision wins over
the loader's clear, so no request is lost. A read whose cell opened a window,
or had a start flag carried, after the loader read the cell is dropped, and
the cell is served again.

The choice
~~~~~~~~~~

The choice scans the 12 offers, one a cycle, and keeps the oldest ready
stamp, ties to the lower cell. Each scan copies ``N_done`` and the pass gate
of *Boundary work* when it begins and judges every offer against the copy, so
a chip or a gate release in mid-scan cannot make a later cell win a tie. A
scan is started when an offer was loaded, dropped or taken since the last
scan began, and when ``N_done`` has moved or the gate has been released since
the last scan began, or the walk waits for the oldest pass (see *Chip
events*), and no pick stands. A move in mid-scan therefore starts
the next scan as soon as the running one ends without a pick. A scan takes
14 cycles.

The pick of a finished scan stands while no offer has been loaded, dropped or
taken since that scan began. It is taken as a pass when the descriptor is
free, no cell's load request flag is set, the loader is idle and the start
flag clear of the pass before has been written, because a cell that is still
loading may hold an older pass. A pick of the list before a move whose offer
holds a set flag of the new slot also waits until the cell's boundary work
is done (see *Start flags*). A move of ``N_done`` or a
gate release does not change a standing pick: an offer that becomes ready
later has a stamp after the copy, and so after the pick. Within a cell the
list is ordered by ``d >> 1``, then path number, so the choice follows the
readiness order by chip, then cell, then path.

The taken offer becomes the pass descriptor, with ``w_start``, the phase
``d[0]``, the window's symbol and the code numbers and x state of the offer's
slot, read from the chosen cell in one cycle. The pointer moves
on, the offer is cleared and the cell's load request flag is set, so the
loader reads the next entry while the pass runs.

Two engines can write one cell's fields in one cycle. The outcomes are:

.. list-table::
   :header-rows: 1

   * - Writers in one cycle
     - Outcome
   * - walk writes the cell, choice takes the cell's offer
     - the take waits one cycle. If the walk opened a window, the offer is
       dropped and the choice scans again.
   * - walk opens a window, loader loads an offer
     - the offer is dropped and read again
   * - walk writes the cell, loader ends a window or moves the pointer
     - the loader's step is given up and repeated
   * - choice takes an offer, loader acts on the same cell
     - cannot occur: the loader acts only on a cell without an offer
   * - boundary work finishes the cell, loader clears its request flag
     - the flag stays set

The despreader takes at most one pass in 64 cycles. After a take the loader
needs about 10 to 16 cycles for the entry and the start flags with the port
shared, and the next scan 14, so the next pick stands about 30 cycles after a
take. On the path table port the
boundary work goes ahead of offer reads.

Start flags
~~~~~~~~~~~

Each path has one start flag for each generation slot, 192 in all, kept in
bits 35:34 of the path's own word (word ``96 + 8c + p``, see *Memories*).
When a cell moves to a new slot, the boundary work writes the flag of every
path of the cell in that slot, after the cell's list. The flag is set when
the path is enabled in the new list and was disabled in the previous list or
had another delay ``d`` there, and cleared otherwise. A flag that the new
slot still held when the work read the path's word is one that no pass of
the path took under the slot's earlier list, for example because a phase
jump dropped the pass or a window opened past the path, and it belongs to
the path's next pass. The same write therefore sets the path's flag in the
slot being left. After an empty previous list that flag is cleared instead,
since no pass of that list waits. A core reset empties every list, so the
first move after it sets the flag of every enabled path and clears the
other slot.

The loader reads the word of the offer's path after its entry, and the offer
keeps both flags. A pass carries, as ``pass_first``, its path's flag of its
own slot, or the flag of the other slot when no live window of the cell uses
that slot. It clears the flag of its own slot, and the flag of the other
slot in the second case, by one masked write of the path's word. That write
goes ahead of every other scheduler request on the path table port, and the
next pass is not taken until it is done, so no later read or write of the
flag overtakes it.

While the boundary work of a move is pending, a pass of the list before
whose offer holds a set flag of the new slot is not taken. When the work
carries a flag into the slot being left, it drops the cell's offer and any
read of the cell's flags still in flight, so the waiting pass is loaded again
and takes the carried flag as its own.

A flag set at a boundary therefore goes to the path's first pass that
becomes ready after that boundary, as each path's next ready pass does in
release 1.0. A pass still waiting from the list before a move takes a flag
that its own list set or that was carried to it, and never the flag of the
new list. A flag that no window of its list took goes to the next list's
pass of the path, through the other slot's flag once its own list's windows
have ended, or by the carry when the cell moves back into that slot first, so
a flag is kept across any number of moves whose windows skip the path.

Scrambling and channelization codes
-----------------------------------

The scrambling code of a cell is a Gold code built from two 18-bit shift
registers. Bit ``j`` of the x register holds x(i+j) at chip ``i``, likewise
for y. One chip step is::

    x_new = x[7] ^ x[0];  x = {x_new, x[17:1]}
    y_new = y[10] ^ y[7] ^ y[5] ^ y[0];  y = {y_new, y[17:1]}

At chip ``i`` (before the step) the code chip has the bits::

    cI = x[0] ^ y[0]
    cQ = (x[4] ^ x[6] ^ x[15]) ^ (y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15])

with sign ``sI = 1 - 2 cI`` and ``sQ = 1 - 2 cQ``. At symbol 0 the x register
loads the cell's configured x state and y loads all ones. The state at symbol
``k`` is the symbol-0 state advanced by ``256 k`` chip steps. The code
generator builds it for every pass from the x state of the pass's slot, with
two fixed jumps of each register (XOR networks for the matrix powers
``M^2048`` and ``M^256``), eight symbols a cycle while eight or more remain and
then one. A pass of symbol ``k`` takes ``k >> 3`` plus ``k & 7`` jump cycles, at
most 23 for symbol 149, and they run while the pass before reads its 64
beats. No code state is kept between passes, so the code of a pass never
depends on the passes of other cells or on the order of the symbols.

The OVSF chip of code number ``n`` (8 bits) at chip index ``i`` of the symbol
is ``o = 1 - 2 * parity(bitrev8(n) & i)``, where ``bitrev8`` reverses the eight
bits. The CPICH is code 0, so ``o = +1``.

Despreading
-----------

For each chip ``i``, antenna ``a`` and channel (the CPICH, then the F-DPCH
codes), the sample ``I + jQ`` is multiplied by ``o * conj(sI + j sQ)``::

    sI == sQ == s :  re = o*s*(I + Q),  im = -o*s*(I - Q)
    sI == s, sQ == -s :  re = o*s*(I - Q),  im = o*s*(I + Q)

The sums over the 256 chips of the symbol are the correlator results ``P``
(CPICH) and ``D[n]`` (code ``n``), each a 17-bit signed I and Q, accumulated
modulo 2^17. Only chips of -128 on both I and Q throughout a symbol reach the
wrap. The hardware sums four chips a cycle: a sign select of ``I+Q`` or
``I-Q``, one carry-save tree of four chips and the accumulator, and one 17-bit
carry-propagate adder, all in one register-to-register stage. There are
2 ``NUM_CHANNELS`` correlators.

Channel estimation
------------------

The CPICH symbol is ``1 + j``, so its result is first turned by ``1 - j``,
which makes the estimate proportional to the path gain::

    xI = (PI + PQ) >>> 2
    xQ = (PQ - PI) >>> 2

``>>>`` is an arithmetic shift (rounding towards minus infinity). ``x`` has 16
bits. The estimate ``h`` of each path and antenna (16-bit I and Q) is held in
the path table and filtered with the shift ``est_shift`` (0 to 15)::

    h = x                                  with the start flag
    h = h + ((x - h) >>> est_shift)        otherwise

``x - h`` is formed in 17 bits. The result stays between ``h`` and ``x``, so
it fits in 16 bits. The new estimate is used by the same pass.

Combining
---------

For each code ``n`` and antenna ``a`` of a pass::

    re[a] = (hI*DI + hQ*DQ) >>> 8
    im[a] = (hI*DQ - hQ*DI) >>> 8

The products are 33 bits and their sums 34 bits before the shift. The partial
sum of the cell and code (32-bit I and Q, modulo 2^32) adds
``re[0] + re[1]`` and ``im[0] + im[1]``. One pipelined signed 16 x 17
multiplier gives one product a cycle, 8 (``NUM_CHANNELS`` - 1) products a
pass, within the 64 cycles of the next pass. After the pass with the last
flag, the ``NUM_CHANNELS`` - 1 sums of the cell go to the SIR unit with the
user numbers of symbol ``k``, one every 8 cycles. The first pass taken from
each window carries ``pass_new_sum`` and adds its terms to zero instead of
the stored sums, so a record sums the passes of its own window alone. The
memory is therefore never cleared, neither after a record nor after a reset.
A window that a phase jump closes before its last pass gives no record, and
its sums are not carried into a later one.

SIR and TPC
-----------

For the combined sum ``(re, im)`` of a user (32-bit signed)::

    u  = re + im                      (33 bits)
    v  = re - im                      (33 bits)
    tpc = 1 if u < 0 else 0           (QPSK bit 1 is sent as -1)
    ma = min(|u| >> 6, 65535)
    mn = min(|v| >> 6, 65535)
    pn = (mn * mn) >> 8               (24 bits)

The user's amplitude ``A`` (16 bits) and noise power ``N`` (24 bits) are
filtered with ``amp_shift`` and ``noise_shift`` (0 to 15)::

    A = ma,  N = pn                                  with the user's start flag
    A = A + ((ma - A) >>> amp_shift)                 otherwise
    N = N + ((pn - N) >>> noise_shift)

The SIR estimate is ``A^2 / (256 N)`` and the target ``T`` is unsigned with
four fraction bits (12 bits, 0 to 255.9375). The command is up when the
estimate is below the target::

    up = 1 if A*A < (T*N) << 4 else 0

``A*A`` has 32 bits and ``(T*N) << 4`` 40 bits, compared unsigned. A record
carries ``A``, ``N`` and the command after its update. A user that
is not enabled gives no record and its state is not changed. The start flag is
cleared by the update that uses it.

For a noise-free path of gain ``g`` the CPICH estimate is proportional to
``g`` and the TPC symbol ``b(1+j)g`` combines to a multiple of
``b(1+j)|g|^2``, so ``v`` and ``N`` go to zero and the command is down at any
target.

The SIR unit starts one user every 8 cycles, user-state read and write
included, on its own pipelined multiplier, so it keeps pace with the
combiner's sums. Its input queue holds four sums. A cell's users take 16
cycles in ``fdpch`` and 32 in ``fdpch480``, so the unit is idle before the
next hand-over, which comes at least one pass later. It never waits for the
record queue.

Records
-------

Each enabled user gives one record per slot (the symbol of its offset),
except for a symbol that a strobe cuts and whose last enabled path is not run
(see *Scheduling*). A cell symbol therefore gives at most ``NUM_CHANNELS`` - 1
records. The record queue
holds 64 records in the path table (words 192 to 255) and the two-entry
output stage. A record that finds the queue full is dropped and counted in
``DROPPED``. Its filter update is still written.

Input wait
----------

A beat *waits* in each cycle in which ``s_axis_samp_tvalid`` is high and
``s_axis_samp_tready`` is low at the rising edge of ``clk_core``. Since
``tvalid`` stays high until the beat is taken, the waiting cycles of one beat
are consecutive, and the cycle that takes it ends them. ``INPUT_WAIT`` holds
the largest number of waiting cycles of one beat since the register was last
cleared, saturating at 65,535.

The sample writer registers one bit, ``input_waiting``, which is high in the
cycle after each waiting cycle. It is the only signal of the change that
crosses the die, from the sample pins at the notch to the register block on
the left arm. It is launched by its flop beside the sample pins and captured
by the count and longest-count flops through their increment logic, within
one ``clk_core`` cycle. In ``cfg_regs`` a 16-bit count of consecutive cycles
with ``input_waiting`` high and the 16-bit longest count follow it:

- In a cycle with ``input_waiting`` high, the count grows by one unless it is
  65,535, and the longest count grows by one if it equals the count. The count
  therefore never passes the longest count, and the longest count follows a
  running wait that is longer than every earlier one.
- In a cycle with ``input_waiting`` low, the count returns to 0.
- A write of ``INPUT_WAIT`` clears both at the edge that ends the cycle in
  which ``cfg_regs`` decodes it. The waiting bit present in that cycle is
  lost, so a wait that runs through the write is counted again from the
  refused edge that ends the decode cycle, and a wait that would have become
  the longest at the clearing edge is dropped.
- A read of ``INPUT_WAIT`` clears both at the edge that ends its answer
  cycle, by the same rule (see *Event registers in revision 1*).
- A core reset clears ``input_waiting``, the count and the longest count. An
  APB reset changes none of them.

A refused edge sets ``input_waiting``, and the next rising edge of
``clk_core`` counts it. A read of ``INPUT_WAIT`` takes the longest count in
the cycle in which ``cfg_regs`` answers it, which holds the refused edges up
to two edges before the one that takes the answer. A wait that still runs is
therefore seen with the cycles counted by then. Reads and writes of ``INPUT_WAIT`` are decoded beside the
register file and answered without the read-data register of the other
registers, which keeps them off the register select behind the access
address. Both are taken with ``clk_core`` cycles between the start of the APB
transfer and ``apb_pready``, as for every register.

The 33 flops are plain registers of ``clk_core`` with the core reset, without
a clock gate, and scan flops of the eight chains like every other register.
The core reset clears them, and an APB reset does not reach them. The
synthesis of ``fdpch`` with the register has 34,848 cells and 9,210 flops,
against 34,777 and 9,177 in release 1.2. Release 1.3 added 33 flops and 182 gates of it to
the routed release 1.2 layout (run record 10).
``input_waiting`` sits beside the sample pins, and the count and the longest
count beside the other counters of the register block.

Event registers in revision 1
-----------------------------

Both products are revision 1. A read of ``DROPPED`` or ``INPUT_WAIT`` clears
the register at the edge at which its value is taken, and a write clears it
as well. ``PARAMS`` [7:4] holds ``REVISION``, which is 1.

``cfg_regs`` serves an access in three steps of ``clk_core``: the cycle in
which it decodes the address (``DECODE``), one or more cycles in a memory
access, and the answer cycle, at whose end ``read_data`` takes the answer and
the acknowledgement toggles. The register file is read into
``register_read`` at the edge that ends ``DECODE``. ``INPUT_WAIT`` is read
directly at the edge that ends the answer cycle. An access is *live* from its
start until it is answered, and an APB reset ends that (the access is then
finished without an answer).

.. list-table::
   :header-rows: 1

   * - Access
     - Value and clear
   * - read of ``DROPPED``
     - returns the count held in ``DECODE``. If the access is live in
       ``DECODE``, the edge that ends ``DECODE`` loads the count with that
       cycle's drop (1 or 0), so a drop in ``DECODE`` counts after the clear
   * - write of ``DROPPED``
     - the edge that ends the answer cycle loads the count with that
       cycle's drop. A drop in ``DECODE`` is lost
   * - read of ``INPUT_WAIT``
     - returns the longest wait at the end of the answer cycle, and if the
       access is live the same edge clears the count and the longest count
   * - write of ``INPUT_WAIT``
     - the edge that ends ``DECODE`` clears the count and the longest count

At every clear the rules of *Input wait* hold. The waiting bit present in the
clearing cycle is dropped, so a wait that runs through the clear is counted
again from the refused edge that ends that cycle, and a drop in the clearing
cycle counts after the clear. While no reset intervenes, every dropped record
is therefore counted in exactly one read of ``DROPPED`` or in the value still
held, and the sum of all reads and the final value equals the number of
records dropped (until the count saturates at 0xFFFFFFFF).

A read cut short by a reset behaves as follows:

- An APB reset reaches the register block through its synchronizer within
  two ``clk_core`` edges after ``presetn`` falls, and the bridge within two
  ``pclk`` edges. If it ends the access in the register block before the
  clearing edge, the register keeps its value and the read is not answered.
  If the clearing edge comes first, the register is cleared, and the value
  that the read took is lost unless ``apb_pready`` rises before the bridge is
  reset. A read of ``DROPPED`` can thus lose its value to an APB reset that
  falls from about two ``clk_core`` cycles before the end of ``DECODE`` until
  ``apb_pready``, and a read of ``INPUT_WAIT`` to one that falls from about
  two ``clk_core`` cycles before the end of the answer cycle until
  ``apb_pready``, three ``pclk`` edges after the answer.
- A core reset clears both registers whatever the access was doing, and ends
  the access, which completes with ``pslverr`` and read data 0.

A held access is one that waits in ``DECODE`` (a path word during its cell's
boundary work, or a cell or path register write while the chip walk waits).
Neither event register is ever held, so a read of them always clears in the
cycles given above, and a held access to any other register clears nothing.

The dies of releases 1.0 to 1.4 are revision 0, with ``REVISION`` 0. There a
read clears neither register, so software reads and then writes to clear,
and an event between the read and the write is lost. Writes clear as in
revision 1, and every access takes the same cycles in both revisions. On the
die of release 1.5, revision 1 takes eight spares of group 12 (two NAND2 for
``REVISION``, an OAI21 and an inverter for the ``INPUT_WAIT`` clear, a NOR2,
an AND2, an AOI21 and an inverter for the ``DROPPED`` clear). Four inputs and
one output of base cells move to other nets, and no base cell is added,
removed or changed (see :doc:`flow`, *Revision 1*).

Pipeline and units
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sample_writer``
     - 4-entry write queue for ``s_axis_samp``, frame position, write
       position, chip events to the scheduler, the waiting bit of the input
   * - ``sample_buffer``
     - four bank wrappers, bank and half by phase, the slot select and the
       rotation by ``w_start[1:0]``, ``I+Q`` and ``I-Q`` of four chips and two
       antennas
   * - ``pass_scheduler``
     - boundary test, active timing, generation slots, windows, boundary
       work on the path words, offers and the choice among 12, start flags,
       pass descriptors
   * - ``code_gen``
     - Gold state of each pass from symbol 0, 2,048-chip and 256-chip jumps,
       four chips a cycle, OVSF chips
   * - ``despreader``
     - 2 ``NUM_CHANNELS`` correlators, one-cycle four-chip descramble, sum
       and accumulate
   * - ``channel_est``
     - CPICH turn and filter, path table port and its arbitration
   * - ``combiner``
     - one multiplier, partial sums in ``u_psum``, hand-over to SIR
   * - ``sir_unit``
     - user-state port and its arbitration, filters, TPC and command
   * - ``record_out``
     - record queue in the path table, ``m_axis_rec`` master, drop count
   * - ``apb_bridge``, ``cfg_regs``
     - APB slave on ``pclk``. Register file, staged cell words, path-word
       valid flops, written flags, the input wait counters, the memory
       self-test registers and memory requests on ``clk_core``.
       Toggle handshake between them
   * - ``mem_bist``
     - memory self-test sequencer for all seven macros, capture of the
       first mismatch
   * - ``sram_sp``, ``clock_gate``, ``sync_2ff``, ``reset_sync``,
       ``clock_mux``, ``reset_gate``
     - wrappers of the macros with their BIST drive, compare and fail
       flag, the clock gate cell, synchronizers, the test clock multiplexer
       and the gate of the held units' reset

Unit interfaces
~~~~~~~~~~~~~~~

All signals are on ``clk_core`` and active high unless named otherwise.
``rst_n`` is the core reset after its synchronizer. ``port_rst_n`` is the
reset port ahead of it, read only by assertions. ``test_enable`` is
``scan_en``, the test enable of every clock gate.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - ``sample_writer`` to ``pass_scheduler``
     - ``chip_valid`` (pulse when a chip is written) and
       ``chip_frame_pos[15:0]``, and ``chip_waiting`` (the write queue holds
       a chip). The scheduler returns ``chip_ready``, low while its event
       register holds a chip. The writer
       writes only in a cycle with ``chip_ready`` high.
   * - ``sample_writer`` to ``sample_buffer``
     - ``buffer_write``, ``buffer_write_pos[9:0]``, ``buffer_write_data[63:0]``.
       A write takes the banks in that cycle and the pass read waits.
   * - ``pass_scheduler`` to ``despreader``, ``code_gen``, ``sample_buffer``
     - ``pass_valid``, ``pass_ready`` (taken when both are high),
       ``pass_cell[3:0]``, ``pass_path[2:0]``, ``pass_symbol[7:0]``,
       ``pass_start[9:0]``, ``pass_phase``, ``pass_last``, ``pass_first``
       (start flag), ``pass_codes[31:0]`` (code ``n`` in bits ``8n+7:8n``),
       ``pass_xstate[17:0]``
   * - ``pass_scheduler`` to ``channel_est``
     - scheduler port on the path table, for offer reads and the boundary
       work: ``schedule_request``, ``schedule_write``,
       ``schedule_address[7:0]`` (path table word, 96 to 191),
       ``schedule_write_data[63:0]``, ``schedule_write_mask[63:0]``,
       ``schedule_grant`` (the request was taken in this cycle),
       ``schedule_read_valid`` and ``schedule_read_data[63:0]`` three cycles
       after the grant of a read
   * - ``despreader`` to ``channel_est`` and ``cfg_regs``
     - ``result_valid`` (pulse), ``result_cell``, ``result_path``,
       ``result_symbol``, ``result_last``, ``result_first`` and
       ``result_data[68*NUM_CHANNELS-1:0]``: correlator ``j = 2*channel + antenna``
       (channel 0 the CPICH, channel ``n+1`` code ``n``) in bits
       ``34j+33:34j`` as ``{I[16:0], Q[16:0]}``. Held until the next
       ``result_valid``, at least 64 cycles later.
   * - ``channel_est`` to ``combiner``
     - ``estimate_valid`` (pulse), ``estimate_cell``, ``estimate_symbol``,
       ``estimate_last``, ``estimate_h[63:0]`` as ``{h0I, h0Q, h1I, h1Q}``,
       ``estimate_data[68*(NUM_CHANNELS-1)-1:0]``: code ``n``, antenna ``a`` at
       ``j = 2n + a`` as ``{I[16:0], Q[16:0]}``. ``estimate_h`` is held until
       the next pulse. ``estimate_data`` is the despreader's
       ``result_data`` and is held until the next ``result_valid``, at least
       60 cycles after ``estimate_valid``.
   * - ``combiner`` to ``sir_unit``
     - ``sum_valid`` (pulse, at most ``NUM_CHANNELS - 1`` in 64 cycles), ``sum_cell[3:0]``,
       ``sum_code[1:0]``, ``sum_symbol[7:0]``, ``sum_re[31:0]``,
       ``sum_im[31:0]``
   * - ``sir_unit`` to ``record_out``
     - ``record_valid`` (pulse), ``record_data[63:0]``, without back-pressure
   * - ``record_out`` to ``channel_est``
     - queue port on the path table: ``queue_request``, ``queue_write``,
       ``queue_address[5:0]`` (path table word ``192 + address``),
       ``queue_write_data[63:0]``, ``queue_grant`` (the request was taken in
       this cycle), ``queue_read_valid`` and ``queue_read_data[63:0]`` three
       cycles after the grant of a read
   * - ``record_out`` to ``cfg_regs``
     - ``dropped_count[31:0]`` (saturating), ``dropped_clear`` (pulse in
       the answer cycle of a write) and ``dropped_read`` (pulse in
       ``DECODE`` of a live read)
   * - ``sample_writer`` to ``cfg_regs``
     - ``input_waiting``, registered: high in the cycle after a cycle in
       which a beat was offered and refused
   * - ``cfg_regs`` to ``channel_est`` and ``sir_unit``
     - memory request for APB: ``*_request`` (held until done), ``*_write``,
       ``*_address``, ``*_write_data[63:0]``, ``*_write_mask[63:0]``,
       ``*_done`` (pulse), ``*_read_data[63:0]`` valid with done. Prefix
       ``table_apb_`` (address: path table word 0 to 191, estimate and path
       words) and ``user_apb_`` (address: the user, below 120
       (``NUM_CHANNELS`` - 1)). A path-word write carries ``{enable, d}`` in
       bits 9:0 and masks only those bits.
   * - ``cfg_regs`` to units
     - ``est_shift[3:0]``, ``amp_shift[3:0]``, ``noise_shift[3:0]``, and the
       staged cell words to the scheduler as flat vectors ``cell_timing[191:0]``,
       ``cell_xstate[215:0]``, ``cell_codes[383:0]`` (cell ``c`` at
       ``c*16``, ``c*18``, ``c*32``)
   * - ``cfg_regs`` and ``pass_scheduler``
     - ``path_valid[95:0]`` (the valid flop of path word ``q = 8c + p``) and
       ``config_written[11:0]`` (the written flag of each cell) to the
       scheduler. The scheduler returns ``config_taken[11:0]`` (pulse when a
       boundary moves the cell to a new slot, clears the flag),
       ``path_hold[11:0]`` (the cell's boundary work is queued or running),
       ``move_hold[11:0]`` (the cell's move waits for its slot, see
       *Generation slots*) and ``config_hold`` (from the cycle after the walk
       stops at a cell until it has written cell 11). While ``path_hold[c]``
       is high, ``cfg_regs`` does not request the path table for an access
       to ``PATH[c][p]``. While ``move_hold[c]`` is high, a write of
       ``CELL_TIMING[c]``, ``CELL_XSTATE[c]`` or ``CELL_CODES[c]`` waits, and
       while ``config_hold`` is high, a write of any cell or path register
       waits in ``cfg_regs``.
   * - ``apb_bridge`` and ``cfg_regs``
     - ``request_toggle`` with held ``address[13:0]``, ``write``,
       ``write_data[31:0]`` (``pclk``), ``acknowledge_toggle`` with held
       ``read_data[31:0]`` and ``error`` (``clk_core``)

Memories
--------

All seven macros are single-port, one-cycle access, with a bit mask
(``A_BM``). Each sits in an ``sram_sp`` wrapper whose inputs come from
registers and whose read data is registered at the macro pins: a request in
cycle ``n`` gives read data in cycle ``n + 2``, held until the next read.
The pin register is clocked through a clock gate only in the cycle after a
read. The request registers of every macro load only in a cycle with an
access. The BIST pins serve the memory self-test, and ``A_DLY`` is tied
high.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_sbuf_bank0`` to ``u_sbuf_bank3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - sample buffer, 1,024 chips, two chips of one phase a word
   * - ``u_path_table``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - estimates, path words and the record queue, see below
   * - ``u_psum``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - word ``4c + n``: partial sum of cell ``c``, code ``n`` as ``{I[31:0],
       Q[31:0]}``
   * - ``u_user_state``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - word ``user``: see below. Words from 120 (``NUM_CHANNELS`` - 1) up
       are never read or written

All 256 words of the path table are used in both products.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
     - Written by
     - Read by
   * - 0 to 95
     - estimate of path ``q = 8c + p`` as ``{h0I, h0Q, h1I, h1Q}``
     - estimator, APB
     - estimator, APB
   * - 96 to 191
     - path word ``96 + 8c + j`` of cell ``c``, ``j`` from 0 to 7
     - APB (staged field), boundary work (slot fields)
     - APB, boundary work, offer reads
   * - 192 to 255
     - record queue, 64 records
     - record queue
     - record queue

A path word holds two different things. Its staged field belongs to path
``j`` of the cell. Its slot fields hold the entries at sorted position ``j``
of the cell's two lists, so that a list is read in order one word at a time.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:36
     - unused, never written or read
   * - 35
     - start flag of path ``j`` in slot 1
   * - 34
     - start flag of path ``j`` in slot 0
   * - 33:31
     - slot 1, entry at position ``j``: path number ``p``
   * - 30:22
     - slot 1, entry at position ``j``: delay ``d`` of that path
   * - 21:19
     - slot 0, entry at position ``j``: path number ``p``
   * - 18:10
     - slot 0, entry at position ``j``: delay ``d`` of that path
   * - 9
     - staged enable of path ``j``
   * - 8:0
     - staged delay ``d`` of path ``j`` in half-chips

APB writes only the staged field, the boundary work only one slot field or
one start flag, and a pass only start flags, each with the bit mask, so
none overwrites another. Positions 0 to
``count - 1`` of a list hold the enabled paths of the taken configuration in
the order of ``d >> 1``, then path number. Entries at later positions are
never read.

Each path word has a valid flop in ``cfg_regs``, 96 in all. The APB reset
clears every flop, a memory self-test holds them clear from its start until
it ends, and an APB write of the word sets its flop when the write
completes. A word whose flop is clear reads as 0 over APB and is taken as 0
(disabled, ``d`` = 0) by the boundary work, which uses the copy of the flops
taken at the boundary chip. The flop qualifies only the staged field, and the
slot fields are used whatever its state. The flops are needed because the 200 ns
APB reset lasts 23 ``clk_core`` cycles, too short to clear 96 words through
the port, and they return every ``PATH`` register to its reset value at
once.

User-state word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - enable
   * - 62
     - start flag
   * - 61:50
     - SIR target ``T`` (UQ8.4)
   * - 49:34
     - amplitude ``A``
   * - 33:10
     - noise power ``N``
   * - 9:0
     - unused

The staged cell words (timing, scrambling state and code numbers) remain
registers, because a cell takes its staged timing in the cycle of its
boundary chip, and the path table has no free word in ``fdpch480``. The
memories come up with undefined contents. The path words need no
initialization, because the valid flops and the list counts are cleared by
the resets. The start flags load the first estimate and the first filter
values, and software writes every user's control word before traffic
(:doc:`interface`).

Memory self-test
----------------

The memory self-test runs March C- on all seven macros together, through
their BIST pins and at ``clk_core``. Software starts it by a write of
``MBIST_CTRL`` and reads the result from ``MBIST_STATUS`` and ``MBIST_FAIL``
(:doc:`interface`, *Memory self-test*). ``mem_bist`` holds the sequencer and
the capture of the first mismatch, and broadcasts the address, the operation
and the expected data to the seven ``sram_sp`` wrappers. Each wrapper drives
its macro's BIST pins, compares its read data and keeps its macro's fail flag.
``mem_bist`` is clocked through its own clock gate, which is open only while a
test runs and while the core reset is asserted.

The macro index gives the macro's bit in the registers and its number in
``MBIST_FAIL``.

.. list-table::
   :header-rows: 1

   * - Index
     - Instance
     - Depth (words)
   * - 0 to 3
     - ``u_sample_buffer.u_sbuf_bank0`` to ``u_sbuf_bank3``
     - 256
   * - 4
     - ``u_channel_est.u_path_table``
     - 256
   * - 5
     - ``u_combiner.u_psum``
     - 64
   * - 6
     - ``u_sir_unit.u_user_state``
     - 512

Algorithm
~~~~~~~~~

The sequencer steps one address for all macros, from 0 to 511 in an ascending
element and from 511 to 0 in a descending one. A macro takes part in an
operation only while the address is below its depth, so every element visits
each of its words once, and the macros of 64 and 256 words are idle for the
rest of the element. One operation is issued in every cycle, with no idle
cycle between operations, addresses or elements.

Two data backgrounds ``D`` are used, solid (0x0000_0000_0000_0000) and
checkerboard (0xAAAA_AAAA_AAAA_AAAA, even bits 0 and odd bits 1). In the
table, 0 stands for ``D`` and 1 for its complement. The element number is the
one that ``MBIST_FAIL`` reports.

.. list-table::
   :header-rows: 1

   * - Element
     - Background
     - Order
     - Operations at each address
   * - 0
     - solid
     - up
     - w0
   * - 1
     - solid
     - up
     - r0, w1
   * - 2
     - solid
     - up
     - r1, w0
   * - 3
     - solid
     - down
     - r0, w1
   * - 4
     - solid
     - down
     - r1, w0
   * - 5
     - solid
     - up
     - r0
   * - 6 to 11
     - checkerboard
     - as 0 to 5
     - as 0 to 5
   * - 12
     - checkerboard
     - up
     - w1 under the lower mask, read, w1 under the upper mask, r1

Elements 0 to 11 write all 64 bits. In element 12 the lower mask has
``A_BIST_BM[31:0]`` set and ``[63:32]`` clear, and the upper mask the
opposite, which are the two halves that the function writes. Each write of
element 12 offers the masked-off half the value that it does not hold: the
first write offers the complement to both halves, and the second offers the
complement to the upper half and ``D`` to the lower half, which then holds
the complement. A mask bit stuck at 1 in either half therefore changes a bit
that must keep its value, and one stuck at 0 leaves a bit unwritten. The
first read of element 12 expects the complement in bits 31:0 and ``D`` in
bits 63:32.

The test takes 512 x 10 x 2 cycles for the two backgrounds and 512 x 4 for
element 12, 12,288 operation cycles in all. A completed test leaves
0x5555_5555_5555_5555, the complement of the checkerboard, in every word of
every macro.

Compare
~~~~~~~

A read of the test is compared in the wrapper after the pin register, so no
load is added at ``A_DOUT``. A read issued in cycle ``t`` is loaded into the
pin register at the end of cycle ``t + 1`` and compared in cycle ``t + 2``.
The pin register's clock gate opens for test reads as for functional reads.

The word is compared in four groups of 16 bits, each with one expected bit:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - r0, solid
     - r1, solid
     - r0, checkerboard
     - r1, checkerboard
     - first read of element 12
   * - ``g0``
     - even bits of 31:0
     - 0
     - 1
     - 0
     - 1
     - 1
   * - ``g1``
     - odd bits of 31:0
     - 0
     - 1
     - 1
     - 0
     - 0
   * - ``g2``
     - even bits of 63:32
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``g3``
     - odd bits of 63:32
     - 0
     - 1
     - 1
     - 0
     - 1

The last read of element 12 expects the bits of r1, checkerboard. Every group
of every test read is compared. The expected bit of every group of macro
``m`` is inverted while ``MBIST_CTRL`` [8 + ``m``] is set. A group with
expected bit 1 mismatches when any of its bits is 0 (all-ones reduction), and
one with expected bit 0 when any of its bits is 1 (all-zeros reduction), so
the compare needs no XOR per bit. A read mismatches when any of its groups
does.

The fail flag of a macro sets at the end of a compare cycle in which the
macro mismatches and stays set until the next start or a core reset. It is
read in ``MBIST_STATUS`` while the test runs. ``mem_bist`` captures the first
mismatch of a test: the macro, the element and the word address of the
failing read. Where several macros mismatch in that cycle, the lowest index
is taken. Once a mismatch is captured, later ones leave the capture as it is.

With the invert bit of macro ``m`` set, every test read of ``m``
mismatches. Its fail flag sets, and the capture gives element 1, address 0
and the lowest inverted macro. The invert bits thus show each macro's fail
path, both reductions of each group and the capture from APB.

BIST pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Driven by
   * - ``A_BIST_CLK``
     - the macro's ``A_CLK`` net, on the macro clock tree with its advance
   * - ``A_BIST_EN``
     - the wrapper, high from the switch to the end of the test
   * - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - the broadcast operation, only while the address is below the
       macro's depth
   * - ``A_BIST_ADDR``
     - the broadcast address, its low 6, 8 or 9 bits
   * - ``A_BIST_DIN``, ``A_BIST_BM``
     - six nets, the even and odd data bits of each half and the mask of
       each half, fanned out at the macro
   * - ``A_DLY``
     - tied high

Both clock pins of a macro are on one net, so the clock multiplexer inside the
macro chooses between two copies of one clock and cannot glitch. The macro
clock advance, the clock tree and the clock reports take both pins, because
the Liberty times ``A_DOUT`` from ``A_CLK`` alone. ``A_BIST_EN`` has no
timing arc. It changes only at the end of a cycle in which the macro has no
access, and the cycle after the change has no access either. A core reset
during a test is the exception (see *Resets and the test*).

Sequence
~~~~~~~~

A write of ``MBIST_CTRL`` with bit 0 set, while no test runs, starts a
test at the edge that ends its ``DECODE`` cycle. At that edge busy rises, and
the fail flags, done and the captured mismatch are cleared. The 96 path-word
valid flops are held clear through their own ``reset_gate`` from that edge
until busy falls. A write that an APB reset has ended before its ``DECODE``
cycle starts nothing.

From that edge on, the sample writer, the sample buffer, the pass scheduler,
the code generator, the despreader, the combiner and the SIR unit are held in
reset, as by a core reset, until busy falls. ``reset_gate`` forms their
asynchronous reset from the synchronized core reset and the hold, and in
``test_mode`` the hold is ignored. The seven ``sram_sp`` wrappers are never
held, those inside the held units included. While the units are held:

- ``s_axis_samp_tready`` is low from the cycle after ``DECODE``, no beat is
  accepted and no pass runs.
- The SIR unit makes no record, and a record that it has not yet handed to
  the record queue is lost, as at a core reset. ``DROPPED`` does not count
  it.
- ``record_out`` and ``channel_est`` keep running, so the records already in
  the record queue (its holding register, path-table words 192 to 255, the
  reads in flight and its two output registers) leave in order under the
  stream rules.
- ``input_waiting`` is low, so ``INPUT_WAIT`` counts no cycle of the test.
  It keeps its value, and a beat that waits through the test is counted as a
  new wait from the release.
- ``PASSES``, ``DROPPED`` and the configuration registers keep their values.
  Cell register writes go to the staged copy.

The macros switch to their BIST pins only when the record queue's table part
is empty (no record in the holding register or the table, and no read in
flight) and the path table has no access in progress. A sink that holds
``m_axis_rec_tready`` low therefore delays the test for as long as it does,
and busy stays high meanwhile. A core reset ends that wait.

``A_BIST_EN`` of every macro then rises at the end of a cycle without access,
one more cycle without access follows, and the 12,288 operation cycles run.
After the last operation, a read, ``A_BIST_EN`` falls at the end of a cycle
without access and the last read is compared. The held units are released in
the cycle in which busy falls and done rises. They start as at the end of a
core reset:

- The next accepted beat has frame position 0 unless a frame strobe comes.
- The active timing is 0 and every cell is marked, so each cell's first
  boundary takes its whole staged configuration.
- ``s_axis_samp_tready`` rises at the first edge after the release.

Because the valid flops are clear, every path is taken as disabled and no pass
runs until software writes ``PATH`` registers again. With the record queue
empty at the start, busy is high for exactly 12,292 ``clk_core`` cycles
(106.7 us at 115.2 MHz, 88.9 us at 138.24 MHz): one cycle of wait for the
queue, the cycle without access before the first operation, the 12,288
operations and two cycles after the last. ``s_axis_samp_tready`` is low for
12,293 cycles.

Resets and the test
~~~~~~~~~~~~~~~~~~~

A core reset ends a running test, or its wait for the record queue, at the
edge at which the reset reaches the registers. ``A_BIST_EN`` falls at that
edge whatever the cycle before it did, and the macros return to their
functional pins. Busy, done, the fail flags, the captured mismatch and the
invert bits are cleared. An APB reset does not stop a test and leaves the
three self-test registers as they are. It clears the configuration registers
and the valid flops as always, and the status can be read after it.

.. list-table::
   :header-rows: 1

   * - After the test
     - Completed
     - Ended by a core reset
   * - sample banks, path table, user state
     - 0x5555_5555_5555_5555 in every word
     - undefined
   * - partial sums
     - 0x5555_5555_5555_5555 in every word, never read before the first pass
       of a window writes it
     - undefined, never read before the first pass of a window writes it
   * - path-word valid flops
     - clear
     - clear
   * - configuration registers
     - kept
     - kept
   * - ``MBIST_STATUS``, ``MBIST_FAIL``
     - done set, the fail flags and the first mismatch of the test
     - 0

Software treats the estimate and user words as undefined after any test and
writes the ``PATH`` registers and every user's ``USER_CTRL`` before traffic.

The flops of ``mem_bist`` and the fail flags are scan flops on the eight
chains like every other register, and the clock gate of ``mem_bist`` takes
``scan_en`` as its test enable.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``func_fast`` (``fdpch480``)
     - ``shift``
   * - ``clk_core``
     - port
     - 8.68 ns
     - 7.23 ns
     - 40 ns (scan clock)
   * - ``pclk``
     - port
     - 20 ns, asynchronous
     - 20 ns, asynchronous
     - not used, the domain runs on ``clk_core``

``func`` is the 115.2 MHz grade of both products. ``func_fast`` is the
138.24 MHz grade of ``fdpch480``, timed on the same layout as its ``func``
and ``shift``. The two functional modes differ only in the ``clk_core``
period. The port budgets are the same outside delays in both, because the
delays of the down-converter and the uplink emulator do not shrink with the
period (:doc:`integration`, *Speed grades of fdpch480*).

Each domain has a ``reset_sync`` for its own reset and one for the other
domain's reset. Both assertion and release are synchronized (two stages), so
every register of a domain enters and leaves reset on the same clock edge and
no macro write or register write is cut short by an asynchronous assertion.
The other domain's synchronized reset clears this domain's handshake
registers.

The synchronizers have no reset of their own, so one can power up released,
and its domain can then run for up to two cycles from its start state before
the reset reaches the registers. Only macro writes outlast that, into memories
that are undefined after the release. Every clock gate in front of
a register with a reset is open while that reset is asserted, so the register
is cleared even when its synchronizer powers up asserted.

A core reset (``rst_core_n``) clears the pipeline, the write queue, the chip
count, the windows, offers and boundary work, the active timing, the record
queue and the output stage. It empties every cell's lists by clearing their
counts, and sets every start flag. It also marks every cell in
the scheduler, so that the first boundary after the reset moves the cell to a
new slot and takes the whole staged configuration whatever its written flags.
The partial sums are not cleared, since the first pass of every window starts
them anew (see *Combining*). It also clears ``INPUT_WAIT``. Configuration registers, the path-word valid
flops, the written flags and the memories keep their contents. A core reset
also ends a running memory self-test, whose macros are then undefined, and
clears the self-test registers (see *Resets and the test*). While the core is in reset,
``s_axis_samp_tready`` and ``m_axis_rec_tvalid`` are low and every APB access
completes at once with ``pslverr`` and read data 0.

An APB reset (``presetn``) aborts the transfer in progress, clears the
handshake on both sides, clears the configuration registers to their reset
values (every path and cell disabled) and clears the path-word valid flops.
It sets the written flag of every cell, so each cell takes the cleared
configuration at its next boundary. A cell whose move waits for its slot
keeps its x state and code numbers until the move has copied them (see
*Generation slots*). The core pipeline
keeps running, and ``INPUT_WAIT`` keeps its value and its count. A memory
self-test runs on, and its registers keep their values.

The minimum length of each reset is 200 ns (10 ``pclk`` periods), long enough
for both synchronizers in both domains and the bridge's handshake.

In ``shift`` mode ``test_mode`` and ``scan_en`` are high. The ``pclk`` domain
runs on ``clk_core`` through ``clock_mux``, the reset synchronizers pass the
reset ports straight through, and every clock gate is open. All registers are
scan flops on eight chains from ``scan_in[i]`` to ``scan_out[i]``.

Spare cells
-----------

The layout carries at least 16 groups of spare cells for changes on the
metal masks alone. Every group holds the same mix of cells from the
yield-approved list, each at the smallest size that the list allows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Cell
     - Inputs tied
   * - 2 inverters
     - ``sg13g2_inv_1``
     - 1 each
   * - 2 buffers
     - ``sg13g2_buf_1``
     - 1 each
   * - 2 NAND2
     - ``sg13g2_nand2_2``
     - 2 each
   * - 2 NOR2
     - ``sg13g2_nor2_2``
     - 2 each
   * - AND2, OR2
     - ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - 2 each
   * - XOR2
     - ``sg13g2_xor2_1``
     - 2
   * - MUX2
     - ``sg13g2_mux2_2``
     - 3
   * - AOI21, OAI21
     - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 3 each
   * - delay cell
     - ``sg13g2_dlygate4sd1_1``
     - 1
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 4 (``D``, ``SCD``, ``SCE`` low, ``RESET_B`` high)

A group can make a status bit, a compare of a few bits, a select or a gated
enable. Its buffers and delay cell serve the slew, setup and hold repair that
such a change needs, since a change of the size of release 1.3 needed 51
buffers, and hold is mended with the one approved delay cell. The 31 low
inputs of a group hang on four ``sg13g2_tielo`` cells and ``RESET_B`` on one
``sg13g2_tiehi``, at most eight inputs to a tie cell, the fanout limit. Every
output is open. A group covers 263 um2 in a block three rows high and 24 um
wide.

The spare flop is clocked by ``clk_core`` from a leaf of the register tree, so
that a change that uses it needs no clock work. It counts in its leaf's
fanout of 8 and in the tree's balance. Its scan input and scan enable are
tied low and it is on no scan chain, so the eight chains keep every
functional flop within one flop of each other. A change in the ``pclk``
domain would need the flop's clock pin rewired to that tree.

Every spare instance name begins with ``spare_`` (``spare_g07_nand2_1``, with
the tie cells ``spare_g07_tie_low_0`` to ``_3`` and ``spare_g07_tie_high_0``).
The scan stitch leaves every spare out, and the scan checks and the chain
list skip a spare flop while it drives nothing and its scan pins are tied. Groups
stand where the logic is densest (the correlators, the combiner, the SIR
unit, the register block and the scheduler) and on a lattice over the rows
of both arms, never in the notch or a macro halo. Every row of standard
cells lies within 400 um (Manhattan) of a group's centre. With a drive-1
input at the end, the reach bounds the length of a new wire, and a longer
connection takes a spare buffer on the way.

A later change rewires spares on Metal1 to Metal5 and vias only. Base
layers, fill included, stay as they are. An antenna on a new wire is met by a
jump to a higher metal layer near the gate, because a diode would be a new
base-layer cell. The groups, their cells and places are listed in the
hand-off (:doc:`integration`).

Sizing
------

The sizing parameter is ``NUM_CHANNELS``, the correlator channels per pass
(the CPICH and ``NUM_CHANNELS - 1`` F-DPCH codes), accepted from 3 to 5. Each
F-DPCH channel adds 120 users. ``fdpch`` sets it to 3, the value chosen after
the first synthesis because it came nearest the first estimate of 32,000
instances (see the run record of the first synthesis). ``fdpch480`` sets it
to 5 for the testers that need all 480 handsets, on an outline of its own.
In release 1.0 the estimate did not hold. The pass scheduler, sized by the
12 cells and 96 paths, was the largest unit, and the layout added about a
third to the synthesized count. The ceiling of the sign-off is 64,000
instances.

Release 1.0 held staged, active and previous copies of the configuration and
a 96-entry ready queue in flops. Release 1.1 kept the path configuration and
the pass order in the path table, but repeated the scheduling logic for each
of the 12 cells. Release 1.2 serves the cells with one copy of that logic and
keeps the start flags in the path words. Release 1.12 drops the code
generator's store of a code state per cell (540 flops), and its flat
synthesis of ``fdpch`` has 34,525 cells, 8,749 flops and 732,878 um2 of
standard cells, against 35,580 cells, 9,318 flops and 766,684 um2 in release
1.11. The figures below come from a flat
synthesis of ``fdpch`` (``make synth``), the scheduler's from the synthesis
with unit names (``make channel-counts``), and those of the earlier releases
from their synthesis reports.

.. list-table::
   :header-rows: 1

   * - Synthesis, three channels
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - cells
     - 40,791
     - 40,838
     - 34,777
   * - flops
     - 11,373
     - 9,228
     - 9,177
   * - standard-cell area
     - 907,877 um2
     - 820,693 um2
     - 752,461 um2
   * - cells of ``pass_scheduler``
     -
     - 18,288
     - 12,345
   * - flops of ``pass_scheduler``
     - 5,466
     - 4,161
     - 4,110
   * - flops of ``cfg_regs``
     - 1,723
     - 883
     - 883

The same synthesis at four and five channels gives 36,975 and 39,003 cells
with unit names (35,113 at three), so three channels remain nearest the
estimate of 32,000 instances.

The routed layout of release 1.2 holds 44,098 standard cells and 7 macros,
fill apart, with 969,884 um2 of standard cells (run record 08,
``scripts/instance_count.py``). That of release 1.1 held 50,234 cells with
1,040,938 um2 (run record 06). The clock tree, the scan enable tree, the
reset trees, repairs and hold cells make up most of the 9,321 instances that
the layout adds to the synthesized netlist.

The scheduler was expected near 11,000 cells and the design near 33,500. The
scheduler stays about 1,300 cells above that, because the per-cell state
keeps its flops (windows 1,932, generation slots 936, offers 408) and the
read multiplexers by cell are wider than the estimate assumed: the loader
reads 36 bits of the head window through a 48 to 1 multiplexer, and the
descriptor reads 34 bits of slot contents through a 24 to 1 multiplexer.
Copies of the scheduler synthesized alone without a group gave its cost
(release 1.2 with the start flags still in flops, 13,899 cells alone): the
start flags 2,218 cells, the head-window fields of the loader with windows 1
to 3 3,701 cells with 1,692 flops, the descriptor's slot contents 1,689 cells
with 782 flops, and the staged words read by the walk 520 cells. Moving the
start flags into the path words saved 1,469 of the 2,218 cells.

Flops kept
~~~~~~~~~~

The flops of the scheduler are listed by purpose. Each row is counted from
the flop names of the flat synthesis at three channels, and the rows add up
to its total. ``cfg_regs`` keeps the 883 flops of release 1.1.

.. list-table::
   :header-rows: 1

   * - Purpose
     - Flops
   * - chip events: the chip count, the frame positions of the chip in hand
       and the one before, the jump and event flags, and the age of the chip
       walked before
     - 55
   * - walk: state, index, the walk's chip and count, ``N_done``, the write
       hold, and the 40 flops of the read stage
     - 89
   * - active timing, slot pointer and core-reset mark, 12 x (16 + 1 + 1)
     - 216
   * - generation slots, 12 x 2 x (18 + 16 + 4) for x state, code numbers
       and count
     - 912
   * - windows, 12 x (4 x 37 + 8 + 5) for four windows of base, symbol,
       lowest and highest position and slot, the position counter, and the
       head and fill count
     - 1,932
   * - work and waiting-move flags and the copy of the valid flops at the
       boundary chip, 12 x (1 + 1 + 8)
     - 120
   * - offers, 12 x 29 for the valid flag, stamp, path, phase, last flag,
       symbol, slot and two start flags, and 12 x 6 for the pointer, the load
       request flag and the head window taken flag
     - 420
   * - loader
     - 29
   * - choice: scan, candidate, copies of ``N_done`` and the gate, best
       offer, the pass gate itself and the backlog hold
     - 84
   * - start-flag clear
     - 11
   * - pass descriptor (the code field has 16 bits at three channels)
     - 64
   * - boundary engine, 23 for its state, indices, cell and count, 160 for
       the staged and previous enables and delays of one cell, and 8 for the
       flags that the new slot held
     - 191
   * - path-table read returns
     - 6
   * - total
     - 4,129

Path table port
~~~~~~~~~~~~~~~

The port is shared by the estimator, the record queue, the scheduler and APB,
in that order of priority. The budget is worked for ``fdpch480``, whose five
channels load the record queue most, for one symbol period of 7,680 cycles.

.. list-table::
   :header-rows: 1

   * - Requester
     - Cycles per symbol
     - Note
   * - estimator
     - 192 (96 reads, 96 writes)
     - first, never delayed
   * - record queue
     - 96 (48 writes, 48 reads) on average
     - one write for each user of the cell that the SIR unit finishes, four
       at five channels
   * - offer reads
     - 216 (an entry and its path's start flags for 96 passes, and 12 offers
       read again when a window opens)
     - one more for each entry skipped or dropped after a phase change
   * - start-flag clears
     - up to 96 writes
     - one for each pass that carries a start flag, so only after moves
   * - boundary work
     - up to 288 (96 reads, 96 list writes, 96 flag writes)
     - only at boundaries where a cell moves to a new slot
   * - APB
     - as accessed
     - last
   * - total
     - about 520, under 900 when every cell moves
     - of 7,680

The port keeps a large margin on average. At a boundary of 12 aligned cells
that all move, the boundary work takes about 350 to 400 cycles, 288 of them
on the port, and the pass gate of *Boundary work* keeps the pass order while
it runs.

Pass rate
~~~~~~~~~

96 passes of 64 read cycles take 6,144 of the 7,680 cycles of a symbol.
Sample writes take at most 256 read cycles a symbol, and each pass has at
most four set-up cycles, since its code jumps run during the reads of the
pass before, so a pass takes at most 72 cycles and 96 passes at most 6,912
cycles (90%). Back to back, passes follow each other every 66 or 67 cycles
(``retime_repeat``). The next offer is loaded and chosen while
a pass runs (31 cycles in the ``workload`` run, ``make measure``), so the
choice adds no cycles in steady operation. A window opening drops the cell's
offer, so a boundary of 12 aligned cells, or a phase jump, costs up to about
190 cycles of loads (12 entries and 12 flag reads) before the next pick.
Boundary work can hold passes for up to about 400 cycles in a symbol, whether
the cells are aligned or not. With both, a symbol needs at most about 7,500
of its 7,680 cycles (98%). Both occur only where cells move or the phase
jumps, and the ``workload`` run finishes 96 passes in every symbol. At
138.24 MHz a symbol has 9,216 cycles, so the same passes take at most 75% of
it.

Record latency
~~~~~~~~~~~~~~

Latency counts from the end of the user's symbol at the cell's own timing, so
the path delay (up to 255.5 chips) is the block's. It is time at the chip
rate, so a wait of the input counts too. When all 96 paths are ready
together, the last pass starts after 95 x 72 cycles (228 chips). Its pass,
estimator, combiner, SIR unit and record queue add under 10 chips, the
boundary wait up to 13 chips more, and the walk delays each ready time by at
most 14 cycles, so the worst record leaves about 520 chips after the symbol,
against 640. A strobe adds no work, because the passes that it cuts are not
run, and it never holds the input, because a window without an entry that
may run takes no window place. The same bound therefore holds for a record
of a symbol that no strobe cuts after any sequence of strobes. The
``workload`` run of ``fdpch`` measures 456 chips. The
``storm_latency`` run, with four strobes 60 chips apart under full load,
measures 329 chips and ``strobe_storm`` 344, with no beat refused
(``make check-latency``).

A timing change taken at a boundary opens a window at ``x`` that repeats the
cell's paths at or above ``x`` (see *Windows*). Their symbol ended ``x``
chips before the boundary, and its passes become ready up to ``255 - x``
chips after it, on top of the passes of the symbol before, which become ready
up to one chip before it. No move of such a change holds the input, since a
move into a slot still in use waits for it (see *Generation slots*), and the
passes that wait longer than in steady operation stay far below the walk's
480-chip bound. The work is then only that of the passes, at 66 or 67 cycles
each. With every cell changed at one boundary and every path at ``e`` = 255,
192 passes wait at once, and the last record of a repeated window leaves
about ``x + 433`` chips after its symbol: 636 chips at ``x`` = 200 in
``retime_repeat``, and 605 chips for the records after the move back
into a slot still in use in ``retime_return`` (``make check-latency``). Such
a change at ``x`` above about 205 asks more passes than the despreader can
run within 640 chips of the repeated symbol (see :doc:`open_items`).

In ``fdpch480`` the combiner takes 16 more products a pass and the SIR unit
keeps pace with its sums, so the last record of a cell comes about 16 cycles
later, under one chip (329 and 347 chips, 606 and 636 in the timing change runs in the same runs). At 138.24 MHz each of
these cycle counts is a smaller part of a chip, and the ``workload`` case
written at 36 cycles a chip measures 420 chips on ``fdpch480``
(:doc:`checks`, *Faster grade*).

Buffer lifetime
~~~~~~~~~~~~~~~

A chip is overwritten 1,024 chips after it is written. A pass starts at most
480 chips after its ready chip, because the walk holds the chip event and so
the sample writer until the oldest waiting ready pass has started (see *Chip
events*). Steady operation stays far below that limit, and only input that
asks more passes than the despreader can run reaches it. A pass's jump cycles
run during the pass before, and its 64 read cycles and write stalls let at
most about 6 more chips in, since the walk takes one chip in 14 cycles, so it
reads chips at most about 741 chips old. Nothing behind the despreader stalls it.
