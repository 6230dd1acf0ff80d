Release 1.10: four defects at the ports mended, both levels laid out again
=========================================================================

Release 1.10 mends four behaviours of release 1.9 that break a rule of the
specification or the requirements on legal input, at ``fdpch`` and
``fdpch480`` alike. Each has a run of the project's testbench that fails on
release 1.9's RTL and passes on release 1.10's. Both levels were laid out
again with one new run each, since the scheduler's changes reach too many
cells for a change on the routed databases. The ECO and metal-only scripts
of earlier releases stay in the tree and run as before (``tests/eco``, the
metal-only trial of the own checks).

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Run, and its failure on release 1.9
   * - Partial sums of a strobe-cut window reached a later symbol
     - The combiner wrote a cell's sums to zero only after the pass with
       the last flag, and a strobe drops the not yet ready entries of a
       window, its last one among them
     - The first pass taken from each window starts the sums from zero
       (``pass_new_sum``, one flag per cell). The zero write after a record
       and the clear after a reset went with it
     - ``strobe_sums``: record 4 at ``fdpch`` (user 1 symbol 1,
       0x0080a12c20001f70 for 0x0080a0ec200013f0), record 8 at
       ``fdpch480``
   * - Repeated strobes queued more passes than the buffer and the latency
       allow
     - The walk waited only for a fifth window or a slot in use, and four
       live windows of every cell can hold 384 passes
     - The walk takes no chip while the last taken pass became ready 245 or
       more chips before it, a registered decision
     - ``strobe_storm``: record 140 (user 208 symbol 148) and 24 wrong
       records of symbols that no strobe cuts, from chips that the buffer
       had overwritten; ``strobe_storm3``: latency up to 753 chips of
       symbols after the last strobe
   * - A start flag was lost when two windows skipped its path
     - The boundary work wrote the new slot's flag from the comparison of
       the lists alone, over a flag that no pass had taken
     - The flag of the new slot is written only to set it, and after an
       empty list both slots are written
     - ``start_skip``: record 4 at ``fdpch`` (user 0 symbol 0,
       0x000072ea7175c3e0 for 0x000010ecf0000090), record 8 at
       ``fdpch480``
   * - A held cell register write survived an APB reset
     - ``register_write`` did not look at ``live``, and the access state is
       cleared by the core reset alone
     - An access in ``DECODE`` ends at once without ``live``, and neither a
       register write nor the ``INPUT_WAIT`` write clear acts without it
     - ``make check-apb-abort``: 45 of 45 cut writes read back their aborted
       value, for example ``CELL_TIMING[2]`` 0x0000207b for 0

The runs' expected records come from the model, which clears every cell's
partial sums at a phase jump and marks the records of the symbols that a
strobe cuts uncertain. The words that the defects' descriptions quote were
not reproduced, since their input samples are not given. At both levels
release 1.9's wrong words equal, bit for bit, what the model gives with the
defect put in on purpose (the sums kept across the jump, path 0's start
flag cleared).

No pass starts more than 245 chips after its ready chip in any run: the
scheduler's assertion ``pass_age`` holds in every simulation, and the storm
runs reach exactly 245 chips at both levels. Without strobes the longest
wait stays at release 1.9's 202 chips (``workload``) and 209 chips
(``hold_write +stalls``), and every run of both levels except ``delays_wrap``
and ``walk_pop`` keeps release 1.6's port digests.

Changed case files
------------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Records
     - Reason
   * - ``delays_wrap`` (three channels)
     - 182 to 227, end beats 2,153 to 2,605
     - cut by the strobe at beat 2,400: now uncertain, 24 with new sums
   * - ``five_channels/delays_wrap``, ``cases_fast/delays_wrap``
     - 364 to 459
     - the same strobe: uncertain, 48 with new sums
   * - ``walk_pop`` and ``cases_fast/walk_pop``
     - 10 to 59 and 20 to 119 (cell 2 symbol 148, cell 1 symbol 149)
     - cut by each of the 24 strobes: uncertain, all with new sums
   * - ``strobe_hold``, ``cases_fast/strobe_hold``, ``hold_write``,
       ``input_wait_hold``, ``input_wait_clear``
     - the records of symbol 79
     - cut by their strobes: the uncertain mark only
   * - ``port_digests/fdpch.txt``, ``port_digests/fdpch480.txt``
     - ``delays_wrap`` and ``walk_pop`` at ``fdpch``, ``delays_wrap`` at
       ``fdpch480``
     - their records of cut symbols changed; written again from commit
       ``b710a51`` by ``make port-digests-replace``

Every locked case regenerates byte for byte at both channel counts and at 36
cycles, and ``event_held`` comes out unchanged.

Cost in cells
-------------

The mends add 57 synthesized cells (35,569 against 35,512) and about 750 um2
at ``fdpch``, and 102 cells (39,890 against 39,788) and about 2,830 um2 at
``fdpch480``, whose netlist is synthesized for 7.23 ns. The mended
scheduler's first form kept a copy of the start flags and an oldest-ready
stamp, 20 flops more; the flags are now left unwritten where they are kept,
and the stamp is the descriptor's ``w_start``.

Layout
------

The first layouts of the mended RTL on release 1.9's settings routed over
52% at both levels. Their hold cells had doubled: 1.39% and 1.24% of the cell
area, against 0.74% and 0.56% in release 1.9, and 459 and 1,036 hold chains
ended on a scan input (364 and 478 in release 1.9). The chains are stitched
by location, and neighbours behind different clock gates see their
branches' skew in shift. Each strip now orders its flops by clock net, which
took the scan-input chains to 124 and 193.

.. list-table:: ``fdpch``, release 1.8's outline
   :header-rows: 1

   * - Layout
     - Cell area (um2)
     - Utilization
     - Note
   * - release 1.9
     - 993,286
     - 51.98%
     -
   * - mended RTL, first form
     - 996,920
     - 52.09%
     -
   * - mended RTL, 20 flops fewer
     - 1,001,888
     - 52.24%
     - hold cells 1.39%
   * - scan chains by clock net
     - 995,469
     - 52.04%
     - 124 scan-input hold chains
   * - combiner clear taken out
     - 992,856
     - 51.96%
     - hold cells 0.63%, setup +0.822 ns, hold +0.095 ns at the flow

At ``fdpch480`` the layouts on release 1.9's outline stayed over 52%, and
the larger Ls broke the clock check:

.. list-table:: ``fdpch480``
   :header-rows: 1

   * - Layout
     - Scale
     - Cell area (um2)
     - Utilization
     - Clock slew, slow and typical (ps)
   * - release 1.9
     - 1.008
     - 1,113,463
     - 51.87%
     - 211.0, 146.3
   * - scan chains by clock net
     - 1.008
     - 1,119,501
     - 52.04%
     -
   * - combiner clear taken out
     - 1.008
     - 1,127,180
     - 52.26%
     - (``func_fast`` +0.077 ns)
   * - tree rule on every inner net
     - 1.013
     - 1,133,893
     - 51.99%
     - five pins just over 230, 183.5
   * - the same
     - 1.016
     - 1,115,232
     - 51.1%
     - 267.2, 211.9
   * - slew aim 0.20 ns
     - 1.016
     - 1,126,898
     - 51.4%
     - 255.7, 207.2
   * - default tree rule
     - 1.016
     - 1,113,454
     - 51.1%
     - 214.1, 165.9
   * - default rule, not turned
     - 1.013
     - 1,132,817
     - 51.96%
     - 187.1, 139.4
   * - partial sums turned, rule on every inner net
     - 1.008
     - 1,121,735
     - 52.11%
     - 191.7, 145.8
   * - partial sums turned, default rule
     - 1.008
     - 1,120,151
     - 52.06%
     - 171.8, 124.7
   * - the same
     - 1.011
     - 1,128,992
     - 52.00%
     - 171.1, 117.9
   * - the same (released)
     - 1.016
     - 1,115,613
     - 51.12%
     - 173.5, 128.6

Every pin over the limit sat on a net that crosses the partial-sum strip.
The strip closes Metal1 to Metal4 over 784 um and Metal5 runs along it, so a
net with loads on both sides goes round its east end. The level-2 net of the
combiner's request gate, whose leaf buffers lie in 70 by 220 um, routed
1,750 um (1,248 um on Metal5), and a level-9 net of the register tree with
loads in 70 by 260 um routed 1,515 um. The tree builder saw 0.14 ns there
from placement and global routing read 0.35 ns. The combiner sits above the
strip, whose pins faced down into its channel. With the pins on the top
edge no tree net crosses it, and the clock slew fell to 171.8 ps at slow
and 124.7 ps at typical on release 1.9's outline. The rule on every inner
net, which release 1.9 needed for one pin, then gave more slew than the
builder's default (191.7 and 145.8 ps), so the default is back.

On release 1.9's outline the turned layout still routed at 52.06% to
52.11%, and at 52.00% on a scale of about 1.011, so the L is scaled by about
1.016. The floorplan check projected that outline at 50.2% with the
settings' growth of 1.09, under its 50.5%. The routed cells of these layouts
are 1.12 times the netlist's at this level, and ``fdpch480`` sets that
growth, which projects 51.1%. The spare table was derived on the new outline
(26 groups), and a layout built from it equals the derived one byte for
byte. ``fdpch`` keeps its strip turned down: its footprint is release 1.8's,
and its clocks pass the check.

Verification
------------

In the recorded run the locked bench and cases pass at both levels, and so
do the new runs in the extra bench. Coverage reads 99.6% of lines and 98.8%
of branches at ``fdpch`` and 99.9% and 98.8% at ``fdpch480``. The mutant
check kills 29 of 30 and 18 of 20 at ``fdpch`` and 28 of 30 and 17 of 20 at
``fdpch480``, and the survivors are the changes of release 1.9's survivors
(``doc/verification.rst``, *Survivors of release 1.8*). Equivalence, the
gate-level runs, the scan shift through all eight chains (1,163 to 1,164 and
1,277 to 1,278 flops), unknown outputs on the RTL, the synthesized and the
final netlists, the exact ``INPUT_WAIT`` reads, the cut writes (45 of 45 at
both levels) and the 36-cycle check (21 cases, latency 428 chips) passed.
Every run of both levels equals its committed port digests, 37 and 18 runs.

Sign-off
--------

A clean checkout of ``41599a1`` ran ``make signoff SIGNOFF_FLAGS=--record``
in 64 minutes:

.. code-block:: text

   SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS fdpch480: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check of both levels passed. CI passed on a clean checkout of
``28e2a92``, whose sources are those of the recorded commit, with an empty
HOME.

On a clean checkout of ``ae7a60c``, which adds the record, the pictures, the
integration tables and the documents, ``make signoff
SIGNOFF_FLAGS=--release`` ran in 49 minutes:

.. code-block:: text

   fdpch     PASS  faults       44 of 44 items passed
             PASS  record       18 of 18 items passed
   SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels
   fdpch480  PASS  goals        8 of 8 items passed
             PASS  faults       45 of 45 items passed
             PASS  record       20 of 20 items passed
   SIGNOFF PASS fdpch480: 31 passed; not applicable: frozen, rebuilt, levels

Every own check of both levels passed again, and the main benches took
37.2 s and 39.7 s. CI passed on a clean checkout of ``ae7a60c`` with an
empty HOME. Release 1.10 is ``ae7a60c``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdpch480`` 1.9
     - ``fdpch480`` 1.10
     - ``fdpch`` 1.9
     - ``fdpch`` 1.10
   * - setup at slow, ``func_fast`` and ``func`` (ns)
     - +0.671, +1.616
     - +0.680, +1.550
     - +1.013
     - +1.036
   * - hold at fast (ns)
     - +0.085
     - +0.113
     - +0.109
     - +0.064 (shift)
   * - power, ``workload`` at typical (mW)
     - 28.92
     - 29.07 (32.38 at 138.24 MHz)
     - 25.38
     - 25.53
   * - utilization
     - 51.86%
     - 51.12%
     - 51.98%
     - 51.96%
   * - die area (um2)
     - 4,298,357
     - 4,363,146
     - 3,999,838
     - 3,999,838
   * - hold cells of the cell area
     - 0.56%
     - 0.29%
     - 0.74%
     - 0.63%
   * - clock slew, slow, typical, fast (ps)
     - 211.0, 146.3, 121.5
     - 173.5, 128.6, 103.8
     - 170.3, 117.0, 89.5
     - 169.2, 118.8, 92.4
   * - static IR drop
     - 0.039%
     - 0.086%
     - 0.050%
     - 0.125%
   * - instances placed (synthesized)
     - 52,489 (39,781)
     - 52,324 (39,883)
     - 46,039 (35,512)
     - 46,018 (35,562)
   * - main bench time (s)
     - 45.3
     - 42.4
     - 44.2
     - 38.8

The synthesized count of ``fdpch`` in the sign-off (35,562) is its own
count of the same netlist whose synthesis reports 35,569.

Not checked or open
-------------------

- The storm runs print a latency of 930 and 783 chips (931 and 784 at five
  channels) because the testbench counts the records of cut symbols. The
  certain records' 609 and 610 chips come from a copy of the testbench that
  printed each record's latency, which is not committed.
- A start flag that the entered slot keeps is not taken by a pass of the
  list before that still waits at the move (*Start flags* of the
  specification). No run meets the case.
- ``apb_abort_tb`` judges the registers, not the records.
- The variant of the first defect with an APB reset in place of the ``PATH``
  writes was not run.
- The main bench time of ``fdpch480`` missed 40 s in the recorded run (42.4 s), not in the release run (39.7 s).
