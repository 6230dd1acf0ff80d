Release 1.5: revision 1 on the metal masks of release 1.4
==========================================================

Release 1.5 clears ``DROPPED`` and ``INPUT_WAIT`` on a read and gives
``PARAMS`` a revision field, as a change of the metal and via masks of the
routed release 1.4 layout (:doc:`../doc/spec`, *Event registers in revision
1*; :doc:`../doc/flow`, *Metal-only changes* and *Revision 1*).

The change
----------

The patched synthesis was compared with the routed release 1.4 netlist by
``scripts/eco_patch.py``. The new synthesis had restructured the input
cones of 63 of the 64 ``dropped_count``, ``wait_count`` and ``wait_longest``
flops (219 new cells against the base), so the
minimal logic was worked out by hand from the base nets that the comparison
found equal in both: the DECODE state, the ``DROPPED`` and ``INPUT_WAIT``
selects, the answer's hold select, ``live``, ``access_write`` and the
roots of the two clears. Their slack at the slow corner was read first:
+2.539 ns at ``register_read[4]``, +3.69 ns at the root of the
``INPUT_WAIT`` clear and +6.32 ns after the ``dropped_clear`` flop. Group 12
(924, 641 um) is the nearest group to all of them, 200 to 320 um away, and
its mix holds the eight cells needed. No buffer or delay cell was needed.

The first sign-off of the change found one register wrong:
``wait_longest[10]``. Synthesis had ANDed the clear at that bit with the
complement of the read select, a term that the write clear never met, so
the read clear was masked there::

    FAIL  equiv   fail registers: 1 of 9210 registers' next states differ from the
                  synthesised netlist: u_cfg_regs.wait_longest[10]

The change now moves that gate's input to the clear itself, and the
equivalence check passes (6 of 6 items).

Only the 26 changed nets are routed: 14 base nets, 8 new nets and the four
tie nets of group 12. In the scratch session every other net (45,180 of
them) is special wiring with its own rectangles and vias, and the router
took 3 s with no violation beyond the 67 markers where ports meet the notch
edge, which the base layout has too. Every other net, the special nets,
pins, vias and cells of the spliced DEF equal those of release 1.4 byte for
byte. The flow's timing of the change equals that of the base at every
corner (setup +0.951 ns slow, hold +0.093 ns fast), and the paths through
the new cells keep +1.579 ns of setup (``register_read[4]``, from +2.539
ns) and +0.439 ns of hold at the fast corner.

The trial change of ``make check-metal-eco``, routed the same way, was
signed off first under the release 1.5 ``[frozen]`` table, with the frozen
and slack checks::

    PASS  frozen       8 of 8 items passed, 64 s
    PASS  slack        36 of 36 items passed, 116 s
    figures: period_ns=8.68 setup_slack_ns=1.1119 hold_slack_ns=0.090152

with 6 nets rerouted and no cell added, removed, moved or resized.

Recorded run
------------

The first recorded run, on a clean checkout of 4fe536d, signed off the base
(``SIGNOFF PASS``, 30 checks) but failed the change's configuration, since
``make signoff`` built the change's layout without the patched sources and
their synthesis, which the change's function and logic checks read::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 20 named files do not exist: build/rev1/src/rtl/sync_2ff.sv, ...
    ERROR equiv        0 of 1 items passed, 18 s
            error run: files.synth: there is no file build/rev1/synth/fdpch.v
    SIGNOFF FAIL fdpch-rev1 (not signed off): 19 passed; failed: design, bench, coverage, ...

Its layout checks of the change passed, DRC and LVS included, and so did its
eight planted faults. ``make signoff`` and the change's own checks now build
both first. On a clean checkout of 05e36f9, ``make signoff
SIGNOFF_FLAGS=--record PNR_THREADS=4 SIGNOFF_JOBS=4`` rebuilt the release
1.4 layout, held it to the digest, made the change, its GDS and views, ran
both configurations side by side and then the project checks of each. It
took 59 minutes and ended ``SIGNOFF PASS`` twice with every project check
passed::

    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  frozen       8 of 8 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       8 of 8 items passed, 48 s
    SIGNOFF PASS fdpch-rev1: 31 passed; not applicable: rebuilt, levels, record
    figures: ... power_mw=38.438 setup_slack_ns=1.1118 hold_slack_ns=0.090167
    PASS: every one of the 66 entries matches
    masks to remake: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    PASS: every held layer matches the released layout, the masks to remake are listed ...
    PASS: 8 spare instances listed as used in eco/spares_used.txt, each connected beyond its idle state
    FIGURE input_wait_mismatches 0
    PASS: the abstract of revision 1 equals that of release 1.4, antenna figures included

``runs/signoff.csv`` holds the figures of both configurations; those of the
base equal release 1.4's.

Release run
-----------

On a clean checkout of 44b5c75 (the commit that holds this run's figures,
the README and the integration notes), ``make signoff SIGNOFF_FLAGS=--release
PNR_THREADS=4 SIGNOFF_JOBS=4`` ended ``SIGNOFF PASS`` for both
configurations, with every project check of both passed, in 42 minutes::

    PASS  faults       18 of 18 items passed, 115 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       8 of 8 items passed, 83 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdpch-rev1: 32 passed; not applicable: rebuilt, levels

Release 1.5 is commit 44b5c75. CI (``.ci/run`` with an empty ``HOME``)
passed on clean checkouts of 4fe536d (12 minutes) and 44b5c75 (13
minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Revision 1
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 26 (goal at most 26)
   * - setup, slow corner
     - +1.112 ns
     - +1.112 ns
   * - hold, fast corner
     - +0.090 ns
     - +0.090 ns
   * - slack at ``register_read[4]``, slow corner (flow)
     - +2.539 ns
     - +1.579 ns
   * - power, ``workload`` run
     - 38.436 mW
     - 38.438 mW
   * - static IR drop
     - 0.064%
     - 0.064%
   * - utilization, hold cells, clock slew (slow)
     - 51.84%, 1.01%, 181.9 ps
     - the same
   * - coverage, mutants (all, control)
     - 99.5%, 98.8%; 93.3%, 90.0%
     - 99.5%, 98.8%; 93.3%, 90.0%
   * - spares in use
     - 0
     - 8 of group 12
   * - masks to remake
     - 
     - Metal1 to Metal5, Via1 to Via4

The twelve mutants of the changed RTL (``make rev1-mutants``) were all
killed, in 9 minutes with three at a time. Not checked: the reset sweep of
the exact bench reaches the first 12 cycles of the transfer, not
``apb_pready``, and the ``DROPPED`` steps of that bench run on the RTL only.

.. image:: ../doc/revision1.png

