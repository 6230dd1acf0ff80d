# outline
# The L that the sizing rule gave the first synthesis (438 rows), kept as
# figures once the first placement projected 51.3% after the tree and
# repairs. Integration holds them from here on.
set die_size {2518.08 1678.32}
set die_notch_corner {1511.04 922.32}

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
