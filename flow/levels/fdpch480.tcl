# outline
# The L of release 1.6 (2,518.08 by 1,678.32 um, notch corner 1,511.04
# 922.32) scaled by 1.006 for the memory self-test. The routed layout at
# 1.005 came to 52.1%, and at 1.006 to 51.8%.
set die_size {2532.96 1689.66}
set die_notch_corner {1520.16 926.10}

# spare groups of the released layout, as its committed table gives them
set spare_table [file join [file dirname $flow_dir] doc integration spares_fdpch480.csv]

# memory self-test sequencer, placed at the centroid of the macros
set bist_unit u_fdpch.u_mem_bist

# units that get a spare group at their centre
set spare_units {u_fdpch.u_despreader u_fdpch.u_combiner u_fdpch.u_sir_unit u_fdpch.u_cfg_regs u_fdpch.u_pass_scheduler}

# setup margin of the placement repair
# Placed timing must show the sign-off goal plus what earlier layouts lost
# from placement to sign-off before the layout is routed. The repair keeps
# 0.1 ns over the goal, because the legalization after its power recovery
# took the first release 1.7 placement from the margin down to 0.766 ns.
set place_setup_margin 0.9

# placed setup slack at slow that the layout must reach before the tree
set place_setup_goal 0.8
