Interface
=========

This document gives what is seen at the ports and registers of ``fdpch``
and ``fdpch480``, fully enough to verify either from outside. The function
and the arithmetic are in :doc:`spec`.

Products
--------

Both products have the same ports, register map, record format and cycle
rules. They differ in ``NUM_CHANNELS`` and in the ranges that follow from it:

.. list-table::
   :header-rows: 1

   * - Item
     - From ``NUM_CHANNELS``
     - ``fdpch``
     - ``fdpch480``
   * - ``PARAMS``
     - 0x10 + ``NUM_CHANNELS``
     - 0x00000013
     - 0x00000015
   * - code fields of ``CELL_CODES``
     - ``n`` below ``NUM_CHANNELS`` - 1
     - [15:0], codes 0 and 1
     - [31:0], codes 0 to 3
   * - user ``u`` (registers and records)
     - below 120 (``NUM_CHANNELS`` - 1)
     - 0 to 239
     - 0 to 479
   * - user register addresses
     - 0x2000 to 0x2000 + 0x780 (``NUM_CHANNELS`` - 1) - 8
     - 0x2000 to 0x2EF8
     - 0x2000 to 0x3DF8
   * - first user address refused
     - 0x2000 + 0x780 (``NUM_CHANNELS`` - 1)
     - 0x2F00
     - 0x3E00

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115.2 MHz, or 138.24 MHz at ``fdpch480``'s faster grade
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_samp_tdata``
     - in
     - 64
     - ``clk_core``
     - one chip: ``[32*phase + 16*antenna +: 16] = {Q, I}``
   * - ``s_axis_samp_tvalid``
     - in
     - 1
     - ``clk_core``
     -
   * - ``s_axis_samp_tready``
     - out
     - 1
     - ``clk_core``
     - low while the write queue is full, during core reset and while a
       memory self-test runs
   * - ``frame_strobe``
     - in
     - 1
     - ``clk_core``
     - the next accepted beat is frame position 0
   * - ``m_axis_rec_tdata``
     - out
     - 64
     - ``clk_core``
     - record
   * - ``m_axis_rec_tvalid``
     - out
     - 1
     - ``clk_core``
     - low during core reset
   * - ``m_axis_rec_tready``
     - in
     - 1
     - ``clk_core``
     -
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk_core``. ``pclk`` can stop
       between transfers. Both clocks must run while either reset is
       asserted
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 14
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     -
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - valid with ``apb_pready`` on reads, 0 on errors
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``clk_core``
     - low in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - scan chain outputs

The AXI4-Stream ports follow the usual rule: a beat moves in a cycle where
``tvalid`` and ``tready`` are both high. The block writes at most one chip
in 14 cycles from its 4-entry write queue, so a beat refused because the
queue is full is accepted within 15 cycles (the locked testbench allows 25),
and not always in the next cycle. A longer wait occurs only while a cell
holds the chip walk (see *Conflicts and their outcome*). ``INPUT_WAIT``
gives the longest wait of a beat, so the buffer in front of the block can be
sized from a run.

Both products take ``clk_core`` at 115.2 MHz, where the input brings one
chip in 30 cycles. ``fdpch480`` also takes it at 138.24 MHz, where the
input brings one chip in 36 cycles. Every rule of this document is counted
in cycles or in chips and holds at both grades, so no port or register
behaves differently in any cycle. The minimum reset lengths are the same at
both grades.

Record
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:55
     - user number ``u``
   * - 54:47
     - symbol number ``k`` in the frame (0 to 149)
   * - 46
     - received TPC bit
   * - 45
     - own command, 1 for up
   * - 44
     - the filters were loaded (start flag), not updated
   * - 43:28
     - amplitude ``A``
   * - 27:4
     - noise power ``N``
   * - 3:0
     - 0

Records leave in the order in which the SIR unit finishes them: by the
finishing pass, then by code.

Registers
---------

A register access completes within 8 ``pclk`` cycles of its setup phase at
either grade, unless it waits as given below. An access to a memory word (``PATH``, ``EST_*`` and ``USER_*``) also
waits for a free cycle of its memory port, and an access to ``PATH[c][p]``
waits while the boundary work of cell ``c`` takes its path words (see
*Conflicts and their outcome*). Every access to an address that is not
listed, a write to a read-only register and a write of a value outside its
range completes with ``pslverr`` high, reads 0 and changes nothing. Bits
outside a register's fields read 0 and are ignored by a write, so only a
``CELL_TIMING`` value above 38,399 is out of range.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x46445043
     - constant
   * - 0x0004
     - ``PARAMS``
     - R
     - see *Products*
     - [3:0] ``NUM_CHANNELS``, [7:4] ``REVISION`` (1). Other bits read 0
   * - 0x0008
     - ``FILTER``
     - RW
     - 0
     - [3:0] ``est_shift``, [11:8] ``amp_shift``, [19:16] ``noise_shift``
   * - 0x000C
     - ``DROPPED``
     - RW
     - 0
     - [31:0] records dropped, saturating. A read returns the count and
       clears it. Any write and a core reset clear it
   * - 0x0010
     - ``PASSES``
     - R
     - 0
     - [31:0] passes whose correlator results are complete, since core
       reset, wrapping
   * - 0x0014
     - ``INPUT_WAIT``
     - RW
     - 0
     - [15:0] the most ``clk_core`` cycles that one beat waited at
       ``s_axis_samp`` (``tvalid`` high and ``tready`` low) since the last
       clear, saturating at 0xFFFF. [31:16] read 0. A read returns the
       value and clears it. Any write clears it (the data is ignored,
       ``pslverr`` low). A core reset clears it, an APB reset does not
   * - 0x0020
     - ``MBIST_CTRL``
     - RW
     - 0
     - [0] start. A write of 1 starts a test, and the bit reads 1 while a
       test runs. [14:8] invert, bit 8 + ``m`` for macro ``m``. Other bits
       read 0 and a write to them is ignored
   * - 0x0024
     - ``MBIST_STATUS``
     - R
     - 0
     - [0] busy, [1] done, [8:2] fail, bit 2 + ``m`` for macro ``m``. Other
       bits read 0
   * - 0x0028
     - ``MBIST_FAIL``
     - R
     - 0
     - first mismatch of the last test: [31] valid, [18:16] macro, [15:12]
       element, [8:0] word address. Other bits read 0
   * - 0x0400 + 0x40 c
     - ``CELL_TIMING[c]``
     - RW
     - 0
     - [15:0] ``T[c]``, 0 to 38,399
   * - 0x0404 + 0x40 c
     - ``CELL_XSTATE[c]``
     - RW
     - 0
     - [17:0] x-register state at symbol 0
   * - 0x0408 + 0x40 c
     - ``CELL_CODES[c]``
     - RW
     - 0
     - [8n+7:8n] code number of F-DPCH code ``n`` (see *Products*). Other bits
       read 0 and a write to them is ignored
   * - 0x0420 + 0x40 c + 4 p
     - ``PATH[c][p]``
     - RW
     - 0
     - [31] enable, [8:0] delay ``d`` in half-chips
   * - 0x1800 + 8 q
     - ``EST_HI[q]``
     - RW
     - undefined
     - path ``q = 8c + p``: [31:16] ``h0I``, [15:0] ``h0Q``
   * - 0x1804 + 8 q
     - ``EST_LO[q]``
     - RW
     - undefined
     - [31:16] ``h1I``, [15:0] ``h1Q``
   * - 0x2000 + 16 u
     - ``USER_CTRL[u]``
     - RW
     - undefined
     - [31] enable, [30] start flag (read only), [11:0] target ``T``
   * - 0x2004 + 16 u
     - ``USER_AMP[u]``
     - R
     - undefined
     - [15:0] ``A``
   * - 0x2008 + 16 u
     - ``USER_NOISE[u]``
     - R
     - undefined
     - [23:0] ``N``

``c`` is the cell (0 to 11), ``p`` the path (0 to 7), ``q`` 0 to 95 and ``u``
the user (see *Products*). Addresses 0x0018, 0x001C and 0x002C to 0x03FC,
and those from the first refused user address up to 0x3FFC, are not listed. A write to ``USER_CTRL`` sets the enable and the
target, and sets the start flag to the written enable, so a user that is
enabled (or whose target is rewritten while it is enabled) loads its filters
from its next measurement. The estimate and user registers are memory words.
The memories are not initialized, so software must write ``USER_CTRL`` of
every user before traffic.

Software finds the product from ``PARAMS`` [3:0]. The dies of releases 1.0 to
1.5 answer the user registers up to user 479 at three channels
(:doc:`integration`, *Users above 239 on the released die*), and those of
releases 1.0 to 1.4 read ``REVISION`` 0 and clear ``DROPPED`` and
``INPUT_WAIT`` by a write alone (:doc:`spec`, *Event registers in revision
1*).

The ``PATH`` registers are words of the path table, each with a valid flop
(see :doc:`spec`, *Memories*). A write sets the flop of its word, and the APB
reset clears all 96 flops at once, and a memory self-test holds them clear from its start to its end. A ``PATH`` register whose flop is clear
reads 0 and is taken as 0 (disabled, ``d`` = 0) at the cell's boundary, so
every ``PATH`` register reads its reset value after an APB reset although the
memory is not cleared. A write in flight when the APB reset arrives leaves
the flop clear.

``FILTER`` is not staged. It applies to every estimator and SIR update that
starts after the write completes, so it is changed while no pass runs.

Configuration writes go to the staged copy. A cell's staged timing,
scrambling state, code numbers, path delays and enables become active together
at its next symbol boundary (see :doc:`spec`, *Scheduling*).

Memory self-test
----------------

The memory self-test checks the seven macros with a March test at
``clk_core`` (:doc:`spec`, *Memory self-test*). The macro index ``m`` of the
registers is 0 to 3 for the sample banks ``u_sbuf_bank0`` to ``u_sbuf_bank3``,
4 for the path table, 5 for the partial sums and 6 for the user state. The
three registers are in the ``clk_core`` domain. A core reset clears them and
an APB reset leaves them as they are.

.. list-table::
   :header-rows: 1

   * - Field
     - Set by
     - Cleared by
   * - busy (``MBIST_CTRL`` [0], ``MBIST_STATUS`` [0])
     - the start
     - the end of the test, a core reset
   * - invert (``MBIST_CTRL`` [14:8])
     - a write while no test runs
     - a write while no test runs, a core reset
   * - done (``MBIST_STATUS`` [1])
     - the end of a completed test
     - the start, a core reset
   * - fail of macro ``m`` (``MBIST_STATUS`` [2 + ``m``])
     - a mismatch of macro ``m`` during the test, seen while the test runs
     - the start, a core reset
   * - ``MBIST_FAIL``
     - the first mismatch of the test
     - the start, a core reset

A write of ``MBIST_CTRL`` while no test runs stores [14:8], and if bit 0 is
set it also starts a test, which uses the invert bits just written. A write
of ``MBIST_CTRL`` while a test runs completes normally and changes nothing.
Busy covers the whole test, from the start through the wait for the record
queue to done. While a test runs, ``s_axis_samp_tready`` is low, no pass runs
and no new record is made. Records queued before the start still leave, and
the ports return to traffic after the test as after a core reset.

To run the test, software writes 0x00000001 to ``MBIST_CTRL`` and polls
``MBIST_STATUS`` until done is set, about 0.11 ms later with an empty record
queue (12,292 cycles, 0.09 ms at 138.24 MHz). The macros are good when the
fail bits read 0 (``MBIST_STATUS`` = 0x00000002). A test leaves every
``PATH`` register reading 0 and the estimate and user words undefined, so
software writes the ``PATH`` registers and every user's ``USER_CTRL`` again
before traffic. The other configuration registers keep their values.

An invert bit makes its macro fail on every read, which checks the fail path
from APB. A test started with invert bits set reads those fail bits set, and
``MBIST_FAIL`` reads valid, element 1, address 0 and the lowest inverted
macro. The invert bits stay for later tests until they are written again or
a core reset clears them.

Until a test is started, every port behaves as in release 1.7 in every cycle,
apart from the answers at 0x0020 to 0x0028, which release 1.7 refused.

Conflicts and their outcome
---------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - sample write and pass read on the banks in one cycle
     - the write goes first, the pass read waits one cycle
   * - APB and the estimator on the path table
     - APB is served only when the estimator has no update between its
       read and its write of a word, so an APB write lands wholly before or
       wholly after the update
   * - the estimator, the record queue, the scheduler and APB on the path
       table
     - served in that order. Queue writes go before queue reads, and the
       scheduler's boundary work before its offer reads. Every request
       waits for a free cycle and then completes normally
   * - APB and the boundary work on one path word
     - APB writes only the staged field and the boundary work only a slot
       field, each with the bit mask, so neither overwrites the other
   * - APB access to ``PATH[c][p]`` while cell ``c``'s boundary work is
       queued or running
     - waits from the cell's write of its boundary chip until the work
       has written the cell's new list, at most 400 ``clk_core``
       cycles after the work can start, and then completes normally. The
       cell's path words are taken as one set as of the boundary chip, and a
       write that completes after the wait is applied at the following
       boundary
   * - a boundary at which cell ``c`` moves into the slot of a window that
       still has passes waiting (after timing changes under full load)
     - the chip walk goes on. The move takes its scrambling state, code
       numbers and path words as of the boundary chip once those passes
       have started (see :doc:`spec`, *Generation slots*). Until then a
       write of ``CELL_TIMING[c]``, ``CELL_XSTATE[c]`` or ``CELL_CODES[c]``
       waits, and then completes and is applied at the first boundary after
       it. Records are those of a move at that boundary. An APB reset while
       the move waits clears ``CELL_XSTATE[c]`` and ``CELL_CODES[c]`` only
       after the copy: they read 0 from the reset on, and a write of the
       cell's registers waits until they are cleared, a cycle after the
       copy
   * - a chip at which a cell needs a new window while all four of its
       windows are live and the window that the chip closes is the head or
       can still hold an entry that may run, or a new slot while the cell's
       boundary work from an earlier move is still pending
     - the chip walk waits at that cell and the write queue fills, so
       ``s_axis_samp_tready`` stays low until the oldest window's passes have
       started or the boundary work is done (see :doc:`spec`, *Chip
       events*). Cells before it have taken the chip. No beat is lost
   * - APB write of a cell or path register while the chip walk waits
     - the write waits from the cycle after the walk stops until the walk
       has passed cell 11, and then completes, so no cell after the held one
       takes it at the held chip
   * - APB write of a cell or path register while a chip is in the write
       queue or is being processed
     - the write waits until every accepted chip has been processed by every
       cell (up to 14 ``clk_core`` cycles, about 170 after a burst of 12
       beats), and is then applied at the first boundary after it at the
       input
   * - APB and the SIR unit on the user state
     - the SIR unit goes first. Its write masks only ``A``, ``N`` and, if it
       read it set, the start flag. An APB write between its read and write
       keeps its enable and target, and a start flag set by APB in that
       interval is cleared only if the SIR unit had read it set
   * - APB write of a cell or path register while passes run
     - staged, applied at the cell's next boundary. A cell register written
       in the cycle in which the boundary chip is processed takes effect at
       the following boundary
   * - record queue full
     - the record is dropped and ``DROPPED`` counts it. The user's filter
       update is still written
   * - read of ``DROPPED`` while records are dropped
     - the read returns the count held in the cycle in which the register
       block decodes it, and the edge that ends that cycle clears the count.
       A record dropped in the decode cycle or later counts after the clear,
       so the next read returns it
   * - APB reset during a read of ``DROPPED`` or ``INPUT_WAIT``
     - if the reset ends the access in the register block before its
       clearing edge, the register keeps its value and the read is not
       answered. Otherwise the register is cleared, and the value that the
       read took is lost if the reset aborts the transfer before
       ``apb_pready``. Both cases are given in cycles in :doc:`spec`, *Event
       registers in revision 1*
   * - read of ``INPUT_WAIT`` while a beat waits
     - returns the longest wait including the running one, counted up to
       two ``clk_core`` cycles before the cycle that answers the read, which
       lies between the start of the transfer and ``apb_pready``
   * - wait that runs through a read of ``INPUT_WAIT``
     - the edge that ends the answer cycle takes the value and clears the
       register, as a write does at the end of its decode cycle. A wait that
       runs through the read is counted again from the refused edge that
       ends the answer cycle. The refused edge that starts the answer cycle
       is in neither read, so the two reads give the wait in two parts, one
       cycle short in all
   * - write of ``INPUT_WAIT`` while a beat waits
     - clears the register. The running wait is counted again from the
       refused edge that ends the write's decode cycle in ``clk_core``, as if
       the beat had arrived in that cycle. The decode cycle lies between the
       start of the transfer and ``apb_pready``
   * - write of ``INPUT_WAIT`` in the cycle in which a running wait would
       become the longest
     - the write wins: the register reads 0 afterwards unless the wait goes
       on, and then counts that wait from the clearing edge on
   * - core reset alone while a beat waits
     - clears ``INPUT_WAIT`` and ends the count. Refused edges while the
       core is in reset are not counted. Counting resumes at the third rising
       ``clk_core`` edge after ``rst_core_n`` rises (the fourth if the rise
       falls close to an edge), and ``tready`` is still low there, so a beat
       held through the reset reads 1
   * - APB reset alone while a beat waits
     - ``INPUT_WAIT`` keeps its value and the count runs on. A read after the
       APB reset returns it, including cycles counted during the APB reset.
       A write of ``INPUT_WAIT`` in flight when ``presetn`` falls may clear
       it or not, since the register block can decode it before the reset
       reaches the handshake
   * - ``INPUT_WAIT`` access in the first ``pclk`` cycle after a reset
     - as for every register: either completes with ``pslverr`` high, read
       data 0 and no effect, or completes normally
   * - APB access during core reset, or before the handshake has settled
       after it
     - completes at once with ``pslverr`` high, read data 0, no effect
   * - APB access during APB reset
     - not accepted (``apb_pready`` low, the bridge is in reset). A transfer
       still selected when ``presetn`` rises is served as one that starts in
       the first ``pclk`` cycle after the release
   * - ``s_axis_samp`` during core reset
     - ``tready`` low, no beat accepted
   * - ``m_axis_rec`` during core reset
     - ``tvalid`` low, queued records are lost
   * - write of ``MBIST_CTRL`` while a test runs or waits for the record
       queue
     - completes normally (``pslverr`` low) and changes nothing. No second
       test starts and the invert bits stay
   * - write of ``MBIST_CTRL`` during core reset
     - completes at once with ``pslverr`` high and no effect, as every
       access, so no test starts
   * - start while records are queued and the sink holds
       ``m_axis_rec_tready`` low
     - busy rises and the functional units stop at once. A record that the
       SIR unit has not yet handed to the record queue is lost and not
       counted in ``DROPPED``. The queued records wait, and leave in order
       and unchanged when the sink takes them. The macros switch to the test
       only when the queue's table part is empty, so busy stays high and done
       low for as long as the sink holds. A core reset ends the wait, and the
       queued records are then lost as at any core reset
   * - access to ``PATH``, ``EST_*`` or ``USER_*`` while a test runs or waits
     - completes with ``pslverr`` high, reads 0 and changes nothing
   * - access to any other register while a test runs or waits
     - answered as usual. Cell register writes go to the staged copy
   * - beat at ``s_axis_samp`` while a test runs or waits
     - ``tready`` low, no beat accepted. ``INPUT_WAIT`` counts none of these
       cycles, and a beat that waits through the test counts as a new wait
       from the end of the test
   * - core reset during a test or its wait
     - ends the test at the edge at which the reset reaches the registers.
       The macros return to their functional pins with undefined contents.
       Busy, done, the fail bits, ``MBIST_FAIL`` and the invert bits read 0.
       The valid flops were cleared at the start, so every ``PATH`` register
       reads 0 and no pass runs until software writes them
   * - APB reset during a test or its wait
     - the test runs on. The self-test registers keep their values and can
       be read after the reset. The configuration registers and the valid
       flops are cleared as at every APB reset
   * - APB reset during a write of ``MBIST_CTRL``
     - the test starts if the register block decodes the write before the
       reset ends the access there, and not otherwise. ``MBIST_STATUS`` read
       after the reset tells which
   * - write of ``MBIST_CTRL`` in the first ``pclk`` cycle after a reset
     - as for every register: either completes with ``pslverr`` high and no
       effect, or completes normally and starts a test. After an APB reset
       alone a test can still be running, and the write then changes nothing
   * - ``PATH``, ``EST_*`` and ``USER_*`` after a test
     - every valid flop is clear, so every ``PATH`` register reads 0 until
       written. After a completed test the estimate and user words hold the
       values given in :doc:`spec`, *Resets and the test*, and after a test
       ended by a core reset they are undefined. Software treats them as
       undefined in both cases

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_core_n``
     - 200 ns
     - clears the core pipeline, queues, active timing and record queue,
       starts every cell's partial sums anew, and empties every cell's lists
       of paths, so the first
       boundary of each cell takes its whole staged configuration.
       Configuration registers, the path-word valid flops and memory
       contents stay. ``PASSES`` restarts from 0, ``INPUT_WAIT`` reads 0 and
       the next beat is frame position 0. It also ends a memory self-test,
       which leaves the memories undefined, and clears the self-test
       registers
   * - ``presetn``
     - 200 ns
     - aborts the APB transfer in progress, clears the handshake in both
       domains and every configuration register, and clears the path-word
       valid flops, so every ``PATH`` register reads 0 at once. The counters
       ``DROPPED``, ``PASSES`` and ``INPUT_WAIT`` keep their values. The pipeline
       runs on with the active configuration until each cell's next
       boundary, which takes the cleared configuration. A move that waits
       for its slot still copies the words that it took (see *Conflicts and
       their outcome*).
       A memory self-test runs on and the self-test registers keep their
       values

Both resets are asserted asynchronously at the ports and reach the registers
through two-stage synchronizers, for assertion and release alike. After
``rst_core_n`` rises, ``s_axis_samp_tready`` rises within three ``clk_core``
cycles. After either reset rises, an APB access completes with ``pslverr``
high and no effect until the release has reached both domains, at most four
``pclk`` cycles after the later release. An access that starts in the first
``pclk`` cycle after a release therefore either completes with ``pslverr``
and no effect, or completes normally. A read never returns stale data.
