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
