# deliberate fault: a metal-only change that places a new buffer beside spare group 12
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_fault_buffer]
lassign [[$block findInst ${spare_prefix}g12_flop_0] getLocation] x y
$buffer setLocation $x [expr {$y + 3 * 3780}]
$buffer setPlacementStatus PLACED
