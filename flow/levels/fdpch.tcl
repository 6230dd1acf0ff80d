# outline
# The release 1.2 L (2,440.80 by 1,625.40 um, notch corner 1,464.48 895.86)
# scaled by 1.0035 for the memory self-test, the largest L of its proportions
# on the site and row grid within the die-area goal of 4,000,000 um2.
set die_size {2449.44 1632.96}
set die_notch_corner {1469.76 899.64}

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

# macro clock advance
# The settings' 1.08 ns with its tolerance of 0.08 ns let the advance settle
# anywhere from 1.0 to 1.16 ns. With the mended RTL of release 1.11 it settled
# at 1.05 ns, the hold cells rose from about 6,000 to 13,200 um2, most in
# front of the macro inputs, and the layout routed at 52.3%. fdpch480 met the
# same at 7.23 ns and takes 1.2 ns; the macro reads and the self-test
# broadcast keep over 1 ns of setup at this level's 8.68 ns.
set macro_clock_advance 1.2

# setup margin of the tree stage's repair
# Release 1.7 kept +0.896 ns at sign-off against the goal of +0.5 ns with a
# margin of 0.8 ns, and the self-test's cells leave no room under 52% at the
# die-area goal for the cells that the last 0.1 ns of that margin costs.
set setup_margin 0.5

# placed setup slack at slow that the layout must reach before the tree
# The plan's rule, 5% of the period, as in release 1.4.
set place_setup_goal -0.43

# power recovery after the global route's repair
# The global route's slew and hold repair adds about 3,600 um2 after the
# tree stage's last recovery, and release 1.11's layout ended 256 um2 over
# 52% without it. The recovery keeps the global route's worst slack at its
# margin: recovered to 0.5 ns, the layout routed at 51.93% and sign-off read
# +0.465 ns against the goal of +0.5 ns, while 0.8 ns, above the global
# route's +0.66 ns, resized 9 cells and left 52.01%.
set route_recover_power 1
set route_recover_margin 0.6
