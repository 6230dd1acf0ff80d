# clock tree options beyond OpenROAD's
# Without a bound the tree builder spends skew on setup paths, and it may copy
# gates of the clock network unless told not to.
set tree_options [list -max_skew $clock_max_skew -no_gate_clones]
