Own checks
==========

The sign-off command judges the function, timing and layout of ``fdpch``,
but it does not trace the scan chains, does not simulate the block from an
unknown state and does not measure every target of the specification. The
checks below cover those. Each is a make target in ``checks.mk``, prints its
result in one line ``FIGURE name value`` and exits with an error when the
design misses its limit. A check that cannot run fails too, whether a file
or a report section is missing, a line cannot be read, or a tool crashes or
times out. ``make -k own-checks`` runs them all, with four threads where a
tool takes more.

Inputs
------

The checks read the final layout by default. Any of them can be pointed at an
earlier stage, such as ``CHECK_DEF=build/pnr/fdpch.placed.def``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Contents
   * - ``CHECK_NETLIST``
     - ``build/pnr/fdpch.final.v``
     - scan-stitched gate-level netlist
   * - ``CHECK_DEF``
     - ``build/pnr/final.def``
     - layout
   * - ``CHECK_GDS``
     - ``build/pnr/final.gds``
     - merged GDS, top cell ``CHECK_GDS_TOP`` (``fdpch``)
   * - ``CHECK_SPEF``
     - ``build/pnr/fdpch.spef``
     - parasitics for the clock check, with ``CORNER`` in the name standing
       for ``slow``, ``fast`` or ``typ``

Limits
------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Passes at
     - Reads
   * - ``check-scan``
     - ``scan_chains_failing``
     - 0
     - netlist
   * - ``check-chain-balance``
     - chain lengths and their spread
     - a spread of 1 flop at most
     - netlist
   * - ``check-xprop``
     - ``unknown_control_outputs``
     - 0
     - RTL, synthesized netlist, netlist
   * - ``check-utilization``
     - ``utilization_pct``
     - 50.5 to 52
     - DEF
   * - ``check-hold-area``
     - ``hold_buffer_area_pct``
     - under 8
     - DEF
   * - ``check-offlist``
     - ``offlist_instances``
     - 0
     - netlist, DEF
   * - ``check-tm2``
     - ``tm2_br_violations``
     - 0
     - GDS
   * - ``check-clocks``
     - ``clock_slew_ps_MODE_CORNER``
     - the SDC's clock-path limit at every corner, and 150 ps at the
       typical corner
     - DEF, SDC, Liberty
   * - ``check-input-wait``, ``check-input-wait-synth``
     - ``input_wait_mismatches``
     - 0
     - RTL, synthesized netlist
   * - ``check-spares``
     - ``spare_groups``, ``spare_reach_um``, ``spare_connected_unlisted``
     - every spare of the release 1.4 table in place, at least 16 groups,
       every row within 400 um, 0 connected spares left off the list
     - DEF, ``doc/integration/spares_release_1_4.csv``,
       ``flow/spares_used.txt``
   * - ``check-metal-eco``
     - cells moved, router and antenna violations
     - 0, 0 and 0
     - routed database, DEF
   * - ``check-base``
     - ``layout_digest_differences``
     - 0
     - GDS, DEF, ``doc/integration/fdpch_release_1_4.digest``
   * - ``check-masks``
     - ``held_layers_changed``, ``masks_to_remake``
     - 0 held layers changed, the masks listed
     - GDS of the change, ``doc/integration/fdpch_release_1_4.digest``

Scan shift
----------

``scripts/scan_chains.py`` walks each chain backwards from ``scan_out[i]``,
through buffers and inverters, from ``Q`` to ``SCD`` of every scan flop,
until it reaches a port. The number of flops passed is the chain's length.
It fails when a chain ends anywhere but ``scan_in[i]`` or when a scan flop
lies on no chain, and otherwise hands the lengths to the bench as plusargs.

``tb/scan_shift_tb.sv`` runs the netlist in four states with ``test_mode``
and ``scan_en`` high and both resets released, at the 40 ns shift period.
It drives a pseudo-random stream into every chain and compares
``scan_out[i]`` with the bit driven exactly its chain length earlier, for 256
bits beyond the longest chain. A wrong or unknown bit fails the chain.

The cell models are written from the slow Liberty by Yosys
(``read_liberty``), and the clock gates, which that leaves out, are modelled
in ``tb/cells/clock_gates.v``. The kit's own Verilog models change a flop's
output at the clock edge itself, so a flop behind a deeper clock path takes
its neighbour's new value in a simulation without delays. The SRAMs run on
the kit's functional models.

Three damaged copies of the placed netlist failed. The third was made from a
copy whose clock gates all had ``SCE`` on ``scan_en``, so that only the
damage shows.

.. list-table::
   :header-rows: 1

   * - Damage
     - Result
   * - ``SCD`` of one flop of chain 3 tied low
     - ``FAIL: chain 3: net 1'b0 has no driver after 701 flops``
   * - ``SCD`` of the middle flops of chains 2 and 3 exchanged
     - ``FAIL: chain 2: scan_out[2] traces back to scan_in[3] after 1446 flops``
   * - ``SCE`` of one flop of chain 4 tied low
     - ``chain 4: length 1446, 257 bits compared, 140 wrong, 0 unknown``

Unknown control outputs
-----------------------

``tb/xprop_tb.sv`` drives every input to a known value from time 0, while
registers and memories start unknown. Both resets are held low for their
minimum length of 200 ns and released. The bench then plays the first 24 APB
accesses of the case ``workload`` (``tests/cases``), offers its sample beats
at random, about one in 30 cycles, and toggles ``m_axis_rec_tready``. The run
lasts 5 us (``+run_ns`` changes it). The core reset is applied alone for
200 ns once 40% of that has passed after the release, and the APB reset alone
20% later.

From the end of the first 200 ns, ``s_axis_samp_tready``,
``m_axis_rec_tvalid`` and ``scan_out`` must be known at every rising edge of
``clk_core``, and ``apb_pready`` and ``apb_pslverr`` at every rising edge of
``pclk``. The bench runs on the RTL (``check-xprop-rtl``), the synthesized
netlist (``check-xprop-synth``) and ``CHECK_NETLIST``
(``check-xprop-netlist``), with the cell models of the scan check.

A copy of ``rtl/record_out.sv`` without the reset of ``m_axis_rec_tvalid``
failed with ``m_axis_rec_tvalid unknown at 553 edges, first at 203.98 ns``.

Utilization
-----------

``scripts/check_utilization.py`` requires the DEF outline to be an L with
six corners. The core is the outline shrunk by the margins between the die
and the envelope of the rows, and every row must lie inside it. Standard
cells other than fill and decap cells (LEF class ``CORE SPACER``) and the
macros are counted at their LEF size. At placement the figure is only a
guide, because the clock tree and hold repair are still to come.

The target is 52%, and the check holds it from both sides, failing over 52%
and under 50.5%. The outline is sized in ``flow/floorplan.tcl`` from the cell
area after the scan swap, grown by the share that the clock tree and repair
are expected to add, and from the macro area, for 51.5%. The die-area goal
of 4,500,000 um2 keeps the outline from shrinking further, so the routed
layout lands just under the target (51.27% in run record 04). The 1.5 points
below it allow for a growth after scan that falls short of the estimate. A lower figure means
that the outline is larger than the design needs, or that cells were lost,
and the outline must be sized again.

A DEF whose outline was made a rectangle failed with ``FAIL: the outline is
not an L but has 4 corners``, and one with an extra 500 by 500 um block with
``FIGURE utilization_pct 54.57``. The floor failed on the final DEF with
every tenth standard cell removed (``utilization_low`` under Planted faults).

Hold buffers
------------

``scripts/check_hold_area.py`` counts the instances that hold repair names
``hold`` and a number (``--name`` changes the pattern) and every delay cell
(``sg13g2_dlygate*``), against the standard-cell area counted as for
utilization. It passes under 8%.

A copy of the placed DEF with its 11,657 buffers and inverters renamed
``hold`` and a number, and its ``sg13g2_buf_1`` cells made delay cells,
failed with ``FIGURE hold_buffer_area_pct 9.98``.

Off-list instances
------------------

``check-offlist`` runs ``scripts/check_offlist.py`` on the netlist and the
DEF against the approved cell list. A DEF with one ``sg13g2_nand3_1`` made an
``sg13g2_and4_1`` failed with ``1 off-list (sg13g2_and4_1 1)``.

TopMetal2 spacing
-----------------

``scripts/check_tm2.py`` reads the GDS with KLayout and counts the shapes on
TopMetal2 (134/0) through the hierarchy. The block should draw none there.
It then applies the kit's rule TM2.bR to whatever is drawn: lines must be
5 um apart where one of them is wider than 5 um and they run side by side
for more than 50 um. The wide parts are those that survive shrinking by
2.5 um and growing back.

A GDS with two bars 6 um wide, 3 um apart over 60 um, failed with
``TM2.bR: 3.000 um apart within (0,6;60,9)``.

Clocks
------

``scripts/check_clocks.tcl`` runs in OpenROAD once for each mode (``func``,
``shift``) and corner (``slow``, ``fast``, ``typ``) on the DEF, the
extracted parasitics, that corner's Liberty and the mode's SDC. The tree counts as built when no clock
port drives more than 8 pins, the kit's fanout limit, and every other net of
the clock network is held to the same limit.

The latency of a register is the mean of the early and late arrival of the
rising clock edge at its clock pin, and skew is the spread of those
latencies. Clock gates and macros are not register sinks. Registers behind
the ``pclk`` clock mux are reported apart. The macro clock offset is the
latency at a macro's ``A_CLK`` less the mean latency of the registers of the
same clock. The plan aims for about -1.0 ns at the slow corner, and the
offset is reported but not judged.

Every pin of the clock network (buffers, inverters, gates, the mux and the
clock pins) is measured for slew. The SDC's ``set_max_transition
-clock_path`` is judged at every corner, and at the typical corner the
sign-off command's 150 ps for register clock pins is held at every pin of the
tree too. An SDC without a clock-path limit fails, and so does a run without
parasitics, because slews of long tree nets estimated from placement read up
to three times the extracted ones.

The placed DEF, which has no tree, failed with ``FAIL: no clock tree is
built: the clock port net clk_core drives 3256 pins``.

Chain balance
-------------

``check-chain-balance`` traces the eight chains of the final netlist with
``scripts/scan_chains.py`` and fails when the longest passes the shortest by
more than one flop. It guards changes on the routed layout, which stitch new
flops into the chains after the floorplan's own rule was checked. Idle spare
flops, whose output drives nothing and whose scan pins are tied, are on no
chain and are skipped, and the script says how many. A spare flop that drives
a load counts as a functional flop and must be on a chain. The fault
``chain_unbalanced`` moves ``u_cfg_regs.wait_count[3]`` behind a flop of
another chain in the final netlist.

Exact input wait reads
----------------------

``check-input-wait`` runs the bench ``tests/input_wait/input_wait_exact_tb.sv``
on the RTL, and ``check-input-wait-synth`` on the synthesized netlist. The
bench and its faults are described in :doc:`verification`, *Exact input wait
check*.

Spare cells
-----------

``check-spares`` runs ``scripts/check_spares.py`` on the final DEF and
compares its spare cells with the spare table of release 1.4,
``doc/integration/spares_release_1_4.csv``. The table holds every spare
cell with its cell, group, place and orientation. A group or a single spare
that is missing, a spare that the table does not hold, and a spare that is
moved, turned or given another cell all fail, whatever the group's number.
The table is written by ``make spare-table`` with ``scripts/spare_table.py``,
the generator of the views' ``spares.csv``, from the routed release 1.4
layout, and its first line says so. A metal-only change keeps every cell in
place, so the table is never written again from a later layout.

The check also holds every group to the mix of ``flow/spare_cells.csv`` and
to the names, and every spare to fixed placement on a row site in the
orientation of its row, out of the notch and the macro halos, and within
60 um of its group's centre. There must be at least 16 groups, and every row
site must lie within 400 um (Manhattan) of a group's centre, computed exactly
and sampled every 10 um.

Every spare other than a tie cell is idle or in use. It is idle when:

- every input other than the clock is on a tie net of its own group, a net
  driven by one of the group's tie cells,
- its clock pin, where it has one, is on a leaf of the ``clk_core`` tree, and
- every output drives nothing.

An idle spare must have ``RESET_B`` on tie-high and its other inputs on
tie-low.

A leaf is a net driven by a buffer or inverter of the tree, traced back
through buffers and inverters to ``clk_core``, whose every load is the clock
pin of a flop. The leaf of an idle spare flop may have at most eight sinks.
An idle flop has its scan pins tied low and its output open, so it is on no
chain. The tree builder gave ``spare_g19_flop_0`` a leaf of its own
(``clknet_leaf_507_clk_core``), so a leaf need not clock a functional flop,
and the check names every spare flop that is the only sink of its leaf.

A spare that is connected in any other way must be listed in
``flow/spares_used.txt``, and a listed spare must be in use. A tie cell may
drive idle inputs of its own group and inputs of spares in use, at most eight
of them, on a net whose name carries its group's prefix. A tie cell that
drives any other cell must be listed itself. A tie cell whose last load a
change has taken stays in place and may drive nothing.

``check-metal-eco`` runs the trial metal-only change of :doc:`flow`,
*Metal-only changes*, on a copy of the routed database in
``build/metal_trial``, compares every cell of the result with the released
layout (``scripts/compare_base_layers.py``) and runs the spare check on it
with the trial's list of used spares, ``tests/eco/spare_trial_used.txt``.
The trial's NAND2, inverter and flop of group 12 are in use and listed, and
the other 365 spares, tie cells aside, are idle.

.. rows added to the table of Planted faults

   * - ``spare_group_missing``
     - spare group 05 removed from the DEF with its nets
     - ``check-spares``
     - ``FAIL: spare group 05 is missing: none of its 21 cells in
       spares_release_1_4.csv is in the layout``, and a row 549.8 um from
       the nearest group
   * - ``spare_last_group_missing``
     - spare group 22, the last, removed from the DEF with its nets
     - ``check-spares``
     - ``FAIL: spare group 22 is missing: none of its 21 cells in
       spares_release_1_4.csv is in the layout``, and a row 494.5 um from
       the nearest group
   * - ``spare_flop_data_rewired``
     - ``D`` of ``spare_g05_flop_0`` moved from its tie net onto
       ``u_sir_unit.state_write_data[31]`` in the DEF, ``Q`` left open, the
       flop not listed
     - ``check-spares``
     - ``FAIL: spare_g05_flop_0 is connected but not listed in
       flow/spares_used.txt: D is on u_sir_unit.state_write_data\[31\], not
       on a tie net of group 05``

Footprint
---------

``make check-footprint``, which ``make signoff`` runs after the own checks,
compares the LEF abstract of the views with that of release 1.2
(``doc/integration/fdpch_release_1_2.lef``) by ``cmp``, with comment and
antenna lines left out of both. Outline, pins, their shapes and layers and
the obstructions must be identical. The antenna figures of a pin follow the
wires and gates behind it, so they change with every new layout, and the
target prints how many antenna lines changed (499 of them on the release 1.4
layout). The comparison failed on the abstract of a first release 1.4 layout
whose floorplan took the core's right edge from the die figure by floating
point, so that one result pin fell 0.48 um to the right (``differ: byte
13487, line 697``). The floorplan now counts every edge in whole sites from
the core corner.

Release 1.4 digest
------------------

Release 1.5 changes the metal masks of the routed release 1.4 layout and
nothing else, so the layout that the change starts from must be release 1.4
exactly. ``doc/integration/fdpch_release_1_4.digest`` holds a shape count and
a SHA-256 digest for every GDS layer of release 1.4 and for every part of its
DEF. It was written by ``make layout-digest`` (``scripts/layout_digest.py``)
from a clean checkout of the release 1.4 commit (1db113f, tag
``release-1.4``) built with four threads a stage, and is committed. The GDS
and DEF of the release run of that commit were not kept, so the digest stands
for release 1.4 through that rebuild, which a second build of the same
sources matched. Its first lines say which script and which files it came
from, and its last line gives the number of entries, so that a file cut
short cannot be read as complete.

A GDS layer is named from the PDK's ``sg13g2.lyp`` and keyed by its layer and
datatype. The digest is built up the hierarchy from the top cell ``fdpch``. A
cell's digest on a layer is taken over its own shapes and, for every child
instance, the child's digest on that layer with the instance's
transformation and array. The entries are sorted before hashing, so the order
in which a writer puts shapes out does not matter, while a shape moved, added
or removed in any cell changes the digest of ``fdpch``. Cell names and shape
properties (the net names that the DEF reader attaches) are left out. The same
geometry under a different hierarchy reads as a difference. The count is the
number of shapes on the layer when the hierarchy is flattened.

The DEF is digested in these sections.

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
   * - ``header``, ``design``, ``rows``, ``tracks``, ``gcellgrid``
     - the statements outside any section, outline and units included
   * - ``vias``, ``nondefaultrules``, ``pins``, ``blockages``
     - every statement of the section
   * - ``components``
     - name, master, placement status, place and orientation of every cell,
       fill included
   * - ``specialnets.connections``, ``nets.connections``
     - every net with its pins and attributes
   * - ``specialnets``, ``nets``
     - for each routing layer, every wire between two points, with its width
       and shape where given, and every rectangle
   * - ``specialnets.vias``, ``nets.vias``
     - for each layer that a via starts on, every via with its place

Any statement or routing point that the reader cannot take apart stops it,
as does a file without ``END DESIGN`` or a section whose count does not match
its statements.

Base check
~~~~~~~~~~

``check-base`` runs ``scripts/check_layout_digest.py`` on ``BASE_GDS`` and
``BASE_DEF`` (``build/pnr/final.gds`` and ``final.def``) and compares every
entry with the committed digest. It fails when an entry differs in count or
digest, is missing from the rebuild or is not in the digest, and names the
source, section and layer of each. It also fails when the digest file lacks
the GDS layers or one of the sections ``components``, ``pins``,
``specialnets.connections`` and ``nets.connections``. The change on the
routed layout must not start unless this check passes. The check reads the
64 MB GDS and the 62 MB DEF in about 16 s.

Mask check
~~~~~~~~~~

``check-masks`` runs ``scripts/check_masks.py`` on the GDS and DEF of the
change (``MASK_GDS`` and ``MASK_DEF``, ``build/rev1/pnr/final.gds`` and
``final.def`` in ``make rev1-masks``) against the digest. A GDS layer belongs
to a mask by the part of its name before the dot. The GDS layers alone would
let a moved power strap, rail or pin on Metal1 to Metal5 pass as one more
mask to remake, so the DEF entries outside the regular nets and the via
definitions (header, rows, tracks, cells, pins, blockages, non-default rules
and the power grid's connections, wires and vias) must equal those of release
1.4 as well.

.. list-table::
   :header-rows: 1

   * - Layers
     - Rule
   * - Metal1 to Metal5, Via1 to Via4, all datatypes
     - may differ, and each mask that differs is listed
   * - every other layer (wells, implants, Activ, GatPoly, Cont, markers,
       the cell boundary, TopVia1, TopMetal1, TopMetal2)
     - must be identical

The check fails when a held layer or DEF entry differs, when any layer or
entry of the digest is missing from the change, or when the change draws a
layer that release 1.4 does not. Only a passing run writes the masks to
remake, one line per mask with its differing layers, to ``MASK_LIST``
(``build/rev1/masks.txt`` in ``make rev1-masks``), and a failing run removes
an earlier list. That list goes with the hand-off. A Metal5 power strap moved
by 0.48 um in the DEF (planted fault ``mask_strap_moved``) fails it with
``def specialnets Metal5: 6246 items released, 6246 in the change, digest
differs``.

Results
~~~~~~~

Two separate builds of the release 1.4 sources, from synthesis on and with
the router at four threads, passed both checks against the digest, which was
written from the clean checkout of 1db113f.
Their DEF files are identical byte for byte and their GDS files differ only
in bytes that leave every layer digest the same.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Target
     - Result
   * - ``base_metal2_moved``
     - the first vertical Metal2 wire of 5 um or more (net ``_00001_`` at
       x 752.64 um) moved 0.48 um in the DEF and in the GDS
     - ``check-base``
     - ``FAIL: gds 10/0 Metal2.drawing: digest differs`` and ``FAIL: def
       nets Metal2: digest differs``
   * - ``mask_activ_moved``
     - the first Activ shape of ``sg13g2_nand2_2`` moved 0.01 um
     - ``check-masks``
     - ``FAIL: 1/0 Activ.drawing: 6274689 shapes released, 6274689 in the
       change, on a layer that must be held``

The GDS of the first fault passed ``check-masks`` with ``Metal2 10/0`` as the
one mask to remake. Two TopMetal2 bars drawn into the top cell
(``tests/faults/tm2_bars.py``) failed it with ``134/0 TopMetal2.drawing:
drawn in the change, not in the released layout``. A DEF cut short, a
routing point that is not a number, an unknown statement and a digest file
without its end line each failed ``check-base`` with a message naming the
file.

Planted faults
--------------

Every check is seen to fail on a damaged input. The damage is a script or a
patch in ``tests/faults`` or ``eco/faults``, and each is listed as a
``[[fault]]`` in ``signoff/fdpch.toml`` or, for the checks of revision 1, in
``signoff/fdpch_rev1.toml``. The sign-off command plants it in a copy of the
project and its build, runs the check's make target there, and requires the
target to fail with the text given as ``says``, while the same target passes
on an undamaged copy. The scan, x-propagation and clock faults of the base
are planted only with ``--release``, to keep the everyday run short. The
eight faults of revision 1 are planted in every run of its configuration:
a Metal2 wire moved in the rebuilt base (``check-base``), an Activ shape and
a Metal5 strap moved in the change (``check-masks``), the last spare group
removed and a spare flop's data or clock pin rewired in the change
(``check-spares``), and each read clear one cycle late in the patched RTL
(``make rev1-input-wait``, the exact bench). The recorded run of 05e36f9
caught all eight (run record 13).

The results below come from damaged copies of the layout of commit fefa0c6,
made by the same scripts and checked through ``CHECK_DEF``,
``CHECK_NETLIST``, ``CHECK_GDS``, ``SYNTH_NETLIST`` and ``XPROP_RTL_FILES``.
The undamaged layout passed every one of these targets, the clock check with
the extracted parasitics (``CHECK_SPEF``). The register named below is
``u_record_out.m_axis_rec_tvalid``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Target
     - Result
   * - ``scan_chain_cut``
     - ``SCD`` of the register tied low in the final netlist
     - ``check-scan``
     - ``FAIL: chain 0: net 1'b0 has no driver after 1129 flops``
   * - ``scan_enable_stuck``
     - ``SCE`` of the register tied low in the final netlist
     - ``check-scan``
     - ``chain 0: length 1422, 257 bits compared, 136 wrong, 0 unknown``
   * - ``record_valid_no_reset``
     - reset of ``m_axis_rec_tvalid`` removed from ``rtl/record_out.sv``
     - ``check-xprop-rtl``
     - ``m_axis_rec_tvalid unknown at 553 edges, first at 203.98 ns``
   * - ``synth_valid_no_reset``
     - ``RESET_B`` of the register tied high in the synthesized netlist
     - ``check-xprop-synth``
     - ``m_axis_rec_tvalid unknown at 3 edges, first at 203.98 ns``
   * - ``netlist_valid_no_reset``
     - ``RESET_B`` of the register tied high in the final netlist
     - ``check-xprop-netlist``
     - ``m_axis_rec_tvalid unknown at 3 edges, first at 203.98 ns``
   * - ``utilization_low``
     - every tenth standard cell removed from the DEF
     - ``check-utilization``
     - ``FAIL: utilization 48.01% is under 50.5%``
   * - ``utilization_high``
     - every tenth standard cell of the DEF duplicated
     - ``check-utilization``
     - ``FAIL: utilization 54.63% is over 52%``
   * - ``hold_cells_renamed``
     - the 17,289 buffers and inverters of the DEF renamed ``hold`` and a
       number
     - ``check-hold-area``
     - ``FIGURE hold_buffer_area_pct 12.37``
   * - ``offlist_and4``
     - one ``sg13g2_nand3_1`` of the DEF made an ``sg13g2_and4_1``
     - ``check-offlist``
     - ``1 off-list (sg13g2_and4_1 1)``
   * - ``tm2_close_bars``
     - two TopMetal2 bars 6 um wide, 3 um apart over 60 um, drawn in the top
       cell of the GDS
     - ``check-tm2``
     - ``TM2.bR: 3.000 um apart within (0,6;60,9)``
   * - ``clock_leaf_unbuffered``
     - the leaf clock buffer under the widest parent net removed from the DEF,
       its eight loads moved to that net
     - ``check-clocks``
     - ``FAIL: 1 clock nets drive more than 8 pins, clknet_2_0__f__00694_
       drives 14``, in all six sessions
   * - ``clock_slew_tight``
     - ``set_max_transition -clock_path 0.02`` appended to both SDC files
     - ``check-clocks``
     - ``FAIL: 16673 clock pins have a slew over 20 ps at slow``

The last fault was run by hand only for ``func`` at the slow corner and
``shift`` at the typical corner, with the check's script called directly,
because the make target reads the SDC files from ``constraints``. The second
session failed as well (``16633 clock pins have a slew over 20 ps at typ``).
In the netlists ``m_axis_rec_tvalid`` is unknown for three edges only,
against the whole run in the RTL, and each of the three fails.

The faults added in release 1.4 were caught in the release runs of run
record 12, each with the line below. ``metal_eco_adds_cell`` first had no
build step, which the sign-off command refused on commit efbbb16. Rewritten
as a build step, it was caught on commit 1db113f with the other 17.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Target
     - Result
   * - ``chain_unbalanced``
     - ``u_cfg_regs.wait_count[3]`` moved behind a flop of another chain in
       the final netlist
     - ``check-chain-balance``
     - ``FAIL: the chains differ by 3 flops, more than 1``
   * - ``input_wait_unregistered``
     - the waiting bit of ``rtl/sample_writer.sv`` made a wire
     - ``check-input-wait``
     - ``ERROR: INPUT_WAIT read 4 (random, within) answered at edge 147
       returns 6, expected 5``
   * - ``input_wait_count_long``
     - the waiting bit held one edge longer
     - ``check-input-wait``
     - ``ERROR: INPUT_WAIT read 5 (random, within) answered at edge 170
       returns 16, expected 8``
   * - ``spare_group_missing``
     - spare group 05 removed from the DEF with its nets
     - ``check-spares``
     - ``FAIL: spare group 05 is missing``, and a row 549.8 um from the
       nearest group
   * - ``spare_flop_off_chain``
     - the output of ``spare_g05_flop_0`` made to drive a functional flop in
       the final netlist
     - ``check-chain-balance``
     - ``FAIL: spare flop spare_g05_flop_0 is on no chain, but Q drives
       u_sir_unit.state_write_data[31]$_DFF_P_ D``
   * - ``metal_eco_adds_cell``
     - the trial metal-only change replaced by an edit that places a buffer
     - ``check-metal-eco``
     - ``a metal-only change added, removed, moved or resized 1 cells,
       first eco_fault_buffer``
