Integration notes
=================

Two products are delivered as hard macros for the chip's top level:
``fdpch``, with three correlator channels a pass for 240 emulated handsets,
and ``fdpch480``, with five channels for 480. Both come from one RTL and
have the same ports, clocks, port budgets, supplies and cell list. They
differ in outline, in the range of users and in ``PARAMS``
(:doc:`interface`, *Products*), and ``fdpch480`` has a second speed grade.
Both run ``clk_core`` at 115.2 MHz, and ``fdpch480`` also at 138.24 MHz on
the same layout (see *Speed grades of fdpch480*). Each is an L whose
top-right corner (the notch) is left to the down-converter. Signals are
routed on Metal1 to Metal5, the supply grid uses Metal5 and TopMetal1, and
the block's supply pins are its TopMetal1 straps. Nothing of either block is
drawn on TopMetal2, which belongs to the chip. The two top cells have their
own names, so both products can stand on one chip.

The tables of both products come from the views of their release 1.12
layouts in the recorded run of run record 20. The tables are written by ``make views
LEVEL=fdpch`` or ``LEVEL=fdpch480`` and copied into ``doc/integration/LEVEL``
by ``make integration-tables``, so they are regenerated from any later
layout. Figures in the text name their layout or run.

Products and databases
----------------------

.. list-table::
   :header-rows: 1

   * - Product
     - Top cell
     - Users
     - ``clk_core``
     - Die (um)
     - Database
   * - ``fdpch480``, release 1.12
     - ``fdpch480``
     - 0 to 479
     - 115.2 MHz and 138.24 MHz
     - 2,518.08 by 1,678.32
     - the release 1.12 layout, rebuilt by ``make signoff``
   * - ``fdpch``, release 1.12
     - ``fdpch``
     - 0 to 239
     - 115.2 MHz
     - 2,421.12 by 1,614.06
     - the release 1.12 layout on its new footprint, the base of the next
       full-mask set of the 240-handset die, rebuilt by ``make signoff``
   * - ``fdpch`` in the fab, release 1.5
     - ``fdpch``
     - 0 to 239 (and the erratum below)
     - 115.2 MHz
     - 2,440.80 by 1,625.40
     - release 1.4's layout with revision 1 on its metal masks, rebuilt and
       signed off from a checkout of release 1.5's commit ``44b5c75`` on its
       own, with that commit's limits

The memory self-test of release 1.8 does not fit under 52% on the footprint
of the die in the fab, so both products have larger outlines than in release
1.7, and ``fdpch480``'s grew again for its faster grade (see below). The die
in the fab keeps its own footprint and function (revision 1) and has no
memory self-test. Its abstract no longer fits ``fdpch`` since release 1.8,
so the chip's next full-mask set takes the new abstract, which release 1.12
changes again (see *fdpch and fdpch480 at release 1.12*). Release 1.5's views,
with the masks that revision 1 remade (Metal1 to Metal5 and Via1 to Via4)
and the digest of release 1.4 they were listed against, are written by
``make rev1-views`` at that commit. A later metal-only change of that die
starts from that commit and brings its base line back.

Speed grades of ``fdpch480``
----------------------------

``fdpch480`` is signed off at two speed grades on one layout, 115.2 MHz
(mode ``func``) and 138.24 MHz (mode ``func_fast``), 30 and 36 times the
chip rate. The chip chooses the grade by the frequency of ``clk_core``
alone. No pin or register selects it, and every port and register behaves
the same in every cycle at both grades (:doc:`interface`). At 138.24 MHz
the input brings one chip in 36 cycles instead of 30, and a symbol takes
9,216 cycles instead of 7,680. ``fdpch`` has the 115.2 MHz grade only.

.. list-table::
   :header-rows: 1

   * - Item
     - 115.2 MHz
     - 138.24 MHz
   * - mode
     - ``func``
     - ``func_fast``
   * - ``clk_core`` period in the SDC
     - 8.68 ns
     - 7.23 ns
   * - input rate
     - one chip in 30 cycles
     - one chip in 36 cycles
   * - constraints
     - ``func.sdc``
     - ``func_fast.sdc``
   * - timing models, slow and fast
     - ``fdpch480_slow.lib``, ``fdpch480_fast.lib``
     - ``fdpch480_func_fast_slow.lib``, ``fdpch480_func_fast_fast.lib``
   * - setup goal at slow at sign-off
     - +0.5 ns
     - +0.2 ns

Scan shift (``shift.sdc`` and the shift models) is the same at both grades.
The two SDC files come from one constraints file and differ only in the
``clk_core`` period, and with it the scan port budgets and the bound on the
crossings between the clock domains, which are set from the period. The
compared arcs of the two grades' models are equal (see *Timing models*),
because no arc of the block depends on the period, but the chip should load
the pair of its grade. The power of each grade is given under *Power
budget*.

Port budgets
~~~~~~~~~~~~

The port budgets are the outside delays of the specification, the same at
both grades, because the delays of the down-converter and the uplink
emulator do not shrink with the ``clk_core`` period. At 138.24 MHz each
sample, strobe and result path inside the block therefore has 1.45 ns less
than at 115.2 MHz. The APB ports keep 9 ns of the unchanged 20 ns ``pclk``
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``s_axis_samp_tdata``, ``s_axis_samp_tvalid``, ``s_axis_samp_tready``
     - ``clk_core``
     - 3.5
     - 3.5
   * - ``frame_strobe``
     - ``clk_core``
     - 3.9
     -
   * - ``m_axis_rec_tdata``, ``m_axis_rec_tvalid``, ``m_axis_rec_tready``
     - ``clk_core``
     - 4.3
     - 4.3
   * - APB ports
     - ``pclk``
     - 9.0
     - 9.0
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 40% of the period (3.47 and 2.89)
     - 40% of the period (3.47 and 2.89)

These are maximum delays, counted from the reference pins given under
*Constraints*, and every minimum delay is 0. Every input is driven by
``sg13g2_buf_4`` and every port loaded with 20 fF. In the shift mode every
port takes 40% of the 40 ns scan clock.

Users above 239 on the released die
-----------------------------------

The die that the fab holds is the release 1.4 layout with revision 1 on its
metal masks (release 1.5). Like every release from 1.0 to 1.5, it decodes
the user registers for users 0 to 479, although it has three channels and
serves users 0 to 239, and :doc:`interface` refuses every user address from
0x2F00 on. On that die an access to a user ``u`` from 240 to 479 (0x2F00 to
0x3DF8) does the following:

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome on the released die
   * - write of ``USER_CTRL[u]``
     - completes without ``pslverr`` and writes the enable, the start flag
       (set to the enable) and the target into bits 63:50 of word ``u`` of
       ``u_user_state``, as for a user below 240. No other word or field
       changes
   * - read of ``USER_CTRL[u]``
     - completes without ``pslverr`` and returns the fields last written to
       word ``u``, or undefined data if none was written since power-up
   * - read of ``USER_AMP[u]`` or ``USER_NOISE[u]``
     - completes without ``pslverr`` and returns bits 49:34 or 33:10 of word
       ``u``. Nothing writes these bits on this die, so the value is
       undefined
   * - write of ``USER_AMP[u]`` or ``USER_NOISE[u]``
     - completes with ``pslverr`` and changes nothing, as for every user

Users 480 to 511 (0x3E00 to 0x3FFC) and the fourth word of every user are
refused as specified.

The SIR unit never reads or writes words 240 to 511 at three channels,
because the highest user number that it forms is
(11 x 2 + 1) x 10 + 9 = 239. An enabled user above 239 therefore gives no
record and keeps its start flag set, and the records and filters of users 0
to 239 are not affected. Such an access takes one cycle of the user-state
port, like an access to any user.

Software must not use ``pslverr`` to find the number of users. It should
read ``PARAMS`` [3:0] and access only the users below
120 (``NUM_CHANNELS`` - 1), which are users 0 to 239 on this die. Software
written for ``fdpch480`` that enables users 240 to 479 on this die gets no
error and no record of them. The sources of release 1.6 decode the user
registers from ``NUM_CHANNELS``, and ``fdpch`` built from them refuses these
addresses.

These outcomes were read from the release 1.5 sources (the address decode of
``cfg_regs``, the user number of ``sir_unit`` and the user-state port between
them) and checked in a simulation of those sources with revision 1 at three
channels, made outside the project's checks. It wrote ``USER_CTRL[240]`` and
``USER_CTRL[479]`` without ``pslverr``, read them back, and found no other
word or field changed. It got ``pslverr`` at 0x3E00 and on writes of
``USER_AMP[240]`` and ``USER_NOISE[240]``. With users 0 to 479 enabled and
one path on each of the 12 cells for 3,772 chips, the SIR unit made 330
updates, which reached every user from 0 to 239 and none above, and words 240
to 511 did not change. The same bench on the release 1.6 sources got
``pslverr`` at 0x2F00 and 0x3DF0. Only the RTL was simulated, not the
netlist of the die.

Release 1.12 at the ports
-------------------------

Release 1.12 mends two behaviours of release 1.11 at both products
(:doc:`design_review`, *Release 1.12*). What the chip sees:

- After timing changes under full load the records leave within 640 chips
  of their symbol in time where the despreader's rate allows it
  (:doc:`spec`, *Record latency*). A boundary at which a cell moves into the
  slot of a window whose passes still wait no longer holds
  ``s_axis_samp_tready`` low. Until those passes have started, a write of
  that cell's ``CELL_TIMING``, ``CELL_XSTATE`` or ``CELL_CODES`` waits
  (:doc:`interface`, *Conflicts and their outcome*).
- The input is held at the backlog bound only when a ready pass has waited
  480 chips (245 in release 1.11), which only input that asks more passes
  than the despreader can run reaches.
- Records leave a little earlier in every run, since each pass's code jumps
  run within the pass before: the ``workload`` run's worst record leaves
  456 chips after its symbol (466 in release 1.11). Their values
  and order are those of release 1.11.

Both products have new synthesized netlists, layouts and outlines, so the
chip takes every view whole, its abstract included (see below).

``fdpch`` and ``fdpch480`` at release 1.12
------------------------------------------

- The code generator keeps no state per cell, which removes 540 flops. On
  their release 1.11 outlines the layouts routed at 50.4% and 50.2%, under
  the utilization window's 50.5%, so both take the L that the sizing rule
  gives again (:doc:`flow`, *Sizing*): ``fdpch`` 2,421.12 by 1,614.06 um
  with the notch corner at 1,452.48, 888.30 um (3,907,832 um2), and
  ``fdpch480`` 2,518.08 by 1,678.32 um with the notch corner at 1,511.04,
  922.32 um (4,226,144 um2), its L of releases 1.6 and 1.7.
- The macros, read channels and pin edges follow the scripts' queries as
  before, so every pin keeps its edge, layer and order, at positions scaled
  with the edge. ``make check-footprint`` compares ``fdpch``'s abstract with
  ``doc/integration/fdpch_release_1_12.lef``, and the chip's next full-mask
  set takes this abstract instead of release 1.8's.
- The spare cell groups were placed on each new outline by unit and lattice
  (22 groups in ``fdpch``, 25 in ``fdpch480``) and their
  tables written from that layout. The tables below list them.

.. csv-table:: Spare groups of ``fdpch``
   :file: integration/fdpch/spare_groups.csv
   :header-rows: 1

.. csv-table:: Spare groups of ``fdpch480``
   :file: integration/fdpch480/spare_groups.csv
   :header-rows: 1

Release 1.11 at the ports
-------------------------

Release 1.11 mends two behaviours of release 1.10 at both products
(:doc:`design_review`, *Release 1.11*). What the chip sees:

- A pass whose chips reach back across a frame strobe that moves the frame
  position is not run. A cut symbol whose last path is such a pass gives no
  record, and its user's filters are not updated. Every record of a symbol
  that no strobe cuts is exact and leaves within the latency of steady
  operation, also after many strobes in a row, and the passes that strobes
  cut no longer hold ``s_axis_samp_tready`` low.
- A path's start flag that the cell's windows skipped goes to the path's
  next pass also when the cell moves back into the flag's slot while that
  pass still waits.

Release 1.10 at the ports
-------------------------

Release 1.10 mends four behaviours of release 1.9 at both products
(:doc:`design_review`, *Release 1.10*). What the chip sees:

- After a frame strobe that moves the frame position, the records of the
  symbols that it cuts are undefined, and every other record is exact. A
  window that the strobe closes before its last pass gives no record.
- No pass starts more than 245 chips after its ready chip. After repeated
  strobes under full load the block holds ``s_axis_samp_tready`` low until
  the oldest waiting pass has started. Steady operation never meets the
  wait.
- An APB reset ends a cell register write that waits behind queued chips,
  as it ends every other transfer.
- A path's start flag is no longer lost when two windows in a row open past
  the path.

Both products have new synthesized netlists and layouts, so the chip takes
every view of release 1.10 whole. ``fdpch`` keeps release 1.8's footprint.
Release 1.11 lays both out again on the same outlines and pins, so the chip
again takes every view whole, and ``fdpch``'s abstract still equals release
1.8's in outline, pins and obstructions (``make check-footprint``).

``fdpch`` at release 1.10 and 1.11
----------------------------------

- The layout is new, on release 1.8's outline and with release 1.8's pin
  places, and its synthesized netlist is that of the mended RTL.
- The outline is release 1.2's L scaled by 1.0035 in both directions: 2,449.44
  by 1,632.96 um with the notch corner at 1,469.76, 899.64 um, a bounding
  box of 3,999,838 um2 against the die-area goal of 4,000,000 um2. It is
  the largest L of the mission's proportions on the site and row grid
  within the goal (:doc:`flow`, *Sizing*). The macros, read channels and
  pin edges follow the scripts' queries as before, so every pin keeps its
  edge, layer and order, at positions scaled with the edge. ``make
  check-footprint`` compares the outline, pins and obstructions of the
  abstract with ``doc/integration/fdpch_release_1_8.lef`` by ``cmp``, and
  the chip's next full-mask set takes this abstract.
- The layout carries 23 spare cell groups (:doc:`spec`, *Spare cells*),
  placed on the new outline and listed by ``make views`` in ``spares.csv``
  (instance, cell, group, place and orientation of each spare) and
  ``spare_groups.csv`` (one line a group). A later
  metal-only change rewires them on Metal1 to Metal5 and vias, with base
  layers and fill as they are. A change in the ``pclk`` domain needs a spare
  flop's clock pin rewired from its ``clk_core`` leaf.

``fdpch480`` at release 1.10 and 1.11
-------------------------------------

- The outline is release 1.6's L scaled by about 1.016: 2,559.36 by 1,704.78
  um with the notch corner at 1,536.00, 937.44 um, a bounding box of
  4,363,146 um2 against the die-area goal of 4,400,000 um2. Release 1.9's
  outline (scale 1.008) routed release 1.10's RTL at 52.04% to 52.26%. The
  partial-sum memory has its pins on its top edge, toward the combiner
  (:doc:`flow`, *Macros*). The other macros, the read channels and the pin
  edges follow ``fdpch``'s, and the pins keep the same order on each edge.
  The abstract, GDS, netlist, parasitics and every timing model are new.
- Its 26 spare cell groups, derived again on the new outline, are listed as
  ``fdpch``'s.

Views
-----

``make views LEVEL=...`` writes the views of a level into
``build/LEVEL/views``, and builds the routed layout and its GDS first where
they are missing. The files are named after the top cell (``LEVEL`` below).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout merged with the kit's standard cells and SRAM macros, checked
       to hold no TopMetal2 shape
   * - ``LEVEL.lef``
     - abstract: pins, supply pins on TopMetal1, the outline of the L and
       obstructions on Metal1 to Metal5
   * - ``LEVEL.v``
     - scan-inserted netlist of the routed layout, without filler cells
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - extracted parasitics of the routed layout
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing models of the functional mode (115.2 MHz) at 1.08 V, 125 C
       and at 1.32 V, -40 C
   * - ``fdpch480_func_fast_slow.lib``, ``fdpch480_func_fast_fast.lib``
     - timing models of ``fdpch480``'s 138.24 MHz mode at the same two
       corners
   * - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_fast.lib``
     - timing models of the scan shift mode at the same two corners
   * - ``func.sdc``, ``func_fast.sdc`` (``fdpch480``), ``shift.sdc``
     - constraints of each mode for the block's netlist, without the
       sign-off's SDC procedures
   * - ``scan_chains.txt``
     - length and end flops of each scan chain, traced in ``LEVEL.v``
   * - ``spares.csv``, ``spare_groups.csv``
     - every spare instance with its cell, group, place and orientation, and
       each group with its centre, cell count and area
   * - ``spares_in_use.csv``
     - the spare table with a column ``in_use``, 1 for each spare that a
       change has taken (none in the released layouts)
   * - ``cell_list.py``, ``liberty.py``, ``cell_list.sh``
     - the script that derives the approved cell list from the kit's slow
       Liberty, and the command that runs it
   * - ``tables/*.csv``
     - the tables of this document

``cell_list.sh`` writes ``approved.txt`` and ``dont_use.txt`` into the
current folder from the kit under ``$PDK_ROOT`` (``/opt/pdk`` if unset). The
views step runs it and stops if its lists differ from those that synthesis
used. Any instance of the chip that is not on ``approved.txt`` is off the
fab's list.

Outline
-------

.. csv-table:: Outline of ``fdpch``
   :file: integration/fdpch/outline.csv
   :header-rows: 1

.. csv-table:: Outline of ``fdpch480``
   :file: integration/fdpch480/outline.csv
   :header-rows: 1

Coordinates are in um from the block's origin at the lower-left corner. LEF
can give a macro only a rectangular ``SIZE``, so the abstract marks the L in
its ``OBS`` section instead:

- the two rectangles of the L are drawn on the technology's ``OVERLAP``
  layer, which LEF provides for the outline of a block that is not a
  rectangle;
- Metal1 to Metal5 are obstructed over the L only, stopping 0.48 um short of
  each signal pin on the pin's own layer so that a wire can reach the pin from
  outside;
- TopMetal1 carries only the supply pins, and TopMetal2 is not mentioned.

The notch holds no shape of the abstract on any layer. The views step reads
the written abstract back and stops if any obstruction or pin shape lies in
the notch, or if a signal pin does not touch the edge of the L. An abstract
with the pin of ``s_axis_samp_tdata[0]`` moved 100 um into the notch failed
with ``FAIL: pin s_axis_samp_tdata[0] has a shape in the notch``. The chip may
place the down-converter in the notch and route over it on every layer.

Pins
----

.. csv-table:: Pins of ``fdpch``
   :file: integration/fdpch/pins.csv
   :header-rows: 1

.. csv-table:: Pins of ``fdpch480``
   :file: integration/fdpch480/pins.csv
   :header-rows: 1

Signal pins are 0.72 um deep and 0.2 um wide, on Metal2 along the bottom edge
and on Metal3 along the vertical edges. The position is the centre of the pin
along its edge, y on vertical edges and x on the bottom edge. The sample
inputs, ``s_axis_samp_tready`` and ``clk_core`` stand on the notch's
vertical edge and face the down-converter, with ``clk_core`` among the sample
bits. Records leave on the bottom edge, and APB, ``frame_strobe``, the resets
and the test ports enter on the left. Each scan input stands beside its scan
output, one pair in each eighth of the height.

Supply and grid
---------------

.. csv-table:: Supply pins of ``fdpch``
   :file: integration/fdpch/supplies.csv
   :header-rows: 1

.. csv-table:: Supply pins of ``fdpch480``
   :file: integration/fdpch480/supplies.csv
   :header-rows: 1

The supply pins are vertical TopMetal1 straps over the whole height of each
arm, VDD and VSS alternating 50.4 um apart. The straps of the right arm end
below the notch. The chip joins them with horizontal TopMetal2 straps and a
TopVia2 array at every crossing. Where one of the chip's TopMetal2 lines is
wider than 5 um, it must keep 5 um from every other TopMetal2 line that runs
beside it for more than 50 um (the kit's rule TM2.bR), over the block as
anywhere else. The block draws nothing on TopMetal2, so its own layout cannot
break the rule.

The static IR drop inside the block, on the worse rail, is 0.050% of 1.2 V
(0.60 mV) in ``fdpch``, from the recorded sign-off of run record 16, and
0.039% (0.46 mV) in ``fdpch480``, from the recorded sign-off of run record 17,
with the supplies fed at every TopMetal1 pin shape. The chip's grid may take
the rest of the specification's 3% per rail up to the block's TopMetal1
pins, 2.950% (35.4 mV) at ``fdpch``. This holds when every strap is joined.
If the chip feeds fewer straps, the drop along the block's straps grows,
which was not measured.

Power budget
------------

Every figure below is at the typical corner (1.20 V, 25 C), on the final
netlist with extracted parasitics. ``fdpch``'s come from the recorded run of
run record 16, whose layout release 1.9 keeps, and ``fdpch480``'s from the
recorded run of release 1.9 (run record 17).

At 115.2 MHz the figure is the sign-off's power check with the activity of
the whole ``workload`` run. At 138.24 MHz the block does the same work a
chip, and the chip rate does not change with the grade, so every net keeps
its toggles per second except those that toggle at the clock's own rate:
the clock trees and every clock pin behind no clock gate. These switch
8.68/7.23 (1.20) times as often. ``make -f power.mk LEVEL=fdpch480
grade-power`` (``scripts/grade_power.py``) runs the sign-off's own power
script of the recorded run again with every net at the rate of
``clk_core`` scaled by that ratio and every other net as the ``workload``
run left it, and prints the totals at both grades.

The chip's power budget should take the larger figures of the table,
because the sign-off's figure averages a run that includes symbols without
passes and its macro model books the sample-bank reads at about half their
counted energy.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``fdpch``
     - ``fdpch480``
     - Method
   * - sign-off, ``workload`` run average, 115.2 MHz
     - 25.38
     - 28.92
     - the sign-off's power check with the activity of the whole
       ``workload`` run
   * - same work a chip at 138.24 MHz
     -
     - 32.23
     - the line above with the nets at the clock's rate 1.20 times as fast
       (``grade-power``)
   * - counted-access total, 115.2 MHz
     - 30.64
     - 34.32
     - the sign-off's figure with its macro power (2.79 mW) replaced by the
       counted reads and writes of every macro over the same run times the
       Liberty's ``A_CLK`` energy of each (8.05 mW)
   * - one symbol of full traffic, on the sign-off's footing, 115.2 MHz
     - 30.00
     - 35.07
     - the project's own estimate: the routed netlist simulated over the
       ``workload`` run, the 7,680-cycle window in which 96 passes complete
       with the most sample-bank reads, OpenROAD's timer on that window's
       and the whole run's activity, and each instance's sign-off figure
       scaled by its own ratio of window to run
   * - one symbol of full traffic, macros by counted accesses, 115.2 MHz
     - 35.94
     - 41.29
     - the line above with the macros of the window (4.59 mW from the
       timer) replaced by their counted accesses (10.53 mW)

``make -f power.mk symbol-power`` makes the last two figures from a sign-off
run's layout. OpenROAD's timer books a flop's clock-pin energy about half
as high as the sign-off's timer, so the project's unscaled figures for
``fdpch`` (20.79 mW for the whole run, 24.92 mW for the symbol) are lower
than the sign-off's, and the scaled line takes the sign-off's footing. The
SRAM figures rest on the kit's typical Liberty alone and are estimates.

The last three lines of ``fdpch480`` were made on the checkout of its
recorded run (``make -f power.mk LEVEL=fdpch480 power-breakdown`` and
``symbol-power``), where the counted accesses of all seven macros give
8.08 mW over the run against the sign-off's 2.68 mW, and 10.88 mW in the
symbol window against the timer's 4.67 mW. On the release 1.8 layout they
gave 33.86, 34.59 and 40.81 mW against a sign-off figure of 28.46 mW (run
record 16).

Clocks
------

``clk_core`` (115.2 MHz, or 138.24 MHz at ``fdpch480``'s faster grade) and
``pclk`` (50 MHz) are asynchronous. Every crossing between them is inside
the block, through two-flop synchronizers and a toggle handshake, so the
chip needs no relation between the two.

The block contains its own clock trees from the two ports. The SRAM clock
pins are driven by a separate tree that clocks them ahead of the registers,
so that the macro inputs meet their hold times. Both clock pins of every
macro, ``A_CLK`` and ``A_BIST_CLK``, are on that tree. The flow aims the
advance at 1.2 ns at the slow corner in both products (1.08 ns in ``fdpch``
up to release 1.10). The window of ``fdpch480`` was derived again for 7.23 ns. Its
floor is the hold at the macro inputs, which took 1,040 hold cells with the
advance near 1.0 ns, and its ceiling the macro input setup and the hold at
the ports, since a larger advance delays the register tree. The user-state
read (clock to ``A_DOUT`` up to 6.73 ns at slow) needs about 0.5 ns of it
at 138.24 MHz. Both grades share one tree, so the advance is the same at
both.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Advance at slow (ns)
     - Mean register at slow (ns)
     - Advance at fast (ns)
     - Mean register at fast (ns)
   * - ``fdpch``
     - release 1.8, run record 16
     - 1.055 to 1.198
     - 2.334
     - 0.456 to 0.506
     - 1.008
   * - ``fdpch480``
     - release 1.9, run record 17
     - 1.152 to 1.218
     - 2.459
     - 0.475 to 0.509
     - 1.041

The advance is the lead of each macro clock pin over the mean register clock
arrival, which is counted from the port. The figures come from the flow's
final report of each layout. The advance is inside the block and inside its
timing models. The chip sees only the insertion delay from the port to the
earliest and latest sink, which the models give as clock tree arcs (table
below).

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Active
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - low
     - 200 ns
     - the core pipeline, queues, active configuration and record queue,
       and starts every cell's partial sums anew
   * - ``presetn``
     - low
     - 200 ns
     - the APB transfer in progress, the handshake in both domains and the
       configuration registers

Both resets may be asserted and released at any time. Each is synchronized
inside the block in both clock domains, for assertion and release, and both
clocks must run during the minimum length. The effect of each reset alone
and the first accesses after release are specified in :doc:`interface`.

Scan
----

Every register is a scan flop on one of eight chains from ``scan_in[i]`` to
``scan_out[i]``. To shift, hold ``test_mode`` and ``scan_en`` high and both
resets released, and clock ``clk_core`` at up to 25 MHz (``shift.sdc`` and
the shift timing models). In this mode the ``pclk`` domain runs on
``clk_core`` through its clock mux, the reset synchronizers pass the reset
ports straight through and every clock gate is open. ``pclk`` is not used.
The scan outputs are gated by ``test_mode`` and stay low in functional
operation, where ``test_mode`` and ``scan_en`` must be held low.

From ``scan_chains.txt`` of the views, each of ``fdpch``'s eight chains
holds 1,162 flops (9,296 in all, run record 16) and each of ``fdpch480``'s
1,276 (10,208, run record 17), the self-test's flops included. The
spare flops (23 in ``fdpch``, 26 in ``fdpch480``) are on no chain.
Only the shift mode has constraints. Capture cycles (``test_mode`` high,
``scan_en`` low) are not timed by any delivered SDC, and no test patterns
are delivered.

Memories
--------

The seven macros are the kit's single-port SRAMs: four 256x64 sample banks,
a 256x64 path table, a 64x64 partial-sum memory and a 512x64 user-state
memory. Their contents are undefined after power-up. The partial sums need
no clearing, because the first pass of every window starts them anew, and
software must write the control word of every user before traffic
(:doc:`interface`).

From release 1.8 each macro's BIST pins are driven by the block's own memory
self-test (:doc:`spec`, *Memory self-test*). The chip needs no test pin for
it, since the test is started and read over APB in the ``func`` mode, with
``test_mode`` and ``scan_en`` low and both clocks running. The chip's test
program reaches it through the chip's APB:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expected
   * - 1
     - write 0x00000001 to ``MBIST_CTRL`` (0x0020)
     - ``pslverr`` low
   * - 2
     - read ``MBIST_STATUS`` (0x0024) until bit 0 (busy) is clear
     - busy for 12,292 ``clk_core`` cycles (106.7 us at 115.2 MHz, 88.9 us
       at 138.24 MHz) from the write's
       decode when the record queue is empty
   * - 3
     - read ``MBIST_STATUS``
     - 0x00000002 (done, no fail bit)
   * - 4
     - read ``MBIST_FAIL`` (0x0028)
     - 0x00000000

A fail bit ``2 + m`` names the failing macro ``m`` (0 to 3 the sample banks,
4 the path table, 5 the partial sums, 6 the user state), and ``MBIST_FAIL``
gives the element and word of the first mismatch. Writing bit ``8 + m`` of
``MBIST_CTRL`` with the start makes macro ``m`` fail on every read, which
checks the fail path from APB: the status then reads bit ``2 + m`` with done,
and ``MBIST_FAIL`` reads 0x8000_1000 with the macro in bits 18:16.

While the test runs, ``s_axis_samp_tready`` is low, no record is made and the
memory-backed registers (``PATH``, ``EST_*``, ``USER_*``) answer with
``pslverr``. Records already queued leave first, so a sink that holds
``m_axis_rec_tready`` low delays the test. After the test every word of every
macro holds 0x5555_5555_5555_5555 except partial-sum words 0 to 47, which
the block clears, every ``PATH`` register reads 0, and the other
configuration registers keep their values. Software writes the ``PATH``
registers and every ``USER_CTRL`` again before traffic. A core reset ends a
test at once and leaves the memories undefined.

Constraints
-----------

``constraints/func.sdc``, which serves both functional modes with the
``clk_core`` period of each, and ``constraints/shift.sdc`` count every port
budget from the register clock pin nearest the mean clock arrival, which a
procedure of the sign-off command finds once the trees are built. The
delivered SDC files give that pin by name instead, so they read without it.
``scripts/handoff_sdc.tcl`` finds the pins on the routed netlist with the
parasitics of both corners loaded, and ``scripts/handoff_timing.tcl`` reads
each delivered file back at each corner in a session of its own, where any
warning stops the views step.

.. csv-table:: Reference pins and slack of ``fdpch``
   :file: integration/fdpch/constraints.csv
   :header-rows: 1

.. csv-table:: Reference pins and slack of ``fdpch480``
   :file: integration/fdpch480/constraints.csv
   :header-rows: 1

The slack is that of the whole mode at the corner, with the views' own
parasitics. In the mode that the flow aims at (``func`` in ``fdpch``,
``func_fast`` in ``fdpch480``) it agrees within 2 ps with the flow's final
report. The reference pins name instances of ``LEVEL.v``. At the chip level
they take the block's instance path in front. The delivered files propagate
the clocks, because the trees are built.

Timing models
-------------

Each model is written by the place-and-route tool in a session that holds
only its own corner, from its mode's constraints without
``set_driving_cell`` and with the views' parasitics of that corner. The
functional models are ``LEVEL_slow.lib`` and ``LEVEL_fast.lib``, and
``fdpch480_func_fast_slow.lib`` and ``fdpch480_func_fast_fast.lib`` for the
138.24 MHz grade. The shift
models, ``LEVEL_shift_slow.lib`` and ``LEVEL_shift_fast.lib``, are those
with which the chip times its scan chains.
``scripts/compare_models.tcl`` times the same arcs on the model and on the
routed block in each mode and at each corner, with zero port delays, zero
uncertainty, the mode's clocks, case analysis and derates, 20 fF loads and a
0.0966 ns input transition (a breakpoint of the models' tables). In the
shift mode the compared ports are ``scan_in`` and ``scan_out``.

.. csv-table:: Model against block of ``fdpch``
   :file: integration/fdpch/models.csv
   :header-rows: 1

.. csv-table:: Model against block of ``fdpch480``
   :file: integration/fdpch480/models.csv
   :header-rows: 1

Setup, hold and clock-to-output arcs agree with the block within 3 ps in
every mode and at both corners. In ``fdpch480`` the compared arcs of
``func`` and ``func_fast`` are equal. The least pulse width of the model is
larger than the block needs, which is safe. The clock tree arcs are the
insertion delays without the 5% derates, while the block's figures include
them. The chip must derate these arcs itself if it balances its own clocks
against them. The shift models have the same clock tree arcs as the
functional ones. In shift mode ``clk_core`` also reaches the ``pclk``
registers through their clock mux, but none of them is its earliest or
latest sink.

In the shift models every port that is not held constant is timed against
``clk_core`` at 40 ns, the APB ports included, as ``shift.sdc`` constrains
them.

The models leave out:

- the ports that a mode holds constant or does not use. In the functional
  models ``test_mode`` and ``scan_out`` have no arcs, and in the shift models
  ``test_mode``, ``scan_en``, ``rst_core_n``, ``presetn`` and ``pclk`` have
  none. Capture cycles are in no model;
- the bound on the reset inputs in the functional models. ``set_max_delay``
  from ``rst_core_n`` and ``presetn`` to the reset synchronizers, and the
  false hold path beside it, end at pins inside the block, and the model
  writer drops exceptions with ``-to`` or ``-through`` (it warns so in its
  log). Both ports therefore get ordinary setup and hold arcs against both
  clocks in place of the bound;
- ``apb_paddr[1:0]`` and ``apb_penable``, which the block does not read;
- the sign-off's parasitic corners. Both SPEF files and every model use
  the flow's single nominal extraction model, while sign-off uses maximum
  wiring at the slow corner and minimum at the fast one (about 11% either
  way). On the release 1.0 layout sign-off measured the mean ``clk_core``
  register arrival at the slow corner at 2.128 ns against the views' 2.000 ns
  (run record 05). That comparison was not repeated for later layouts.

Sources of the figures
----------------------

The five tables of each level and its spare groups are written by ``make
views`` (``scripts/pin_table.py`` from ``final.def``,
``scripts/view_tables.py`` from the timing sessions,
``scripts/spare_table.py`` from ``final.def``) and copied here by ``make
integration-tables``. The text takes the macro clock advance from
``build/LEVEL/pnr/reports/final.txt``, the IR drop, power and the sign-off
clock arrival from the whole sign-off run, the power of the 138.24 MHz grade
from ``make -f power.mk LEVEL=fdpch480 grade-power`` on that run, and the
chain lengths from ``scan_chains.txt``. These figures must be taken again
from each new routed layout.
