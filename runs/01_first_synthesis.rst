First synthesis and the number of channels
==========================================

The first synthesis of the whole RTL (commit 2990dfc, ``make synth``, slow
corner, approved cells only, clock gating on) gave 44,974 cells against the
planned 32,000 instances. The same RTL was then synthesized with
``NUM_CHANNELS`` set to 3 and 4 through a parameter override of the top, with
the same script otherwise.

.. list-table::
   :header-rows: 1

   * - ``NUM_CHANNELS``
     - Users
     - Cells
     - Without buffers and inverters
     - Flops
     - Standard-cell area (um2)
     - Estimated setup slack (ns)
   * - 5
     - 480
     - 44,974
     - 40,320
     - 12,285
     - 992,989
     - 0.18
   * - 4
     - 360
     - 43,361
     - 38,779
     - 12,021
     - 963,281
     - not read
   * - 3
     - 240
     - 41,727
     - 37,326
     - 11,757
     - 934,260
     - 0.16

Macro area is 666,494 um2 in every case.

The correlators set the size far less than planned. Each pair of correlators
with its code logic, partial sums and configuration costs about 1,600 cells,
while the pass scheduler alone holds about 5,900 flops and 18,000 cells: its
96-entry ready queue, the active configuration of every cell and the current
and previous code copies that let passes of two symbols share the queue. The
scheduler and register file are sized by the 12 cells and 96 paths, not by
the channel count.

Decision
--------

``NUM_CHANNELS`` is set to 3, the value within the accepted range of 3 to 5
that comes nearest 32,000 instances. The block then serves 240 users (12
cells, two F-DPCH codes, ten symbol offsets). The instance target is still
missed by about 30%, because of the scheduler, and stands as an open item
with its cause.

Area goal in synthesis
----------------------

A second attempt synthesized the three-channel RTL of commit 4957014 for area
(the synthesis script's goal set to area at high effort, in a scratch copy of
the script). It gave 40,299 cells against 40,966 (1.6% fewer) and 0.6% less
standard-cell area, with the estimated setup slack down from 0.16 to 0.04 ns.
The gain does not reach the target, so the script keeps its balanced goal.
The remaining lever is the scheduler's storage: the ready queue could move
into the 96 unused words of the path table. That attempt is not made yet.
