# SCAN CHAIN STITCHING
# Chip chain c is a top segment, a lockup latch, and chain c mod 2 of
# partition c / 2. The top's scan flops are split into eight sectors by
# their angle around the core centre, each given to the chain whose
# partition lies in that direction. A segment starts at its scan_in pad and
# takes its flops clock net by clock net, each net's flops in nearest-
# neighbour order, and ends at its partition's port corner. A lockup latch
# on the launching clock, open while that clock is low, follows every
# change of clock net and the segment's last flop. Nets of the ADC and
# packet-in clocks are kept apart by core nets, so that the chains cross
# only between the core and another clock.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]
set chains 8

proc pad_core_net { block port pin } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  utl::error FLW 911 "no pad on port $port"
}

proc find_partition { block index } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "ddt_corr" && [string match "*u_corr$index" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 914 "no partition u_corr$index"
}

# Flops by angle, counted from east, anticlockwise.
set flops {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]] } {
    utl::error FLW 916 "synchronizer first stage [$inst getName] is a scan flop"
  }
  set box [$inst getBBox]
  set dx [expr { ([$box xMin] + [$box xMax]) / 2.0 - $centre_x }]
  set dy [expr { ([$box yMin] + [$box yMax]) / 2.0 - $centre_y }]
  set angle [expr { atan2($dy, $dx) }]
  if { $angle < 0 } {
    set angle [expr { $angle + 2.0 * acos(-1) }]
  }
  lappend flops [list $angle [expr { hypot($dx, $dy) }] [$inst getName] $inst]
}
set flops [lsort -real -index 0 [lsort -index 2 $flops]]
set per_chain [expr { int(ceil([llength $flops] / double($chains))) }]

# Clock nets of the ADC and packet-in registers come from the test clock
# selects of the clock control.
proc is_other_clock { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match "*u_clock_ctrl.u_mux_*" [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}

# Flops in nearest-neighbour order, from the one nearest to the last flop
# (or, for the first net, the one farthest from the core centre).
proc nearest_order { flops last } {
  set left {}
  foreach flop $flops {
    lassign [[lindex $flop 3] getLocation] x y
    lappend left [list $x $y [lindex $flop 3] [lindex $flop 1]]
  }
  if { $last == "" } {
    set left [lsort -real -decreasing -index 3 $left]
    lassign [lindex $left 0] x y
  } else {
    lassign [$last getLocation] x y
  }
  set order {}
  while { [llength $left] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr { abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $item 2]
    lassign $item x y
  }
  return $order
}

# Sectors in angle order: northeast, northwest, southwest, southeast.
set sector_chain {2 3 0 1 4 5 6 7}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0

proc add_lockup { block latch_master tie_master clock_net data_net name x y } {
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

for { set sector 0 } { $sector < $chains } { incr sector } {
  set chain [lindex $sector_chain $sector]
  set members [lrange $flops [expr { $sector * $per_chain }] [expr { ($sector + 1) * $per_chain - 1 }]]

  set by_clock {}
  foreach flop $members {
    dict lappend by_clock [[[lindex $flop 3] findITerm CLK] getNet] $flop
  }
  set core_nets {}
  set other_nets {}
  foreach clock_net [lsort [dict keys $by_clock]] {
    if { [is_other_clock $clock_net] } {
      lappend other_nets $clock_net
    } else {
      lappend core_nets $clock_net
    }
  }
  set order {}
  while { [llength $other_nets] > 0 || [llength $core_nets] > 0 } {
    if { [llength $other_nets] > 0 } {
      lappend order [lindex $other_nets 0]
      set other_nets [lrange $other_nets 1 end]
      if { [llength $other_nets] > 0 && [llength $core_nets] == 0 } {
        utl::warn FLW 915 "scan chain $chain joins two ADC or packet-in clock nets"
      }
    }
    if { [llength $core_nets] > 0 } {
      lappend order [lindex $core_nets 0]
      set core_nets [lrange $core_nets 1 end]
    }
  }

  set previous [pad_core_net $block "scan_in\[$chain\]" p2c]
  set previous_clock ""
  set previous_flop ""
  set count 0
  foreach clock_net $order {
    if { $previous_clock != "" } {
      lassign [$previous_flop getLocation] x y
      set previous [add_lockup $block $latch_master $tie_master $previous_clock $previous "scan_lockup_${chain}_$latches" $x $y]
      incr latches
    }
    foreach inst [nearest_order [dict get $by_clock $clock_net] $previous_flop] {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
      set previous_flop $inst
      incr count
    }
    set previous_clock $clock_net
  }

  # The partition's chain input leaves whatever the RTL gave it. The last
  # latch stands at that pin, so that its open half cycle covers the wire
  # from the segment's last flop.
  set partition [find_partition $block [expr { $chain / 2 }]]
  set partition_in [$partition findITerm "scan_in\[[expr { $chain % 2 }]\]"]
  if { $previous_clock != "" } {
    lassign [$partition_in getAvgXY] found x y
    set previous [add_lockup $block $latch_master $tie_master $previous_clock $previous "scan_lockup_${chain}_$latches" $x $y]
    incr latches
  }
  $partition_in disconnect
  $partition_in connect $previous
  utl::info FLW 912 "scan chain $chain: $count top flops into [$partition getName]"
}

# Ties and nets that the RTL left for the partitions' chain inputs.
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [string match sg13g2_tie* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    set tie [[lindex $iterms 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 913 "$latches lockup latches"
