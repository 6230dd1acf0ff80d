Release 1.11: cut passes not run and start flags carried, both levels laid out again
=====================================================================================

Release 1.11 mends two behaviours of release 1.10 that break a rule of the
specification or the requirements on legal input, at ``fdpch`` and
``fdpch480`` alike. Each has a run of the project's testbench that fails on
release 1.10's RTL and passes on release 1.11's. Both levels were laid out
again with one new run each, since the mends reach the scheduler's walk,
loader, choice and boundary work in every cell, far more than the spare
groups hold. The ECO and metal-only scripts of earlier releases stay in the
tree and run as before (``tests/eco``, the metal-only trial of the own
checks).

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Run, and its failure on release 1.10
   * - A record of a symbol that no strobe cuts left up to 750 chips after
       its end after four strobes 60 chips apart under full load
     - The passes of the strobes' windows, whose chips reach back across a
       strobe and whose symbols are cut, still ran. About 384 of them queued
       ahead of the first symbol after the storm, and the walk's 245-chip
       hold bounded their start in chips written, while the input stood
       still for about 316 chips of time
     - A pass whose ready chip comes less than 255 chips after a jump of
       the frame position is not run: each window's ``e_min`` is raised to
       ``x + 255 - a`` (``a`` the age of the opening chip), a wholly cut
       window moves its stamps 1,024 chips on and closes with ``e_max``
       254, and a window that closes with no entry that may run gives its
       place to the next unless it is the head
     - ``storm_latency``: release 1.10 runs the cut passes and fails at the
       first record of a cut symbol (user 228 symbol 148 at ``fdpch``, 448
       at ``fdpch480``). Written with the cut passes run, the case passes
       the testbench on release 1.10 with ``record_latency_chips`` 863 and
       15,087 refused cycles, 1,366 chips in time, which ``check-latency``
       fails
   * - A start flag kept in the slot being entered missed the path's next
       pass when that pass still waited at the move back
     - A pass took its own slot's flag and the other slot's only when no
       window used it, and the boundary work kept the flag that the new slot
       still held
     - The boundary work writes the new slot's flag from the comparison
       alone and carries a flag that the new slot held into the slot being
       left. A pass of the list before whose offer holds a flag of the new
       slot waits for the work, whose carry drops the cell's offer so that it
       is read again
     - ``start_kept``: user 223 symbol 3 at ``fdpch``, 0x6f81f0e6f0b798e0
       for 0x6f8190a670005140, and user 443 at ``fdpch480`` and at 36
       cycles

The first defect's description gave the storm's symbol as 63, but a
strobe sets the frame position to 0, so the first symbol of cell 11 after
the last strobe is 149 here and its users are 229 and 239 (449 to 479 at
five channels). The quoted words of the second defect were not reproduced,
since their input samples are not given, and on release 1.10 the failing
record equals, bit for bit, what the model gives with the flag moved to
B3's pass. The model already gave a path's flag to its next pass in ready
order, and its only change drops the cut passes (``doc/model.rst``, *Cut
passes*).

No pass starts more than 245 chips after its ready chip in any run: the
scheduler's assertion ``pass_age`` holds in every simulation, the storm runs
reach 244 chips, where the code jumps of every cell's first pass after the
strobes meet 96 passes ready at one chip, and ``workload`` stays at 202.
The storm runs refuse no beat, and ``check-latency`` judges their latency in
time: 332, 353 and 353 chips at ``fdpch`` and 333, 354 and 354 at
``fdpch480`` against 640.

Changed case files
------------------

Every case with a cut pass was written again, and the four cases whose walk
a pair of strobes held hold it now at a move back into a slot still in use,
since strobes no longer hold it (``doc/verification.rst``, *Cases of the
scheduler mend*). Every locked case regenerates byte for byte at both
channel counts and at 36 cycles, and ``signoff lock`` passes.

.. list-table::
   :header-rows: 1

   * - Case
     - Records lost and changed, three channels (five)
     - Reason
   * - ``delays_wrap``
     - 24, 185 (48, 348)
     - the strobe at beat 2,400 cuts passes that no longer run
   * - ``strobe_hold``, ``walk_pop``
     - 0, 119 and 50, 0
     - the same
   * - ``strobe_storm``, ``strobe_storm3``
     - 96, 143 and 72, 144 (192, 288 and 144, 288)
     - the same; no record is uncertain any more
   * - ``hold_write``, ``input_wait_hold``, ``input_wait_clear``,
       ``event_held``
     - stimulus written again
     - the walk is held at a move back into a slot still in use
   * - ``port_digests/fdpch.txt``, ``port_digests/fdpch480.txt``
     - ``delays_wrap``, ``strobe_hold``, ``walk_pop`` and the four hold cases
       at ``fdpch``, ``delays_wrap`` and ``event_held`` at ``fdpch480``
     - written again from the mended RTL by ``make port-digests-replace``,
       each with its reason; every other run keeps release 1.6's digests
       (29 and 16 runs)

Cost in cells
-------------

The mends add 11 synthesized cells (35,580 against 35,569) and about
1,450 um2 at ``fdpch``, and ``fdpch480``'s netlist came out 78 cells and
about 680 um2 smaller (39,812 against 39,890), within the synthesis's spread
from one netlist to the next. A generic synthesis of the scheduler alone
puts the mends at about 2,400 um2, of which about 1,400 um2 go when the
start-flag carry and its eight flops are left out. The first form
kept the age of the last chip in eight flops and added one to every opening
base; the age now comes from the frame position with two flags, and a cut
window's stamps move by flipping two bits.
Layout
------

The mends reach the scheduler's walk, loader, choice and boundary work in
every cell, far more cells than the spare groups hold, so both levels were
laid out again with one new run each, on their release 1.10 outlines.

``fdpch480`` routed at 51.1% on release 1.10's settings, with 2,319 um2 of
hold cells at the tree stage and 953 um2 at the global route, and signed
off. Its own clock check failed at the typical corner, where two pins read
150.9 ps against 150 ps. Both sat on the root net of one clock gate, which
ran 1,712 um from a ``sg13g2_buf_8`` at x = 1,683 um to seven buffers
between x = 876 and 2,412 um. The tree builder gives its wide rule by
level, and the root nets of gated trees got none. Each clock net whose pins
span more than ``clock_wide_span`` now takes the rule that most ruled nets
carry, after the trees are built, 1,000 um at ``fdpch480``, which gave it to
nine nets. The recorded layout reads 149.6 ps at typical and 220.7 ps at
slow at the same net's east end, the worst clock pins of the layout, and its
cells and utilization stay within a few hundred um2 of the first layout.
``fdpch`` sets no span and keeps its layout.

``fdpch`` had about 1,300 um2 under 52% on its footprint, which is release
1.8's and the largest L of its proportions within the die-area goal. Its
first layout of the mended RTL routed at 52.19%. The table gives the
layouts that decided the settings, each read at the tree stage and the
global route and routed in full.

.. list-table:: ``fdpch``, release 1.8's outline
   :header-rows: 1

   * - Layout
     - Macro clock advance at slow (ns)
     - Hold cells, tree and global route (um2)
     - Cell area (um2)
     - Utilization
   * - release 1.10
     - 1.10
     - 4,347 and 1,354
     - 992,856
     - 51.96%
   * - first mended RTL, tree margin 0.7 ns
     - not kept
     - 5,510 and 1,794
     - 1,000,204
     - 52.19%
   * - tree margin 0.6, 0.5, 0.4, 0.3 ns
     - 1.13
     - 3,729 to 3,779 and 2,068 to 2,731
     - 997,372 to 999,616
     - 52.1% to 52.2%
   * - tree margin 0.5 ns, advance aimed at 1.08 ns
     - 1.05
     - 6,617 and 6,594
     - 1,002,427
     - 52.3%
   * - advance aimed at 1.2 ns
     - 1.19
     - 2,892 and 1,526
     - 994,331
     - 52.01%
   * - power recovered after the global route to 0.5 ns
     - 1.19
     - 2,892 and 1,526
     - 991,840
     - 51.93%, sign-off setup +0.465 ns
   * - recovered to 0.8 ns
     - 1.19
     - 2,892 and 1,526
     - 994,333
     - 52.01%
   * - recovered to 0.6 ns (recorded)
     - 1.19
     - 2,892 and 1,526
     - 992,569
     - 51.95%, sign-off setup +0.794 ns

The tree stage's setup margin buys area down to about 0.5 ns and no
further, so ``fdpch`` takes 0.5 ns. The layouts in between also changed the
RTL twice, once to take the age of a chip from its frame position (two flops
for eight) and once to give every window one shared close value and opening
base, so the first rows are of a netlist with up to 920 um2 more. The macro
clock advance decides the hold cells most: within the old window of 1.08 ns
and 0.08 ns it settled at 1.05 ns once, and the hold cells in front of the
macro inputs doubled. ``fdpch`` now aims at 1.2 ns, as ``fdpch480`` does.
The global route's slew and hold repair then added about 3,600 um2 with no
power recovery after it, and the recovery there keeps the global route's
worst slack at its margin (``route_recover_power`` and
``route_recover_margin`` in ``flow/levels/fdpch.tcl``). At 0.5 ns sign-off
read +0.465 ns against the goal of +0.5 ns, and at 0.8 ns, above the global
route's +0.66 ns, it resized 9 cells, so the margin is 0.6 ns.

Verification
------------

In the recorded run the locked bench and cases pass at both levels, and so
do the new runs in the extra bench. Coverage of the bench alone reads 99.6%
of lines and 98.7% of branches at ``fdpch`` and 99.6% and 97.3% at
``fdpch480``. The mutant check kills 29 of 30 and 16 of 20 at ``fdpch`` and
28 of 30 and 17 of 20 at ``fdpch480``. Its new survivors at ``fdpch``
(96, 98 and 102) change lines of the mend that no run can show, and the
others are changes of release 1.8's survivors (``doc/verification.rst``,
*Survivors of the scheduler mend*). Equivalence, the gate-level runs, the
scan shift through all eight chains (1,164 to 1,165 and 1,278 to 1,279
flops), unknown outputs on the RTL, the synthesized and the final netlists,
the exact ``INPUT_WAIT`` reads, the cut writes (45 of 45 at both levels),
the record latency in time (``make check-latency``) and the 36-cycle check
(22 cases, latency 428 chips) passed. Every run of both levels equals its
committed port digests, 37 and 18 runs.

Sign-off
--------

A clean checkout of ``763ee08`` ran ``make signoff SIGNOFF_FLAGS=--record``
in about 66 minutes:

.. code-block:: text

   SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS fdpch480: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check of both levels passed. An earlier recorded run on a clean
checkout of ``ba347c6`` gave the same at both levels, but ``fdpch480``'s
own clock check failed there at the typical corner (*Layout*). CI passed on
a clean checkout of ``e1aa266``, which adds the record, with an empty HOME.

On a clean checkout of ``e1aa266``, which adds the record, the pictures, the
integration tables and the documents, ``make signoff
SIGNOFF_FLAGS=--release`` ran in about 50 minutes. ``fdpch480`` signed off,
and every own check of both levels passed:

.. code-block:: text

   fdpch480  PASS  goals        8 of 8 items passed
             PASS  faults       46 of 46 items passed
             PASS  record       20 of 20 items passed
   SIGNOFF PASS fdpch480: 31 passed; not applicable: frozen, rebuilt, levels
   fdpch     FAIL  faults       44 of 45 items passed
             fail netlist_changed: the command exited with 2 and did not print
             'the committed digest is 5761e936...'
   SIGNOFF FAIL fdpch (not signed off): 30 passed; failed: faults

The planted fault ``netlist_changed`` still expected release 1.10's
netlist digest in the check's message, after the digest file had been
written again for the mended RTL. Commit ``bf8d385`` gives it the new
digest and changes nothing else. On the same checkout, brought to
``bf8d385`` with its build kept, since no input of the build changed,
``signoff run signoff/fdpch.toml --release`` gave:

.. code-block:: text

   fdpch     PASS  faults       45 of 45 items passed
             PASS  record       18 of 18 items passed
   SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels

It ran in about 29 minutes. Release 1.11 is ``bf8d385``. ``fdpch480``'s
release run, both levels' own checks and CI were made on
``e1aa266``, whose files differ from it only in that line of
``signoff/fdpch.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdpch480`` 1.10
     - ``fdpch480`` 1.11
     - ``fdpch`` 1.10
     - ``fdpch`` 1.11
   * - setup at slow, ``func_fast`` and ``func`` (ns)
     - +0.680, +1.550
     - +0.648, +1.571
     - +1.036
     - +0.794
   * - hold at fast (ns)
     - +0.113
     - +0.102 (shift)
     - +0.064 (shift)
     - +0.109
   * - power, ``workload`` at typical (mW)
     - 29.07
     - 28.58
     - 25.53
     - 25.31
   * - utilization
     - 51.12%
     - 51.09%
     - 51.96%
     - 51.95%
   * - die area (um2)
     - 4,363,146
     - 4,363,146
     - 3,999,838
     - 3,999,838
   * - hold cells of the cell area
     - 0.29%
     - 0.37%
     - 0.63%
     - 0.51%
   * - clock slew, slow, typical, fast (ps)
     - 173.5, 128.6, 103.8
     - 220.7, 149.6, 105.0
     - 169.2, 118.8, 92.4
     - 177.2, 129.3, 102.5
   * - static IR drop
     - 0.086%
     - 0.062%
     - 0.125%
     - 0.061%
   * - instances placed (synthesized)
     - 52,324 (39,883)
     - 52,431 (39,805)
     - 46,018 (35,562)
     - 45,970 (35,573)
   * - main bench time (s)
     - 42.4
     - 34.9
     - 38.8
     - 34.8

The synthesized counts in the sign-off (35,573 and 39,805) are its own
counts of the netlists whose synthesis reports 35,580 and 39,812.

Not checked or open
-------------------

- ``input_wait_hold`` refuses the input for 10,324 cycles at moves back into
  a slot still in use and prints a latency of 624 chips from acceptance, so
  after timing changes under full load a record can leave more than 640
  chips after its symbol in time. ``check-latency`` judges the storm runs
  only (``doc/open_items.rst``).
- ``fdpch480``'s worst clock pin reads 149.6 ps at typical against 150 ps.
- The survivors 96, 98 and 102 of ``fdpch`` were reasoned equivalent, not
  proved; copies with them applied were not run.
- The storm cases and ``hold_write`` stay out of the 36-cycle set, which
  runs them only in scratch folders.
- The record words quoted in the second defect's description were not
  reproduced, since their input samples are not given.
