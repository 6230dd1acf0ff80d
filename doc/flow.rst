Physical flow
=============

The layout of ``fdpch`` is an L on IHP SG13G2, a 3:2 rectangle of width W
and height H whose top-right corner (0.4 W by 0.45 H) is left to the
down-converter of the chip. The seven SRAM macros stand along the arms so
that their pin edges face the logic that reads them, and the samples enter on
the notch's vertical edge. The flow is a set of OpenROAD Tcl scripts in
``flow/``, one per stage, with every size and margin in ``flow/settings.tcl``.
Each stage reads the database of the one before and writes its own, so make
repeats only the stages whose inputs changed. The place-and-route tool that
runs the scripts is named in ``tools/``.

The same stages build both products. ``make LEVEL=fdpch`` (the default)
builds the three-channel block and ``make LEVEL=fdpch480`` the five-channel
one, each in ``build/LEVEL``. A level's outline, spare units and placement
margin are set in ``flow/levels/LEVEL.tcl``, read after the common settings,
and its design file, sign-off configuration and pictures in
``flow/levels/LEVEL.mk``. The scripts find macros, rows, pins and units by
query, so the instance prefix ``u_fdpch.`` of ``fdpch480`` needs no other
change.

Each level has modes and a flow mode, in ``flow/levels/LEVEL.mk``.
``fdpch`` has ``func`` and ``shift``, and synthesis and layout aim at
``func`` (8.68 ns). ``fdpch480`` has ``func``, ``func_fast`` and ``shift``,
and aims at ``func_fast``: synthesis, placement, tree and repair read
``constraints/func.sdc`` with ``CLK_CORE_PERIOD`` at 7.23 ns
(``flow/modes.mk`` gives each mode's file and period). After placement, the
tree, global routing and extraction the stage also writes the worst path of
every group in each of the level's modes, setup at slow and hold at fast,
into ``reports/STAGE_paths.txt`` (``flow/path_groups.tcl``,
``scripts/path_groups.py``). The groups are register to register by the
endpoint's unit, macro reads, macro inputs, the self-test's broadcast and
its other paths, ports, scan ports, the scan enable, clock gate enables,
reset recovery and clock domain crossings.

Outline
-------

The die and the core are polygons. The place-and-route tool makes rows,
grid and pins only inside the L, and the notch is outside the die, so no
cell, row, strap or pin of the block can fall there. The core is the die
shrunk by 10.08 um at the sides (21 sites) and 11.34 um at the top and bottom
(three rows). The kit's flow platform asks for 17.5 um, but only to hold a
core ring, and this block has none because its TopMetal1 straps are its
supply pins.

Sizing
~~~~~~

The floorplan is sized from the synthesized netlist for 51.5% utilization,
counted as cell and macro area over the core area of the L:

.. math::

   A_{core} = \frac{1.09\,(A_{cells} + A_{scan}) + A_{macros}}{0.515}

``A_scan`` is the area that the swap to scan flops adds, taken flop by flop
from the scan twin that the swap will use (a ``sg13g2_dfrbpq_1`` grows from
49.0 to 63.5 um2). The factor 1.09 covers the clock tree, hold buffers,
timing repair and tie cells. It was taken from the first routed layout of
the release 1.1 netlist (a factor of 1.082) and held for its released layout
(run record 06: 1,040,938 um2 of routed cells from 954,639 um2 after scan,
1.090) and for that of release 1.2 (run record 08: 969,884 um2 from
885,667 um2, 1.095). The utilization check holds the result between 50.5%
and 52% (:doc:`checks`), and the die, taken as the bounding box of the L,
must not pass the die-area goal. For the release 1.2 netlist the L is
2,440.7 um by 1,627.1 um (the die 2,440.8 um by 1,625.4 um on the grid,
3,967,276 um2) and the routed utilization is 51.7% (run record 08).
With W = 1.5 H and margins m\ :sub:`x` and m\ :sub:`y`, the core of the
L is

.. math::

   A_{core} = (1.5H - 2m_x)(H - 2m_y) - 0.18 \cdot 1.5 H^2

and ``flow/floorplan.tcl`` solves this for H, then puts the core edges on the
site and row grid.

Since release 1.4 the outline is not sized again from the netlist at every
run. Each level's die and notch corner are fixed in
``flow/levels/LEVEL.tcl``, because chip integration holds the footprint, and
the floorplan stage evaluates the rule and reports its row count beside the
fixed one (``reports/floorplan.txt``). A release whose netlist no longer
fits its fixed L between 50.5% and 52% takes the rule's L again, and
integration takes the new footprint. Every edge is worked out from the core corner in
whole sites and rows, as the rule did, and the stage stops if a fixed figure
is off that grid.

Releases 1.2 to 1.7 of ``fdpch`` kept the die of 2,440.80 um by 1,625.40 um
with the notch corner at 1,464.48 um, 895.86 um (3,967,276 um2). The memory
self-test of release 1.8 adds 15,884 um2 of synthesized cells and 1,117 um2
of scan growth, and its routed layout on that footprint would exceed 52%.
The L is therefore scaled as a whole, width, height and notch corner by the
same factor, each figure rounded to the grid. The scale 1.0035 gives the
largest such L within the die-area goal of 4,000,000 um2:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Notch corner (um)
     - Die area (um2)
     - Core L (um2)
     - Rows
   * - ``fdpch``
     - 2,449.44 by 1,632.96
     - 1,469.76, 899.64
     - 3,999,838
     - 3,193,402
     - 426
   * - ``fdpch480``
     - 2,532.96 by 1,689.66
     - 1,520.16, 926.10
     - 4,279,841
     - 3,415,454
     - 441

At 52% that core holds 994,075 um2 of cells beside the macros. With the
repairs of release 1.7 the routed release 1.8 layout of ``fdpch`` had
998,236 um2 (52.13%), and on an outline scaled by 1.0059 (427 rows, 4,018,524
um2, over the goal) 1,005,589 um2 (52.15%), since repair varies by several
thousand um2 from one outline to the next. The layout keeps the goal's
outline, and the tree stage's repairs hold it under 52% (*Clock tree*):
release 1.9 routed with 993,286 um2 (51.98%). The mends of release 1.10 add
about 750 um2 of synthesized cells, and with the scan chains ordered by clock
net (*Scan*), which removes most hold cells from the scan inputs, it
routes with 992,856 um2 (51.96%).

``fdpch480`` got its outline from the rule at its first synthesis, 2,518.08
um by 1,678.32 um with the notch corner at 1,511.04 um, 922.32 um (438 rows,
4,226,144 um2), and held it to release 1.7 at 51.8% routed. The first form
of the self-test routed at 52.4% on it, at 52.1% scaled by 1.005 and at
51.8% scaled by 1.006, so the scale 1.006 was taken in release 1.8,
4,279,841 um2 against its goal of 4,400,000 um2. Laid out at 7.23 ns, the
release 1.8 netlist routed at 52.04% on it, so release 1.9 scaled the L by
1.008 (2,538.24 um by 1,693.44 um, notch corner 1,523.04 um, 929.88 um, 442
rows, 4,298,357 um2), on which it routed at 51.87%. The RTL of release 1.10
routed at 52.04% to 52.26% there, and at 52.06% with the partial-sum strip
turned, so release 1.10 scales the L by about 1.016 (2,559.36 um by 1,704.78
um, notch corner 1,536.00 um, 937.44 um, 445 rows, 4,363,146 um2), on which
it routes at 51.12%. A scale of about 1.011 routed at 52.00%. The repair for
the 7.23 ns grade and the trees take the routed cells to 1.12 times the
netlist's, so ``fdpch480`` projects its utilization with a growth factor of
1.12 instead of the settings' 1.09, which gives 51.1% on this outline. The macros, pins and
spare groups of both levels follow the new outlines through the scripts'
queries, and the spare tables were derived again (*Spare cells*).

Release 1.12's code generator keeps no state per cell (:doc:`spec`,
*Scrambling and channelization codes*), which removes 540 flops and 33,806
um2 of synthesized cells at ``fdpch``. On the outlines of release 1.11 the
layouts routed at 50.4% (``fdpch``) and 50.2% (``fdpch480``), under the
check's 50.5%, and the rule gave 421 rows against 426 and 438 against 445.
Both levels therefore take the rule's L:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Notch corner (um)
     - Die area (um2)
     - Core L (um2)
     - Rows
   * - ``fdpch``
     - 2,421.12 by 1,614.06
     - 1,452.48, 888.30
     - 3,907,832
     - 3,117,840
     - 421
   * - ``fdpch480``
     - 2,518.08 by 1,678.32
     - 1,511.04, 922.32
     - 4,226,144
     - 3,374,334
     - 438

``fdpch480``'s is its L of releases 1.6 and 1.7 again. The spare groups were
placed on each new outline by unit and lattice, and their tables written
from that layout (*Spare cells*). Routed, ``fdpch`` reaches 51.77% and
``fdpch480`` 51.54% (run record 20).

H has a floor of 1,345 um. Bank 2 and its halo must lie under the notch,
so 0.4 W = 0.6 H must be at least 784.48 + 20 um, which needs H of 1,341 um.
If the netlist gives a smaller H the floorplan stops and asks for the macro
slots to be planned again. It never lowers the utilization to make them fit.
It also stops when any slot leaves the core or when two halos overlap.

Macros
------

Every macro is found by its master and the name of its wrapper instance, and
placed at a computed slot with the orientation below. R0 has the pins on the
bottom edge, MX on the top edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Slot
     - Orientation
   * - ``*sbuf_bank0*``
     - top edge of the left arm, right end 120 um short of the notch edge
     - R0
   * - ``*sbuf_bank1*``
     - under bank 0, across a 90 um read channel
     - MX
   * - ``*sbuf_bank2*``
     - under the notch's horizontal edge, right end at the core edge
     - R0
   * - ``*sbuf_bank3*``
     - under bank 2, across a 90 um read channel
     - MX
   * - ``*user_state*``
     - bottom edge, right end at the core edge
     - MX
   * - ``*path_table*``
     - bottom edge, left end at the core edge
     - MX
   * - ``*psum*``
     - above the path table, across a 170 um channel
     - R0 (``fdpch``), MX (``fdpch480``)

The partial-sum strip closes Metal1 to Metal4 over its 784 um, and Metal5
runs across it, so a net that crosses it goes round its east end. At
``fdpch480`` its pins face up, toward the combiner that the placer puts above
it. Turned down, as at ``fdpch``, the nets from the combiner to its pins and
every clock net with loads on both sides went round: level-2 and level-9
clock nets that span 300 um routed 1,500 to 1,750 um and read up to 0.27 ns
of slew at slow (run record 18). ``fdpch`` keeps its released footprint and
passes the clock check with the strip turned down.

The 120 um between bank 0, bank 1 and the notch edge is the corridor from the
sample pins to the inner corner. Rows are cut 20 um around every macro, which
leaves 50 um of rows in the read channels for the pin registers and 130 um in
the channel between the path table and the partial sums. Soft placement
blockages, 30 um deep, cover the open ends of the three channels: both ends
of the left pair's channel, the west end of the right pair's channel and the
east end of the path table's channel. The macro pins lie off the routing
grid whatever the position, so slots are kept exactly as computed.

Pins
----

Signal pins are on Metal2 (bottom edge) and Metal3 (side edges), 0.72 um
long, at a pitch of 4.2 um, and are placed by explicit position.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``s_axis_samp_*``, ``clk_core``
     - notch vertical edge
     - centred on the read channel of banks 0 and 1, ``clk_core`` in the
       middle of the group
   * - ``m_axis_rec_*``
     - bottom
     - ending at the halo of the user-state macro
   * - ``scan_in[i]``, ``scan_out[i]``
     - left
     - side by side at the middle of the i-th eighth of the height
   * - ``apb_*``, ``pclk``, ``presetn``, ``frame_strobe``, ``rst_core_n``,
       ``scan_en``, ``test_mode``
     - left
     - centred on the height of the notch's horizontal edge, two pitches
       clear of the scan pins

The samples' pins touch the inner edge of the polygon. OpenROAD's design rule
check passes them, while the router's own check marks each as a short with
the outside of the die. The routing stage must allow for that.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width and pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
   * - Metal5
     - horizontal straps over the core
     - 2.0 um, a VDD and VSS pair every 60.48 um (16 rows)
   * - Metal5
     - horizontal straps over each macro, across its Metal4 supply pins
     - 2.0 um, a pair every 20 um
   * - TopMetal1
     - vertical straps, also the block's supply pins
     - 4.0 um, a pair every 100.8 um
   * - TopMetal2
     - nothing
     -

The rails join TopMetal1 through stacked vias, and the Metal5 straps join
TopMetal1 where they cross. A Metal5 strap over a rail would block that
rail's stacked vias, so the core straps sit midway between two rails.
``VDD!`` and ``VDDARRAY!`` of the macros join ``VDD``, ``VSS!`` joins
``VSS``.

The supply pins are the TopMetal1 straps over their full length, so the
parent feeds the block wherever its TopMetal2 crosses them. The drop inside
the block is then the drop along the rails between two straps of one net,
j h r s\ :sup:`2` / 8 for a current density j, a height h of 7.56 um served by
each rail (two rows), a rail resistance r of 0.31 ohm/um (0.135 ohm per
square at 0.44 um) and a strap spacing s of 100.8 um. Even at 1 W/mm2 this is
2.5 mV, 0.2% of the 1.2 V supply, and nearly all of the 3% is left to the
chip's own grid. The TopMetal1 straps stay narrower than 5 um and 46.4 um
apart, and the block draws nothing on TopMetal2, so no wide-line spacing rule
of the top metals applies to it.

Scan
----

Every flop is replaced by the scan flop of the same drive (``sg13g2_dfrbpq_1``
by ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1`` by ``sg13g2_sdfrbp_1``), or the next
larger one if that drive is off the approved list. The swap runs after the
floorplan and before the grid, on the database itself, keeping names and
connections. Scan inputs stay open until the first global placement.

The stitch then sorts the scan flops by height and cuts them into eight bands
of equal count, so the chains differ by at most one flop. Each band is walked
in an even number of strips about 40 um high, left to right and back, so every
chain starts and ends at the left edge beside its scan pins. Within a strip
the flops of one clock net (the root or one clock gate's output) follow each
other, the groups in the order of their mean position, because neighbours
behind different gates see the skew between the gates' branches in shift,
which hold repair pays for with buffers on ``SCD``. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_en`` drives every
``SCE``. A chain never ends on the first stage of a synchronizer, nor on a
flop whose output is already a port. A synchronizer is an instance whose name
ends in ``_sync`` or contains ``sync_2ff`` or ``reset_sync``, and its first
stage is the flop whose D comes from outside it. The cells that held
``scan_out`` low until then are removed.

Placement
---------

Global placement is timing driven at a target density of 0.60. Synthesis
leaves one tie cell for each constant, so the tie-high of the 5,306 flops
without a reset and the constant pins of the SRAMs (their BIST inputs and
bit masks) hang on a few nets with thousands of loads. Repair would buffer
such a net as a tree (about 1,100 buffers), and would give each SRAM pin a
tie cell of its own (1,315). The tie nets are therefore held out of repair
through global placement. After the stitch each one is split by location
into groups of at most eight loads, the fanout limit, and every group gets
its own tie cell at its centre (833 tie cells in run record 04). After the
stitch, ``repair_design`` buffers the scan enable and mends slew, load and
fanout, ``repair_timing -setup`` sizes and buffers the paths that miss, and
detailed placement legalizes. That repair rebuilds no logic cone, swaps no
pins and copies no register (``-skip_remap -skip_pin_swap -copy_registers
off``): CI proves the synthesized netlist equal to the RTL with the
synthesis's hints and the placed netlist equal to the synthesized one, and
cones that the repair had rebuilt (the path-table write data and the
combiner's multiplier) left the proof undecided after 12 minutes. The placed
netlist of release 1.6's ``fdpch`` against the RTL in one step ended
undecided, with no relation found between the registers behind the inferred
clock gates, so the proof goes through the synthesized netlist for both
levels. Setup is repaired at this stage so that the placed
timing, which must come within 5% of the period before the tree is built, is
judged with the drive strengths that the later stages would give those paths
anyway. Without it the first release 1.1 layout read -1.110 ns at placement
on an SIR-unit adder behind two drive-1 gates, against +0.508 ns after the
tree (run record 06). The flow then stops with an error
if an endpoint is unconstrained or a register unclocked, if a macro is not
fixed, on the manufacturing grid and inside the core, if two macros overlap,
if any supply pin is unconnected, or if the grid of ``VDD`` or ``VSS`` is
broken. An endpoint that only a ``set_max_delay`` from a port bounds, such as
the first stage of a reset synchronizer, counts as constrained, as it does in
sign-off. Every stage also stops if the SDC reads with a warning, such as a
constraint that matches nothing.

The tree stage clocks the SRAMs about 1.1 ns ahead of the registers (see
*Clock trees*). With ideal clocks the macro read paths would miss that
advance, so placement gives both clock pins of every macro the same advance as an
ideal latency, and both its timing and its repair see those paths as the
tree will build them. Setup is repaired to the level's margin. ``fdpch480``
places in ``func_fast`` and must reach 0 ns there. The tree and route
repairs then add what the routed layout needs for the goal of +0.2 ns: the
trial at 7.23 ns lost 0.26 ns from placement to the routed layout (run
record 17). Until release 1.8 it had to place at +0.8 ns at 8.68 ns. Its
repair keeps 0.9 ns, because the legalization after the power recovery took
the first release 1.7 placement from 0.8 ns to 0.766 ns on the path table's
filter (run record 15). ``fdpch``'s footprint has little room under 52%, so
its placement repairs to zero, as in release 1.4, and its tree stage to the
full margin.

The ten correlators of ``fdpch480`` settle in the band under the west end of
bank 3, 150 um to 400 um below the mouth of the right pair's read channel,
between the corner stage and the estimator and combiner that read their
results. Three layouts that held the correlators' registers in a region at
the inner corner were worse: the region alone gave +0.39 ns at placement and
-1.25 ns after the tree, at 52.7%, on the code generator's sign bits and the
core reset into the accumulators, with the code generator in a larger
region the placement read -0.20 ns, and the same region given as a guide
was placed as a fence, at +0.39 ns. The flow therefore leaves the
correlators to the placer (run record 14).

Memory self-test
~~~~~~~~~~~~~~~~

The sequencer ``u_mem_bist`` drives the BIST inputs of all seven macros, so
its registers are held in a square fence at the centroid of the macro
centres, sized for half of its area to be cells. On both levels that point
lies in the open rows south-west of the inner corner (1,263 um, 696 um on
``fdpch``, 1,313 um, 720 um on ``fdpch480``). Synthesis keeps names only on
registers, so the fence holds the sequencer's 54 registers, and its logic
follows them. The fence made no difference to the routed area of ``fdpch``
(1,001,200 um2 without it against 1,001,554 um2 with it, on the first form of
the sequencer).

Each macro's compare and fail flag are inside its ``sram_sp`` wrapper, after
the pin register. The placement report finds the compare by connectivity, as
the cells behind the pin register and ahead of the flag, and gives for every
macro how far its cells and flag lie from the macro's pin edge. Left free,
the placer puts the flags 510 um to 860 um from the pin edge, toward the
sequencer and the status register, and strings the reduction along the way.
Half of each compare lies within 80 um of the edge for the right pair, the
partial sums and the user state, and 490 um to 760 um away for the left pair
and the path table (``fdpch``). Two layouts of ``fdpch`` held the
compare at the pin edge instead, in a fence 25 um deep along the macro's pin
edge inside the read channel. The table sets them against the same layout
left free, all three with the first form of the sequencer and the earlier
advance window (*Clock trees*):

.. list-table::
   :header-rows: 1

   * - Held at the pin edge
     - After the tree
     - Routed setup at slow
     - Utilization
   * - compare and flag
     - +0.507 ns
     - -0.641 ns, 213 slew violations
     - 53.2%
   * - flag alone
     - +0.078 ns
     - -1.023 ns at global route
     - 53.2% at global route
   * - nothing (kept)
     - +0.970 ns
     - +1.023 ns
     - 52.4%

The held layouts failed on the read paths of banks 2 and 3, from ``A_DOUT``
to the pin register (-0.64 ns on ``u_sbuf_bank2.read_data[42]``), because
the compare and its wires crowd the 50 um of rows in the right pair's read
channel. The compare has over 2.5 ns of slack at slow wherever the placer
puts it, so it is left free and only reported.

Setup repair sizes up cells beside the worst paths too. Once it has run,
``repair_timing -recover_power 100`` gives the slack that those cells do not
need back as area. The recovery takes ``-skip_remap -skip_pin_swap`` as well,
because on the release 1.8 netlist of ``fdpch`` it otherwise rebuilt 373
gates, which the placed netlist's proof against the synthesized one must not
meet. Legalization after that recovery can stretch a net that
the recovery left with a small driver, so where the placed slack is then
under the level's margin the stage repairs setup once more without a
recovery (release 1.7's ``fdpch480`` with its released spare groups read
-1.28 ns there before this step, run record 15). On the release 1.4 netlist with its spares this took the
routed cell area from 985,644 um2 to 975,329 um2, 0.33% of the core, with
the final setup slack at +0.951 ns against +0.964 ns. The tree stage recovers
once more after hold repair, keeping the setup margin.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` adds the spare groups once the chains are stitched and the
tie cells split, so that neither step takes a spare (:doc:`spec`, *Spare
cells*). The mix of a group is ``flow/spare_cells.csv``. A level whose spare
table is committed (``spare_table`` in ``flow/levels/LEVEL.tcl``, the table of
*Spare cells* in :doc:`checks`) gets its groups at the lower left corners that
the table gives, so that a new layout on a released outline keeps them in
place (release 1.7). The search below made the tables of release 1.6, and
those of release 1.8 on the scaled outlines, where groups of the old tables
fell off the rows (``make spare-table`` on the routed layout of each level,
with ``spare_table`` empty). On ``fdpch`` it makes 23 groups, and every row
lies within 376.9 um of one. A group is packed
into a block three rows high and 24 um wide, widest cells first into the
shortest row. The script finds the rows (cut around the macro halos, so the
notch and the halos have none), the centres of the named units and the free
room by query:

1. one group at the centre of the cells of each of ``u_despreader``,
   ``u_combiner``, ``u_sir_unit``, ``u_cfg_regs`` and ``u_pass_scheduler``,
   where the logic is densest,
2. one at each point of a diamond lattice of 370 um that lies within 370 um
   of a row, unless a group made before is nearer than half that (in the
   plane every point is within 370 um of a lattice point),
3. one more at the first uncovered row point while any row point, sampled
   every 20 um, lies over 400 um (Manhattan) from every group centre.

Each point moves to the nearest block of free sites on three adjacent rows
within 150 um, at least 20 um from another group. The cells are placed on
their row's sites and orientation and locked, and the combinational cells,
the tie cells and the tie nets are held from repair (``dont_touch``). The
spare flop is left free, because a held sink stops the tree builder. It is
clocked from the ``clk_core`` port net, so the tree builder puts it on a leaf
like any other register. The stage stops if a row stays out of reach, if a
unit has no room, or if fewer than 16 groups result. On release 1.4 it makes
23 groups of 21 cells (run record 12).

The placed database is also written as DEF (``fdpch.placed.def``), for the
pictures, the checks and the sign-off command's early run, and as a Verilog
netlist (``fdpch.placed.v``) with the scan chains, for equivalence checking.

Clock trees
-----------

The register tree is built from the ``clk_core`` port with ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8``. The drive-1 buffer and ``sg13g2_buf_16``
are kept out of the tree, and a cell on the barred list stops the stage. The
leaf clusters, at most eight sinks close together, are driven by
``sg13g2_buf_2`` or ``sg13g2_buf_4``. Left free, the builder sized 904 of the
tree's buffers of the release 1.6 ``fdpch`` netlist as ``sg13g2_buf_8``
against 443 in release 1.4, 5,600 um2 that took the routed utilization to
52.1%. With the smaller leaves the worst clock pin reads 197.9 ps at slow. The
kit's Liberty limits fanout to 8 on clock nets too, so no buffer of the tree
drives more than 8 sinks. Skew is bounded at 0.15 ns.

Both modes' constraints limit the transition on every clock path to 0.23 ns
(``set_max_transition -clock_path``). The sign-off holds register clock pins
to 150 ps at the typical corner. At the slow corner the tree's cells
(``sg13g2_buf_2`` to ``sg13g2_buf_8``, ``sg13g2_slgcp_1`` and
``sg13g2_mux2_2``) give output transitions 1.54 to 1.63 times their typical
ones at equal load and input slew, in the kit's Liberty. The lower ratio
gives 150 ps x 1.54 = 231 ps, so 0.23 ns at slow is the image of the typical
limit, and it is held at every pin of the trees, buffers and gates included.
The tree builder takes the same figure as its aim at the register pins. On
the routed layout of run record 04 the worst pin reads 174.6 ps at slow, at
the input of a leaf buffer of the macro tree, whose nets are the longest. Clock gates are never
copied, so each gate keeps its own branch and its registers. The ``pclk``
domain gets its tree behind the clock mux ``u_pclk_mux``.

The tree stage sets the clock of the SRAMs 1.0 ns to 1.16 ns before the
mean register clock at the slow corner (1.12 ns to 1.28 ns at ``fdpch480``
from release 1.9, below). The advance is sized from the
input hold of the macros at the slow corner, up to 1.06 ns on ``A_DIN``, and
their input setup still keeps over 6 ns. From release 1.8 each macro's
``A_BIST_CLK`` shares the net of its ``A_CLK``. The Liberty times the BIST
inputs from ``A_BIST_CLK`` and ``A_DOUT`` from ``A_CLK`` alone, so both pins
take the same branch, and every step below handles the 14 pins together. The
tree builder ignores latencies that are set on pins, so the macro clock pins
are taken off the clock before the register tree is built. They then get a
tree of their own from the clock port, behind the buffer
``macro_clock_root``. Buffer stages are added at the root of whichever tree
is early until the mean advance at the slow corner is 1.08 ns within
0.08 ns. Both trees are made of buffers, so the advance shrinks with the
cell delays at the fast corner, to about 0.4 ns against a fast-corner input
hold of 0.41 ns, and hold repair covers what is left there. The window used
to be 1.0 ns within 0.08 ns. A release 1.8 layout of ``fdpch`` on its new
outline settled at 0.92 ns there, 0.29 ns at fast, and its tree stage took 1,271 hold
cells (9,925 um2), 828 of them in front of ``A_DIN`` and ``A_BM``, against 137
in release 1.7. With the window above 1.0 ns it took 1,013 (7,913 um2), and
``fdpch480`` 586 against 1,328 (both on the first form of the sequencer).
``fdpch`` aims at 1.2 ns from release 1.11 on, as ``fdpch480`` does. With
release 1.11's scheduler its advance settled at 1.05 ns once, within the old
window, and the hold cells rose from about 6,000 um2 to 13,200 um2, most in
front of the macro inputs, so that the layout routed at 52.3%. At 1.2 ns it
settled at 1.19 ns and took 4,400 um2 (run record 19).

At 7.23 ns ``fdpch480`` sets its own advance in ``flow/levels/fdpch480.tcl``.
Its floor is the macro input hold and its ceiling the macro input setup,
whose tightest paths are the self-test's broadcast, and the hold at the
ports, which the later register tree makes harder. Aimed at 1.08 ns the
advance settled near 1.0 ns, the tree stage took 1,040 hold cells and the
layout routed at 52.2%. Aimed at 1.3 ns the mean register clock came 0.14 ns
later, the tree stage took 715 and the layout routed at 52.5%. At 1.2 ns it
took 366 and routed at 51.87%, with the broadcast at +1.1 ns and the
user-state read (clock to ``A_DOUT`` up to 6.73 ns at slow) at about
+0.9 ns, which needs about 0.5 ns of advance for its goal.

The tree builder gives the upper half of the levels of each tree a
non-default rule of wider wires. At ``fdpch480`` on the 1.008 outline one
net of level 7, 250 um from a ``sg13g2_buf_8`` to a leaf buffer, read
151.0 ps at the typical corner, over the 150 ps that the clock check holds
at every tree pin, while the slow corner read under 0.23 ns. A wire's slew
grows less from typical to slow than a cell's, so the 0.23 ns at slow does
not cover it. ``fdpch480`` therefore takes the rule on every inner net of
the trees (``clock_tree_ndr full``), which left the layout's cells as they
were and brought the pin to 146.3 ps. A tighter slew aim at slow (0.20 ns
or 0.22 ns) met the limit too, but the sharper leaves took 450 to 800 more
hold cells and the layout routed over 52%.

The builder gives the rule by level, and the root nets of gated trees get
none however far their sinks lie. On release 1.11's netlist of
``fdpch480`` the root net of one clock gate ran 1,712 um from a
``sg13g2_buf_8`` to seven buffers between x = 876 and 2,412 um, and its far
end read 150.9 ps at the typical corner. Each clock net whose pins span more
than the level's ``clock_wide_span`` now takes the rule that most of the
tree's ruled nets carry, after the trees are built. At ``fdpch480`` the span
is 1,000 um, which gives the rule to nine nets, and the same net's east end
then reads 149.6 ps at typical and 220.7 ps at slow, the worst clock pins of
the layout (run record 19). ``fdpch`` sets no span.

Before the trees, every port that switches gets a buffer, and each scan input
gets the approved delay cell as well. In shift mode the ``pclk`` registers
run on ``clk_core`` behind the clock mux, so a chain that starts on one of
them has a hold check from its scan input that the functional constraints,
which the flow repairs against, do not show.

After the trees the constraints are read again with ``clock_tree_built`` set,
so that port budgets count from the mean register arrival. Repair then mends
slew, load and fanout, setup and hold, at both corners with the macros'
views. Repair keeps 10% of the slew and load limits in hand, because it
reads estimated nominal wires while sign-off reads the slow corner with the
largest extracted ones. It also holds every slew to 1.5 ns, against the
library's 2.5 ns, because long reset nets to the SRAM output registers broke
the library's limit at sign-off with the margin alone. Setup is repaired to a
margin of 0.8 ns at this stage (0.5 ns at ``fdpch``), where the estimate of
the routed timing is closest. The setup repair and the power recovery that
follows take ``-skip_remap -skip_pin_swap``, as placement's do, because on
the release 1.8 netlist of ``fdpch`` they rebuilt 301 cones of logic, which
release 1.7's did not, and the remapped cells cost area that the footprint
does not have. ``fdpch`` takes the smaller margin for the same reason:
release 1.7 met setup at sign-off with +0.896 ns against the goal of +0.5
ns, and at 0.7 ns release 1.8 meets it with +1.013 ns at 51.98%, where 0.8 ns
left it over 52%. Release 1.11's scheduler adds about 1,450 um2 of
synthesized cells, and at 0.7 ns its first layout routed at 52.19%. At 0.6,
0.5, 0.4 and 0.3 ns it routed at 52.2%, 52.1%, 52.1% and 52.1%, so the margin
buys area down to about 0.5 ns and no further, and ``fdpch`` takes 0.5 ns.
On release 1.12's smaller netlist the settings' 0.8 ns sent the repair into
the scan-enable tree, whose ends reach about +0.6 to +0.7 ns at this stage,
and left -0.086 ns after the tree and +0.096 ns after the global route, so
``fdpch`` keeps 0.5 ns (run record 20). Sign-off has read up to 0.21 ns below the flow's final figure, the
final figure has come out up to 0.13 ns below the tree stage's, and the
sign-off goal is +0.5 ns, which leaves a later metal-only change room. Global
routing reads setup about 0.3 ns worse than both, so the route stage repairs
only a miss. A margin of 0.8 ns there as well added 1,600 cells and took
utilization to 52.4%. Its slew and hold repair adds about 3,600 um2 after the
tree stage's last power recovery, and release 1.11's ``fdpch`` recovered
power once more after it (``route_recover_power``) to come under 52% (run
record 19). On release 1.12's outlines neither level needs it. Hold is repaired to a margin of 0.1 ns, which the inputs of the SRAMs
need, with the approved buffers and the one approved delay cell
(``sg13g2_dlygate4sd1_1``). The report gives the macro clock advance at both
corners, the scan enable tree (every ``SCE`` behind buffers of fanout 8 at
most) and the count and area of the hold cells.

Routing
-------

Signals are routed on Metal2 to Metal5. Metal1 carries only the wires into
cell pins, and nothing of the block is routed above Metal5. The global router
gets less capacity on the lower layers, as the sign-off command's notes on
this kit (``signoff help closing``) advise for IHP at this size, because
detailed routing slows down most on a crowded Metal2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity removed
   * - Metal2
     - 65%
   * - Metal3
     - 50%
   * - Metal4, Metal5
     - 15%

The global route must end without overflow, or the stage stops. On the
global routes slew, load and hold are repaired again with the same margins,
and setup too if it misses at either corner, inside an incremental global
route. Antenna diodes
(``sg13g2_antennanp``) are then inserted to a margin of 10% below the
allowed ratios.

The rows are filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` before
detailed routing. Decap cells are not used because they break the kit's
Metal1 spacing rule (M1.b) beside some cells. After detailed routing, antenna
repair and a new detailed route run up to three times while violations are
left. The stage stops on any router marker or antenna violation that is left,
with one exception. Each of the 67 ports on the notch's vertical edge
(``clk_core`` and the samples) is marked by the router as a short between
its Metal3 pin shape and an obstruction, as in this line of
``reports/route_drc.rpt``::

    violation type: Short
        srcs: net:s_axis_samp_tdata[0] obstruction:
        bbox = (1556.6390, 1417.4000) - (1556.6410, 1417.6000) on Layer Metal3

The marker is 2 nm wide and straddles the notch edge (x = 1,556.64 um). The
router blocks the area outside the die polygon, and that blockage reaches
1 nm into the die, where the outer edge of each pin lies. The pins must
touch the edge for the abstract, the shapes are legal, and the sign-off's
routing check and DRC find nothing there, so the markers are counted apart
in the report. Ports on the outer edges of the bounding box give no marker.

The routed database, ``final.def`` and the netlist ``fdpch.final.v`` are
written before any parasitic extraction, because extraction drops the
router's patches.

Finishing
---------

Parasitics are extracted with the flow platform's rules, whose one model
serves both corners, and written as ``LEVEL.spef``. The constraints are read
again on the routed tree, and the report gives setup and hold at both
corners, the macro clock advance, the worst hold slack at the macro inputs,
the worst slack at slow of the self-test's broadcast, compare and capture
(paths in ``reports/final_bist.txt``) and the slew, capacitance and fanout
violators. The paths into the macro
inputs at both corners are in ``reports/final_macro_hold.txt``.

The GDS is merged by KLayout (``scripts/merge_gds.py``) from ``final.def``,
the technology LEF that the layout was made with, and the kit's cell and SRAM
layouts. The kit's layer map writes every pin on its metal's pin datatype (2)
beside the drawing (0), and each port name as text on the label datatype
(25), which the sign-off decks read. The merge stops if a placed cell has no
layout.

Hand-off views
--------------

``make views`` writes the views that the chip receives into
``build/LEVEL/views``. The list and the use of each file are given in
:doc:`integration`. The abstract is written by the place-and-route tool and
then rewritten by ``scripts/abstract_lef.py``, which marks the L on the
``OVERLAP`` layer and keeps the obstructions of Metal1 to Metal5 inside the L,
so that the notch is free on every layer. The step reads its own abstract
back and fails on any shape in the notch.

Each timing model, functional or shift, is written in a session that holds
its own corner alone. With several corners loaded, the fast model would take
the clock-to-output of the slow one and hide hold misses at the level above.
The models are made from a copy of their mode's constraints without
``set_driving_cell``, which the model would otherwise add to every arc. A
corner's parasitics are extracted in the session of its functional model and
read back in that of its shift model. The extraction rules have one model,
so both SPEF files hold nominal parasitics.

The project's SDC files take their port budgets from the mean register clock
arrival through procedures of the sign-off command, which the chip team does
not have. ``scripts/handoff_sdc.tcl`` resolves those procedures on the routed
layout and writes each mode's constraints with the reference pins by name,
and ``scripts/handoff_timing.tcl`` reads them back at each corner and fails
on any warning.

Changes on the routed layout
----------------------------

``make eco ECO_SCRIPT=FILE`` applies the edits in FILE to the routed
database. Fillers are removed and the cells that stand are locked, so that
only new and resized cells move in legalization. Nets whose pins changed lose
their wires, the incremental global route and a detailed route follow, and
the rows are filled again. The result is written to ``build/LEVEL/pnr/eco``.

Metal-only changes
------------------

A change of a released layout that must keep its base layers rewires spare
cells on Metal1 to Metal5 and vias only (:doc:`spec`, *Spare cells*). The
edits are written as an ``ECO_SCRIPT`` and run by ``make eco
ECO_METAL_ONLY=1``. The spare cells and their tie nets are held from repair
in the base layout, and the router refuses to connect a held cell, so the
stage opens every spare for the edits and holds again those that stay
unused, with every tie net. It keeps fill as it stands and stops if the
edits added, removed, moved or resized any cell. Nets whose pins changed, new
nets and tie nets whose loads changed included, lose their wires, and the
patched layout is written as a DEF with ``changed_nets.txt``.

The outputs of an idle spare are open, so the base layout keeps no way to
them free, and wires of neighbouring nets may cover them. On the release 1.6
layout of ``fdpch`` the trial change below stopped in the router with no
access to the output of group 12's inverter. Every net with wiring on Metal1
or Metal2 over a spare in use therefore loses its wires too and is listed
with the changed nets: 11 nets in the trial on ``fdpch``, a clock leaf among
them, and 13 on ``fdpch480``. Their pins stay as they were.

The detailed router reroutes neighbours of what it routes, clock trunks
included, whatever their wire type or hold. The changed nets are therefore
routed in a scratch session of their own (``flow/eco_route.tcl``). It reads
the patched DEF rather than the edit session's database, and turns the wiring
of every other net into special wiring with exactly the same rectangles and
vias. The router then
sees those wires as fixed shapes and routes only the changed nets, globally
and in detail, on the base's routing layers, Metal1 included for pin access.
Antennas on the new wires are repaired with bridges to a higher metal alone
(``repair_antennas -jumper_only``), since a diode would be a new cell, and the
session stops if a router or antenna violation is left. The 67 markers that
the router reports where ports meet the notch edge are those of the base
layout and are counted apart, as in the routing stage.
``scripts/splice_def.py`` puts the new wiring of the changed nets, and any
via that the router generated, into the patched DEF and leaves every other
statement as it stands. A last session reads the spliced DEF into the
database of the change, checks placement and antennas and writes the
netlist. A long new wire on a drive-1 input is split by a spare buffer on
the way.

The spares that a change takes into use are listed in
``flow/spares_used.txt``, empty in release 1.4. The spare check skips the
tie and open-output items for the listed cells and keeps the others, and
the scan checks exempt a spare flop from the chains only while it drives
nothing. The sign-off configuration of such a change freezes
``base_layers`` against the released layout.

``make check-metal-eco``, one of the own checks, makes a trial change on the
routed layout (``tests/eco/spare_trial.tcl``) in 20 s or so: a spare NAND2 of group 12
takes the outputs of the nearest register and of one 320 um away, the
group's inverter makes the AND, and its spare flop registers the bit, which
drives nothing. ``scripts/compare_base_layers.py`` then shows every cell, fill
included, in its place with its master and orientation, and the spare check
passes with the three cells listed as used. A change that places a cell
stops the stage (planted fault ``metal_eco_adds_cell``).
``scripts/eco_patch.py`` finds the logic that a change of the RTL needs by
simulating the routed netlist against the new synthesis, and
``scripts/check_eco_removed.py`` holds removed cells to the frozen check's
exceptions.

Revision 1
----------

Release 1.5 is revision 1 of the 240-handset die, a change of the metal and
via masks of the routed release 1.4 layout that maps the read clears of
``DROPPED`` and ``INPUT_WAIT`` onto eight spares of group 12 and reroutes 26
nets against every other net held as fixed wiring. That die rebuilds and
signs off from a checkout of release 1.5's commit (``44b5c75``) on its own,
with that commit's limits: there ``make signoff`` rebuilds release 1.4,
holds it to the committed digest of release 1.4, makes the change and signs
off both. Since release 1.6 the sources hold revision 1's function, and the
change's patch, configuration, digest, script and make rules are no longer
in the tree. A later metal-only change of that die would bring its base line
back into the tree from that commit. The general metal-only stage, the
trial change and their checks stay (*Metal-only changes*).

Release 1.3 was such a change on the routed release 1.2 layout, but with new
cells in the base layers. Its sources, patch, layout script and sign-off
configuration stay in its own commit (``f58581e``), where ``make signoff``
rebuilds and signs it off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database in ``build/LEVEL/pnr``
   * - floorplan, macros, pins
     - ``flow/floorplan.tcl``
     - ``1_floorplan.odb``
   * - scan flops
     - ``flow/scan_swap.tcl``
     - ``2_scan_swap.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
   * - global placement
     - ``flow/place.tcl`` (``PLACE_STEP=global``)
     - ``4_1_global.odb``
   * - scan chains
     - ``flow/scan_stitch.tcl``
     - ``4_2_scan_stitch.odb``
   * - tie split, spare cells, repair, detailed placement
     - ``flow/place.tcl`` (``PLACE_STEP=detail``), ``flow/spares.tcl``
     - ``4_3_place.odb``, ``LEVEL.placed.def``
   * - clock trees, repair
     - ``flow/cts.tcl``
     - ``5_cts.odb``
   * - global route, repair, antenna diodes
     - ``flow/route.tcl`` (``ROUTE_STEP=global``)
     - ``6_1_global_route.odb``
   * - fill, detailed route
     - ``flow/route.tcl`` (``ROUTE_STEP=detail``)
     - ``6_2_detail_route.odb``, ``final.def``, ``LEVEL.final.v``
   * - extraction, routed timing
     - ``flow/finish.tcl``
     - ``LEVEL.spef``

Logs are in ``build/LEVEL/pnr/logs`` and reports in ``build/LEVEL/pnr/reports``. The
databases of the place-and-route tool can only be read by that tool, so
other tools get the layout as DEF. The technology LEF is the flow platform's
copy for the kit, which the sign-off command also reads. Cell and macro
LEFs and Liberty are the kit's.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - the synthesized netlist of the level (``tools/README.rst``)
   * - ``make floorplan``
     - floorplanned database and ``reports/floorplan.txt``
   * - ``make place``
     - placed database, ``LEVEL.placed.def``, ``reports/place.txt``
   * - ``make picture``, ``make unit-picture``
     - the placed layout (``doc/placed.png``, ``doc/fdpch480_placed.png``)
       and the same with its units marked (``doc/fdpch_units.png``,
       ``doc/fdpch480_units.png``)
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on the placed DEF
   * - ``make early``
     - the sign-off command's early run on the placed DEF
   * - ``make cts``
     - clock trees and repair, ``reports/cts.txt``
   * - ``make route``
     - routed database, ``final.def``, ``LEVEL.spef``, ``reports/final.txt``
   * - ``make gds``
     - ``final.gds`` and the routed picture (``doc/routed.png``,
       ``doc/fdpch480_routed.png``)
   * - ``make views``
     - the hand-off views in ``build/LEVEL/views``
   * - ``make eco``
     - the routed database with the edits of ``ECO_SCRIPT``, metal only with
       ``ECO_METAL_ONLY=1``
   * - ``make spare-picture``
     - the routed layout with its spare groups marked (``doc/spares.png``,
       ``doc/fdpch480_spares.png``)
   * - ``make metal-trial``, ``make check-metal-eco``
     - the trial metal-only change on the routed layout and its check
       (*Metal-only changes*)
   * - ``make own-checks``, ``make check-footprint``
     - the project's own checks of the level (:doc:`checks`), and for
       ``fdpch`` its abstract against the release 1.8 footprint
   * - ``make channel-counts``
     - the design synthesized at three, four and five channels, with the
       cells and flops of every unit (``scripts/unit_counts.py``)
   * - ``make measure``
     - the ``workload`` and an input burst run with monitors bound into the
       testbench, which print the scheduler's walk length, the cycles from a
       take to the next pick and the longest refusal of a beat
   * - ``make port-digests DIGEST_SOURCE=DIR``
     - the port digests of the level written again from a release checkout
       in ``DIR`` (:doc:`verification`, *Port digests*)
   * - ``make ci``
     - the test command of CI, for both levels side by side: the lock,
       design, testbench, coverage and mutant checks of the sign-off
       command, synthesis and placement, the proofs that the synthesized
       netlist equals the RTL and the placed scan netlist the synthesized
       one, the floorplan and scan rules on the placed design, the exact
       ``INPUT_WAIT`` bench, the bench of cut register writes, the record
       latency of the storm runs in time, the port digests against release
       1.6 and the early sign-off on the placed DEF
   * - ``make signoff``
     - both levels rebuilt to GDS and their views from a clean checkout,
       the trial metal-only change on each, the sign-off of both
       configurations side by side and then the project's own checks of
       each (:doc:`checks`), with four threads a stage and four sign-off
       jobs for each level. ``SIGNOFF_FLAGS=--release`` adds the release
       bars and plants the faults

``scripts/check_floorplan.py`` holds the placed DEF to this document, to
``flow/settings.tcl`` and to the level's settings. It checks the outline, the projected utilization
(the netlist's placed cells times the level's growth factor, plus macros,
within one point of the target of 51.5%), every macro's
slot and orientation, the 20 um keep-out around each macro, the empty notch,
the edge of every pin, pin and wire layers (signals on Metal1 to Metal5,
supplies on TopMetal1, nothing on TopMetal2), and the scan chains, traced
through the nets from each ``scan_in`` to its ``scan_out``.

Folders
-------

Every generated file is written under ``build/``, which is not committed.
Test cases are regenerated by ``python3 model/gen_cases.py NAME
[--channels 5]`` (:doc:`model`).

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file, tops ``fdpch`` and ``fdpch480``
   * - ``tb/``
     - self-checking top-level testbench, scan and unknown-output benches,
       each taking the product from defines
   * - ``model/``
     - bit-exact reference model and the case generator, at three or five
       channels, and at four for the cases of ``check-four-channels``
   * - ``tests/cases/``
     - stimulus and expected records written by ``model/gen_cases.py``,
       five-channel cases in ``tests/cases/five_channels/`` and four-channel
       cases in ``tests/cases/four_channels/``
   * - ``tests/faults/``
     - damage scripts and patches that the release run plants to see each
       own check fail
   * - ``tests/input_wait/``, ``tests/eco/``
     - the exact ``INPUT_WAIT`` bench and the trial metal-only change
   * - ``tests/four_channels/``
     - the bench of ``fdpch`` at four channels
   * - ``constraints/``
     - SDC of the ``func`` and ``shift`` modes, shared by both levels
   * - ``flow/``
     - layout flow in OpenROAD Tcl, one file a stage, settings in
       ``flow/settings.tcl`` and by level in ``flow/levels/``
   * - ``scripts/``
     - cell list, own checks, view writers, layout reports and pictures
   * - ``tools/``
     - everything specific to the synthesis, place-and-route, simulation and
       equivalence tools (``tools/README.rst``)
   * - ``signoff/``
     - sign-off configurations of both levels, locked limits and the pending
       list
   * - ``doc/``
     - specification, interface, design review, flow, verification, checks,
       integration notes and open items
   * - ``runs/``
     - run table (``runs/runs.csv``), sign-off figures (``runs/signoff.csv``)
       and run records
