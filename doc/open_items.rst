Release 1.13 mends two defects of release 1.12's move that waits for its
slot, shown at the ports (:doc:`design_review`, *Release 1.13*): under the
pass gate of earlier moves it stopped the block for good, and an APB reset in
the wait gave its window records of neither configuration. Both levels were
laid out again on release 1.12's outlines (run record 21). Its release run on
a clean checkout of ``fa26ace`` signed off both levels with every check of
the sign-off, every planted fault and every project check, and CI passed on
a clean checkout of the same commit. Its recorded run on a clean checkout of
``1060d7f`` ended ``SIGNOFF FAIL`` at ``fdpch`` on the control mutants alone
(run record 21). ``signoff/pending`` holds the project's own two misses
below.

The items below are margins, limits of the checks and known behaviour.
Two are listed misses: the main bench time of the release run (*Main bench time*), and one run that misses a requirement:
``wait_gate``, whose records leave up to 694 chips after their symbol in time at
the despreader's rate (*Record latency after timing changes at every cell*).

Main bench time
---------------

The sign-off asks the main bench to finish all its runs in under 40 s. The
release run of release 1.13 measured 52.1 s at ``fdpch`` and 50.4 s at
``fdpch480``, with both levels signed off side by side and CI running on the
same machine. The figure is the runs' CPU time added up and follows the
machine: release 1.12's bench, which read 32.5 s and 32.3 s in its release
run, read 46 s and 42 s here side by side, and the same runs of release 1.13
alone 55 s and 54 s, each run varying by up to half between repeats. The one
change of the main runs, the longer ``cell4_change``, adds about 1.3 s at
``fdpch`` (run record 21). The target is missed in this run and stays
listed.

Power at 138.24 MHz
-------------------

At 138.24 MHz ``fdpch480`` draws 32.15 mW by the project's estimate, 3.28 mW
more than at 115.2 MHz, against the plan's 1.5 to 2.5 mW. The plan counted
the clock trees alone, about 6 mW, while the nets that toggle at the clock's
rate carry about 16.5 mW with the clock pins of every ungated flop and of the
macros. The estimate scales those nets of the sign-off's 115.2 MHz run by
8.68/7.23 and keeps every other net's rate. No run at 7.23 ns was simulated
for power, and the grade has no power goal (:doc:`integration`, *Power
budget*, run records 17 to 21).

36-cycle check
--------------

``make check-fast-grade`` runs 22 of the cases at 36 cycles a chip. It
leaves out ``hold_write``, whose write lands inside a held walk of over
2,000 cycles at either period, the storm cases, whose 30-cycle runs
``check-latency`` judges in time and which span fewer chips at 36 cycles,
and the cases that are counted in records, symbols or ``pclk`` cycles rather
than timed against the chip. It tells a case written at 30 cycles only by
its origin line, since the expected records do not depend on the beat. The
generator's APB figures (16 cycles an access, 7 to a write's completion)
were measured at 8.68 ns, so two cases may land their writes a cycle or two
from their estimate (:doc:`verification`, *Faster grade*).

Footprints of release 1.12
--------------------------

Release 1.13 keeps them. Both products took new outlines in release 1.12, the Ls that the sizing
rule gives at 51.5% for the netlist without the code generator's per-cell
store: ``fdpch`` 2,421.12 by 1,614.06 um (421 rows) and ``fdpch480`` its L of
releases 1.6 and 1.7, 2,518.08 by 1,678.32 um (438 rows). On their release
1.11 outlines the layouts routed at 50.4% and 50.2%, under the utilization
window's 50.5% (run record 20). The chip's next full-mask set therefore
takes a new ``fdpch`` abstract again, after release 1.8's, and
``make check-footprint`` now holds release 1.12's. Routed, release 1.13's
``fdpch`` reaches 51.66% and ``fdpch480`` 51.60%, each with more than 6,000
um2 on either side of the window (run record 21).

Record latency after timing changes at every cell
--------------------------------------------------

A timing change taken at a boundary opens a window at ``x`` that repeats the
cell's paths at or above ``x`` (:doc:`spec`, *Windows*). The input is no
longer held for such changes, and the repeated passes run at the
despreader's rate, so with every cell changed at one boundary and every path
at the last positions the last repeated record leaves about ``x + 433``
chips after its symbol (:doc:`spec`, *Record latency*). Up to ``x`` of about
205 this is within 640 chips (``retime_repeat``, ``x`` = 200, 636
chips). A change of every cell at a larger ``x``, that is by fewer than about
51 chips, repeats more of each symbol than the despreader can run in time,
and its repeated records leave up to about 690 chips after their symbol.
``wait_gate`` runs it: every cell takes one chip more at ``x`` = 254 or 255,
192 passes are ready within two chips, and its last records leave 692 chips
after their symbol at ``fdpch`` and 693 at ``fdpch480``, which
``make check-latency`` prints as a listed miss. Its records are exact, and
``wait_gate_few``, the same change at six cells, stays at 580 chips. The
records of the symbols before and after such a change keep the bound. The
limit follows from the
specification's pass rate, one pass per 64 cycles, and is listed as P9 in
:doc:`design_review`. Such changes repeated faster than the despreader can
run them hold the input at the 480-chip backlog bound: ``input_wait_hold``,
built for that, moves every cell one chip later in five rounds two symbols
apart, refuses 8,632 cycles in all and measures ``record_latency_chips`` 982
(on the scheduler of commit ``363104a``, :doc:`verification`).

The walk still holds the input in two cases that timing changes under full
load can bring, both found by reasoning and not run (:doc:`spec`, *Chip
events*). A cell whose oldest window still has passes waiting more than
about 250 chips needs a fifth window at its fourth boundary in that time,
which takes two timing changes of the cell a few chips apart, and the walk
waits until the oldest window's passes have started. A move while the cell's
boundary work from an earlier move is pending needs a second change of the
cell within about 13 chips, or, while a move waits for its slot, an APB reset
or a ``PATH`` write that was already in flight at the boundary chip. Either
wait counts in time for every later record.

Cut register writes
-------------------

``make check-apb-abort`` judges the registers after an APB reset that cuts a
held write, not the records, so that no later boundary takes the aborted
value is shown only through the cleared registers (:doc:`verification`,
*Cut register writes*).

Power of ``fdpch`` against the plan
-----------------------------------

``fdpch``'s power rose by 0.71 mW over release 1.7, from 24.67 mW to
25.38 mW, against the 0.5 mW that the plan allowed. The sign-off's
instance figures give the cause. The clock tree's trunk holds 141 more
buffers on the larger L (+0.48 mW), the macro branch clocks seven more pins
because both clock pins of every macro are on it (+0.09 mW), and the
compares follow every sample-bank read (+0.13 mW). ``fdpch480`` rose by
0.09 mW. Both stay within their goals of 32.1 mW and 35.6 mW, and no
recovery of the tree was tried (run record 16, *Power*).

Power of the sample-bank reads
------------------------------

The kit's SRAM Liberty gives the clock pin energy for each state of the
enables. The sign-off annotates each pin with its own duty, so it takes the
chance of a state as the product of the duties, and books a sample bank's
reads at about half their counted energy. Its figure is therefore lower
than counted accesses give. :doc:`integration`, *Power budget*, gives the
chip's budget with both figures and the power of a full-traffic symbol by
the project's own method, and run record 15 derives the effect for bank 0.

Self-test broadcast
-------------------

The self-test's broadcast decodes the word address from the operation count
before the wire, and its worst path reaches ``A_BIST_MEN`` of the
partial-sum macro. It meets with 1.274 ns at slow at ``fdpch`` and
1.701 ns at ``fdpch480``, rather than the roughly 6 ns of macro input setup
that the plan expected from a registered address (run record 16,
*Layout*).

Fault models of the self-test
-----------------------------

``make check-mbist-faults`` plants no coupling between two bits of one
word and no linked, retention or timing faults, and it runs on the RTL
only. A copy of the RTL whose compare leaves one bit out of its reduction
group is seen only by this check, through the faults on that bit, because
the sign-off's bench cannot plant a macro fault (:doc:`checks`, *Memory
self-test faults*).

Self-test mutant that no port shows
-----------------------------------

At ``fdpch480`` the mutant that inverts ``bist_write`` in the path table's
BIST write enable survives. It turns the test's writes into nothing and
raises the write enable with every read, so the kit's model writes the
expected word through to its output and the test passes. After a completed
test the words hold the same pattern as without the mutant, and
memory-backed accesses are refused while a test runs, so no port or register
shows it. The ``registers`` run reads the estimate and user words after the
clean test and does not catch it either (run record 16, *Verification*).
The other survivors are listed in :doc:`verification`, *Surviving mutants*.

Port digests
------------

``make check-digests`` compares each run only up to the point where it
ended in release 1.7, so the release 1.8 steps of every run are not
compared with release 1.6. The random-start reset runs start from unknown
values in the four-state simulator that writes the digests, so no digest
compares a random start with release 1.6 (:doc:`design_review`, G2). Those
runs pass in the sign-off's bench and gate-level runs, which check the
outputs after reset against the bench alone (:doc:`verification`, *Port
digests*).

Assertions of the power-only enables
------------------------------------

Each power-only enable of release 1.7, and the clock gate of the self-test
sequencer, is checked by an assertion next to it. The sign-off draws its
mutants from the RTL without assertions, so these assertions kill no
mutant. They are held only by planted faults that widen one enable each
and fail ``make check-digests`` with the assertion's message, the
sequencer's among them (``sequencer_gate_wide``, "self-test sequencer gate
open while no test runs"). See :doc:`verification`, *Power-only enables*.

Extra bench of ``fdpch480``
---------------------------

The random-start runs ``reset_core`` and ``reset_apb``, ``delays_wrap``,
``config_midrun`` and ``input_wait_resets`` of ``fdpch480`` stand in an
extra bench. The sign-off runs it on the RTL but not on the netlists, and
it does not count at a release, where the main bench alone must meet the
mutant bars (:doc:`verification`, *Runs of fdpch480*).

Placement of the correlators of ``fdpch480``
--------------------------------------------

The ten correlators of ``fdpch480`` sit in the band under the west end of
bank 3, not at the inner corner as planned. Three layouts that held them at
the corner were worse, so the flow leaves them to the placer (run record
14, *The correlators*, and :doc:`flow`, *Placement*).

Masks of a metal-only change
----------------------------

The metal-only stage reroutes every net whose wiring on Metal1 or Metal2
covers a spare in use, so that the router can reach the spare's pins. A
real change therefore remakes every metal mask that those nets cross, not
only the masks of the changed nets (:doc:`flow`, *Metal-only changes*).

Wait lost across an ``INPUT_WAIT`` read
---------------------------------------

A read of ``INPUT_WAIT`` clears the register at the end of its answer cycle
but returns the waits counted up to the edge before. A one-cycle wait at
the refused edge that starts the answer cycle is therefore in neither
read, and a wait that runs through the read is reported one cycle short in
all. This is the specified behaviour (:doc:`spec`, *Input wait*, and
:doc:`interface`, *Conflicts and their outcome*).

Read cut short by an APB reset
------------------------------

A read of ``DROPPED`` or ``INPUT_WAIT`` cut short by an APB reset loses its
value when the reset falls from about two ``clk_core`` cycles before the
clearing edge until ``apb_pready``. In that window the register is cleared
and the reset aborts the transfer. The window is given in cycles of each
clock in :doc:`spec`, *Event registers in revision 1*, and the outcome in
:doc:`interface`, *Conflicts and their outcome*.

Exact input wait bench
----------------------

The exact ``INPUT_WAIT`` bench reads internal nets by name, through
``CORE_PATH`` in ``fdpch480``. Its ``DROPPED`` steps rest on forced
internal signals and run on the RTL only, and the own checks did not run
the bench on the final netlists, only on the RTL and the synthesized
netlist (:doc:`verification`, *Weaknesses of the revision 1 benches*).

Spare check
-----------

An idle spare flop whose clock pin is moved to another ``clk_core`` leaf
still counts as idle, and a spare listed as used with an input left open
still passes ``make check-spares`` (:doc:`verification`, *Known
weaknesses*).

Held walks and the write rate rule
----------------------------------

A held walk can keep the input low for longer than the 25 cycles that the
testbench's write rate check allows. A run that meets such a wait with a
full write queue fails the check, although the design works as specified.
The own cases ``hold_wake`` and ``walk_pop`` meet their race in
only a few steps of their sweeps, so a change of the scheduler's cycle
timing can move it out of their range (:doc:`verification`, *Known
weaknesses*).

Supply points of the IR drop
----------------------------

The static IR drop feeds the grid at every TopMetal1 pin shape of the
block, not at the chip's own supply points (run record 05).

Extraction of the views
-----------------------

The timing models and SPEF files of the views carry the flow's single
nominal extraction, while the sign-off uses maximum wiring at the slow
corner and minimum at the fast one (:doc:`integration`, *Timing models*).

DRC density
-----------

DRC density is not checked, neither by the sign-off's DRC nor by the own
checks (run records 05 and 06).

The die in the fab
------------------

The die in the fab is release 1.4's layout with revision 1 on its metal
masks. Like every release from 1.0 to 1.5 it answers user addresses 240 to
479 without ``pslverr``, and it has no memory self-test. The erratum and
its outcome for each access are in :doc:`integration`, *Users above 239 on
the released die*.
