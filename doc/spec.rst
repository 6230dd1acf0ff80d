F-DPCH power-control symbol extractor
======================================

The ``fdpch`` block despreads the fractional dedicated physical channel
(F-DPCH) of 12 emulated WCDMA cells for up to 240 emulated handsets. For
every enabled user it produces one 64-bit record per slot with the received
TPC bit and the handset's own power command, derived from a signal-to-
interference estimate against the user's target. It is one flat level on IHP
SG13G2, restricted to the yield-approved cell list, clocked by ``clk_core`` at
115.2 MHz (30 cycles per chip) and configured over APB on ``pclk`` (50 MHz,
asynchronous). The routed block contains about 52,500 standard-cell
instances, fill cells apart, of which 40,800 come from synthesis, and seven
SRAM macros.

Ports, registers, the record format and the outcome of conflicting requests
are given in :doc:`interface`. This document gives the function, the
arithmetic, the units and their interfaces, clocking, resets and the sizing.
Every quantity here is bit exact. The reference model
(``model/fdpch_model.py``) follows this document and the testbench compares
every record with it.

Timing units
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``clk_core`` period
     - 8.68 ns (1/115.2 MHz = 8.6806 ns)
   * - Cycles per chip
     - 30
   * - Symbol (256 chips)
     - 7,680 cycles
   * - Slot (10 symbols)
     - 76,800 cycles
   * - Frame (15 slots, 150 symbols, 38,400 chips)
     - 1,152,000 cycles
   * - Pass (one path, one symbol, four chips a cycle)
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

so with ``NUM_CHANNELS`` = 3 the block serves 12 x 2 x 10 = 240 users.

Each cell has eight paths. Path ``p`` has an enable and a delay ``d`` of 0 to
511 half-chips. Chip ``i`` (0 to 255) of symbol ``k`` on that path is the
input chip at frame position ``T[c] + 256 k + (d >> 1) + i`` in half-chip
phase ``d[0]``.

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
of the chip written next), reset to 0. Chip ``w`` is stored in bank
``w[1:0]`` at word address ``w[9:2]``. The frame position is kept apart from
``w``, because 38,400 is not a multiple of 1,024.

Scheduling
----------

After a chip is written, the scheduler scans the cells (see *Chip scan*).
For cell ``c`` it first checks for a symbol boundary, where
``(f - T_active[c] - 255) mod 256 = 0`` for the chip's frame position ``f``.
That chip is the last chip of a symbol at zero delay, so it opens the window of
256 chips in which the paths of that symbol become ready. At a boundary the
cell's staged configuration (timing, scrambling state, code numbers, path
delays and enables, written over APB at any time) becomes its active
configuration. Every path of a symbol then becomes ready under one set of
delays and enables, so each symbol of a cell is closed exactly once.

A write reaches the staged copy when its APB access completes. It is applied
at the first boundary whose scan starts after that. Because up to four beats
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

Ready paths enter the ready queue (96 entries) in scan order: by chip, then
by cell, then by path. Passes start in queue order, so the oldest starts
first across the frame wrap and ties go by cell, then path. A pass carries its
cell, path, symbol ``k``, ``w_start``, phase, the *last* flag and the *start*
flag.

The last flag marks the cell's last enabled path of the symbol: the enabled
path with the largest ``d >> 1`` in the active configuration, the highest path
number among equals. The start flag of a path is set at the boundary where the
path's active delay changes while it is enabled, or where its enable goes from
0 to 1, and after a core reset for every path. It travels with the path's next
pass and is then cleared.

Passes of one cell are taken from the queue in symbol order, so a pass still
queued at a boundary belongs to the previous symbol. The scheduler keeps two
copies of each cell's code numbers and scrambling state (current and
previous) and a generation bit per cell. The generation moves on at a
boundary where the cell's active timing, scrambling state or code numbers
change, and stays at other boundaries, so that the short symbol after a timing
change cannot bring back the generation of entries still queued from two
boundaries before. A change at a boundary while entries of the other
generation are still queued waits for them, and the chip scan holds at that
cell meanwhile. Each queue entry records the generation, and a pass uses the
copy of its own generation. The code state must be rebuilt from symbol 0 for the first pass of
a generation whose timing or scrambling state differs from the one before, and
for the first pass after a core reset (the *reload* flag).

Path delays lie within 0 to 511 half-chips, so every pass of symbol ``k`` of a
cell is queued before any pass of its symbol ``k + 1``. A frame strobe that
moves the frame position by other than a multiple of 256 chips breaks this for
the symbols that it cuts, whose records are then undefined.

Chip scan
~~~~~~~~~

The scan evaluates four paths (half a cell) a cycle and takes 24 cycles for
96 paths. The sample writer writes a chip only when no scan is running, so it
writes at most one chip in 25 cycles. The average input rate is one chip in 30
cycles, and the 4-entry write queue absorbs bursts. The scan also pauses while
the ready queue holds more than 88 entries (room for two pushes of four,
judged a cycle late), and at a boundary whose configuration change waits for
older entries (see above). Both pauses are rare in operation, and a longer
scan delays the next chip's write.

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
generator keeps one state per cell with the symbol number that it belongs to.
For a pass of a later symbol it applies a fixed 256-step jump (the matrix
power ``M^256`` of each register, an XOR network) once a cycle until the
numbers match. For a pass of an earlier symbol, or with the reload flag, it
loads symbol 0 first. Up to 149 jump cycles can precede a pass, and in steady
state one jump precedes the first pass of each cell's symbol.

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
``NUM_CHANNELS`` x 2 = 6 correlators.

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
multiplier gives one product a cycle, 16 products a pass. After the pass with
the last flag, the sums of the cell go to the SIR unit with the user
numbers of symbol ``k``, and the partial sums are cleared.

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

``A*A`` has 32 bits and ``(T*N) << 4`` 40 bits, compared unsigned. A user that
is not enabled gives no record and its state is not changed. The start flag is
cleared by the update that uses it.

For a noise-free path of gain ``g`` the CPICH estimate is proportional to
``g`` and the TPC symbol ``b(1+j)g`` combines to a multiple of
``b(1+j)|g|^2``, so ``v`` and ``N`` go to zero and the command is down at any
target.

The SIR unit finishes a cell's users within 64 cycles (at most 16 cycles
a user, user-state read and write included), on its own pipelined
multiplier, so it is idle before the next hand-over, which comes at least one
pass later. It never waits for the record queue.

Records
-------

Each enabled user gives one record per slot (the symbol of its offset). The
record queue holds 64 records in the path table (words 128 to 191) and the
two-entry output stage. A record that finds the queue full is dropped and
counted in ``DROPPED``. Its filter update is still written.

Pipeline and units
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sample_writer``
     - 4-entry write queue for ``s_axis_samp``, frame position, write
       position, chip events to the scheduler
   * - ``sample_buffer``
     - four bank wrappers, phase select, the bank rotation by
       ``w_start[1:0]``, ``I+Q`` and ``I-Q`` of four chips and two antennas
   * - ``pass_scheduler``
     - staged-to-active configuration per cell, chip scan, ready queue,
       pass descriptors
   * - ``code_gen``
     - per-cell Gold state with its symbol, 256-chip jump, four chips a
       cycle, OVSF chips
   * - ``despreader``
     - six correlators, one-cycle four-chip descramble, sum and accumulate
   * - ``channel_est``
     - CPICH turn and filter, path table port and its arbitration
   * - ``combiner``
     - one multiplier, partial sums in ``u_psum``, hand-over to SIR
   * - ``sir_unit``
     - user-state port and its arbitration, filters, TPC and command
   * - ``record_out``
     - record queue in the path table, ``m_axis_rec`` master, drop count
   * - ``apb_bridge``, ``cfg_regs``
     - APB slave on ``pclk``, register file and memory requests on
       ``clk_core``, toggle handshake between them
   * - ``sram_sp``, ``clock_gate``, ``sync_2ff``, ``reset_sync``,
       ``clock_mux``
     - wrappers of the macros, the clock gate cell, synchronizers and the
       test clock multiplexer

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
     - ``chip_valid`` (pulse when a chip is written), ``chip_frame_pos[15:0]``,
       ``chip_write_pos[9:0]`` (the buffer index written). The scheduler
       returns ``chip_ready``, low while a scan runs. The writer writes only
       in a cycle with ``chip_ready`` high.
   * - ``sample_writer`` to ``sample_buffer``
     - ``buffer_write``, ``buffer_write_pos[9:0]``, ``buffer_write_data[63:0]``.
       A write takes the banks in that cycle and the pass read waits.
   * - ``pass_scheduler`` to ``despreader``, ``code_gen``, ``sample_buffer``
     - ``pass_valid``, ``pass_ready`` (taken when both are high),
       ``pass_cell[3:0]``, ``pass_path[2:0]``, ``pass_symbol[7:0]``,
       ``pass_start[9:0]``, ``pass_phase``, ``pass_last``, ``pass_first``
       (start flag), ``pass_reload``, ``pass_codes[31:0]`` (code ``n`` in bits
       ``8n+7:8n``), ``pass_xstate[17:0]``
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
     - ``record_valid`` (pulse), ``record_data[63:0]``; no back-pressure
   * - ``record_out`` to ``channel_est``
     - queue port on the path table: ``queue_request``, ``queue_write``,
       ``queue_address[5:0]`` (path table word ``128 + address``),
       ``queue_write_data[63:0]``, ``queue_grant`` (the request was taken in
       this cycle), ``queue_read_valid`` and ``queue_read_data[63:0]`` three
       cycles after the grant of a read
   * - ``record_out`` to ``cfg_regs``
     - ``dropped_count[31:0]`` (saturating), ``dropped_clear`` (pulse)
   * - ``cfg_regs`` to ``channel_est`` and ``sir_unit``
     - memory request for APB: ``*_request`` (held until done), ``*_write``,
       ``*_address``, ``*_write_data[63:0]``, ``*_write_mask[63:0]``,
       ``*_done`` (pulse), ``*_read_data[63:0]`` valid with done. Prefix
       ``estimate_apb_`` (address: path 0 to 95) and ``user_apb_`` (address:
       user 0 to 239)
   * - ``cfg_regs`` to units
     - ``est_shift[3:0]``, ``amp_shift[3:0]``, ``noise_shift[3:0]``; staged
       configuration to the scheduler as flat vectors ``cell_timing[191:0]``,
       ``cell_xstate[215:0]``, ``cell_codes[383:0]`` (cell ``c`` at
       ``c*16``, ``c*18``, ``c*32``), ``path_delay[863:0]`` (path
       ``q = 8c + p`` at ``9q``), ``path_enable[95:0]``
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
The BIST pins are tied off and ``A_DLY`` is tied high.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_sbuf_bank0`` to ``u_sbuf_bank3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - sample buffer, 1,024 chips, one beat a word
   * - ``u_path_table``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - words 0 to 95: estimates of path ``8c + p`` as ``{h0I, h0Q, h1I,
       h1Q}``. Words 128 to 191: record queue
   * - ``u_psum``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - word ``4c + n``: partial sum of cell ``c``, code ``n`` as ``{I[31:0],
       Q[31:0]}``
   * - ``u_user_state``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - word ``user``: see below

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

Path delays, enables, cell timing, scrambling state and code numbers are
registers, because the scan reads all 96 paths every chip. The memories come
up with undefined contents. The start flags load the first estimate and the
first filter values, and software writes every user's control word before
traffic (:doc:`interface`).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk_core``
     - port
     - 8.68 ns
     - 40 ns (scan clock)
   * - ``pclk``
     - port
     - 20 ns, asynchronous
     - not used, the domain runs on ``clk_core``

Each domain has a ``reset_sync`` for its own reset and one for the other
domain's reset. Both assertion and release are synchronized (two stages), so
every register of a domain enters and leaves reset on the same clock edge and
no macro write or register write is cut short by an asynchronous assertion.
The other domain's synchronized reset clears this domain's handshake
registers.

The synchronizers have no reset of their own, so one can power up released,
and its domain can then run for up to two cycles from its start state before
the reset reaches the registers. Only macro writes outlast that, into memories
that are undefined or cleared after the release. Every clock gate in front of
a register with a reset is open while that reset is asserted, so the register
is cleared even when its synchronizer powers up asserted.

A core reset (``rst_core_n``) clears the pipeline, the write queue, the
ready queue, the active configuration, the record queue and the output stage,
and clears the 48 partial-sum words in the 48 cycles after release (before any pass
can end). Configuration registers and the memories keep their contents. While
the core is in reset, ``s_axis_samp_tready`` and ``m_axis_rec_tvalid`` are
low and every APB access completes at once with ``pslverr`` and read data 0.

An APB reset (``presetn``) aborts the transfer in progress, clears the
handshake on both sides and clears the configuration registers to their reset
values (every path and cell disabled). The core pipeline keeps running.

The minimum length of each reset is 200 ns (10 ``pclk`` periods), long enough
for both synchronizers in both domains and the bridge's handshake.

In ``shift`` mode ``test_mode`` and ``scan_en`` are high. The ``pclk`` domain
runs on ``clk_core`` through ``clock_mux``, the reset synchronizers pass the
reset ports straight through, and every clock gate is open. All registers are
scan flops on eight chains from ``scan_in[i]`` to ``scan_out[i]``.

Sizing
------

The sizing parameter is ``NUM_CHANNELS``, the correlator channels per pass
(the CPICH and ``NUM_CHANNELS - 1`` F-DPCH codes), accepted from 3 to 5. It
is 3, giving six correlators and 240 users. Each F-DPCH channel adds 120
users. The value was chosen after the first synthesis, because it came
nearest the first estimate of 32,000 instances (see the run record of the
first synthesis). That estimate did not hold. The channel count sets the
size less than expected, because the pass scheduler, sized by the 12 cells
and 96 paths, is the largest unit, and the layout adds about a third to the
synthesized count. The measured counts at three channels are below, and the
ceiling of the sign-off is 64,000 instances.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Source
   * - synthesis
     - 40,791 cells, 11,373 of them flops
     - run record 01 and the synthesis report
   * - routed layout, fill apart
     - 52,480 standard cells and 7 macros
     - run record 04, ``scripts/instance_count.py``

The composition of the routed count is given in run record 04. Flops take
62% of the standard-cell area, and the clock tree, the scan enable tree, the
reset trees, repairs and hold cells make up most of the 11,700 instances that
the layout adds.

Pass rate
~~~~~~~~~

96 passes of 64 read cycles take 6,144 of the 7,680 cycles of a symbol.
Sample writes take at most 256 read cycles a symbol, and each pass has at
most four set-up and jump cycles, so a pass takes at most 72 cycles and 96
passes at most 6,912 cycles (90%).

Record latency
~~~~~~~~~~~~~~

Latency counts from the end of the user's symbol at the cell's own timing, so
the path delay (up to 255.5 chips) is the block's. When all 96 paths are ready
together, the last pass starts after 95 x 72 cycles (228 chips). Its pass,
estimator, combiner, SIR unit and record queue add under 10 chips, so the
worst record leaves about 500 chips after the symbol, against 640.

Buffer lifetime
~~~~~~~~~~~~~~~

A chip is overwritten 1,024 chips after it is written. A pass ends at most
231 chips after its ready chip, so it reads chips at most 487 chips old.
Nothing behind the despreader stalls it.
