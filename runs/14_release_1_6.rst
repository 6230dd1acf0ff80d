Release 1.6: ``fdpch480`` and the next ``fdpch`` base
=====================================================

Release 1.6 adds ``fdpch480``, the same RTL with ``NUM_CHANNELS`` 5 on an
outline of its own, and lays ``fdpch`` out again from the revision 1 sources
on the release 1.4 footprint (:doc:`../doc/spec`, *Products*;
:doc:`../doc/flow`, *Sizing* and *Placement*).

Synthesis of ``fdpch480``
-------------------------

The first synthesis of ``fdpch480`` gave 38,838 cells and 10,122 flops
(836,498 um2 of standard cells), against the plan's 39,003 cells and 10,089
flops of the release 1.2 unit synthesis. ``make channel-counts`` names every
cell by its unit (the kept unit borders add some buffers):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 3 channels
     - Cells, 5 channels
     - Flops, 3 channels
     - Flops, 5 channels
   * - ``u_despreader``
     - 3,718
     - 5,968
     - 460
     - 732
   * - ``u_pass_scheduler``
     - 12,293
     - 13,326
     - 4,110
     - 4,510
   * - ``u_cfg_regs``
     - 2,860
     - 3,299
     - 915
     - 1,107
   * - ``u_code_gen``
     - 2,004
     - 2,136
     - 727
     - 775
   * - ``u_combiner``
     - 2,718
     - 2,869
     - 411
     - 411
   * - other units
     - 11,608
     - 11,609
     - 2,587
     - 2,587
   * - total
     - 35,201
     - 39,207
     - 9,210
     - 10,122

The despreader's four further correlators, the scheduler's wider code words,
the register block's 32-bit code registers and the code generator's two
further codes make up the difference. The routed layout holds 50,641
instances without fill (``scripts/instance_count.py``), against the plan's
estimate of about 50,000 and the ceiling of 64,000.

Floorplan of ``fdpch480``
-------------------------

The sizing rule of the floorplan (:doc:`../doc/flow`, *Sizing*) gave the
first synthesis an L of 2,518.0 um by 1,678.7 um at 51.5% with a growth of
1.09 after scan, 438 rows::

    sizing: cells 836498 um2, scan +146923 um2, grown 1071929 um2, macros 666494 um2, core 3375579 um2
    sizing: L of 2518.0 x 1678.7 um at 51.5%
    die 2518.08 x 1678.32 um, notch corner at 1511.04 922.32, core 10.08 11.34 to 2508.00 1666.98

The first placement held 1,029,425 um2 of cells. It repairs setup to the full
0.8 ns margin already, so 3.5% more to the routed layout was assumed, which
projected 51.3%, and the figures were fixed in ``flow/levels/fdpch480.tcl``:
a die of 2,518.08 um by 1,678.32 um (4,226,144 um2, under the goal of
4,400,000 um2) with the notch corner at 1,511.04 um, 922.32 um and a core L
of 3,374,334 um2. H is far above the floor of 1,345 um. The macros keep
``fdpch``'s slots, computed from the new outline:

.. list-table::
   :header-rows: 1

   * - Macro
     - ``fdpch`` (um)
     - ``fdpch480`` (um)
     - Orientation
   * - bank 0
     - 549.92, 1,495.28
     - 596.48, 1,548.20
     - R0
   * - bank 1
     - 549.92, 1,286.50
     - 596.48, 1,339.42
     - MX
   * - bank 2
     - 1,646.24, 765.74
     - 1,723.52, 792.20
     - R0
   * - bank 3
     - 1,646.24, 556.96
     - 1,723.52, 583.42
     - MX
   * - user state
     - 1,646.24, 11.34
     - 1,723.52, 11.34
     - MX
   * - path table
     - 10.08, 11.34
     - 10.08, 11.34
     - MX
   * - partial sums
     - 10.08, 300.12
     - 10.08, 300.12
     - R0

The routed layout came to 1,084,971 um2 of cells, 5.4% over the placement,
51.91%: 0.6 points above the projection and 3,189 um2 under the limit.

Placed timing
-------------

Placement now gives the macro clock pins the advance that the tree stage
builds, 1.0 ns, as an ideal latency, and ``fdpch480`` repairs setup to 0.8
ns there. Before that change the worst paths of the first placement were the
512x64 reads into their pin registers at +0.44 ns, which the advance moves
to about +1.4 ns, and the slack that power recovery had given back as area
(+0.46 to +0.6 ns across the SIR unit, the register block and the
scheduler). The placement of the released layout reads::

    setup at slow: worst slack 0.847 ns, total negative slack 0.000 ns
    +0.850 ns  u_sir_unit.u_user_state.read_data[35] -> u_sir_unit.operand_a[14]
    +0.850 ns  u_sir_unit.operand_b[10] -> u_sir_unit.u_multiplier.high_product[26]
    +0.910 ns  u_channel_est.x[48] -> u_channel_est.table_write_data[63]
    +0.930 ns  u_sir_unit.u_multiplier.product[8] -> u_sir_unit.noise[23]
    +0.940 ns  u_combiner.product_step[1] -> u_combiner.term[25]

(names under ``u_fdpch.``). Placement now stops when its slack is under the
level's goal (+0.8 ns for ``fdpch480``). No path at the corner of the ten
correlators is among the worst, so no pipeline stage was added.

The correlators
~~~~~~~~~~~~~~~

The placer puts the ten correlators in the band under the west end of bank
3, 150 um to 400 um below the mouth of the right pair's read channel, and
the corner stage at the inner corner (``doc/fdpch480_units.png``). Three
layouts held them at the corner by a placement region west of the right
pair's halo, from below bank 3 up to the notch:

.. list-table::
   :header-rows: 1

   * - Region
     - Placed setup
     - After the tree
     - Utilization
   * - despreader registers, 600 um wide, down to 100 um below bank 3
     - +0.391 ns, the code generator's sign bits into the accumulators
     - -1.245 ns, the core reset into the accumulators
     - 52.7% routed
   * - despreader and code generator, 700 um wide, down to 200 um below bank 3
     - -0.200 ns, the corner stage into the code generator
     - not run
     - not run
   * - despreader registers in the first region as a guide (``SUGGESTED``)
     - +0.391 ns, the same paths as the first region; the placement stopped
       at its goal of +0.8 ns
     - not run
     - not run
   * - none (released)
     - +0.847 ns
     - +0.903 ns
     - 51.91%

The code generator's sign and swap bits fan out to all ten correlators and
are read in the same cycle as the corner stage's sums, and the pocket at the
corner also holds the corner stage, the code generator and part of the
register block. The place-and-route tool placed the guide of the third trial
exactly as the fence of the first, so no softer pull was available. After
these three trials, made on the released commit's flow with the region added
by hand and not kept, the correlators are left to the placer.

``fdpch`` on the release 1.4 footprint
--------------------------------------

The first layout of the revision 1 sources came to 52.1% (984,167 um2),
against 51.84% (975,334 um2) in release 1.4. Its clock tree held 904
``sg13g2_buf_8`` against 443 in release 1.4 (669 ``sg13g2_buf_2`` against
1,068), 5,600 um2 more, although it had about as many buffers (1,810 against
1,863). Placement without the macro clock advance, as in release 1.4, came
to 52.3%, and a tree stage margin of 0.6 ns in place of 0.8 ns to 52.1%.
With the leaf clusters driven by ``sg13g2_buf_2`` or ``sg13g2_buf_4`` the
layout came to 976,592 um2, 51.88%, with the worst clock pin at 197.9 ps at
slow against 230 ps, and ``fdpch480`` with the same flow to 51.91%.

.. list-table::
   :header-rows: 1

   * - ``fdpch`` layout
     - Flow setup at slow
     - Routed cell area
     - Utilization
   * - release 1.4 (release 1.5's base)
     - +0.951 ns
     - 975,329 um2
     - 51.84%
   * - first release 1.6 layout
     - +0.866 ns
     - 984,167 um2
     - 52.1%
   * - without the macro advance at placement
     - +0.851 ns
     - 989,710 um2
     - 52.3%
   * - tree margin 0.6 ns
     - +0.745 ns
     - 983,330 um2
     - 52.1%
   * - leaf buffers ``buf_2`` and ``buf_4`` (released)
     - +0.912 ns
     - 976,592 um2
     - 51.88%

The trial metal-only change of ``make check-metal-eco`` then stopped in the
router on the new layout::

    [ERROR DRT-0073] No access point for spare_g12_inverter_0/Y (sg13g2_inv_1).

The inverter's output is open in the base, and wires of neighbouring nets,
held fixed, covered it. The edit stage now also unwires every net with
Metal1 or Metal2 wiring over a spare in use: the trial reroutes 17 nets on
``fdpch`` (11 of them for that reason, a clock leaf among them) and 19 on
``fdpch480``, with every held layer unchanged.

Equivalence of the placed netlists
----------------------------------

CI on a clean checkout of 9ded710 (``.ci/run`` with an empty ``HOME``,
18 minutes) passed every step of ``fdpch480`` but failed on ``fdpch``'s
placed netlist, which the equivalence tool could not prove equal to the RTL::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: registers without partner (clock gates): candidate clockgate$_1, ... and 7 more
    diagnosis: 490 registers have no partner

The unpaired registers are the scheduler's offer registers behind the
inferred clock gates. The proof stayed undecided with the test mode held low
as well as the scan enable, with clock gates read as cells, and in the
tool's settled mode, and with both resets named it had not ended after 12
minutes. The synthesized netlist was proved equal to the RTL, and the placed
netlist equal to the synthesized one with the scan enable and the test mode
held low, in about 5 minutes each. CI now proves every level's placed
netlist in these two steps (``make eq-placed``). The one-step proof of
``fdpch480``'s placed netlist had passed.

Sign-off
--------

Commit 9ded710 was checked out clean with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from synthesis to GDS,
their views and trial metal-only changes, ran both sign-offs side by side
(four jobs each) and then every own check of each. It took 59 minutes. Both
ended ``SIGNOFF PASS`` and every own check passed::

    SIGNOFF PASS fdpch: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS fdpch480: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS: utilization 51.88% is within 50.5% to 52%
    PASS: utilization 51.91% is within 50.5% to 52%
    PASS: outline, pins and obstructions of the abstract equal those of releases 1.2 and 1.4

The routed DEFs of both levels equal byte for byte those of the working
tree's builds. A sign-off of both levels from the working tree at 4a1cf46
before it had passed every check but the record (new figures) and, for
``fdpch480``, mutants at 25 of 30 with the bench of that time, which the
``rescramble`` case then raised to 26. ``runs/signoff.csv`` holds the
figures of this run. The rows of the revision 1 configuration, which left
the tree, were taken out of it.

Release run
~~~~~~~~~~~

On a clean checkout of e037038 (the commit that holds this run's figures,
the README and the notes), ``make signoff SIGNOFF_FLAGS=--release`` ended
``SIGNOFF PASS`` for both levels with every own check passed, in 44
minutes::

    PASS  faults       28 of 28 items passed, 228 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fdpch: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       29 of 29 items passed, 246 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fdpch480: 31 passed; not applicable: frozen, rebuilt, levels

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of the same
commit in 16 minutes, with both levels' placed netlists proved through their
synthesized netlists.

Worst paths
~~~~~~~~~~~

The worst setup paths at slow in ``func`` from the recorded sign-off's
reports::

    fdpch480  +1.109 ns  u_sir_unit.operand_b[8] -> u_sir_unit.u_multiplier.high_product[26]
              +1.128 ns  u_sir_unit.read_pointer[1] -> u_sir_unit.state_address[8]
              +1.193 ns  u_sir_unit.u_user_state.read_data[42] -> u_sir_unit.operand_a[14]
    fdpch     +1.030 ns  u_channel_est.u_path_table.read_data[29] -> u_channel_est.table_write_data[31]
              +1.108 ns  u_channel_est.u_path_table.read_data[11] -> u_pass_scheduler.filled[11][2]

and of hold at fast::

    fdpch480  +0.082 ns  u_pass_scheduler.cells[6].slots[0].xstate_copy[14] -> cells[8].slots[1].xstate_copy[14]
    fdpch     +0.101 ns  u_sample_buffer.sample_plus[23] -> u_sample_buffer.sample_plus[59]

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdpch480``
     - ``fdpch``, release 1.6
     - ``fdpch``, release 1.5
   * - setup at slow, sign-off
     - +1.109 ns
     - +1.030 ns
     - +1.112 ns
   * - hold at fast, sign-off
     - +0.082 ns
     - +0.101 ns
     - +0.090 ns
   * - setup at slow, flow: placed, after the tree, routed
     - +0.847, +0.903, +0.840 ns
     - +0.193, +0.989, +0.912 ns
     - +0.138, +0.954, +0.951 ns
   * - die
     - 2,518.08 by 1,678.32 um, 4,226,144 um2
     - 2,440.80 by 1,625.40 um, 3,967,276 um2
     - the same
   * - cell area, utilization
     - 1,084,971 um2, 51.91%
     - 976,603 um2, 51.88%
     - 975,334 um2, 51.84%
   * - instances (fill apart), synthesized cells
     - 50,641, 38,831
     - 45,170, 34,857
     - 45,009, 34,838
   * - clock tree, hold cells
     - 2,368 buffers, 1,554 cells (1.19%)
     - 2,051 buffers, 1,063 cells (0.97%)
     - 1,876 buffers, 1,099 cells (1.01%)
   * - clock slew at slow, typical, fast
     - 171.3, 119.8, 89.1 ps
     - 197.9, 139.3, 111.0 ps
     - 181.9, 137.3, 113.0 ps
   * - macro clock ahead of the mean register at slow
     - 0.988 to 1.052 ns
     - 0.910 to 1.042 ns
     - 0.995 to 1.113 ns
   * - static IR drop, worst rail
     - 0.087% (1.04 mV)
     - 0.051% (0.61 mV)
     - 0.064%
   * - power, ``workload``
     - 41.9 mW
     - 37.8 mW
     - 38.4 mW
   * - scan chains
     - 2 x 1,266 and 6 x 1,265
     - 2 x 1,152 and 6 x 1,151
     - the same
   * - spare groups, cells, worst row reach
     - 24, 504, 389.0 um
     - 23, 483, 380.8 um
     - 23, 483, 376.9 um
   * - coverage, lines and branches
     - 99.8%, 99.2%
     - 100%, 99.4%
     - 99.5%, 98.8%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - workload: passes a symbol, users served, latest record
     - 96, 480, 466 chips
     - 96, 240, 466 chips
     - 96, not counted, 466 chips

Pictures
--------

``make picture``, ``make unit-picture``, ``make spare-picture`` and ``make
gds`` with ``LEVEL=fdpch480`` draw the placed layout, the same with its units
marked, its spare groups and the routed layout.

.. image:: ../doc/fdpch480_units.png

.. image:: ../doc/fdpch480_routed.png

Not checked
-----------

- The correlators were not placed at the inner corner (see above), and no
  check holds units to regions of the floorplan.
- ``fdpch480``'s random-start reset runs, ``delays_wrap`` and
  ``config_midrun`` ran on the RTL only, in its extra bench.
- The placed netlist of ``fdpch`` was not proved equal to the RTL by the
  equivalence tool in this release (see *Equivalence of the placed
  netlists*); the synthesized netlist was, and the sign-off's equivalence
  and RTL checks proved the final netlists of both levels.
- The utilization margin under 52% is 0.09 points on ``fdpch480`` and 0.12
  on ``fdpch``.
- DRC density, the chip's own supply points and the sign-off corners in the
  timing models are unchecked, as before.
