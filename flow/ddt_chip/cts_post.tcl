# TIMING AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again with the
# tree built before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(CHIP_SDC)
estimate_parasitics -placement

# BRANCH BALANCE
# The tree builder balances each leaf tree on its own. The tree behind the
# packet region's gate came out 0.45 ns ahead of the tap's (3.44 against
# 3.89 ns at the slow corner, routed), which alone broke the core domain's
# skew limit; the estimate here showed the same offset. A branch whose
# earliest register is ahead of the latest branch's earliest one gets
# buffers between its gate and its tree, one at a time, until it is within
# half a buffer of it.
set block [ord::get_db_block]
proc branch_root { iterm } {
  for { set level 0 } { $level < 30 } { incr level } {
    set driver ""
    foreach pin [[$iterm getNet] getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [string match u_clock_ctrl.u_gate_* [$driver getName]] || [$driver getName] == "clk_trunk_tap" } {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

proc branch_earliest { } {
  set block [ord::get_db_block]
  set earliest {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [llength [get_property $pin clocks]] != 1 || [get_name [get_property $pin clocks]] != "clk_core" } {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set root [branch_root $iterm]
    if { $root == "" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![dict exists $earliest $root] || $arrival < [dict get $earliest $root] } {
      dict set earliest $root $arrival
    }
  }
  return $earliest
}

set step 0.12
set earliest [branch_earliest]
set target [tcl::mathfunc::max {*}[dict values $earliest]]
dict for {root arrival} $earliest {
  utl::info FLW 993 [format "clock branch %s: earliest register at %.3f ns, latest branch at %.3f ns" $root $arrival $target]
}
set added 0
set balance_buffers {}
dict for {root arrival} $earliest {
  if { $root == "clk_trunk_tap" } {
    continue
  }
  set gate [$block findInst $root]
  lassign [$gate getLocation] x y
  set count 0
  while { $arrival < $target - 0.5 * $step && $count < 8 } {
    set net [[$gate findITerm GCLK] getNet]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set name "clk_balance_${added}"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name "${name}_net"
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [$pin isInputSignal] } {
        lappend balance_buffers [$pin getInst]
      }
    }
    incr added
    incr count
    estimate_parasitics -placement
    set arrival [dict get [branch_earliest] $root]
  }
  if { $count > 0 } {
    utl::info FLW 994 [format "clock branch %s: %d buffers, earliest register now at %.3f ns" $root $count $arrival]
  }
}

foreach inst $balance_buffers {
  $inst setDoNotTouch 1
}

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
