Closure layout: outline, clock-path slew and tie cells
=====================================================

The layout of commit 38e748d was built by ``make route gds`` on four threads
(about a minute from netlist to GDS) on the frozen RTL of fefa0c6. It differs
from the layout of run record 03 in three ways:

- the outline is sized for 51.5% with a growth of 1.10 after scan, so that
  the die stays within the goal of 4,500,000 um2 (it was 4,550,277 um2);
- both modes limit clock-path transitions to 0.23 ns, and the clock check
  reads every pin of the trees on extracted parasitics;
- tie nets are held whole through global placement and then split by
  location into groups of at most eight loads with a tie cell each.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 03
     - This run
   * - die (bounding box of the L)
     - 2,611.2 x 1,742.6 um, 4,550,277 um2
     - 2,594.4 x 1,731.2 um, 4,491,527 um2
   * - notch corner
     - 1,566.72, 960.12 um
     - 1,556.64, 952.56 um
   * - core of the L
     - 3,639,066 um2
     - 3,590,161 um2
   * - standard-cell area after routing
     - 1,201,151 um2
     - 1,174,116 um2
   * - utilization of the L
     - 51.3%
     - 51.27%

The growth after scan came out at 1.094 (1,174,116 um2 from 1,072,958 um2
after the swap), under the 1.10 that the outline was sized for, so the
utilization lands under the 51.5% aim and inside the check's band of 50.5% to
52%.

Tie cells
---------

Synthesis leaves a single ``sg13g2_tiehi`` whose net reaches the reset pins
of the 5,306 flops without a reset, and a single ``sg13g2_tielo`` for the
constant SRAM pins. In run record 03 timing-driven global placement buffered
the first net with 1,096 buffers (``rebuffer*`` cells behind the tie cell),
and repair then gave each of the 1,315 constant SRAM pins a tie cell of its
own. Neither the buffers nor most of the tie cells serve the function. Held
out of repair and split by location, the same loads now take 833 tie cells
and no buffer. The repair at global placement added 3.40% of area instead of
4.24%.

Instance composition
--------------------

``scripts/instance_count.py`` classifies every instance of ``final.def`` by
its master and its connections. Cells of the synthesized netlist are logic,
flops, clock gates and buffers of synthesis. Added cells are clock tree
(buffers from a clock port through buffers, gates and the clock mux), port
buffers (the first cell at a port, with the scan input delay cells and scan
output gates), the scan enable tree (buffers from ``scan_en``), reset trees
(added buffers that reach reset pins), buffers behind tie cells, hold cells
(named by hold repair), other repair buffers and logic resized or rebuilt by
repair.

.. list-table::
   :header-rows: 1

   * - Group
     - Run record 03
     - This run
     - Area this run (um2)
   * - logic
     - 24,367
     - 24,398
     - 306,967
   * - buffers and inverters of synthesis
     - 2,130
     - 2,131
     - 11,703
   * - flops
     - 11,373
     - 11,373
     - 722,646
   * - clock gates
     - 291
     - 291
     - 8,976
   * - tie cells
     - 1,315
     - 833
     - 6,046
   * - clock tree
     - 2,354
     - 2,639
     - 37,972
   * - port and scan port buffers
     - 251
     - 264
     - 2,355
   * - scan enable tree
     - 2,340
     - 2,247
     - 15,934
   * - reset trees
     - 1,187
     - 1,222
     - 9,326
   * - buffers behind tie cells
     - 1,096
     - 0
     - 0
   * - repair buffers
     - 5,343
     - 5,171
     - 36,029
   * - hold cells
     - 2,727
     - 1,560
     - 12,035
   * - antenna diodes
     - 2
     - 3
     - 16
   * - logic changed by repair
     - 377
     - 348
     - 4,128
   * - total, macros and fill apart
     - 55,153
     - 52,480
     - 1,174,133

The layout adds about 11,700 instances to the synthesized netlist. The
fanout limit of 8, which the kit's Liberty sets on every net, accounts for
most of them: the clock tree has 11,373 register sinks, ``scan_en`` reaches
11,664 pins and the reset trees more than 6,000, so each needs a tree of
buffers of fanout 8. Hold cells serve the SRAM inputs, whose clocks lead by
about 1.0 ns. The remaining repair buffers mend slew, load and fanout on wide
data nets (APB write data, sample words, path-table data) and rebuffer timing
paths.

Clock-path slew
---------------

The clock check of run record 03 read 336.9 ps at ``clkbuf_1_0_0_clk_core/A``
at the typical corner, with 76 pins over 150 ps. It had read that layout
without parasitics, so every wire was estimated from placement. On the same
layout with extracted parasitics the worst pin reads far less:

.. list-table::
   :header-rows: 1

   * - Layout, parasitics
     - slow
     - typical
     - fast
   * - record 03, estimated from placement
     -
     - 336.9 ps, 76 pins over 150 ps
     -
   * - record 03, the flow's extraction
     - 157.5 ps
     - 105.9 ps
     -
   * - record 03, the sign-off's extraction of each corner
     - 175.3 ps
     - 118.3 ps
     - 86.0 ps
   * - this run, the flow's extraction
     - 174.6 ps
     - 114.2 ps
     - 79.7 ps

The constraints now set ``set_max_transition -clock_path 0.23`` in both
modes, the slow-corner image of the sign-off's 150 ps at typical
(:doc:`../doc/flow`), and the clock check fails without extracted
parasitics. ``make check-clocks`` passes in both modes at all three corners.
The worst pin is the input of a leaf buffer of the macro tree
(``clkbuf_leaf_3_macro_clock/A``), whose nets span the arms of the L. The
macros lead the mean register by 0.823 to 0.959 ns at slow and 0.360 to
0.407 ns at fast in the flow's final report, against 0.944 to 1.012 and 0.410
to 0.433 ns in record 03. At tree building the estimate put every macro
within 0.956 to 0.962 ns; after routing, the branch to banks 2 and 3 under
the notch is 0.13 ns slower than estimated (0.824 ns ahead, against 0.918 to
0.960 ns for the other five macros, in the clock check). Hold at the macro
inputs still has 0.092 ns at fast in the flow's report, and the sign-off's
hold slack covers them. The spread of ``clk_core`` arrivals over all
11,286 register sinks at slow, as the clock check reads it with the flow's
extraction, fell from 0.273 ns to 0.210 ns.

Channel between the path table and the partial sums
---------------------------------------------------

``scripts/channel_congestion.py`` counts, on every gcell edge, the nets whose
global route guides cross it, and divides by the tracks of the layer less
the router's adjustment (gcells of 7.2 um). Guides include pin access, so
the figures run higher than the router's own count, which left one gcell
edge over its adjusted capacity in the whole die. The channel is compared
with every used edge of the die::

    channel 10.1 to 794.6 um wide, 130.1 to 300.1 um high, gcells of 7.20 um
    layer    region    capacity  mean use   worst  edges over 80%  over 100%
    Metal2   channel       5.25     23.6%  133.3%              16          2
    Metal2   die           5.25     43.5%  133.3%            1463          2
    Metal3   channel       8.50     38.5%  105.9%             317         11
    Metal3   die           8.50     41.4%  105.9%            2782         54
    Metal4   channel      12.75      8.3%   62.7%               0          0
    Metal4   die          12.75     27.0%   94.1%             100          0
    Metal5   channel      14.45     28.2%   83.0%              18          0
    Metal5   die          14.45     25.6%   90.0%              43          0

The channel is used less than the die on average on Metal2 to Metal4 and
slightly more on Metal5. Its worst edges on Metal2 and Metal3 equal the
die's worst, at the mouths of the macro pins. Detailed routing left no
marker there.

Router markers
--------------

The 67 markers that the router reports are all of type ``Short``, one for
each port on the notch's vertical edge, between the port's Metal3 pin shape
and the obstruction that the router puts outside the die polygon. Each is
2 nm wide and straddles the edge (x = 1,556.64 um). The cause and the reason
for keeping the pins on the edge are in :doc:`../doc/flow` (*Routing*).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow / fast (ns)
     - Cells
   * - placement (ideal clocks)
     - +0.533
     -
     - -0.693 / -0.288
     -
   * - clock tree and repair
     - +0.544
     - +3.068
     - +0.213 / +0.100
     - 51,481
   * - global route and repair
     - +0.569
     - +3.260
     - +0.284 / +0.100
     - 52,477
   * - detailed route and extraction
     - +0.653
     - +3.225
     - +0.237 / +0.069
     - 52,477

Whole sign-off
--------------

``signoff run signoff/fdpch.toml -D layout=... -j 6`` on a copy of this
layout, from a checkout of commit 38e748d (with the testbench of that
commit), took 36 minutes, 35 of them in DRC. 28 checks passed, among them
drc (0 markers), lvs, ir, gatesim, rtl, equiv, slack, clocks, electrical and
the three goals. Only the record failed, because the figures moved from those
of run record 03::

    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       12 of 17 items passed, 0 s
            fail cell_area_um2: 1.1741e+06, recorded as 1.2012e+06 (within 2.4e+04)
            fail excepted_endpoints: 436, recorded as 424 (within 0.02)
            fail power_mw: 38.165, recorded as 39.692 (within 0.794)
            fail setup_slack_ns: 0.87466, recorded as 1.31 (within 0.174)
            fail wire_length_um: 3.8569e+06, recorded as 3.9423e+06 (within 7.88e+04)
    SIGNOFF FAIL fdpch (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The smaller die and the fewer cells lower the area, wire length and power.
The register clock pins see slower edges (100.2 ps against 66.6 ps at
typical), because the tree builder now aims at the constraints' 0.23 ns
limit at slow rather than at the library's, still within the sign-off's
150 ps.
Setup slack at slow fell from 1.310 to 0.875 ns, on a path inside the SIR
unit's multiplier that the denser layout lengthened. The excepted endpoints
rose from 424 to 436 because the scan chains are stitched by location: in
the functional mode ``scan_en`` is free, so the chain links between a
``pclk`` and a ``clk_core`` flop fall under the bound on paths between the
clocks, and the new outline gives twelve more such links. The record is
renewed by the next whole run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 03
     - This run
   * - setup slack, slow (ns)
     - +1.310
     - +0.875
   * - hold slack, fast (ns)
     - +0.080
     - +0.072
   * - die area (um2)
     - 4,550,220
     - 4,491,529
   * - standard-cell area (um2)
     - 1,201,162
     - 1,174,133
   * - placed instances
     - 55,153
     - 52,480
   * - power on the workload (mW)
     - 39.7
     - 38.2
   * - static IR drop, VDD (%)
     - 0.10
     - 0.052
   * - clock slew at register pins, typical (ps)
     - 66.6
     - 100.2
   * - port skew, ``clk_core`` at slow (ns)
     - 0.138
     - 0.096

Worst paths in the sign-off, setup at the slow corner and hold at the fast
corner (``scripts/path_summary.py``)::

    func, setup, slow
      +0.875 ns  clk_core     u_sir_unit.operand_b[2]$_DFF_P_ -> u_sir_unit.u_multiplier.low_product[31]$_DFF_P_
      +0.902 ns  clk_core     u_cfg_regs.access_address[4]$_DFFE_PP_ -> u_cfg_regs.register_read[8]$_DFFE_PP_
      +0.917 ns  clk_core     scan_en -> u_pass_scheduler.bank[1].row[6].u_gate.u_cell
    func, hold, fast
      +0.082 ns  clk_core     u_combiner.psum_write_data[57]$_DFF_P_ -> u_combiner.psum_write_data[59]$_DFF_P_
      +0.087 ns  clk_core     u_combiner.u_psum.read_data[49]$_DFF_P_ -> u_combiner.accumulator_re[16]$_DFFE_PP_
      +0.087 ns  clk_core     u_combiner.psum_write_data[17]$_DFF_P_ -> u_combiner.u_psum.memory.u_macro
    shift, setup, slow
     +20.660 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.next_frame_pos[1]$_DFFE_PP0P_
     +20.671 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.next_frame_pos[4]$_DFFE_PP0P_
     +20.677 ns  clk_core     s_axis_samp_tvalid -> u_sample_writer.next_frame_pos[12]$_DFFE_PP0P_
    shift, hold, fast
      +0.072 ns  clk_core     u_apb_reset_sync.second$_DFF_P_ -> u_pass_scheduler.cells[1].path[0].delay[1]$_DFF_PP0_
      +0.082 ns  clk_core     u_combiner.psum_write_data[57]$_DFF_P_ -> u_combiner.psum_write_data[59]$_DFF_P_
      +0.087 ns  clk_core     u_combiner.u_psum.read_data[49]$_DFF_P_ -> u_combiner.accumulator_re[16]$_DFFE_PP_

The project's own checks (``make -k own-checks``) passed on this layout in
2.5 minutes: eight chains shift, no control output unknown in the RTL, the
synthesized or the routed netlist, utilization 51.27%, hold cells 1.11% of
the cell area, no off-list instance, no TopMetal2 violation, and clock slews
within 230 ps at slow and fast and 150 ps at typical in both modes. The
placed scan netlist was proved equal to the RTL (``make eq-placed``).

Not run here: the release run with the planted faults, and the mutant check
on the present testbench (see :doc:`../doc/verification`).
