# outline
# The L of release 1.6 (2,518.08 by 1,678.32 um, notch corner 1,511.04
# 922.32) scaled by 1.008 for the 7.23 ns grade. At the release 1.8 scale of
# 1.006 the layout aimed at 7.23 ns routed at 52.04%.
set die_size {2538.24 1693.44}
set die_notch_corner {1523.04 929.88}

# spare groups derived on the new outline
set spare_table ""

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
# The floor is the hold at the macro inputs, which the tree's advance
# covers: below 1.0 ns the fast corner kept 0.3 ns and hold repair in front
# of the macros grew sixfold. The ceiling is the macro input setup, 2.76 ns
# of slack at an advance of 1.04 ns, so about 3.5 ns. The user-state read,
# clock to A_DOUT up to 6.73 ns at slow, kept 0.77 ns at 1.04 ns and needs
# about 0.47 ns of advance for the goal of 0.2 ns. The advance of release
# 1.8 lies inside both bounds and stays.
set macro_clock_advance 1.08
set macro_clock_tolerance 0.08
