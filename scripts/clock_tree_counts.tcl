# buffers of the clk_core trees by role, on a routed DEF: CLOCK_DEF
# The macro branch is everything behind macro_clock_root. A leaf buffer
# drives at least one register or clock gate clock pin, and the trunk holds
# the other buffers of the register tree, the root delay stages included.
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# clock gates and the pclk clock mux pass the clock on
proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {([regexp {gcp} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")
        || ([regexp {^sg13g2_mux2} [$master getName]] && [[$iterm getMTerm] getName] in {A0 A1})}
}

proc clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}}
}

proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

set counts [dict create trunk 0 leaf 0 macro 0]
set queue [list [list [[$block findBTerm clk_core] getNet] trunk]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net role
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    if {[passes_clock $iterm]} {
      dict set seen [$inst getName] 1
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      lappend queue [list [$output getNet] $role]
      continue
    }
    if {![is_buffer $inst]} {
      continue
    }
    dict set seen [$inst getName] 1
    set kind [expr {$role eq "macro" || [$inst getName] eq "macro_clock_root" ? "macro" : "trunk"}]
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set out_net [$output getNet]
    if {$kind eq "trunk"} {
      foreach load [loads $out_net] {
        if {![is_buffer [$load getInst]] && [clock_pin $load]} {
          set kind leaf
        }
      }
    }
    dict incr counts $kind
    lappend queue [list $out_net [expr {$kind eq "macro" ? "macro" : "trunk"}]]
  }
}
puts "clock tree buffers: trunk [dict get $counts trunk], leaf [dict get $counts leaf], macro branch [dict get $counts macro]"
