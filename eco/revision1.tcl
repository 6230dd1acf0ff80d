# revision 1 on the spare cells of group 12, beside the register block
# Net and cell names are those of the routed release 1.4 netlist. Each is
# checked against its driver before it is used, so a different base stops here.

set group ${spare_prefix}g12_
set block [ord::get_db_block]

proc spare {role} {
  global block group
  set inst [$block findInst $group$role]
  if {$inst eq "NULL"} {
    error "no spare $group$role"
  }
  return $inst
}

proc base_net {name driver_master} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the base"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$drivers ne [list $driver_master]} {
    error "net $name is driven by '$drivers', not by $driver_master"
  }
  return $net
}

proc base_pin {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name in the base"
  }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $net_name} {
    error "$inst_name/$pin is on [[$iterm getNet] getName], not on $net_name"
  }
  return $iterm
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block rev1_$name]
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# REVISION in PARAMS[7:4]
# register_read[4] takes the complement of _04531_ in DECODE. The change
# ORs in the PARAMS select: _00900_ is the global select with
# access_address[3] low, which with access_address[2] high is PARAMS alone.
set params_select_n [new_net params_select_n]
set revision_bit [new_net register_value_4]
set nand_select [spare nand2_0]
rewire $nand_select A [base_net _00900_ sg13g2_and2_2]
rewire $nand_select B [base_net {u_cfg_regs.access_address[2]} sg13g2_sdfrbpq_1]
[$nand_select findITerm Y] connect $params_select_n
set nand_bit [spare nand2_1]
rewire $nand_bit A [base_net _04531_ sg13g2_a221oi_1]
rewire $nand_bit B $params_select_n
[$nand_bit findITerm Y] connect $revision_bit
set hold_mux [base_pin _29912_ A0 _04532_]
$hold_mux disconnect
$hold_mux connect $revision_bit

# INPUT_WAIT cleared by a read at the end of the answer cycle
# _04225_ is the complement of the write clear and feeds its whole buffer
# tree. net3036 is high while read_data holds, and _03893_ is low only for a
# read of INPUT_WAIT, so the OAI gives the clear of either kind.
set write_clear_n [new_net wait_write_clear_n]
set any_clear [new_net wait_clear]
set clear_root [base_pin _29604_ Y _04225_]
$clear_root disconnect
$clear_root connect $write_clear_n
set oai [spare oai21_0]
rewire $oai A1 [base_net net3036 sg13g2_inv_1]
rewire $oai A2 [base_net _03893_ sg13g2_or2_2]
rewire $oai B1 $write_clear_n
[$oai findITerm Y] connect $any_clear
set inverter_wait [spare inverter_0]
rewire $inverter_wait A $any_clear
[$inverter_wait findITerm Y] connect [$block findNet _04225_]

# wait_longest[10] ANDs the buffered clear with the complement of the read
# select, a term that the write clear never needed, and which would mask the
# read clear. That input takes the clear itself.
set masked [base_pin _29637_ B2 net8741]
$masked disconnect
$masked connect [base_net net3052 sg13g2_inv_1]

# DROPPED cleared by a live read at the end of DECODE
# net3120 is the DROPPED select and _03873_ is low in DECODE. The registered
# write clear stays on the flop's output, which also feeds the scan chain, and
# the two inverters that buffer the clear to record_out take the joined clear.
set decode_read [new_net dropped_decode_read]
set select_live [new_net dropped_select_live]
set clear_n [new_net dropped_clear_n]
set clear [new_net dropped_clear]
set nor_decode [spare nor2_0]
rewire $nor_decode A [base_net _03873_ sg13g2_or2_2]
rewire $nor_decode B [base_net u_cfg_regs.access_write sg13g2_sdfrbpq_1]
[$nor_decode findITerm Y] connect $decode_read
set and_select [spare and2_0]
rewire $and_select A [base_net net3120 sg13g2_inv_1]
rewire $and_select B [base_net u_cfg_regs.live sg13g2_sdfrbpq_1]
[$and_select findITerm X] connect $select_live
set aoi [spare aoi21_0]
rewire $aoi A1 $decode_read
rewire $aoi A2 $select_live
rewire $aoi B1 [base_net u_cfg_regs.dropped_clear sg13g2_sdfrbpq_1]
[$aoi findITerm Y] connect $clear_n
set inverter_drop [spare inverter_1]
rewire $inverter_drop A $clear_n
[$inverter_drop findITerm Y] connect $clear
foreach buffer {_30450_ rebuffer359} {
  set input [base_pin $buffer A u_cfg_regs.dropped_clear]
  $input disconnect
  $input connect $clear
}
