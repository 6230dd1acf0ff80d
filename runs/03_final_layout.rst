Final layout of this revision
=============================

The layout of commit fefa0c6 was built from a clean build folder by
``make synth route gds views`` on eight threads (synthesis 11 s, layout
stages about a minute). It differs from the first routed layout (record 02)
in four ways, each from a sign-off finding or a measurement:

- the outline is sized with a growth of 1.14 after scan, the growth that
  the first layout measured, so the L is 51.1% full instead of 49.7%;
- each scan output is gated by ``test_mode`` and buffered, and each scan
  input has a port buffer and one delay cell;
- inferred clock gates take ``scan_en`` on their test enable, which the scan
  simulation showed was tied low on chains 2 and 3;
- the scheduler's pending flags reset to 0 and are registers of their own
  generate blocks, for the sign-off's RTL comparison (see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow / fast (ns)
     - Cells
     - Other
   * - placement (ideal clocks)
     - +0.459
     -
     - -0.679 / -0.282
     -
     - scan flops, clock gates, 5% derate, 0.26 ns uncertainty
   * - clock tree and repair
     - +1.047
     - +3.132
     - +0.193 / +0.100
     - 53,755
     - macro clocks 0.927 to 0.932 ns ahead at slow, 0.350 to 0.406 at
       fast; 1,784 hold cells (13,844 um2)
   * - global route and repair
     - +0.963
     - +3.344
     - +0.202 / +0.100
     - 55,151
     - no overflow; 963 more hold cells (7,018 um2)
   * - detailed route and extraction
     - +1.112
     - +3.344
     - +0.163 / +0.036
     - 55,151
     - 0 router violations, 0 antenna violations, 51.3% on the L

Routing reports 67 markers between the sample and clock pins and the edge of
the notch. The sign-off's own router check and DRC find nothing there, so
they are counted apart and not treated as violations.

Areas after routing: standard cells 1,201,151 um2, macros 666,494 um2, core
of the L 3,639,066 um2 (51.3%). The die is 2,611.2 um by 1,742.6 um, with
the notch from x = 1,566.7 um and y = 960.1 um.

RTL comparison
--------------

The sign-off's RTL comparison reported 129 registers of the scheduler whose
next states differ from the RTL (``start_taken``, ``current_loaded``,
``previous_loaded`` and what they feed), while the equivalence checker proved
the same netlist equal to the RTL. Storing the flags inverted (commit
3608fac) and holding every table index inside its table (da3fbf0) did not
change the count. The flags were elements of module-level arrays written by
flops inside generate loops, and the comparison's RTL reader took them apart
from synthesis. With each flag a register of its own generate block (commit
fefa0c6), ``signoff run --only rtl`` passes (7 of 7 items, 83 of 36,351
compare points resting on 20,000 random cycles, all in the combiner's
multiplier).
