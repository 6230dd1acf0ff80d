# outline
# The L that the sizing rule gives at 51.5% for the netlist without the code
# generator's per-cell store, 421 rows, snapped to the site and row grid. The
# L of release 1.8 (2,449.44 by 1,632.96 um, 426 rows) routed that netlist at
# 50.4%, under the check's 50.5%.
set die_size {2421.12 1614.06}
set die_notch_corner {1452.48 888.30}

# spare groups of the released layout, as its committed table gives them
# The table was written from the first layout on this outline, which placed
# the groups by unit and lattice.
set spare_table [file join [file dirname $flow_dir] doc integration spares_fdpch.csv]

# memory self-test sequencer, placed at the centroid of the macros
set bist_unit u_mem_bist

# units that get a spare group at their centre
set spare_units {u_despreader u_combiner u_sir_unit u_cfg_regs u_pass_scheduler}

# setup margin of the placement repair
# Placement repairs to zero and the tree stage to the settings' full margin,
# as in release 1.4.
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
# Release 1.7 kept +0.896 ns at sign-off against the goal of +0.5 ns with the
# settings' margin of 0.8 ns. With the netlist of release 1.12 that margin sent
# the repair into the scan-enable tree, whose ends it could not lift to 0.8 ns:
# it left -0.086 ns after the tree and +0.096 ns after the global route, where
# 0.5 ns left +0.592 and +0.720 ns (run record 20).
set setup_margin 0.5

# placed setup slack at slow that the layout must reach before the tree
# The plan's rule, 5% of the period, as in release 1.4.
set place_setup_goal -0.43
