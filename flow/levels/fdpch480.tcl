# outline
# The L of release 1.6 (2,518.08 by 1,678.32 um, notch corner 1,511.04
# 922.32) scaled by 1.008 for the 7.23 ns grade. At the release 1.8 scale of
# 1.006 the layout aimed at 7.23 ns routed at 52.04%.
set die_size {2538.24 1693.44}
set die_notch_corner {1523.04 929.88}

# spare groups of the released layout, as its committed table gives them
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

# wider wires on every inner net of the clock trees
# With the default rule on the upper half of the levels alone, a level-7
# net of 250 um read 151.0 ps at the typical corner at a leaf buffer's input,
# over the 150 ps that the clock check holds at every tree pin. With the
# rule on every net between tree buffers it reads 146.3 ps, and the layout
# keeps its cells.
set clock_tree_ndr full
