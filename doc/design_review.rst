Design review
=============

The plan was reviewed before any design work by reviews that had only the
requirements and the plan, in two rounds. Each finding below was worked as a
concrete case. The first column keys the finding, R for the first round and S
for the second. The last column names the run or check of this repository
that covers it, as listed in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - 12 cells on one timing with eight paths each put every cell's last
       path in passes 85 to 96, so 48 users reach the SIR unit within about
       860 cycles. At over 100 cycles a user the passes fall behind and
       record latency passes 640 chips within five symbols.
     - The SIR unit finishes a cell's users within one pass on its own
       pipelined multiplier and never waits for the record queue.
     - bench run ``workload`` (12 aligned cells, equal path profiles,
       ``FIGURE passes_per_symbol`` and ``record_latency_chips``)
   * - R2
     - high
     - An APB reset alone after the core took a toggled request resets the
       bridge's request to 0, and the core writes a stale word. After a core
       reset alone the core replays a write already answered with an error.
     - Either reset clears the handshake registers on both sides. The bridge
       answers with ``pslverr`` until the combined reset has ended and
       request equals acknowledge.
     - bench runs ``reset_core`` and ``reset_apb`` (each reset in each cycle
       of an APB write and read, then an access in the first cycle after
       release), ``core_reset`` and ``apb_reset``
   * - R3
     - high
     - With ``m_axis_rec_tready`` low for 20,000 cycles the record queue
       fills, the SIR unit stalls the combiner and the passes, and passes
       read overwritten samples. The drop count stays 0.
     - Records that find the queue full are dropped and counted. Filter
       updates are still written. Nothing behind the despreader stalls it.
     - bench run ``backpressure`` (records after release match, ``DROPPED``
       equals the records missing)
   * - R4
     - high
     - A code state kept per cell is overwritten by the first path's pass
       before the other seven paths of the symbol use it. A cell idle for 20
       symbols, or a new timing, despreads with a code thousands of chips
       off. y was not reloaded at the frame start.
     - Each cell keeps one state with its symbol number, advances it by a
       256-chip jump, and reloads x and y at symbol 0 or after a timing or
       x-state change.
     - bench runs ``config_midrun`` and ``delays_wrap``
   * - R5
     - medium
     - With the buffer addressed by the frame count, chips 37,888 to 38,399
       are overwritten after 512 chips because 38,400 is not a multiple of
       1,024.
     - The buffer is addressed by a free-running 10-bit write position and
       the frame position is kept apart.
     - bench run ``delays_wrap`` (symbols across each cell's frame wrap and
       a frame strobe in mid-stream)
   * - R6
     - medium
     - With the ready chip at timing + 256 + delay in half-chips, a delay of
       300 half-chips started 150 chips late, and from 257 on symbol ``s``
       became ready after symbol ``s+1``'s first path.
     - Ready chip is the symbol start + 256 + ``(d >> 1)``, ``d[0]`` the
       phase.
     - bench run ``delays_wrap`` (delays 0, 1, 257, 510 and 511)
   * - R7
     - medium
     - Passes ordered on the frame count put symbol ``s+1`` (ready chip 0)
       ahead of symbol ``s`` (ready chip 38,399) and mix two symbols in one
       partial sum.
     - Ready paths enter a queue in the order in which they become ready,
       so the oldest starts first across the wrap.
     - bench run ``delays_wrap`` with all 96 paths enabled
   * - R8
     - high
     - Macro input hold is up to 1.06 ns at the slow corner and 0.41 ns at
       the fast one. With a 0.4 ns clock advance, 700 to 1,000 macro input
       pins miss hold, about half the hold-buffer budget.
     - The macro clock pins are clocked about 1.0 ns ahead of the register
       sinks at the slow corner.
     - clock tree stage and ``make check-clocks`` (macro clocks 0.82 to
       1.01 ns ahead of the mean register at the slow corner), hold at the
       macro pins in the sign-off's slack check, the hold-buffer area script
       (1.79%), run record 03
   * - R9
     - medium
     - With banks 0 and 1 ending at the notch edge, about 150 read nets had
       to loop 1.7 to 2.1 mm under bank 1 to the corner.
     - The left pair stands 120 um back from the notch edge, opening a
       corridor to the inner corner.
     - placed and routed layout pictures (``doc/placed.png``,
       ``doc/routed.png``)
   * - R10
     - medium
     - A cell area 25% under the estimate shrinks the L below H = 1,341 um,
       and bank 2 no longer fits under the notch.
     - H has a floor of 1,345 um. Below it the macro slots are re-planned
       and the utilization stays.
     - floorplan script, which fails when a macro slot does not fit
   * - R11
     - medium
     - A 100 um channel between the path table and the partial sums holds
       about 40,000 um2 of logic in 46,000 um2 with 400 macro pins.
     - The channel is 170 um wide.
     - global route without overflow in run record 02. Channel usage from
       the route guides in run record 04: below the die's mean on every
       layer but Metal3, whose worst gcell edge is as full as the die's
       worst
   * - R12
     - medium
     - The size limit of the sign-off configuration lets synthesis pass up
       to 96,000 cells.
     - None in the limit, which is a ceiling against gross errors. The
       estimate of 32,000 instances was replaced by the measured counts
       (40,791 synthesized, 52,480 routed), under the ceiling of 64,000.
     - first synthesis count and the ``NUM_CHANNELS`` decision in run
       record 01, routed composition in run record 04
   * - S1
     - high
     - The CPICH symbol is ``1+j``, so an estimate that keeps it makes a
       noise-free TPC symbol combine to ``2+0j``. ``Re-Im`` then carries the
       whole signal power as noise and the measured SIR stays near 1.
     - The CPICH result is turned by ``1-j`` before the channel filter.
     - bench run ``sir`` (noise-free cell: noise stays 0 and commands are
       down) and the model self-test
   * - S2
     - high
     - A path moved or disabled between two passes of one symbol removes
       the last flag from the remaining pass, so the symbol is never closed
       and its sums are added to the next symbol's users.
     - Each cell's delays and enables are staged and become active together
       at its symbol boundary, so one set serves a whole symbol.
     - bench run ``config_midrun``
   * - S3
     - high
     - Twelve cells with their last paths tied finish on successive passes,
       a hand-over every 66 cycles. At 18 cycles a user the SIR unit falls
       6 cycles behind a cell and a sum is overwritten.
     - The SIR unit takes at most 16 cycles a user, user-state read and
       write included, and asserts that its input queue never overflows.
     - bench runs ``workload`` and ``sir_cadence`` (aligned cells) with the
       SIR queue assertion
   * - S4
     - high
     - An asynchronous assertion of one reset can clear the held address
       and the write enable of a macro or register at different times around
       a clock edge, and write a wrong word or report a lost write as done.
     - Reset assertion is synchronized as well as release in each running
       domain.
     - bench runs ``reset_core`` and ``reset_apb`` from random start states
       (each reset in each cycle of an APB transfer, register contents
       checked after)
   * - S5
     - medium
     - Nothing initializes the estimates and user filters held in SRAM, so
       a path or user starts from random state and takes hundreds of
       symbols to settle.
     - Start flags: a path whose delay or enable changes, every path after
       a core reset, and a user whose control word is written with its
       enable set load their first measurement.
     - bench runs ``workload`` and ``config_midrun``, and the sign-off's
       gate-level runs, which fill memories at random
   * - S6
     - medium
     - Twelve cells finishing on successive passes give 48 records in about
       800 cycles. A sink taking one record in 30 cycles takes 27, and an
       8-record queue drops more than ten.
     - The record queue holds 64 records in unused words of the path table.
     - bench run ``sir_cadence`` (sink taking one record in 30 cycles, no
       record dropped)
   * - C1
     - medium
     - The outline sized at 52% from a growth of 1.14 came out at 51.3%
       with a die of 4,550,277 um2, over the 4,500,000 um2 that the L at
       52% of its core needs.
     - The growth factor is taken from the routed layout (1.10) and the
       outline is sized for 51.5%, within the die-area goal. The
       utilization check holds the result between 50.5% and 52%.
     - sign-off goal ``die_area_um2`` and ``make check-utilization`` in run
       record 04
   * - C2
     - medium
     - The constraints set no limit on clock-path transition, so a slow
       edge inside the tree at the slow corner would be judged by nobody.
     - ``set_max_transition -clock_path 0.23`` in both modes, the slow-corner
       image of the sign-off's 150 ps at typical. The clock check reads
       every tree pin at each corner and mode on extracted parasitics.
     - ``make check-clocks`` and the sign-off's electrical check in run
       record 04
   * - C3
     - low
     - The tie-high of the 5,306 flops without a reset was one net, which
       repair buffered with about 1,100 cells, and each constant SRAM pin
       got a tie cell of its own (1,315).
     - Tie nets are held whole through global placement and split by
       location into groups of eight loads, each with its own tie cell.
     - instance composition in run record 04 (833 tie cells, none buffered)

Release 1.1 storage
-------------------

The storage of the pass order and the configuration was planned again for
release 1.1 and reviewed twice in the same way. The first table keeps the
findings of the review of the plan. Its identifiers are those of that review
and are unrelated to the S rows above. The second table keeps the findings of
a review of this repository's release 1.1 specification (:doc:`spec`), made
from the requirements, the plan and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S1
     - high
     - 12 aligned cells, cell 11 path 0 with d = 0 and cell 0 with a path at
       d = 4. Taking eight path words for 12 cells takes 192 port cycles, so
       cell 0's pass would start before cell 11's list exists and the order
       would differ from 1.0.
     - No pass whose ready chip is at or after a boundary with work still
       pending is chosen. The work of 12 cells takes 253 cycles.
     - locked runs ``workload`` and ``delays_wrap`` (d = 0 and 1), and the
       own case ``aligned_zero`` (all 12 cells move at one boundary, d = 0 on
       cell 11, d = 4 on cell 0)
   * - S2
     - high
     - A write to cell 11's path 0 completing after the boundary work read
       it and one to path 7 completing before gives a set that was never
       staged. A staged timing kept in memory would reach boundary detection
       too late.
     - Staged timing and cell words stay in flops. APB accesses to a cell's
       path words wait from its boundary until its boundary work is done.
     - locked run ``config_midrun``, and the own case ``paths_boundary`` (all
       eight paths rewritten just before the boundary, and again during the
       work of 12 cells, where the first access waited 131 cycles)
   * - S3
     - high
     - Under the ``workload`` load, CELL_TIMING[11] raised by 16 chips while
       about 90 passes of symbol s wait readies symbol s again and opens
       s + 1 16 chips later, so three lists of one cell are alive. A slot
       chosen by symbol parity would overwrite the waiting one.
     - Slots are chosen by a per-cell slot pointer, each symbol of a cell
       under one phase is a window with its own base, symbol and slot, and
       a cell holds three windows. Code state is kept per slot.
     - locked runs ``delays_wrap`` and ``config_midrun``, and the own case
       ``retime_load`` (timing raised by 16 and by 256 chips under full
       load, three windows live, no chip event held)
   * - S4
     - high
     - ``reset_apb`` and ``registers`` start from random memories and expect
       every PATH register to read 0 after an APB reset. Clearing 96 words
       takes 96 cycles against a reset of 23.
     - One valid flop per staged path word, cleared by the APB reset and set
       by a completed write. A write that the reset interrupts leaves its
       flop clear. Core reset empties every cell's lists.
     - locked runs ``reset_apb``, ``registers``, ``core_reset``,
       ``apb_reset`` and ``reset_core``
   * - S5
     - high
     - ``delays_wrap`` strobes at beat 2400 and moves the phase by 96 chips.
       Ready chips fixed at the boundary would keep the old phase.
     - Readiness is judged at each chip from the frame position. A jump
       closes the open window and opens one at the new phase, which repeats
       or skips passes exactly as 1.0 did.
     - locked run ``delays_wrap``

The review of the specification found the following faults. Each was shown on
the RTL of that time with a case of its own, and release 1.0's RTL passed the
same cases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - T1
     - high
     - Under the ``workload`` load, cell 11's path 7 changes at two boundaries
       in a row while its pass of the first new list still waits. The flag
       kept with a one-bit slot tag was re-tagged by the second boundary
       work, so the waiting pass lost its start flag and filtered its
       estimate (record of user 223, symbol 83). 7 of 77 random
       reconfiguration runs failed the same way.
     - One start flag per path and slot. A move clears the new slot's flags
       of the cell, a pass takes its own slot's flag, or the other slot's
       when no window uses it.
     - own case ``start_twice`` (a path changed at two boundaries in a row,
       and a path enabled and then changed at the next)
   * - T2
     - high
     - 12 cells on a timing of 2 modulo 256 with positions 239 to 254 and a
       frame strobe one chip after a boundary. The boundary after the strobe
       needed a fourth window while about 90 passes of the oldest waited, so
       ``s_axis_samp_tready`` stayed low for 5,270 cycles and the record
       latency reached 638 chips (651 with reloads).
     - Four windows per cell. A single phase jump, also one chip after a
       boundary, never holds the input. Two jumps within the drain time of a
       window still can, which is listed in :doc:`spec` (*Chip events*).
     - own case ``strobe_hold``
   * - T3
     - medium
     - With a chip event held, a ``CELL_CODES`` write accepted five beats
       after the held boundary completed during the wait and was taken at
       that boundary, outside the four-beat rule (record of user 109,
       symbol 79).
     - Writes of cell and path registers wait while a chip event waits.
     - own case ``hold_write`` where the model can express it (see
       :doc:`verification`)
   * - T4
     - medium
     - A ``PATH`` write that the path table had taken was withdrawn when the
       cell's boundary work started and repeated after it. A core reset
       during the wait ended the access with ``pslverr``, yet the word in
       memory held the new value and the boundary took it.
     - The wait for the boundary work comes before the path table is
       requested, and a requested access always completes. The remaining
       window is the three cycles between the table write and the answer,
       as in release 1.0.
     - locked runs ``reset_core`` and ``core_reset``. The sweep of the
       locked bench does not write ``PATH`` registers, so this case is
       covered by reading the RTL only

Release 1.2 scheduling engine
-----------------------------

The scheduler of release 1.2 serves the 12 cells with one walk, one loader
and one choice scan. Its plan was reviewed as above, and the resulting
specification (:doc:`spec`, *Scheduler engines* to *The choice*) was reviewed
again, from the requirements, the plan and the specification alone, across
ordinary operation, limits and mode changes, and budgets. U marks the plan's
review and V the specification's. Each fix was seen to matter by a copy of the
scheduler without it, which fails the listed run while the RTL passes it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - U1
     - high
     - The walk reads cell 4 (head 0, fill 2), the choice takes the last pass
       of window 0 in the next cycle, and the walk then writes fill 3 from
       its stale read, so an ended window is live again. A ``CELL_XSTATE``
       write completing between the walk's read and write of the cell would
       be lost when the write stage clears the written flags.
     - The loader, which alone ends windows, neither reads a cell that the
       walk writes in that cycle nor writes a cell that the walk reads or
       writes, and repeats such a step. The write stage reads the written
       flags and staged words as they stand. Since V1, no cell or path write
       completes while a chip is walked at all.
     - own cases ``walk_pop`` (fails on a copy whose loader ignores the walk:
       an ended window's passes run again) and ``walk_take`` (takes and
       writes swept around the walk of the cell). A copy that reads the flags
       in the read stage passes every run, because the V1 wait leaves no
       write to lose
   * - U2
     - medium
     - Twelve aligned cells offer stamp n, a scan starts with ``N_done`` at
       n - 1, and ``N_done`` reaches n in mid-scan, so a later cell wins
       over cell 0. A scan that found only gated offers is not repeated when
       the gate clears.
     - Each scan judges against copies of ``N_done`` and the gate taken when
       it begins, and a scan without a pick is repeated once either has
       moved since it began.
     - own case ``scan_tie`` (fails on a copy that judges against the live
       values: records out of order), ``aligned_scan``, and ``walk_take``
       with seven locked runs, which fail on a copy without the repeat
   * - U3
     - medium
     - Locked ``hold_write``: the walk stops at cell 0, and the waiting
       ``CELL_CODES[5]`` write is released before the walk reaches cell 5,
       which takes the new codes one boundary early.
     - Cell and path writes wait from the cycle after the walk stops until
       it has written cell 11.
     - runs ``hold_write``, with and without input bursts, and
       ``event_held``, whose writes wait during a held walk
   * - V1
     - high
     - In an input burst the walk can be six chips behind the input (four in
       the write queue, one in the event register, one in the walk), so a
       write completing five beats after a boundary is taken at it. Locked
       ``paths_boundary`` with ``+stalls +seed=1`` mixes old and new path
       words of cell 11, and ``hold_write`` with ``+stalls +seed=3`` takes
       the codes early.
     - Cell and path writes also wait while a chip is in the write queue,
       in the event register or in the walk.
     - extra runs ``paths_boundary +stalls +seed=1`` and ``hold_write
       +stalls +seed=3`` (both fail on a copy without the wait)
   * - V2
     - medium
     - The boundary work finishes the held cell in the cycle of the walk's
       hold decision. The only event that could wake the walk is lost, and
       the walk stays held.
     - A window end or a finish of boundary work in the cycle of the hold
       decision makes the walk read the cell again at once.
     - own case ``hold_wake`` (fails on a copy that drops that wake: a beat
       refused for 26 cycles)
   * - V3
     - medium
     - ``N_done`` moves while a scan started by a load runs. The scan ends
       without a pick and is not repeated, so with the input paused a ready
       pass never starts.
     - As U2: the next scan starts once a scan without a pick ends after a
       move.
     - ``walk_take`` and seven locked runs fail on a copy without the repeat
       (a ``PASSES`` read short at the end)

The specification's review also recomputed the budgets: a refused beat is
accepted within 15 or 16 cycles against the testbench's 25, the walk uses 14
of every 30 cycles, a symbol needs about 7,300 of its 7,680 cycles, the next
pick comes 20 to 24 cycles after a take, the record latency is about 506
chips against 640, and the path-table port is used about 590 of 7,680 cycles
at five channels. The start flags moved into the path words after that
review, which adds one read a pass and eight writes a move, so the next pick
comes about 31 cycles after a take (``make measure``). A hold of the walk can
last up to about 7,200 cycles, as in release 1.1, and an APB write that waits
through it exceeds the testbench's transfer limit of 4,608 ``clk_core``
cycles.

Release 1.3 input wait register
-------------------------------

Release 1.3 adds ``INPUT_WAIT`` as a change on the routed release 1.2
layout. Its plan was reviewed from the requirements, the plan, the release
1.2 specification, the register block's RTL and the sign-off command's notes
on frozen checks (W), and the resulting specification (:doc:`interface` and
:doc:`spec`, *Input wait*) was reviewed again from the requirements, the plan
and the specification alone, with the register block's RTL and the patch at
hand (X). The X review checked its cycle counts in simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - W1
     - high
     - The new RTL in ``rtl/`` with the base rebuilt from a reversed patch:
       once a later edit touches a patched hunk, the reversed patch fails or
       applies with fuzz, and the frozen check compares the change with a
       base that is not release 1.2.
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and the layout
       scripts stay at release 1.2. ``eco/input_wait.patch`` is applied
       forward, without fuzz, to a copy in the build folder. The base keeps
       its own configuration and the change has one of its own.
     - ``make signoff`` of both configurations from a clean checkout; the
       base's record check against the release 1.2 figures
   * - W2
     - high
     - Copying the whole fan-in of the answer and error registers brings in
       the memory and register selects, about 1,780 cells, and rebuilds the
       read path from ``access_address``.
     - The change takes only the logic whose value no base net has, cut at
       base nets of equal value (or equal wherever a register input depends
       on them). The answer of the other registers is kept as a net of its
       own in the patched RTL, so the select goes in front of the answer
       register.
     - the frozen check's figures and size goals; equivalence of the
       changed netlist with the patched RTL's synthesis
   * - W3
     - medium
     - About 34 new flops on one leaf pass the fanout limit of 8, break the
       clock slew limit and move that leaf's other registers.
     - Each new flop goes to the nearest ``clk_core`` leaf ahead of every
       gate that has room under fanout 8. No new clock buffer was needed.
     - sign-off fanout and slew, ``make check-clocks`` and the frozen
       clock-tree check on the changed layout
   * - W4
     - medium
     - Scan enable, reset and address nets that gain loads break the
       fanout, slew and capacitance limits, which setup and hold repair do
       not mend.
     - The change takes the nearest buffered copy of each base net that is
       below the fanout limit, and repairs the electrical rules on every net
       that gained a load, with new buffers only. Every other base cell and
       net is held during repair.
     - sign-off slew, capacitance and fanout on the changed layout
   * - W5
     - medium
     - All new flops on one chain make it about 35 flops longer than the
       others, and the floorplan check reads only the placed database.
     - The new flops are shared over the eight chains so that the chains
       end within one flop of each other; the stage stops otherwise.
       ``make check-chain-balance`` traces the chains in the final netlist.
     - ``check-chain-balance`` on the changed layout; its fault
       ``chain_unbalanced`` (a flop moved to another chain) fails it
   * - X1
     - high
     - The count was written ``wait_count + 16'(~wait_saturated)``. The cast
       widens the bit before the inversion, so each waiting cycle adds
       0xFFFF, and every wait read 1.
     - The increment is written ``{15'd0, ~wait_saturated}``. The RTL of
       the patch was fixed before the testbench was written.
     - own cases ``input_wait_hold`` and ``input_wait_clear``, which read
       waits of up to 1,878 cycles exactly
   * - X2
     - medium
     - A write of ``INPUT_WAIT`` cut short by an APB reset can still clear
       the register, because the register block decodes it before the reset
       reaches the handshake, while the text said an APB reset leaves the
       register as it is.
     - The conflicts table says that such a write may clear it or not. The
       testbench accepts either outcome for an aborted write.
     - own case ``input_wait_resets``
   * - X3
     - medium
     - The text called ``input_waiting`` a register at both ends and put a
       refused edge two edges into the register, and counted a wait that
       runs through a write from the cycle after the decode. The RTL counts
       a refused edge at the next edge, and counts the decode cycle's own
       refused edge.
     - The text gives the path as launched by the waiting flop and captured
       by the counters through their increment, within one cycle, and gives
       the edge counts as the RTL has them.
     - own cases ``input_wait_clear`` (writes swept over the cycle in which
       a wait overtakes the longest) and ``input_wait_burst``
   * - X4
     - low
     - The reset table cleared every configuration register at an APB reset
       and kept them at a core reset, which reads as the reverse of the
       register row, and a beat held through a core reset reads 1, not 0.
     - Both reset rows and the core reset paragraph name ``INPUT_WAIT``, and
       the conflicts table says that a beat held through a core reset reads
       1, counted from the third or fourth edge after the release.
     - own case ``input_wait_resets``
   * - X5
     - low
     - The text said that the clock tree is that of release 1.2, while new
       sinks hang on its leaves, and pointed to a section that did not
       exist.
     - The text says which parts of release 1.2 are kept and points to the
       release 1.3 section of :doc:`flow`.
     - this document set

Release 1.4 base with spare cells
---------------------------------

Release 1.4 takes ``INPUT_WAIT`` into the sources and adds spare cells in a
full layout on the release 1.2 footprint. Its plan was reviewed from the
requirements, the plan, the flow scripts (floorplan, placement, scan stitch,
clock tree, routing), the own checks, the release 1.3 run record and the
sign-off command's notes on frozen checks, equivalence and spare cells (Y).
The resulting specification (:doc:`spec`, *Spare cells*) and the flow changes
(:doc:`flow`) were reviewed again from the requirements, the plan and this
text, with the flow scripts, the checks and a routed layout at hand (Z).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - Y1
     - high
     - The scan stitch puts every instance with a scan input into a chain.
       Spare flops made before it are stitched and lose their tie cells.
       Made after it, they are scan flops on no chain, and the scan check and
       the floorplan check fail on every run.
     - Spares are made after the stitch, all named ``spare_``, and the
       stitch, ``scripts/scan_chains.py`` and ``scripts/check_floorplan.py``
       skip that prefix and say how many they skipped.
     - ``make check-scan``, ``make check-chain-balance`` and ``make
       check-floorplan`` on the 1.4 layout in CI and sign-off, and the faults
       ``scan_chain_cut``, ``scan_enable_stuck`` and ``chain_unbalanced`` on
       functional flops
   * - Y2
     - high
     - A group has 32 tied inputs. With one tie-low and one tie-high cell a
       tie net carries 15 or more loads against the fanout limit of 8, so the
       electrical check fails if the net is held and repair buffers it if
       not. Groups made before the tie split lose their tie cells.
     - Four tie-low cells and one tie-high in each group, at most eight
       inputs each, on nets held from repair. Groups are made after the tie
       split. The spare flop is not held, because a held flop stops the tree
       builder.
     - the sign-off's electrical check (fanout) on the 1.4 layout, and
       ``make check-spares``, which counts the loads of every tie net
   * - Y3
     - high
     - The floorplan sizes the L from the netlist's cell area. The 33 flops
       of ``INPUT_WAIT`` round the core up to 425 rows, and the die grows to
       about 3,979,600 um2, over the goal, with pins, grid and abstract
       moved.
     - The die and notch corner are the release 1.2 figures in
       ``flow/settings.tcl``, and every edge is worked out from them in whole
       sites and rows as before. The rule's row count is only reported.
     - the die-area goal, and ``make check-footprint`` in ``make signoff``,
       which compares the abstract with that of release 1.2
   * - Y4
     - medium
     - Nothing enforced +0.5 ns of setup. Repair ran without margin, routing
       repaired only misses, and no configuration had a setup goal, which is
       how release 1.3 passed at +0.348 ns. Sign-off has read up to 0.21 ns
       below the flow.
     - The tree stage repairs setup to a margin of 0.8 ns, and
       ``signoff/fdpch.toml`` has goals of at least +0.5 ns setup and
       +0.05 ns hold.
     - the goals check of the recorded sign-off
   * - Y5
     - medium
     - A group without buffers or a delay cell cannot close a metal-only
       change. The 1.3 change needed 51 buffers for fanout, slew and setup,
       hold is fixed with the one approved delay cell, and a long new wire on
       a drive-1 input can break the antenna rule.
     - Two buffers and the shortest delay cell in each group. Antennas are
       met by a jump to a higher metal near the gate, and long connections
       go through a spare buffer.
     - ``make check-spares`` on the group mix; the metal-only change of a
       later release, judged with ``base_layers`` frozen
   * - Z1
     - high
     - No spare could be rewired. The spare cells and tie nets are held from
       repair in the routed database, and the router refuses to connect or
       disconnect a pin of a held cell, so the first edit of a metal-only
       change stopped with an error.
     - ``make eco ECO_METAL_ONLY=1`` opens every spare and tie net for the
       edits and holds the unused spares and the tie nets again afterwards.
     - ``make check-metal-eco``, a trial change that takes three spares into
       use on the routed layout
   * - Z2
     - medium
     - The change stage was not metal only. It removed and placed fill
       again, accepted any added cell, and repaired no antenna on new wires,
       while the text said antennas are met by jumps to a higher metal.
     - In metal-only mode the stage keeps fill, stops if a cell was added,
       removed, moved or resized, repairs antennas with bridges alone and
       stops if a router or antenna violation is left.
     - ``make check-metal-eco`` (every cell in place by
       ``scripts/compare_base_layers.py``, a wire of 320 um) and the planted
       fault ``metal_eco_adds_cell``
   * - Z3
     - medium
     - A spare taken into use failed the spare check (mix, ties, open
       outputs), with no way to declare it used, while the scan checks
       exempted every ``spare_`` flop from the chains, so a spare flop that
       drives logic off the chains would pass.
     - ``flow/spares_used.txt`` lists the spares in use, and the spare check
       skips their tie and open-output items. The scan checks exempt a spare
       flop only while it drives nothing.
     - ``make check-metal-eco`` with its list of used spares, and the planted
       fault ``spare_flop_off_chain``

Release 1.5 revision 1 on the metal masks
-----------------------------------------

Release 1.5 clears ``DROPPED`` and ``INPUT_WAIT`` on a read and adds
``REVISION`` to ``PARAMS``, as a change of the metal masks of the routed
release 1.4 layout. Its plan was reviewed from the requirements, the plan,
the release 1.4 specification, interface and flow notes, the RTL of the
register block, the record output and the bridge, the spare group table and
picture, and the sign-off command's notes on frozen checks and ECOs (M). The
resulting specification of the patch, the change script and the checks were
reviewed again from the requirements, the plan and this text, with the
changed layout at hand (R).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - M1
     - high
     - Joining the read strobe to the existing ``INPUT_WAIT`` clear clears
       in ``DECODE``, but ``read_data`` takes the longest wait at the end of
       the answer cycle. A read after a wait of 40 cycles would answer 0, and
       a wait running through the read would be reported by it and again by
       the next read.
     - The read clears at the edge that ends the answer cycle (``finish``
       and ``live`` with a read of 0x0014, joined to the clear). Writes keep
       their clear in ``DECODE``.
     - the patched exact bench (``make check-input-wait``,
       ``check-input-wait-synth`` and ``check-input-wait-netlist`` on the
       RTL, the synthesis and the change's netlist) and the case
       ``input_wait_read``
   * - M2
     - high
     - ``register_read`` takes ``DROPPED`` at the end of ``DECODE`` and the
       registered ``dropped_clear`` acts at the end of the answer cycle, so a
       drop in ``DECODE`` would be in no read. Drops come in bursts while the
       record queue is full, which is when software polls.
     - The read clears at the edge that ends ``DECODE``, by a strobe of
       ``DECODE``, a read, the ``DROPPED`` select and a live access, joined
       after the ``dropped_clear`` flop onto its buffered net.
     - the case ``dropped_read`` (``m_axis_rec_tready`` low, reads back to
       back with every phase against the drops, the sum of all reads and the
       final value against the missing records)
   * - M3
     - high
     - A base shown equal to release 1.4 only in its cells and base layers
       could differ on Metal2 away from the change. Metal2 would then not be
       listed, and the fab would reuse the released Metal2 mask under new
       Metal1 and Metal3.
     - ``doc/integration/fdpch_release_1_4.digest`` holds every GDS layer
       and DEF section of release 1.4. ``make check-base`` must pass before
       the change runs, and the masks are listed against the same digest.
     - ``make check-base`` in every sign-off and before the change; the
       planted fault ``base_metal2_moved``
   * - M4
     - medium
     - The change stage cleared the touched nets and ran the detailed router
       on the whole block, which moves neighbours and clock trunks (release
       1.3 counted 201 base nets rerouted), while tie nets whose loads change
       were not counted and hold at fast had 40 ps above its goal.
     - Only the changed nets are routed, with every other net held as
       special wiring, and their wiring is spliced into the patched DEF
       (``flow/eco_route.tcl``, ``scripts/splice_def.py``). Tie nets are in
       the planned figure, and the clock tree is kept in ``[frozen]``.
     - the trial change of ``make check-metal-eco`` signed off under the
       release 1.5 ``[frozen]`` table (6 nets rerouted, hold +0.090 ns), then
       the change's own sign-off (26 nets)
   * - R1
     - medium
     - The specification gave the wrong window for a read cut short by an
       APB reset. The synchronizer brings the reset to the register block in
       at most two ``clk_core`` edges and to the bridge in two ``pclk``
       edges, so a value is lost for a reset from about two ``clk_core``
       cycles before the clearing edge until ``apb_pready``, and not only in
       the cycles between the two, as written.
     - The window is given in cycles of each clock in :doc:`spec`, *Event
       registers in revision 1*, and in the conflicts table. The RTL is
       unchanged.
     - the exact bench's reads cut by an APB reset at 24 half periods of
       ``clk_core`` from the setup phase, whose clear or keep it predicts from
       the synchronized reset
   * - R2
     - medium
     - The release 1.4 digest came from a rebuild, and no checksum of the
       GDS handed off in the release run was kept, so the base check shows
       one rebuild equal to another rather than to the released files.
     - No fix is possible now, since those files are gone. The digest was
       written from a clean checkout of the release commit 1db113f, a second
       build matched it, and :doc:`checks` says so. The digest travels with
       the hand-off of release 1.5.
     - ``make check-base`` on two builds; an open item in the README
   * - R3
     - medium
     - No run showed the changed netlist equal to the patched RTL, and the
       exact bench of release 1.4 failed on the change (461 mismatches),
       while it was wired into CI and the own checks.
     - The patched bench, model and cases are in ``eco/revision1.patch``,
       and the change is judged by its own sign-off configuration.
     - the equivalence and RTL checks of the change's recorded sign-off, and
       ``check-input-wait-netlist`` on its netlist
   * - R4
     - low
     - The mask check compared GDS layers only, so a moved power strap, rail
       or pin on Metal1 to Metal5 would pass and only add its mask to the
       list.
     - The mask check also holds the DEF outside the regular nets (cells,
       pins, blockages and the power grid) to the digest.
     - the planted fault ``mask_strap_moved``
   * - R5
     - low
     - Every changed net is unwired and routed whole, so base nets that only
       gain or lose one pin are rerouted over their whole fanout and all nine
       metal and via masks change.
     - None. The plan routes every net whose pins change, and a branch-only
       route would leave the router's pin access and antenna repair to
       partial wires. The 26 nets are the planned figure, and no other net
       moves.
     - the ``nets_rerouted`` goal of the change's sign-off and the mask list

The second review also remarked that a used spare with an open input passes
the spare check, that ``scripts/splice_def.py`` did not notice a changed net
that came back from the router without wiring (it now stops), and that paths
through the asynchronous clear of ``live`` into the new ``DROPPED`` clear are
not timed, as for the other loads of ``live`` since release 1.0. The first
and last stay as known weaknesses in :doc:`verification`.

Release 1.6 ``fdpch480`` and the next base
------------------------------------------

Release 1.6 adds ``fdpch480``, the same RTL at five channels on an outline
of its own, takes revision 1 into the sources and lays ``fdpch`` out again on
the release 1.4 footprint. Its plan was reviewed from the requirements, the
plan, the released specification, interface notes, the RTL of the register
block, combiner, SIR unit and despreader, the model, the case generator, run
records 08, 12 and 13 and the locked limits (D). The resulting specification
of both products, the benches and cases at five channels and the floorplan
and placement of ``fdpch480`` were reviewed again from the requirements, the
plan and this text, with both routed layouts at hand (E).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - D1
     - medium
     - The die in the fab was to move to release 1.5's commit while the
       locked limits change (a new goal, a second level), so that commit no
       longer matches the lock and signs off only from its own checkout.
     - The README and :doc:`integration` say that the die in the fab
       rebuilds and signs off from a checkout of release 1.5's commit on its
       own, with that commit's limits, and that a later metal-only change
       brings its base line back from there.
     - the README's *Release* section and the table *Products and
       databases* of :doc:`integration`
   * - D2
     - high
     - ``fdpch480`` had no locked limits, and ``fdpch``'s would have held it
       to a die below the plan's and to a users figure that half its users
       meet.
     - ``signoff/fdpch480.limits.toml`` is locked with its own die-area goal
       (4,400,000 um2) and ``bench_users_served`` of 480 (240 for ``fdpch``).
     - the workload of each level printing ``FIGURE users_served`` (240 and
       480) and the goals check of each level's sign-off
   * - D3
     - high
     - Routing with placed slack down to -0.43 ns and asking for +0.5 ns at
       sign-off would find a long path at the ten-correlator corner only
       after routing.
     - ``fdpch480``'s placement repairs setup to 0.8 ns, with the macro clock
       advance as an ideal latency, and stops when the placed slack is under
       the level's goal of +0.8 ns (``place_setup_goal``).
     - the first placement's +0.847 ns and worst paths in run record 14, and
       the planted fault ``placed_slack_under_goal``
   * - D4
     - medium
     - A register copy of the corner's read for both products would take
       ``fdpch`` over 52% on its fixed footprint.
     - No pipeline stage was needed, since ``fdpch480`` placed at +0.847 ns.
       ``fdpch``'s new layout first came to 52.1% through a clock tree with
       twice release 1.4's ``buf_8`` cells, and the tree's leaves are now
       ``buf_2`` or ``buf_4``.
     - ``make check-utilization`` on ``fdpch`` (51.88%) and ``make
       check-footprint``
   * - D5
     - high
     - ``cfg_regs`` decoded users below 480 at any channel count, so at three
       channels a write to ``USER_CTRL[240]`` (0x2F00) completed without
       ``pslverr``.
     - Every range that depends on the channel count is decoded from
       ``NUM_CHANNELS``. The erratum of the die in the fab is in
       :doc:`integration`, *Users above 239 on the released die*.
     - the ``registers`` case of each level, which probes the last user and
       the first address above it and failed on release 1.5's RTL
       (``write of 80000abc to 2f00 ended with pslverr 0, expected 1``)
   * - E1
     - high
     - ``fdpch480``'s main bench left the random-start reset runs,
       ``delays_wrap`` and ``config_midrun`` to an extra bench, which the
       gate-level runs and the release's coverage and mutants do not read,
       while ``fdpch``'s main bench holds them.
     - Not changed. A bench holds twelve runs at most, and the plan names
       eleven for ``fdpch480``. The twelfth is ``rescramble``, the only run
       that catches a lost reload flag, without which the main bench caught
       25 of 30 mutants. The four runs stay in an extra bench of the
       configuration, which every sign-off runs on the RTL. The final and
       synthesized netlists are proved equal to that RTL by the
       equivalence and RTL checks, so the gate-level runs would add only the
       start states that they draw.
     - the extra bench of ``signoff/fdpch480.toml`` in every sign-off run,
       and its equivalence and RTL checks
   * - E2
     - high
     - No run record held the derivative's sign-off or its placed timing,
       and nothing stopped a placement under +0.8 ns: a trial with the
       correlators held at the corner placed at +0.391 ns and went on to the
       tree and routing.
     - Run record 14 holds both levels' sign-off, the first placement's
       worst paths and the two corner trials. Placement stops under the
       level's goal.
     - run record 14, ``runs/signoff.csv`` and the planted fault
       ``placed_slack_under_goal``
   * - E3
     - medium
     - ``fdpch480``'s routed utilization is 51.91%, 3,189 um2 under the 52%
       limit, so a change that adds cells would fail the utilization check.
     - None. The outline is sized to the specification's target of 52%, and
       the check's window is 50.5% to 52%. A later change is made on the
       metal masks with the spare cells, which are already placed and
       counted.
     - ``make check-utilization LEVEL=fdpch480``
   * - E4
     - medium
     - The ten correlators of ``fdpch480`` settle about 260 um below the
       corner stage, in the band between bank 3 and the user-state macro that
       the plan gives the SIR unit, and no review table of release 1.6
       existed.
     - This table. The correlators stay where the placer puts them: three
       layouts that held them at the inner corner, by a fence, a larger
       fence with the code generator and a guide, placed at +0.391 ns,
       -0.200 ns and +0.391 ns, against +0.847 ns free (:doc:`flow`,
       *Placement*).
     - the unit picture ``doc/fdpch480_units.png`` and the corner trials in
       run record 14

The second review also found that the specification's path-table budget
counted up to 48 record writes in one pass where at most ``NUM_CHANNELS`` - 1
records come, that the ``registers`` case does not read ``USER_AMP`` and
``USER_NOISE`` of the last user, and that the five-channel ``sir`` case needed
a new seed because its clean cell picks up noise through the estimate of
antenna 1.

Release 1.7 power recovery
--------------------------

Release 1.7 lowers the power of both products with every port unchanged in
every cycle. Its plan was reviewed from the requirements, the whole plan and
the kit's standard-cell and SRAM Liberty files, against the plan's budgets
and goals (P). The storage change, the gating and the checks were reviewed
again from the requirements, the plan and the RTL with the port digests at
hand (G).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - P1
     - high
     - A goal on clock gating alone left the sample banks' reads, about half
       of each product's power, untouched, and the measures named came to
       5% to 9%.
     - The sample buffer stores each phase's chips two to a word, so a beat
       reads two banks, three in the first beat of a pass from an odd chip.
       The goal is 15% (32.1 mW and 35.6 mW), and each measure was costed
       from the breakdown of release 1.6.
     - the breakdown and the measures' costs in run record 15, and the
       ``power_mw`` goal of each level's sign-off
   * - P2
     - medium
     - Gates, earlier enables and scan-enable buffers add area, and
       ``fdpch`` had about 3,900 um2 under 52% on its fixed footprint.
     - A costed area budget with the measures ranked on ``fdpch``. Enables
       turned into gates remove their feedback multiplexers, which pays for
       the gates that only save power.
     - ``make check-utilization`` on both layouts and ``make
       check-footprint``
   * - P3
     - medium
     - A bank enable or gate that saves power but leaves the ports unchanged
       gives mutants that no port shows.
     - Each power-only enable has an assertion next to it: a bank is read
       only for a word that the slot select takes, and each power-only gate
       opens only in a cycle whose loaded value is used. Eight planted faults
       widen them.
     - the faults ``bank_read_wide``, ``pin_gate_wide``, ``sir_start_wide``,
       ``sir_operand_wide``, ``sir_square_wide``, ``sir_request_wide``,
       ``table_request_wide`` and ``psum_request_wide``, and the sign-off's
       mutants of the changed RTL
   * - P4
     - medium
     - The comparison with release 1.6 had no source in a clean checkout.
     - Digests of every output port over every block of 1,024 cycles of
       every testbench run of each level, written from release 1.6's commit
       before the first RTL change, are committed under
       ``tests/cases/port_digests`` with their generator.
     - ``make check-digests`` on both levels in CI and sign-off, and the
       fault ``record_late``
   * - G1
     - medium
     - ``bank_read_used`` counted the held slot's bank as taken, so a later
       beat of an odd pass that read the held bank again passed every check,
       18% more bank reads on the ``workload`` run.
     - The held slot of a later beat no longer counts as taking its bank.
     - the fault ``held_read_wide`` at both levels
   * - G2
     - medium
     - The random-start reset runs (``+verilator+rand+reset+2``) start from
       unknown values in the simulator that writes the port digests, so no
       digest compares release 1.7 with release 1.6 from a random start.
     - Open. The locked testbench's random-start runs pass in the sign-off's
       bench and gate-level runs on both levels, which check the outputs
       after reset but do not compare them with release 1.6.
     - the sign-off's bench and gatesim checks
   * - G3
     - medium
     - The sample buffer's write data, mask and bank address registers load
       only with an access, but had no assertion, and widening their enables
       passed every check.
     - Assertions next to them, and two faults.
     - the faults ``data_gate_wide`` and ``address_load_wide`` at both
       levels
   * - G4
     - low
     - ``make port-digests`` on a later commit would overwrite the baseline,
       and the check read only the generator's name in the first line.
     - The check fails unless the digest file names the baseline commit
       ``e037038`` (``DIGEST_BASELINE``).
     - ``make check-digests`` on a file that names another commit, seen
       failing
   * - G5
     - low
     - The sign-off draws its mutants from the RTL without assertions, so
       the assertions of the power-only enables kill none of them. Seven of
       them restate their enable's expression.
     - The assertions serve the planted faults, which widen each enable. A
       mutant of a power-only enable that changes no output is replaced by
       the sign-off's proof, and a survivor is listed in run record 15.
     - the sign-off's mutants on both levels

Release 1.8 memory self-test
----------------------------

Release 1.8 adds a memory self-test of the seven macros, started and read
over APB, with no new port. Its plan was reviewed from the requirements, the
whole plan, the released specification and interface notes, the RTL of the
macro wrapper, the register block, the channel estimator, the record queue
and the sample buffer, the testbench, both sign-off configurations, run record
15, the kit's SRAM Liberty and behavioral model, and the sign-off command's
notes on benches, mutants and the lock (M).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - M1
     - high
     - The record queue keeps its 64 records in path-table words 192 to
       255. With records queued at the start, an estimator held in reset
       grants the queue's read without making it, so the queue's count of
       reads in flight sticks at two and it never sends again. Left running,
       the estimator passes the reads to a macro that ignores them under
       ``A_BIST_EN``, and March data leaves as records. With ``tready`` held
       low, the March writes overwrite the queued records.
     - The channel estimator and the record queue are not held. The macros
       switch to their BIST pins only when the queue's table part is empty
       (no record in the holding register or the table, no read in flight)
       and the path table is idle. The two output registers drain under the
       stream rules, and a sink that holds ``tready`` low delays the test
       until it resumes or a core reset ends the wait.
     - main bench run ``core_reset`` at both levels, case ``mbist_traffic``
       (a start with records queued and the sink stalled, every record
       checked against the model, the result read after the sink resumes)
   * - M2
     - high
     - About 10,000 um2 of test logic against about 3,200 um2 free under
       52% on ``fdpch``'s footprint gives about 52.2%. The L scaled to hold
       52%, about 3,982,000 um2, was over the die-area goal of 3,968,000
       um2, and the broadcast registers were not costed.
     - The die-area goal of ``fdpch`` becomes 4,000,000 um2, the L at 52%
       with the test's costed cells (11,000 to 16,000 um2 with broadcast
       registers). ``fdpch`` keeps its footprint if recovery that takes
       nothing from the function or the spare groups holds 52%, and
       otherwise takes the smallest scaled L, given in
       :doc:`integration`. ``fdpch480`` stays within 4,400,000 um2.
     - ``make check-utilization`` on both routed layouts, the
       ``die_area_um2`` goals of both sign-off configurations, and the
       costed area budget in run record 16
   * - M3
     - high
     - The mask element writes one half of a word, so a good macro reads
       the complement in one half and the background in the other, which no
       pattern of even and odd bits expresses. Either every good macro fails
       the clean test, or the mask element is not compared and a stuck mask
       bit goes unseen.
     - The compare works on four 16-bit groups (even and odd bits of each
       half), each with its own expected bit, by all-ones and all-zeros
       reductions.
     - the clean test of the main bench run ``registers`` at both levels, and
       ``make check-mbist-faults`` finding a stuck mask bit of either half in
       every macro
   * - M4
     - high
     - A core reset in the middle of a test (in the descending element of
       the solid background, with path-table words 92 to 255 all ones) left
       the ``PATH`` valid flops set, since only the APB reset cleared them.
       At the next boundary every cell took the all-ones words as enabled
       paths with a delay of 511, passes ran on paths that software never
       enabled, and ``PATH`` reads returned values never written.
     - A test holds the 96 valid flops clear from its start. After any test,
       completed or ended by a core reset, the memory words are undefined and
       the valid flops clear (:doc:`spec`, *Resets and the test*).
     - main bench run ``core_reset`` at both levels, case ``mbist_traffic``
       (a core reset in the middle of a test, then traffic without ``PATH``
       writes: no pass, no record, ``PATH`` reads 0)
   * - M5
     - high
     - Found by ``make check-mbist-faults`` on the first RTL, after the
       review: the mask element's second write offered the lower half the
       complement that it already held, so a lower mask bit stuck at 1
       rewrote an equal value and was missed in all seven macros (217 of 224
       planted faults found).
     - The second write offers the lower half the background, from a data
       net for each half (:doc:`spec`, *Algorithm*).
     - ``make check-mbist-faults`` at both levels, 352 of 352 planted faults
       found

The review also noted the following, and the plan takes each in:

- The flow's macro clock advance and clock tree found ``A_CLK`` alone. They
  must take ``A_BIST_CLK`` too, or the BIST pins sit about 1 ns late on the
  register tree while the timer times ``A_DOUT`` from ``A_CLK``.
- The pin register's clock gate and its assertion must admit the test's
  reads.
- The test steps add about 9% to the main benches' 31 to 35 s (estimate).
- A mutant that removes one input of a reduction shows only with a real
  one-bit fault, which the sign-off's bench cannot plant. ``make
  check-mbist-faults`` covers it, and a survivor is listed.

Release 1.9 138.24 MHz grade of ``fdpch480``
--------------------------------------------

Release 1.9 closes ``fdpch480`` at 138.24 MHz as a second functional mode,
``func_fast``, on the layout that keeps its 115.2 MHz mode and scan shift.
Its plan was reviewed from the requirements, the whole plan, the locked
limits with the new mode, run record 16, the flow notes, specification,
interface and integration notes, the SDC, both sign-off configurations, the
RTL, the testbench and case generator, the sign-off command's notes on
timing, levels and the lock, and the kit's SRAM and cell Liberty at the slow
corner, against the budgets and at the limits (F). Release 1.8 as released,
with its run record, pictures and README, was reviewed as well, and its
findings are taken into release 1.9 (K).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - F1
     - high
     - ``fdpch`` routes at 51.98%, about 640 um2 under 52% at its die-area
       goal, and its repair moves by a few thousand um2 from one setting to
       the next (a margin of 0.6 ns routed at 52.003%). The plan let into
       ``fdpch`` any RTL change that fitted at three channels and derived
       the macro clock advance and repair margins again in the common
       settings, so ``fdpch`` would be synthesized and repaired again and
       could pass 52%.
     - Every release 1.9 change is generated for five channels alone or set
       in ``fdpch480``'s own settings, and ``fdpch``'s synthesized netlist
       and settings stay those of release 1.8. No RTL change was needed.
     - ``make check-netlist-digest`` (the sha256 of ``fdpch``'s synthesized
       netlist against release 1.8's, in CI and in ``fdpch``'s own checks),
       the fault ``netlist_changed``, and ``fdpch``'s routed DEF equal to
       release 1.8's in run record 17
   * - F2
     - medium
     - The plan scaled the port budgets of ``func_fast`` with the period
       (samples 2.92 ns, strobe 3.25 ns, results 3.59 ns). That assumes the
       down-converter's and the uplink's own delays shrink with the period,
       which the specification does not say, so the sign-off's port check
       would pass on budgets that the chip may not meet.
     - ``func_fast`` keeps the specification's outside delays (3.5, 3.9, 4.3
       and 9 ns), and the locked limits bind the functional port budgets to
       both modes. Port paths then lose the whole 1.45 ns, and the trial at
       7.23 ns costs that group.
     - the sign-off's ``sdc`` and ``slack`` checks in ``func_fast`` against
       the locked limits, and the port group of the trial in run record 17
   * - F3
     - medium
     - The testbench fixes ``CHIP_CYCLES`` at 30 and ``SYMBOL_CYCLES`` at
       7,680, so a copy that changes the chip spacing alone counts passes
       in 7,680-cycle windows and sees 80, not 96. The boundary-heavy cases
       were written with the model's beat at 30 cycles and their races swept
       modulo 30, so at 36 cycles the races land elsewhere and the runs pass
       without covering them.
     - The check builds a copy of the testbench with a chip of 36 cycles
       and a symbol of 9,216 cycles, and runs it on cases that the model
       writes again at 36 cycles, with the sweeps taken modulo 36 and the
       generator's own case checks passing.
     - ``make check-fast-grade`` (``scripts/fast_bench.py`` on
       ``tests/cases_fast``) and the fault ``fast_record_changed``
   * - F4
     - medium
     - The sign-off configuration of ``fdpch480`` held ``setup_slack_ns``,
       the worst slack of all modes, to +0.5 ns, so ``func_fast`` at its
       own goal of +0.2 ns would fail the level. The placement goal of +0.8
       ns cannot be met in ``func_fast``, and its planted fault edits that
       exact setting, so lowering the goal alone would leave the fault
       unplanted and fail the release run.
     - Goals per mode, and the placement goal and its fault changed
       together.
     - the goals ``setup_slack_func_slow_ns`` (at least +0.5 ns) and
       ``setup_slack_func_fast_slow_ns`` (at least +0.2 ns) of ``fdpch480``'s
       sign-off, the placement goal of 0 ns in ``flow/levels/fdpch480.tcl``
       with the fault ``placed_slack_under_goal`` editing it, and the
       recorded and release runs in run record 17
   * - K1
     - low
     - The unit pictures of both levels showed the memory self-test among
       the other cells.
     - ``u_mem_bist`` has its own colour and its own entry in the legend of
       both levels.
     - ``scripts/unit_picture.py``, in the unit pictures of both levels
   * - K2
     - medium
     - Mutant 91 of ``fdpch`` (cell 4's restart flag cleared in every cycle
       without a write) survived with no bench step that could show it.
     - The case ``cell4_change`` changes cell 4's codes and paths in
       mid-traffic and then its x state alone, with every record checked,
       as the twelfth run of ``fdpch``'s main bench.
     - the run ``cell4_change`` of ``fdpch``'s bench (:doc:`verification`),
       which kills mutant 91 in the sign-off's mutant check
   * - K3
     - medium
     - Run record 16 named only the worst path of each level, the scan
       enable into a ``pclk`` flop, so the worst functional path was not
       seen.
     - The endpoints are grouped (register to register by unit, macro
       reads, macro inputs, ports, scan enable, self-test, clock gate
       enables and the rest), and the worst path of each group is given in
       each mode, for setup at slow and hold at fast.
     - ``scripts/path_groups.py`` and ``flow/path_groups.tcl`` in every
       stage report of the flow, and the group tables of run record 17
   * - K4
     - low
     - The README had 268 lines and 21 open items, each explained there.
     - The README keeps the design, the picture, the targets table, the
       releases and the open items one line each, misses first. The
       explanations stand in :doc:`open_items`.
     - the README (about 80 lines) and :doc:`open_items`

The review also noted that with 1 ns of macro clock advance the user-state
read (clock to ``A_DOUT`` up to 6.73 ns at slow) allows about 142 MHz at the
+0.2 ns goal, not 157 MHz as the plan had it. The grade therefore has
little margin there, and a larger advance moves margin from the macro
inputs to the reads. The plan takes this in, and the advance of the layout
is given in :doc:`integration`, *Clocks*.

Release 1.10
------------

Four defects of release 1.9 were shown at the ports, each on legal input and
at both levels (P). Release 1.10 mends each at its cause. The scheduler's
hold and the combiner's new first pass change the architecture, so their
rules were worked through the plan's budgets again: the buffer lifetime, the
record latency, the pass rate and the cycle timing of the locked runs, whose
port digests stay those of release 1.6 (:doc:`verification`, *Port digests*).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - P1
     - high
     - A strobe dropped the last entry of a window after path 0's pass, and
       the partial sums of that window stayed in the memory until the cell's
       next pass with the last flag, so a later symbol that no strobe cuts
       carried path 0's share (``fdpch`` user 1 symbol 1).
     - The first pass taken from each window starts the sums from zero
       (``pass_new_sum``, a flag per cell that a pass of the head window was
       taken). The zero write after a record and the clear after a reset
       went with it.
     - the run ``strobe_sums`` at both levels and at 36 cycles
   * - P2
     - high
     - Four strobes 60 chips apart with all 96 paths ready at one chip
       queued 384 passes, the last window's passes read chips that the buffer
       had overwritten, and later symbols that no strobe cuts came out
       wrong. With three strobes their records left up to 753 chips late.
     - The walk takes no chip while the last taken pass became ready 245 or
       more chips before it, and passes are taken oldest first, so no pass
       starts more than 245 chips after its ready chip.
     - the runs ``strobe_storm`` and ``strobe_storm3`` at both levels, the
       scheduler's assertion ``pass_age`` in every run, and the longest wait
       in ``make measure``
   * - P3
     - medium
     - Two windows in a row opened past path 0, and the move back into the
       first slot overwrote the start flag that the core reset had set there,
       so path 0's first pass filtered an estimate word that software had
       written.
     - The boundary work writes a path's flag of the new slot only to set
       it, and after an empty previous list it writes both slots.
     - the run ``start_skip`` at both levels and at 36 cycles
   * - P4
     - high
     - A ``CELL_CODES``, ``CELL_TIMING`` or ``CELL_XSTATE`` write waiting in
       ``DECODE`` behind queued chips survived an APB reset and wrote the
       register that the reset had cleared.
     - An APB reset ends an access in ``DECODE`` at once, and neither a
       register write nor the ``INPUT_WAIT`` write clear acts without the
       live flag.
     - ``make check-apb-abort`` at both levels with its fault
       ``abort_write_survives``, and the sign-off's extra bench

The mend of P3 left one case open, which release 1.11 closes as P6.

Release 1.11
------------

Two defects of release 1.10 were shown at the ports, each on legal input and
at both levels. Release 1.11 mends each at its cause. Cut passes that are
not run and windows that give their place change the architecture, so the
record latency, the buffer lifetime and the window count were worked through
again (:doc:`spec`, *Record latency* and *Buffer lifetime*). The port digests
of the locked runs stay those of release 1.6 (:doc:`verification`, *Port
digests*).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - P5
     - high
     - After four strobes 60 chips apart under full load the passes of the
       strobes' windows, whose symbols are cut, still ran. About 384 passes
       queued ahead of the first symbol after the storm, and the hold of P2
       held the input for about 316 chips, so a record of a symbol that no
       strobe cuts left about 750 chips after its end, counted in time.
     - A pass whose ready chip comes less than 255 chips after a jump of the
       frame position is not run: each window's lowest position leaves out
       those entries. A window that closes with no entry that may run gives
       its place to the next, so strobes never hold the walk.
     - the run ``storm_latency`` at both levels, ``strobe_storm`` and
       ``strobe_storm3``, and ``make check-latency``
   * - P6
     - medium
     - A flag set at a move stayed in its slot when that slot's window
       skipped the path. The cell moved back into the slot while the path's
       next pass, from the list between, still waited, so that pass ran
       without the flag and the new list's pass took it.
     - The boundary work carries a flag that the new slot still holds into
       the slot being left, and writes the new slot's flag from the
       comparison alone. A pass of the list before whose offer holds a flag
       of the new slot waits for the work, which drops the offer so that it
       is read again.
     - the run ``start_kept`` at both levels and at 36 cycles

Release 1.12
------------

Two defects of release 1.11 were shown at the ports, each on legal input and
at both levels, in the record latency after timing changes under full load.
Release 1.12 mends them at their causes. A move that waits for its slot, the
walk's higher backlog bound and a code generator that keeps no state per
cell change the architecture, so the record latency, the buffer lifetime,
the walk's holds and the code state were worked through again (:doc:`spec`,
*Chip events*, *Generation slots*, *Scrambling and channelization codes*,
*Record latency* and *Buffer lifetime*). The fix of R4 no longer holds: each
pass now builds its code state from symbol 0, so no state kept per cell can
be overwritten or left behind.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - P7
     - high
     - Cell 11 changed its timing at chip 977 and took an unchanged x state
       at chip 983, a move back into the slot of its window opened at chip
       721, whose passes waited behind 168 passes of the other cells. The
       walk held at chip 983 until they had started, one beat waited 9,927
       cycles, and the records of the next symbols left about 790 chips
       after their end, counted in time.
     - A move into a slot still used by a live window no longer holds the
       walk. The cell takes its timing and opens its window at the boundary
       chip, and the copy of the staged words into the slot and the
       boundary work wait until the slot's old windows have ended, while
       writes of the cell's registers wait. The loader goes ahead of the
       boundary work on the path table.
     - the run ``retime_return`` at both levels and ``make check-latency``
   * - P8
     - high
     - Every cell took 56 chips more at the boundary at chip 683, so each
       window opened at ``x`` = 200 and repeated its eight paths, and 192
       passes waited. The walk held the input at its 245-chip bound, the
       first pass of each cell after the core reset and after the move
       jumped up to 129 symbols one a cycle, beyond the pass before, and the
       boundary work of the 12 moves kept the loader off the path table. The
       repeated windows' records left about 690 chips after their symbol in
       time.
     - The walk's backlog bound is 480 chips, which the buffer allows (a
       pass reads chips at most about 741 chips old). The code generator
       jumps eight symbols a cycle while eight or more remain, so every
       jump runs within the pass before, and it builds each pass's code
       state from symbol 0, which leaves no state to keep per cell and no
       reload flag. The loader goes ahead of the boundary work.
     - the run ``retime_repeat`` at both levels and ``make check-latency``
   * - P9
     - low
     - A timing change at ``x`` above about 205 on every cell at once, with
       every path at the last positions, asks 192 passes within fewer chips
       than the despreader needs to start them at 66 or 67 cycles each, so
       the repeated windows' records can leave more than 640 chips after
       their symbol (about 690 at ``x`` = 255, by reasoning).
     - None in the design. The despreader's rate is the specification's
       (one pass per 64 cycles), and such a change repeats up to a whole
       symbol of every cell. Listed in :doc:`open_items`.
     - reasoning in :doc:`spec`, *Record latency*

Release 1.13
------------

Two defects of release 1.12's move that waits for its slot were shown at the
ports, both on legal input and at both levels. Release 1.13 mends them at
their causes (:doc:`spec`, *Generation slots* and *Boundary work*).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - P10
     - high
     - Every cell took one chip more at chip 945, cell 6 at chip 946, and an
       unchanged code word moved cell 6 again at chip 947 into the slot of
       its window opened at chip 690, whose passes were ready at chip 945.
       The pass gate of the moves at chip 945 was released only once no
       cell had work pending, and the waiting move's work stayed pending
       until those passes had run, which the gate held back. At cell 6's
       next boundary the cell needed a fifth window, and the walk held the
       input for good.
     - The gate's release leaves waiting moves out. Until its copy, the
       cell's offer is a pass of an old window, ready before the move's
       boundary chip, or the cell is loading, so passes taken oldest first
       take none at or after that chip. From the copy until the cell's work
       is done no pass is taken.
     - the runs ``wait_gate`` and ``wait_gate_few`` at both levels and
       ``make check-latency``
   * - P11
     - high
     - An APB reset while cell 11's move at chip 1108 waited for its slot
       cleared the staged x state and codes, and the copy took the cleared
       words with the path list of the boundary chip, so the window's
       records belonged to neither configuration.
     - The cell's x state and codes are kept through the APB reset until
       the copy and cleared in the cycle after it. Reads give 0 from the
       reset on, and writes of the cell's words wait until the clear.
     - the run ``wait_reset`` at both levels
   * - P9
     - low
     - ``wait_gate`` runs P9's case: at ``x`` = 254 and 255 on every cell its
       repeated records leave 692 chips after their symbol at ``fdpch`` and
       693 at ``fdpch480``.
     - None in the design, as in release 1.12. Listed in :doc:`open_items`.
     - ``make check-latency``, as a listed miss
