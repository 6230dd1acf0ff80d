Release 1.12: records in time after timing changes under full load, new outlines
================================================================================

Release 1.12 mends two behaviours of release 1.11 in which a record leaves
more than 640 chips after its symbol, counted in time, on legal input at
``fdpch`` and ``fdpch480`` alike. Each has a run of the project's testbench
that passes the testbench on release 1.11 and fails ``make check-latency``
there, and passes both on release 1.12. The mends change the scheduler and
the code generator in every cell, and the code generator's smaller netlist
no longer fills either released outline, so both levels were laid out again
on the Ls that the sizing rule gives. The ECO and metal-only scripts of
earlier releases stay in the tree and run as before (``tests/eco``, the
metal-only trial of the own checks).

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Run, release 1.11 against 1.12
   * - Cell 11 changes its timing at chip 977 and takes an unchanged x
       state at chip 983, which moves it back into the slot of its window
       opened at chip 721. Records of the next symbols leave about 790
       chips after their end in time
     - The walk held at the move until that window's passes, behind 168
       others, had started, so one beat waited 9,927 cycles and the
       despreader then waited for chips
     - The move waits for its slot instead: the cell takes its timing and
       opens its window, and the copy of the staged words and the boundary
       work follow once the slot's old windows have ended, while writes of
       the cell's registers wait
     - ``retime_return``: 792 chips and 9,940 refused cycles, 1,124 in time
       (the same at ``fdpch480``), against 605 and 606 chips and no refused
       cycle
   * - Every cell takes 56 chips more at the boundary at chip 683, so its
       window opens at x = 200 and repeats all eight paths. The repeated
       windows' records leave about 690 chips after their symbol in time
     - 192 passes wait at once. The walk held the input at its 245-chip
       bound, the first pass of each cell after the core reset and after
       the move jumped up to 129 symbols, one a cycle, beyond the reads of
       the pass before, and the boundary work of the 12 moves kept the
       loader off the path table for about 350 cycles
     - The bound is 480 chips. The code generator jumps eight symbols a
       cycle and builds every pass's code state from symbol 0 within the
       pass before, with no state kept per cell. The loader goes ahead of
       the boundary work
     - ``retime_repeat``: 691 chips and 5,207 refused cycles, 865 in time
       (692 and 866), against 636 chips at both levels and no refused cycle

The first defect's latency was given as 749 to 791 chips from the arrival
of each symbol's last chip; counted from the symbol's end, as the testbench
counts, the worst record leaves 792 chips after it. The second defect's
figure of about 660 chips was about 691 here, because the first passes
after the core reset add their reload jumps to those after the change.

The mended records pass the testbench with the same values and order as the
model gives. With every cell changed at one boundary the despreader's rate
alone bounds the repeated windows' records, about ``x + 433`` chips after
their symbol, which passes 640 chips for ``x`` above about 205, that is for a
change by fewer than about 51 chips (``doc/design_review.rst``, P9, by
reasoning).

The survivor 106 of the recorded run's control mutants at ``fdpch``
(``'~other_slot_live' stuck at 1`` in the walk's copy, so a move that must
wait for its slot copies the staged words at once) showed that no run
changed a cell's configuration at such a move. ``retime_recode`` does: cell
11 takes x = 236 at chip 977 and new code numbers at chip 986, and moves
back at chip 997 into the slot of its window opened at chip 721. It passes
with 593 and 594 chips, and with the mutant applied by hand it fails at
record 66 (user 225 symbol 125). The sign-off's main bench holds at most 12
runs, so it runs in the extra bench with ``retime_return`` and
``retime_repeat``.

Cases
-----

``retime_return``, ``retime_repeat`` and ``retime_recode`` are new at both
channel counts and run in the extra bench of the strobe runs and in
``check-latency``. The model's check that a queued pass might take the codes
of a later generation, which guarded the old hold, refused ``retime_recode``
and was removed. The four
held-walk cases held the walk at a move back into a slot still in use and,
on the mended RTL, no longer did: ``input_wait_hold``, ``input_wait_clear``
and ``event_held`` failed at their first long offer (``beat 1549 was taken
before it was refused for 300 cycles``). They now hold it at the 480-chip
backlog bound with rounds of timing changes that repeat all eight paths,
and ``event_held`` at 36 cycles where a cell needs a fifth window; they fail
on release 1.11. Every locked case regenerates byte for byte. The port
digests of 30 runs of ``fdpch`` and 15 of ``fdpch480`` were written again
for the new cycle timing and those of the held-walk runs for their new
stimulus. ``input_wait_read`` and ``input_wait_resets`` keep release 1.6's.

Cost in cells and layout
------------------------

The waiting move, its flags and the loader's order add about 2,350 um2 of
synthesized cells at ``fdpch`` and the second jump network about 3,250 um2.
The per-cell store of the code generator and the reload flags go, 540 and 36
flops, so the netlist is 33,806 um2 smaller (732,878 against 766,684 um2,
34,525 cells, 8,749 flops).

.. list-table:: Layouts that decided the outlines and settings
   :header-rows: 1

   * - Layout
     - Setup after the tree and global route, slow (ns)
     - Cell area (um2)
     - Utilization
   * - ``fdpch``, waiting move only, release 1.11's outline
     - +0.658, +0.507
     - 1,002,024
     - 52.25%
   * - ``fdpch``, final RTL, release 1.11's outline, tree margin 0.5 ns
     - +0.592, +0.720
     - 942,579
     - 50.4%
   * - the same, tree margin 0.8 ns
     - -0.086, +0.096
     - 952,141
     - 50.7%
   * - the same, tree margin 0.5 ns, no power recovery
     - +0.592, +0.629
     - 943,842
     - 50.43%
   * - ``fdpch``, the rule's L of 421 rows (recorded)
     - +0.682, +0.682
     - 947,643
     - 51.77%
   * - ``fdpch480``, final RTL, release 1.11's outline
     - +0.203, +0.408
     - 1,085,115
     - 50.2%
   * - ``fdpch480``, its L of release 1.6, 438 rows (recorded)
     - +0.688, +0.624
     - 1,072,526
     - 51.54%

The first layout, with the waiting move alone, met ``-0.219`` ns before the
global route's repair against ``+0.383`` ns in release 1.11 and routed at
52.25%; its worst paths then lay in the SIR unit and the partial-sum reads,
not in the scheduler. With the final RTL both levels fell under the
utilization window's 50.5% on their old outlines. The settings' tree margin
of 0.8 ns at ``fdpch`` sent the repair into the scan-enable tree, whose ends
reach about +0.6 to +0.7 ns there, so ``fdpch`` keeps 0.5 ns; its power
recovery after the global route is dropped. On the new Ls both layouts
routed with no router violation, and each spare table was written from a
first layout that placed the groups by unit and lattice. The layouts built
from the tables equal those builds.

Sign-off
--------

The recorded run on a clean checkout of ``e2b3852`` (``make signoff
SIGNOFF_FLAGS=--record``) wrote the record, 16 figures of ``fdpch`` and 18 of
``fdpch480``, passed 29 checks at each level and every project check, and
ended ``SIGNOFF FAIL`` at both levels on one planted fault::

    error spare_last_group_missing: the fault's build failed, which is no catch (...): error: no instance spare_g22_* in build/fdpch/pnr/final.def

The fault removes the last spare group, which the old layouts had as group
22 (``fdpch``) and 25 (``fdpch480``) and the new ones as 21 and 24. Commit
``a1dee47`` names those. A first form of ``retime_recode`` in the main bench
stopped the next recorded run at the design check (``bench/runs: 13 runs (at
most 12)``), so the case runs in the extra bench (``4dcf178``), and the main
bench's figures stay those of the record.

The release run on a clean checkout of ``b0c2bf0`` (``make signoff
SIGNOFF_FLAGS=--release``) ended::

    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fdpch480: 31 passed; not applicable: frozen, rebuilt, levels

with 45 of 45 and 46 of 46 planted faults caught, the record matched (18 of
18 and 20 of 20) and every project check of both levels passed. CI passed
on a clean checkout of the same commit with an empty ``HOME``.

.. list-table:: Release run of ``b0c2bf0``
   :header-rows: 1

   * - Figure
     - ``fdpch``
     - ``fdpch480``
   * - setup at slow, ``func`` (``func_fast``)
     - +0.799 ns
     - +1.684 ns (+0.814 ns)
   * - hold at fast, ``func`` and ``shift``
     - +0.116 ns
     - +0.099 ns and +0.092 ns
   * - power, ``workload`` at typical
     - 25.49 mW
     - 28.43 mW (31.60 mW at 138.24 MHz by ``make -f power.mk grade-power``)
   * - routed cells, placed instances (synthesized)
     - 947,659 um2, 44,304 (34,518)
     - 1,072,532 um2, 51,178 (38,777)
   * - utilization, die area
     - 51.77%, 3,907,833 um2
     - 51.54%, 4,226,144 um2
   * - clock slew at slow, typical and fast
     - 178.8, 121.4 and 97.8 ps
     - 166.5, 111.7 and 91.3 ps
   * - static IR drop, hold cells
     - 0.075%, 0.59%
     - 0.068%, 0.37%
   * - spare groups, worst row
     - 22, 376.9 um
     - 25, 389.0 um
   * - ``check-latency``: storm runs, ``retime_return``, ``retime_repeat``,
       ``retime_recode``
     - 329, 344, 330, 605, 636 and 593 chips
     - 329, 347, 333, 606, 636 and 594 chips
   * - main bench: worst record, time, lines and branches, mutants
     - 456 chips, 32.5 s, 99.3% and 98.3%, 29 of 30 and 14 of 20
     - 456 chips, 32.3 s, 98.8% and 96.5%, 27 of 30 and 15 of 20
   * - 36-cycle check
     -
     - 22 cases, 96 passes, 420 chips

The mutants that the main runs left alive are listed with their reasons in
``doc/verification.rst``, *Survivors of release 1.12*.

Not run or not checked
----------------------

- A timing change at every cell with ``x`` above about 205, which the
  despreader's rate cannot serve within 640 chips, is reasoned, not run.
- The two holds that timing changes under full load can still bring (a
  fifth window, and a move while the cell's work is pending after an APB
  reset or an in-flight ``PATH`` write) are reasoned, not run.
- An APB reset while a move waits for its slot is given its outcome in the
  interface by reasoning; no case runs it.
