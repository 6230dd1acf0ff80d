Release 1.8: memory self-test of the seven macros
=================================================

Release 1.8 adds a March test of every SRAM macro through the macros' own
BIST pins, started and read over APB, with no new port and every port
unchanged while no test has been started. The test's cells must fit under the
52% utilization limit of each level.

Area budget
-----------

The budget was costed before the first RTL change, from the unit's structure
and the cell areas of the yield-approved list in the slow Liberty: a scan flop
(``sg13g2_sdfrbpq_1``) 63.5 um2, a two-input gate of the smallest approved
size (``sg13g2_nand2_2``, ``sg13g2_nor2_2``) 10.9 um2, a three-input gate
16.3 um2 and a clock gate 30.8 um2. Logic is counted at 12 um2 a gate. These
are estimates until synthesis and layout give the figures, which the
comparison at the end of this record takes.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
     - Estimate (um2)
   * - sequencer
     - state, busy, done, hold and pin select (7 flops), element, phase and
       address (15), two stages of the read's element, phase and address
       toward the compare (32), counters and decode (about 80 gates), clock
       gate
     - 4,500
   * - first-mismatch capture
     - valid, macro, element and address (17 flops), priority select
     - 1,200
   * - seven compares
     - four groups of 16 bits with an all-ones and an all-zeros reduction
       each, group select and the mismatch (about 70 gates), fail flag
     - 6,800
   * - fan-out at the macros
     - data and mask nets to 128 BIST pins of each macro, depth select
     - 1,300
   * - broadcast buffers
     - 25 nets from the sequencer to seven macros over up to 2 mm
     - 400
   * - registers
     - invert field (7 flops), decode and read select, clock gate
     - 950
   * - broadcast registers
     - none: the macro input setup of about 6 ns covers the 1.5 to 2 ns of
       wire, so none is planned unless placed timing asks for it
     - 0
   * - total
     -
     - 15,150

The room under 52% on the release 1.7 layouts was 3,922 um2 at ``fdpch``
and 3,188 um2 at ``fdpch480`` (run record 15). The test's cells exceed it at
both levels by about 11,200 um2 and 12,000 um2. Recovery that takes nothing
from the function or the spare groups could come only from the repair
stages: hold cells cover 1.23% and 1.55% of the cell area (about 12,000 and
16,800 um2) and hold is met with 0.107 ns and 0.082 ns against the goal of
0.05 ns, and the setup repair's cells hold the +0.5 ns goal that the layouts
meet with +0.896 ns and +0.779 ns. No part of either is known to be free, and
taking 11,000 um2 from them would leave hold or setup without a margin.

Decision: both footprints are scaled at the mission's proportions (the 3:2 L
with its notch of 40% by 45%) to the smallest L that holds 52% with the
test's cells. With the estimate, ``fdpch``'s core L grows from 3,167,344 um2
to about 3,188,900 um2 (0.68%, 0.34% in each direction), a die of about
3,994,000 um2 against its die-area goal of 4,000,000 um2, and
``fdpch480``'s to about 3,397,000 um2, a die of about 4,254,000 um2 against
4,400,000 um2. The outline of each level is taken from its first placement
with the test and given in the integration notes.

Design
------

``mem_bist`` holds one count of the test's 12,288 operations and decodes
element, word and phase from it, because every element starts on a multiple
of 512 operations. A first form with separate element, phase and address
counters and two pipeline stages of each toward the compare synthesized
2,000 um2 larger; the count keeps the first mismatch as the operation two
behind it, and the register read decodes it. The ``PATH`` valid flops are
held clear through a ``reset_gate`` of their own while a test runs instead
of being cleared by the start, which took 1,000 um2 of clear logic off the 96
flops. The units ahead of the record queue take their reset through another
``reset_gate`` from the core reset and the sequencer's hold.

Two faults were found and fixed before the layouts were recorded:

- ``make check-mbist-faults`` found 217 of 224 planted faults on the first
  RTL. The seven misses were a lower mask bit stuck at 1 in each macro: the
  mask element's second write offered the lower half the inverted
  background that it already held. The second write now offers the lower
  half the background from a data net of its own (review M5), and all 352
  faults are found at both levels.
- The first layouts showed each macro's BIST write enable high while no
  test ran, since the idle count decodes to a write, so the kit charged the
  BIST clock pin of every macro in every cycle (0.527 pJ each at typical,
  about 0.42 mW for seven). The BIST write and read enables now follow the
  access, and all three enables are low while no test runs.

Verification
------------

The main bench of each level runs the test in three of its existing runs,
after the steps of release 1.7: ``registers`` (every macro's fail flag and
first mismatch with its expected data inverted, a full test with macro 6
inverted during which the memory-backed registers are refused and a start
and an invert write change nothing, then the clean timed test),
``apb_reset`` (an APB reset during a test and a start in the first
``pclk`` cycle after an APB reset) and ``core_reset`` (a start in the first
cycle after a core reset, then the case ``mbist_traffic``: a start with
records queued and the sink stalled, traffic after the test with ``PATH``
and ``USER_CTRL`` written again, and a test ended by a core reset followed by
traffic without paths). ``doc/verification.rst`` lists the steps. The test
holds the input for exactly 12,293 cycles in every timed test. The port
digest monitor stops at the mark where each run ended in release 1.7, and
``make check-digests`` compares that part with release 1.6's digests.

In the recorded run the main bench of each level alone covered 99.6% of
the lines and 98.8% of the branches at ``fdpch`` and 99.9% and 98.8% at
``fdpch480``, and caught 28 of 30 drawn mutants and 17 of 20 in control
logic at ``fdpch``, 28 of 30 and 16 of 20 at ``fdpch480``. Every mutant
drawn inside the self-test was caught but one: at ``fdpch480`` the path
table's BIST write enable with ``bist_write`` inverted. It turns the test's
writes into nothing and raises the write enable with every read, so the
kit's model writes the expected word through to its output and the test
passes. After a completed test the words hold the same pattern as without
the mutant, and memory-backed accesses are refused while a test runs, so no
port or register shows it. The ``registers`` run now reads estimate and user
words after the clean test and checks that pattern, which did not catch it.
Survivor 27 at ``fdpch`` (a cell's restart flag set by any decoded write) is
now caught by the case ``timing_held`` at the end of the ``sir`` run, which
fails on it with a beat refused for 26 cycles. The other survivors are
listed with their reasons in
``doc/verification.rst``. The main benches ran 31.6 s and 33.8 s together
(``rtl_simulation_s``), against 29.3 s and 33.0 s in release 1.7's release
run.

The fault-model check (``make check-mbist-faults``, ``doc/checks.rst``)
runs the test of each level's RTL from APB against macro models that carry
one planted fault a run: stuck-at, transition, inversion, idempotent and
state coupling between two words in both address orders, two kinds of
address decoder fault, and a mask bit stuck at 0 or 1 in each half, in each
of the seven macros, and every bit stuck at 0 and at 1 once. It finds 352 of
352 at both levels, and fails on the patch that makes the sequencer skip
element 3 (``FAIL: the self-test fails without a planted fault``). A copy of
the RTL whose compare left one bit out of its group missed the faults on
that bit, which the sign-off's bench cannot plant. The check covers neither
coupling between two bits of one word nor linked, retention or timing
faults, and runs on the RTL only.

Layout
------

As the budget foresaw, the test's cells do not fit under 52% on release
1.7's outlines: ``fdpch480`` routed at 52.4% on its release 1.6 outline, and
``fdpch`` was not laid out on its release 1.4 footprint. Both Ls are scaled
at the mission's proportions (``doc/flow.rst``, *Sizing*). ``fdpch480``
takes a scale of 1.006 (4,279,841 um2, 51.94%). ``fdpch`` takes the largest
scale within its die-area goal, 1.0035 (3,999,838 um2), on which the first
layouts routed at 53.2% with the compares held at the pin edge and 52.4%
with them left to the placer (both on the first RTL), 52.2% once the tree stage settled the macro clock
advance between 1.0 and 1.16 ns (1,271 hold cells at 0.92 ns, 828 of them in
front of ``A_DIN`` and ``A_BM``), and 52.31% on the final RTL. A scale of
1.0059 (4,018,524 um2, over the goal) still routed at 52.15%.

Recovery that takes nothing from the function or the spare groups then
brought ``fdpch`` under 52%:

- Placement's power recovery rebuilt 373 cones of logic on the new netlist
  and the tree stage's setup repair 301 (none in release 1.7), and the
  remapped cells took about 9,900 um2 of one layout. Both now run without
  rebuilding gates or swapping pins, as placement's setup repair always
  did. With placement's alone changed the layout routed at 52.13%.
- The tree stage repaired setup to a margin of 0.8 ns, which left release
  1.7 with +0.896 ns against the goal of +0.5 ns. With both repairs changed
  and a margin of 0.7 ns, ``fdpch`` routes at 51.98% and meets setup with
  +1.013 ns at sign-off. A margin of 0.6 ns routed at 52.003%, since repair
  varies by a few thousand um2 from run to run, and was not kept.

The routed ``fdpch`` therefore stands 0.02 point under the limit, about 640
um2. A later change that adds cells must use the spares or a new outline.

``u_mem_bist`` is held in a fence at the centroid of the macros. The
compares and fail flags are left to the placer, which puts each flag 510 to
860 um from its macro's pin edge toward the sequencer, since holding them at
the pin edge crowded the read channel of banks 2 and 3 and broke their read
paths by 0.64 ns and 1.02 ns. Both clock pins of every macro are on the
advanced macro branch, and the routed reports give the worst self-test
paths at slow:

.. code-block:: text

   fdpch   macro clock at slow: 1.055 to 1.198 ns ahead of the mean register at 2.334 ns
           macro clock pins on the macro tree: 14 (A_CLK 7, A_BIST_CLK 7)
           self-test paths at slow, worst slack: broadcast 1.274 ns, compare 3.396 ns, capture 1.936 ns
           hold at the macro inputs: worst slack 0.096 ns over 1972 pins
   fdpch480 macro clock at slow: 1.014 to 1.055 ns ahead of the mean register at 2.217 ns
           self-test paths at slow, worst slack: broadcast 1.701 ns, compare 3.689 ns, capture 2.460 ns

The broadcast's worst path decodes the operation count into the word
address before the wire and reaches ``A_BIST_MEN`` of the partial-sum macro,
so its slack is 1.27 ns rather than the plan's roughly 6 ns of macro input
setup, which assumed a registered address. The compare from the pin register
through the reductions to the fail flag keeps over 3.3 ns.

Worst paths of releases 1.7 and 1.8
-----------------------------------

The paths below come from the sign-off's timing reports of the release run
of release 1.7 (commit ``dd72c9e``) and of the recorded run of release 1.8,
functional mode, extracted parasitics and 5% OCV, setup at slow and hold at
fast. They were read from ``timing/func/<corner>/setup.rpt``, ``hold.rpt``
and ``sta.tsv`` of each run.

.. list-table::
   :header-rows: 1

   * - Level and release
     - Worst setup path
     - Slack
     - Worst hold path
     - Slack
   * - ``fdpch`` 1.7
     - ``u_sir_unit.read_pointer[0]`` to ``u_sir_unit.v[32]``
     - +0.896 ns
     - ``u_pass_scheduler.cells[9].position_now[6]`` to ``read_position[6]``
     - +0.107 ns
   * - ``fdpch`` 1.8
     - port ``scan_en`` to ``u_apb_bridge.write_data[17]`` (SCE)
     - +1.013 ns
     - ``u_sir_unit.u_multiplier.low_product[3]`` to ``amp_square[5]``
     - +0.110 ns
   * - ``fdpch480`` 1.7
     - port ``scan_en`` to ``u_apb_bridge.address[6]`` (SCE)
     - +0.779 ns
     - ``u_combiner.operand_step[4]`` to ``u_sir_unit.queue_entry[2].data[17]``
     - +0.082 ns
   * - ``fdpch480`` 1.8
     - port ``scan_en`` to ``u_apb_bridge.write_data[14]`` (SCE)
     - +1.093 ns
     - ``u_sir_unit.up`` to ``u_record_out.queue_write_data[45]``
     - +0.107 ns

The ``scan_en`` paths are the port's input delay of 0.4 of the ``clk_core``
period (3.472 ns) into the scan enable of a ``pclk`` flop, bounded to one
``clk_core`` period, in the ``path delay`` group. Every worst hold path is a
direct flop-to-flop connection whose capture clock passes a clock gate.

Why ``fdpch480`` fell from +1.109 ns (release 1.6) to +0.779 ns (release
1.7): no register-to-register path got worse. Release 1.6's worst path,
``u_sir_unit.operand_b[8]`` to ``u_multiplier.high_product[26]``, had
+1.419 ns in release 1.7, and the worst register-to-register slack rose to
+1.217 ns. The scan enable path to ``address[6]`` lost 0.978 ns against
release 1.6 (+1.756 ns). 0.84 ns of it is the scan enable net, which grew
from six cells over 606 um to ten cells over 1,316 um, two of them hold
buffers, after 20 more clock-gate test enables joined the tree (263 against
243, with 18 hold buffers in the tree against two). The other 0.13 ns is
the later mean clock arrival (2.063 ns to 2.192 ns), to which the port's
budget is referred, since the new clock gates delay the registers behind
them. The reports and netlists were read; no layout log confirms why the
tree was built this way.

Why ``fdpch`` fell from +1.030 ns to +0.896 ns in release 1.7: the worst
path moved to the SIR unit. Release 1.7 loads ``u`` and ``v`` through the
new clock gate ``u_start_gate``, so the capture clock of ``v[32]`` arrives
0.273 ns before the launch clock of ``read_pointer[0]``. The logic between
the two registers is unchanged. Release 1.6's report does not hold that
endpoint's path, so the loss of 0.330 ns at it cannot be split between the
gated capture clock and the placement.

Release 1.8 gains at both levels. At ``fdpch`` the endpoint ``v[32]`` has
+1.222 ns on the scaled outline, where its worst start is now
``read_pointer[1]``, and the scan enable paths to the bridge are the worst
left. At ``fdpch480`` the scan enable tree reaches ``address[6]`` with
+1.437 ns (+0.779 ns in release 1.7). Its 2,141 cells hold no hold buffer
(18 in release 1.7), and the layout's hold repair as a whole placed fewer
cells once the tree stage settled the macro clock advance between 1.0 and
1.16 ns (``doc/flow.rst``). The worst is another bridge flop at +1.093 ns.

Power
-----

The sign-off's power on the ``workload`` run is 25.38 mW at ``fdpch`` and
28.46 mW at ``fdpch480``, against 24.67 mW and 28.37 mW in release 1.7 and
goals of 32.1 mW and 35.6 mW. ``fdpch480`` stays within the plan's 0.5 mW
(+0.09 mW), and ``fdpch`` does not (+0.71 mW). The sign-off's instance
figures (``power/instances.tsv`` of both runs) give the cause:

.. list-table::
   :header-rows: 1

   * - ``fdpch`` (mW)
     - 1.7
     - 1.8
     - Change
   * - clock tree trunk buffers (500 and 641 cells)
     - 1.723
     - 2.201
     - +0.478
   * - macro clock branch (9 and 14 cells)
     - 0.165
     - 0.250
     - +0.085
   * - clock tree leaf buffers
     - 3.693
     - 3.733
     - +0.040
   * - sample bank wrappers (pin registers and compares)
     - 0.944
     - 1.076
     - +0.132
   * - everything else
     - 18.143
     - 18.117
     - -0.026

The tree stage built 141 more trunk buffers on the larger L, and the macro
branch now clocks both clock pins of every macro. The compares follow the
pin registers, so they switch with every sample bank read. The sequencer
and the BIST pins draw nothing while idle. At ``fdpch480`` the trunk shrank
(-0.08 mW) and the wrappers rose by 0.09 mW. No recovery of the tree was
tried, because both goals hold with margin. The chip's power budget, with
the counted-access total and the power of a full-traffic symbol by the
project's own method (``make -f power.mk symbol-power``), is in
``doc/integration.rst``, *Power budget*.

Before and after
----------------

Release 1.7 from its recorded run on ``8fd291a`` (its bench time from its
release run), release 1.8 from the recorded run on ``bacf762``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdpch`` 1.7
     - ``fdpch`` 1.8
     - ``fdpch480`` 1.7
     - ``fdpch480`` 1.8
   * - power, ``workload``, typical (mW)
     - 24.67
     - 25.38
     - 28.37
     - 28.46
   * - setup at slow (goal +0.5 ns)
     - +0.896
     - +1.013
     - +0.779
     - +1.093
   * - hold at fast (goal +0.05 ns)
     - +0.107
     - +0.109
     - +0.082
     - +0.107
   * - placed setup at slow
     - +0.087
     - +0.423
     - +1.100
     - +0.926
   * - utilization
     - 51.90%
     - 51.98%
     - 51.84%
     - 51.94%
   * - die area (um2)
     - 3,967,276
     - 3,999,838
     - 4,226,144
     - 4,279,841
   * - clock slew, slow, typical, fast (ps)
     - 198.0, 133.9, 103.9
     - 170.3, 117.0, 89.5
     - 181.1, 120.3, 82.4
     - 181.8, 128.2, 104.3
   * - clock tree buffers (trunk, leaf, macro branch)
     - 500, 1,714, 9
     - 641, 1,704, 14
     - 625, 1,944, 9
     - 824, 1,893, 14
   * - hold cells of the cell area
     - 1.23%
     - 0.74%
     - 1.55%
     - 1.39%
   * - static IR drop, worse rail
     - 0.066%
     - 0.050%
     - 0.052%
     - 0.049%
   * - instances, placed (synthesized)
     - 45,010 (34,327)
     - 46,039 (35,512)
     - 50,388 (38,193)
     - 52,060 (39,417)
   * - scan chains
     - 3 x 1,153 and 5 x 1,152
     - 8 x 1,162
     - 3 x 1,267 and 5 x 1,266
     - 8 x 1,276
   * - main bench, all runs (s)
     - 29.3
     - 31.6
     - 33.0
     - 33.8

The recorded run
----------------

A clean checkout of ``bacf762`` ran ``make signoff SIGNOFF_FLAGS=--record``
in 53 minutes::

    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS fdpch480: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS: the clean self-test passes and every one of the 352 planted faults is found in its own macro
    PASS: utilization 51.98% is within 50.5% to 52%
    PASS: every block of 37 runs equals the digests of tests/cases/port_digests/fdpch.txt

Every project check of both levels passed. A first record run on
``ef23ac0`` had ended ``SIGNOFF FAIL`` at ``fdpch480`` on one planted
fault, whose damage script named spare group 23 of the release 1.7 table of
24 groups; the release 1.8 table has 23, and the fault now removes group 22.
Every other check of that run passed with the same figures.

The release run
---------------

The first release run, on a clean checkout of ``a0b9acd``, ended ``SIGNOFF
PASS`` at both levels with every project check in 43 minutes, and drew two
control mutants that the main bench left alive: 91 at ``fdpch`` (cell 4's
written flags cleared in every cycle) and 108 at ``fdpch480`` (cell 11's
register write stuck at 1). The ``registers`` run now writes every cell
register in both orders and reads each back, which catches 108
(``doc/verification.rst``). 91 needs a configuration change of cell 4 in
mid-traffic with its records checked, and stays a listed survivor.

On a clean checkout of ``e811bcf``, ``make signoff SIGNOFF_FLAGS=--release``
ran in 43 minutes::

    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fdpch480: 31 passed; not applicable: frozen, rebuilt, levels
    fdpch:    faults 42 of 42, record 18 of 18, mutants 29 of 30 and 17 of 20
    fdpch480: faults 43 of 43, record 18 of 18, mutants 28 of 30 and 17 of 20

Every project check of both levels passed, and CI passed on the same
checkout with an empty HOME in 15 minutes. The main benches ran 32.5 s and
35.4 s together. Survivors: 28, 90, 91 and 97 at ``fdpch``, 1, 15, 93, 107
and 109 at ``fdpch480``, each with its reason in ``doc/verification.rst``.

Not checked or open
-------------------

- ``fdpch`` stands 0.02 point under the 52% limit at the die-area goal.
- ``fdpch``'s power rose 0.71 mW against the plan's 0.5 mW (above).
- The broadcast meets with 1.27 ns at slow, not the plan's roughly 6 ns.
- The fault-model check leaves out coupling within a word, linked,
  retention and timing faults, and the netlists.
- The port digests cover the release 1.7 part of each run, and no random
  start.
- The power of a full-traffic symbol rests on OpenROAD's timer scaled to
  the sign-off's instance figures, and the SRAM figures on the typical
  Liberty alone.
- Mutant 91 at ``fdpch`` has no step that shows it.
- The main benches' time depends on the machine's load: 31.6 s to 37.4 s in
  the sign-off runs of this release, and up to 46 s measured beside other
  jobs, against the 40 s that the sign-off asks for.
