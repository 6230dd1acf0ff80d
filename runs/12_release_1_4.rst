Release 1.4: the new base with spare cells
==========================================

Release 1.4 takes ``INPUT_WAIT`` into the sources (the release 1.3 patch
applied as it stands) and is a full layout again, on the release 1.2
footprint, with 23 groups of spare cells for later changes on the metal
masks alone (:doc:`../doc/spec`, *Spare cells*; :doc:`../doc/flow`,
*Spare cells* and *Metal-only changes*).

Recorded run
------------

Commit de64ce2 was checked out clean with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--record PNR_THREADS=4 SIGNOFF_JOBS=4`` rebuilt
synthesis, the layout, its GDS and views, ran the whole sign-off and then
every own check and the footprint comparison. It took 51.7 minutes. The
sign-off ended ``SIGNOFF PASS`` and every own check passed::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 14 s
    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... power_mw=38.436 setup_slack_ns=1.1119 hold_slack_ns=0.090152
    9210 scan flops, 9210 on chains, 23 idle spare flops (spare_*) skipped
    PASS: utilization 51.84% is within 50.5% to 52%
    PASS: every row site within 400 um (Manhattan) of a group centre, worst 376.9 um ...
    metal only: no cell added, removed, moved or resized; 3 spare cells in use
    PASS: every cell, fill included, keeps its master, place and orientation
    antenna lines changed since release 1.2: 499
    PASS: outline, pins and obstructions of the abstract equal those of release 1.2

``runs/signoff.csv`` holds this run's figures. The rows of the release 1.3
change's configuration, which left the tree, were taken out of it. The same
layout had been signed off once before from the working tree, without
``--record``, and failed only its record check against the release 1.2
figures (setup +1.112 ns against +0.932 ns, 390 excepted endpoints against
380). The routed DEF and the abstract of the clean run equal those of the
working tree byte for byte.

Release run
-----------

The first release run, on a clean checkout of efbbb16 (the commit that holds
this run's figures, the README and the integration notes), passed every
check and matched the record (17 of 17), but the sign-off command refused
one fault entry: ``metal_eco_adds_cell`` named a command but neither a build
nor a patch, so the faults check ended 17 of 18 and the verdict was
``SIGNOFF FAIL``. The fault now puts a cell-adding edit in place of the
trial change, which ``make check-metal-eco`` must refuse. On a clean
checkout of 1db113f, ``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=4
SIGNOFF_JOBS=4`` then ended ``SIGNOFF PASS`` with every own check passed,
in 29.8 minutes::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       18 of 18 items passed, 50 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.4 is commit 1db113f. CI (``.ci/run`` with an empty ``HOME``)
passed on clean checkouts of efbbb16 (11.3 minutes) and 1db113f (11.0
minutes).

Before and after
----------------

Sign-off figures of run records 08 (release 1.2), 10 (release 1.3) and this
run, with the own checks, and the composition from
``scripts/instance_count.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - setup slack, slow, ``func``
     - +0.932 ns
     - +0.348 ns
     - +1.112 ns
   * - hold slack, fast
     - +0.093 ns
     - +0.093 ns
     - +0.090 ns
   * - hold slack, slow
     - +0.283 ns
     - +0.282 ns
     - +0.320 ns
   * - power, ``workload``
     - 38.65 mW
     - 38.88 mW
     - 38.44 mW
   * - clock-path slew, slow / typical / fast
     - 188.6 / 123.4 / 87.2 ps
     - 210.0 / 139.3 / 92.9 ps
     - 181.9 / 137.3 / 113.0 ps
   * - port skew, slow
     - 0.142 ns
     - 0.137 ns
     - 0.216 ns
   * - utilization
     - 51.66%
     - 51.81%
     - 51.84%
   * - hold cells, share of cell area
     - 1.09%
     - 1.09%
     - 1.01%
   * - IR drop, worst rail
     - 0.053%
     - 0.053%
     - 0.064%
   * - scan chains
     - 1,148 and 7 x 1,147
     - 2 x 1,152 and 6 x 1,151
     - 2 x 1,152 and 6 x 1,151
   * - instances (fill apart)
     - 44,098
     - 44,356
     - 45,009
   * - logic / flops
     - 21,177 / 9,177
     - 21,163 / 9,210
     - 20,891 / 9,210
   * - logic resized by repair
     - 8
     -
     - 518
   * - spare cells (area)
     -
     -
     - 483 (6,051 um2)
   * - scan enable tree / reset trees
     - 1,798 / 781
     - 1,807 / 791
     - 1,842 / 783
   * - repair buffers / hold cells
     - 4,528 / 1,245
     - 4,597 / 1,245
     - 4,784 / 1,099
   * - clock tree / clock gates
     - 1,920 / 243
     - 1,920 / 243
     - 1,876 / 243
   * - standard-cell area
     - 969,884 um2
     - 974,405 um2
     - 975,334 um2

The die (3,967,276 um2), the pins and the outline are those of release 1.2.
The floorplan's sizing rule now asks for 425 rows, and the layout keeps 424.

Worst paths
-----------

Setup at slow in ``func`` from the sign-off's report. The worst are the
scan enable's paths to the ``SCE`` pins of the APB bridge, which
``func.sdc`` leaves free, followed by the scheduler's rank into the
estimator's table address and the SIR unit::

    +1.112 ns  scan_en -> u_apb_bridge.address[9]
    +1.117 ns  u_pass_scheduler.rank_index[0] -> u_channel_est.table_address[0]
    +1.134 ns  u_sir_unit.read_pointer[0] -> u_sir_unit.v[30]

The counters of ``INPUT_WAIT``, which bound release 1.3 at +0.348 ns, read
+3.48 ns in the flow's final timing of this layout (``wait_longest[15]``):
synthesized with the rest and placed with it, they no longer sit in
scattered free sites. Hold at fast is bound by the combiner's accumulators
into the SIR unit's queue (+0.092 ns in ``func``) and by ``scan_in[3]`` into
the APB bridge in ``shift`` (+0.090 ns).

Area
----

The first layouts with the spares and the setup margin came out between
51.90% and 52.4%, against the limit of 52%. The cost was read from the
composition and the repair logs:

- Setup repair at 0.8 ns margin at global route added 1,600 cells (52.4%),
  because global routing reads setup about 0.3 ns worse than the tree stage
  and the extracted layout. The margin is now repaired after the tree only.
- A scan enable tree of fanout 8 built by location (1,352 buffers) was
  rebuilt by setup repair with inverter pairs, since the enable's input
  delay leaves its paths little room. Sized by span or not, the tree ended
  at 1,793 to 1,798 buffers, as repair's own, and it was dropped.
- Setup repair at placement sizes up cells beside the worst paths. Giving
  that slack back as area (``repair_timing -recover_power 100`` after the
  placement repair, and once more after hold repair with the 0.8 ns margin)
  took the routed cell area from 985,644 um2 to 975,329 um2 (52.2% to 51.8%)
  at a final flow setup of +0.951 ns against +0.964 ns. It resized 518 cells
  of synthesis and left 146 fewer hold cells than release 1.2.

Spare cells
-----------

.. image:: ../doc/spares.png

``make spare-picture`` marks the 23 groups on the routed layout: one at the
centre of each of the correlators, combiner, SIR unit, register block and
scheduler, the rest on the lattice over both arms
and its repairs at the edges. ``spares.csv`` and ``spare_groups.csv`` of the
views list every instance and group, and
``doc/integration/release_1_4_spare_groups.csv`` is the group table of the hand-off.
Each group holds 21 cells on 263.09 um2, the whole 6,051 um2 (0.19% of the
core), and the farthest row site lies 376.9 um from a group centre.

.. csv-table:: Spare groups of release 1.4 (``spare_groups.csv`` of the views)
   :file: ../doc/integration/release_1_4_spare_groups.csv
   :header-rows: 1

The trial metal-only change of ``make check-metal-eco`` took
``spare_g12_nand2_0``, ``spare_g12_inverter_0`` and ``spare_g12_flop_0``
into use with a register 320 um away. Four nets lost their wires and were
routed again, no router or antenna violation was left, and all 161,718
cells, fill included, stayed in place.

Not checked
-----------

- The LEF abstract is not byte for byte that of release 1.2. Outline, pins
  and obstructions are, but 499 antenna lines differ, since they follow the
  wires and gates behind each pin in the new layout.
- DRC density was not checked, as in release 1.2.
- The trial metal-only change was not signed off with ``base_layers``
  frozen, since it is no release. Its check compares the cells and runs the
  router's and antenna checks only.
