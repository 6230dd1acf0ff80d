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

@RUNS@
