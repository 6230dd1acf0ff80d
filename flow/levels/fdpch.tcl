# outline
# The die and notch corner are the release 1.2 figures, which integration
# holds. The sizing rule still runs and reports its drift from them.
set die_size {2440.80 1625.40}
set die_notch_corner {1464.48 895.86}

# spare groups of the released layout, as its committed table gives them
set spare_table [file join [file dirname $flow_dir] doc integration spares_fdpch.csv]

# memory self-test sequencer, placed at the centroid of the macros
set bist_unit u_mem_bist

# units that get a spare group at their centre
set spare_units {u_despreader u_combiner u_sir_unit u_cfg_regs u_pass_scheduler}

# setup margin of the placement repair
# The footprint leaves little room under 52%, so placement repairs to zero
# and the tree stage to the full margin, as in release 1.4.
set place_setup_margin 0.0

# placed setup slack at slow that the layout must reach before the tree
# The plan's rule, 5% of the period, as in release 1.4.
set place_setup_goal -0.43
