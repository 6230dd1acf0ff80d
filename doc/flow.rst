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
     - R0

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
chain starts and ends at the left edge beside its scan pins. Chain i runs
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
off``): the placed netlist is proved equal to the RTL in CI with the
synthesis's hints, and cones that the repair had rebuilt (the path-table write
data and the combiner's multiplier) left that proof undecided after 12
minutes. Setup is repaired at this stage so that the placed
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

The placed database is also written as DEF (``fdpch.placed.def``), for the
pictures, the checks and the sign-off command's early run, and as a Verilog
netlist (``fdpch.placed.v``) with the scan chains, for equivalence checking.

Clock trees
-----------

The register tree is built from the ``clk_core`` port with ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8``. The drive-1 buffer and ``sg13g2_buf_16``
are kept out of the tree, and a cell on the barred list stops the stage. The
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

The SRAMs read and write on a clock that arrives about 1.0 ns before the
mean register clock at the slow corner. The advance is sized from the input
hold of the macros at the slow corner, up to 1.06 ns on ``A_DIN``, and their
input setup still keeps over 6 ns. The tree builder ignores latencies that
are set on pins, so the macro clock pins are taken off the clock before the
register tree is built. They then get a tree of their own from the clock
port, behind the buffer ``macro_clock_root``. Buffer stages are added at the
root of whichever tree is early until the mean advance at the slow corner is
1.0 ns within 0.08 ns. Both trees are made of buffers, so the advance shrinks
with the cell delays at the fast corner, to about 0.4 ns against a fast-corner
input hold of 0.41 ns, and hold repair covers what is left there.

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
the library's limit at sign-off with the margin alone. Hold is repaired to a margin of 0.1 ns, which the inputs of the SRAMs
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
serves both corners, and written as ``fdpch.spef``. The constraints are read
again on the routed tree, and the report gives setup and hold at both
corners, the macro clock advance, the worst hold slack at the macro inputs
and the slew, capacitance and fanout violators. The paths into the macro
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
``build/views``. The list and the use of each file are given in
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
the rows are filled again. The result is written to ``build/pnr/eco``.

Release 1.3 change on the routed layout
---------------------------------------

Release 1.3 adds ``INPUT_WAIT`` (:doc:`spec`, *Input wait*) to the routed
release 1.2 database without a new layout. The sources of release 1.2 stay
as they are, so make rebuilds the 1.2 database, and the change is
``eco/input_wait.patch``, which make applies without fuzz to a copy of
``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` in ``build/eco/src``. A
source that drifted from release 1.2 stops the build there. The patched RTL
is synthesized with the base's script and settings (``make eco-synth``).

``scripts/eco_patch.py`` finds the logic to add. It simulates the routed
base netlist (with ``scan_en`` held low) and the patched synthesis over the
same 8,192 random patterns at registers, macros and ports, in which each
word also takes small values and their complements, so that compares with
constants are met. A register of the patched netlist whose inputs have the
same values in both is unchanged. From the inputs of new and changed
registers the script walks back through the patched netlist and stops at
every net whose value a base net also has, or has wherever a register input
depends on it. Nets that rarely change are never matched, so that a rare
term cannot be taken for a constant. What the walk passes is the new logic
(33 registers and 182 gates). Equivalence of the changed netlist with the
patched synthesis proves the cut.

``eco/input_wait.tcl`` runs inside ``flow/eco.tcl``, which locks the base
cells, reroutes what changed and fills the rows again. It

- creates the new cells, with the new flops as their scan twins, and places
  each at the mean of the base pins that it reads and its neighbours in the
  same unit, so the waiting flop stays at the sample pins and the counters
  at the register block,
- connects each input to the nearest buffered copy of its base net, where a
  copy at the fanout limit counts 100 um further away and one that the
  change already loads 50 um nearer,
- moves the changed register inputs to the new logic and removes the base
  cells that only the old inputs read (``make eco-route`` holds them to the
  frozen check's exceptions),
- clocks each new flop from the nearest ``clk_core`` leaf, ahead of every
  clock gate, that has room under the fanout limit of 8 and whose sinks see
  the clock within 0.15 ns of the registers' mean arrival at the slow corner,
- stitches the new flops behind the nearest flops of chains that are short
  of their share, so the eight chains end within one flop of each other, and
- repairs slew, capacitance, fanout, setup and hold with every other base
  cell and net held, so that no base cell is moved or resized.

``make eco-route`` then extracts the changed database, writes its GDS and
reports with the base's own rules in ``build/eco/pnr``, and ``make
eco-views`` writes its hand-off views in ``build/eco/views``. Both reuse the
base's rules with the ECO folder in place of the base's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database in ``build/pnr``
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
   * - repair, detailed placement
     - ``flow/place.tcl`` (``PLACE_STEP=detail``)
     - ``4_3_place.odb``, ``fdpch.placed.def``
   * - clock trees, repair
     - ``flow/cts.tcl``
     - ``5_cts.odb``
   * - global route, repair, antenna diodes
     - ``flow/route.tcl`` (``ROUTE_STEP=global``)
     - ``6_1_global_route.odb``
   * - fill, detailed route
     - ``flow/route.tcl`` (``ROUTE_STEP=detail``)
     - ``6_2_detail_route.odb``, ``final.def``, ``fdpch.final.v``
   * - extraction, routed timing
     - ``flow/finish.tcl``
     - ``fdpch.spef``

Logs are in ``build/pnr/logs`` and reports in ``build/pnr/reports``. The
databases of the place-and-route tool can only be read by that tool, so
other tools get the layout as DEF. The technology LEF is the flow platform's
copy for the kit, which the sign-off command also reads. Cell and macro
LEFs and Liberty are the kit's.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make floorplan``
     - floorplanned database and ``reports/floorplan.txt``
   * - ``make place``
     - placed database, ``fdpch.placed.def``, ``reports/place.txt``
   * - ``make picture``
     - ``doc/placed.png`` from the placed DEF
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on the placed DEF
   * - ``make early``
     - the sign-off command's early run on the placed DEF
   * - ``make cts``
     - clock trees and repair, ``reports/cts.txt``
   * - ``make route``
     - routed database, ``final.def``, ``fdpch.spef``, ``reports/final.txt``
   * - ``make gds``
     - ``final.gds`` and ``doc/routed.png``
   * - ``make views``
     - the hand-off views in ``build/views``
   * - ``make eco``
     - the routed database with the edits of ``ECO_SCRIPT``
   * - ``make signoff``
     - the whole sign-off and the project's own checks (:doc:`checks`)

``scripts/check_floorplan.py`` holds the placed DEF to this document and to
``flow/settings.tcl``. It checks the outline, the projected utilization
(placed cells times the growth factor of the settings plus macros, within 2
points of the target), every macro's
slot and orientation, the 20 um keep-out around each macro, the empty notch,
the edge of every pin, pin and wire layers (signals on Metal1 to Metal5,
supplies on TopMetal1, nothing on TopMetal2), and the scan chains, traced
through the nets from each ``scan_in`` to its ``scan_out``.
