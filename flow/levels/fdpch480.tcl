# outline
# No fixed figures yet: the floorplan sizes the L from the netlist.
set die_size {}
set die_notch_corner {}

# units that get a spare group at their centre
set spare_units {u_fdpch.u_despreader u_fdpch.u_combiner u_fdpch.u_sir_unit u_fdpch.u_cfg_regs u_fdpch.u_pass_scheduler}

# setup margin of the placement repair
# Placed timing must show the sign-off goal plus what earlier layouts lost
# from placement to sign-off before the layout is routed.
set place_setup_margin 0.8
