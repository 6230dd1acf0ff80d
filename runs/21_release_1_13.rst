Release 1.13: a move that waits for its slot under the pass gate and through an APB reset
=========================================================================================

Release 1.13 mends two defects of release 1.12's move that waits for its
slot, each shown on legal input at ``fdpch`` and ``fdpch480``. Each has runs
of the project's testbench that fail on release 1.12 and pass on release
1.13, at three and five channels, and runs of a bench at four channels. The
RTL grows by 24 flops and their logic, 2,489 um2 of synthesized cells at
``fdpch``, which both released outlines hold, so both levels were laid out
again on the outlines, footprints and spare tables of release 1.12. No
change on a routed database was needed, and the ECO and metal-only scripts
of earlier releases stay in the tree and run as before (``tests/eco``, the
metal-only trial of the own checks).

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Runs, release 1.12 against 1.13
   * - Every cell takes one chip more at chip 945, cell 6 at chip 946, and
       an unchanged code word moves cell 6 again at chip 947 into the slot
       of its window opened at chip 690. The walk holds for good at chip
       1459
     - The pass gate of the moves at chip 945 was released only once no
       cell had work pending. The waiting move's work stayed pending until
       the passes of its old window had run, and those were ready at the
       gate's chip, so the gate held them
     - The release leaves waiting moves out. Until its copy the cell's
       offer is a pass of an old window, ready before the move's boundary
       chip, or the cell is loading, so passes taken oldest first take none
       at or after that chip. From the copy until the work is done no pass
       is taken (``gate_all``, one flop), and the copy starts a new scan
     - ``wait_gate`` and ``wait_gate_few``: beat 1465 not accepted for
       20,000 cycles at three, four and five channels, against exact records
       in order with 692, 693 and 693 chips (``wait_gate``) and 580 chips
       (``wait_gate_few``)
   * - An APB reset six chips after cell 11's move at chip 1108, which
       waits for its slot, gives the window of that move records of
       neither configuration
     - The move copied the staged x state and codes once the slot was free,
       and the APB reset had cleared them in between
     - The cell's two words are kept through the reset until the copy and
       cleared in the cycle after it, by a registered reset of their own
       (``clear_owed`` and the reset flop, 12 flops each). They read 0 from
       the reset on, and writes of the cell's words wait until the clear
     - ``wait_reset``: user 223 symbol 3 ``0x6f81900780000000`` for
       ``0x6f81f0471000e620`` (user 443 at five channels, user 333 at four),
       against exact records in order with 537 chips (548 at four channels)

``wait_gate`` repeats one symbol at all 12 cells with every path at
``e`` = 255, 192 passes within two chips, which the despreader's rate of one
pass in 64 cycles cannot serve within 640 chips. Its records are exact and
leave 692 chips after their symbol (693 at four and five channels), the
limit that the open items listed by reasoning since release 1.12.
``check-latency`` and ``check-four-channels`` print it as a listed miss.
``wait_gate_few`` moves cells 6 to 11 alone and meets the limit.

The case in which the defect was reported puts the APB reset at chip 1111,
three chips after the move. The model cannot say which boundary takes a
reset within four beats of one, so ``wait_reset`` resets at chip 1114, in
the same wait. Cell 11's words are written again after its copy, at chip
1330, since a write held by the wait would outlast the testbench's bound of
2,000 ``pclk`` cycles for one access.

Cases and benches
-----------------

``wait_gate``, ``wait_gate_few`` and ``wait_reset`` run at both levels in a
new extra bench and in ``make check-latency``, and at four channels in
``make check-four-channels``, which runs a bench of its own
(``tests/four_channels/four_channels_tb.sv``), since the testbench takes
three and five channels only. ``check-latency`` takes the latency of a run
with a reset from a monitor of the testbench's own figure, which the
testbench prints for no such run. Every locked case and every case at three
and five channels and at 36 cycles regenerates byte for byte, and the port
digests of all 37 and 18 runs are unchanged.

The first sign-off bench of the mended RTL caught 13 of 20 control mutants
at ``fdpch``, under the bar of 14: no main run moved a cell into a slot
still in use. ``cell4_change`` now ends with such a move of cell 7 with new
code numbers (``388b88c``), which catches mutant 106 (cell 7's copy made at
the boundary) and a copy of the RTL in which no move waits.

Sign-off
--------

The recorded run on a clean checkout of ``1060d7f`` (``make signoff
SIGNOFF_FLAGS=--record``) wrote the record, passed 30 checks at
``fdpch480`` (``SIGNOFF PASS``) and 29 at ``fdpch``, and every project check
of both levels. It ended ``SIGNOFF FAIL`` at ``fdpch`` on the mutants alone,
before ``388b88c``::

    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The release run on a clean checkout of ``fa26ace`` (``make signoff
SIGNOFF_FLAGS=--release``) ended::

    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fdpch480: 31 passed; not applicable: frozen, rebuilt, levels

with 45 of 45 and 46 of 46 planted faults caught, the record matched (18 of
18 and 20 of 20) and every project check of both levels passed. CI passed on
a clean checkout of the same commit with an empty ``HOME``, on the same
machine during the release run.

.. list-table:: Release run of ``fa26ace``
   :header-rows: 1

   * - Figure
     - ``fdpch``
     - ``fdpch480``
   * - setup at slow, ``func`` (``func_fast``)
     - +0.896 ns
     - +1.505 ns (+0.635 ns)
   * - hold at fast, ``func`` and ``shift``
     - +0.097 ns
     - +0.097 ns and +0.097 ns
   * - power, ``workload`` at typical
     - 25.04 mW
     - 28.88 mW (32.15 mW at 138.24 MHz by ``make -f power.mk grade-power``)
   * - routed cells, placed instances (synthesized)
     - 944,270 um2, 43,952 (34,648)
     - 1,074,510 um2, 51,107 (38,820)
   * - utilization, die area
     - 51.66%, 3,907,833 um2
     - 51.60%, 4,226,144 um2
   * - clock slew at slow, typical and fast
     - 195.8, 132.6 and 101.2 ps
     - 166.1, 117.6 and 95.8 ps
   * - static IR drop, hold cells
     - 0.082%, 0.33%
     - 0.070%, 0.37%
   * - spare groups, worst row
     - 22, 376.9 um
     - 25, 389.0 um
   * - ``check-latency``: storm runs, ``retime_return``, ``retime_repeat``,
       ``retime_recode``, ``wait_gate_few``, ``wait_reset``; ``wait_gate``
     - 329, 344, 330, 605, 636, 593, 580 and 537 chips; 693 (listed miss)
     - 329, 347, 333, 606, 636, 594, 580 and 537 chips; 694 (listed miss)
   * - ``check-four-channels``: ``workload``, ``wait_gate_few``,
       ``wait_reset``; ``wait_gate``
     - 456, 580 and 548 chips; 694 (listed miss)
     -
   * - main bench: worst record, time, lines and branches, mutants
     - 456 chips, 52.1 s, 99.6% and 98.5%, 29 of 30 and 14 of 20
     - 456 chips, 50.4 s, 98.8% and 96.3%, 27 of 30 and 15 of 20
   * - 36-cycle check
     -
     - 22 cases, 96 passes, 420 chips

The main bench's time is over the 40 s target at both levels. On the same
machine, release 1.12's bench took 46 s and 42 s side by side and the bench
of release 1.13 alone 55 s and 54 s, with single runs varying by up to half
between repeats, so the figure follows the machine more than the design. The
longer ``cell4_change`` adds about 1.3 s at ``fdpch``. Both misses stand in
``signoff/pending`` under the project's own keys.

The mutants that the main runs left alive are listed with their reasons in
``doc/verification.rst``, *Survivors of release 1.13*.

Not run or not checked
----------------------

- The two holds that timing changes under full load can still bring (a
  fifth window, and a move while the cell's work is pending after an APB
  reset or an in-flight ``PATH`` write) are reasoned, not run.
- The four-channel bench runs on the RTL only, and no four-channel netlist
  was synthesized.
- Which cell the sign-off's mutant 98 changes was not traced. A copy of the
  RTL with the waiting flag never set at any cell fails ``cell4_change``.
