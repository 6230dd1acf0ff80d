# outline
# The L of release 1.6, whose 438 rows the sizing rule gives again at 51.5%
# for the netlist without the code generator's per-cell store. The L of
# release 1.11, scaled from it by about 1.016 for the larger netlist of
# release 1.10, routed that netlist at 50.2%, under the check's 50.5%.
set die_size {2518.08 1678.32}
set die_notch_corner {1511.04 922.32}

# growth of the netlist's cells to the routed layout
# The repair for the 7.23 ns grade and the trees take the routed cells of
# release 1.10 to 1.12 times the netlist's (1,115,613 against 995,393 um2),
# over the 1.09 of the settings.
set growth_after_scan 1.12

# spare groups of the released layout, as its committed table gives them
# The table was written from the first layout on this outline, which placed
# the groups by unit and lattice.
set spare_table [file join [file dirname $flow_dir] doc integration spares_fdpch480.csv]

# memory self-test sequencer, placed at the centroid of the macros
set bist_unit u_fdpch.u_mem_bist

# units that get a spare group at their centre
set spare_units {u_fdpch.u_despreader u_fdpch.u_combiner u_fdpch.u_sir_unit u_fdpch.u_cfg_regs u_fdpch.u_pass_scheduler}

# setup margin of the placement repair
# Placed timing must show the sign-off goal plus what earlier layouts lost
# from placement to sign-off before the layout is routed. The repair keeps
# 0.9 ns over the placed timing of func_fast, which the flow aims at.
set place_setup_margin 0.9

# placed setup slack at slow that the layout must reach before the tree
# At 7.23 ns the routed layout lost about 0.26 ns from placement (0.80 to
# 0.54 ns at the trial), so 0 ns placed still leaves the sign-off goal of
# 0.2 ns to the tree and route repairs.
set place_setup_goal 0.0

# macro clock advance at 7.23 ns
# The floor is the hold at the macro inputs. With the advance settled near
# 1.0 ns the tree stage added 1,040 hold cells, most in front of the macro
# inputs, and the layout routed at 52.2%; at 1.2 ns it added 366. The
# ceiling is the macro input setup, whose tightest paths are the self-test
# broadcast (1.06 ns of slack at 1.2 ns), and the hold at the ports, since
# the advance delays the register tree: at 1.3 ns the mean register clock
# came 0.14 ns later, the tree stage added 715 hold cells and the layout
# routed at 52.5%. The user-state read (clock to A_DOUT up to 6.73 ns at
# slow) keeps 0.88 ns at 1.2 ns and needs about 0.5 ns of advance.
set macro_clock_advance 1.2
set macro_clock_tolerance 0.08

# wider wires on the upper half of the clock trees' levels, the builder's default
# Release 1.9 put the rule on every inner net to bring one net that crossed
# the partial-sum strip to 146.3 ps at typical. With the strip's pins turned
# up no tree net crosses it, and on the same outline the rule on every net
# read 191.7 ps at slow and 145.8 ps at typical against 171.8 ps and 124.7 ps
# with the default, since the wider spacing takes more tracks near the macros.
set clock_tree_ndr half

# clock nets that take the wide rule by their span
# The root nets of gated trees get no rule from the builder. On release
# 1.11's netlist one of them ran 1,712 um from a sg13g2_buf_8 to seven
# buffers between x = 876 and 2,412 um and read 150.9 ps at the typical
# corner at its far end, over the 150 ps of the clock check. Eight clock nets
# span over 1,000 um, and the rule halves their resistance.
set clock_wide_span 1000

# partial-sum memory with its pins on its top edge, toward the combiner
# Its strip closes Metal1 to Metal4 over 784 um, so every net from the
# combiner above it to pins on its lower edge, and every clock net with loads
# on both sides, went round its east end: level-2 and level-9 clock nets of
# 300 um spans routed 1,500 to 1,750 um and broke the clock slew limit.
set psum_orientation MX
