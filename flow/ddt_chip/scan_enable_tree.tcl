# SCAN ENABLE TREE
# scan_en reaches every scan flop of the top and the four partitions. Left
# to the placer's repair it became a chain of inverters across the core.
# Its repeaters are taken out here, after global placement, and a tree is
# built by location: groups of at most eight loads, each behind a buffer at
# its centre, level by level up to a buffer beside the pad. The resizer
# then adds repeaters on the long upper wires.
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_enable_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] }]
}

# Loads behind the pad, with the repeaters on the way and their inversions.
proc scan_enable_loads { net inverted } {
  upvar repeaters repeaters loads loads
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [scan_enable_repeater $inst] } {
      lappend repeaters $inst
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          scan_enable_loads [$output getNet] [expr { $inverted ^ $flip }]
        }
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
}

set pad_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "sg13g2_IOPadIn" } {
    set pad [$iterm getInst]
    set pad_net [[$pad findITerm p2c] getNet]
  }
}
if { $pad_net == "" } {
  utl::error FLW 951 "no pad drives scan_en into the core"
}

set repeaters {}
set loads {}
scan_enable_loads $pad_net 0
foreach load $loads {
  if { [lindex $load 1] } {
    set iterm [lindex $load 0]
    utl::error FLW 952 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
  }
}

# Every load back on the pad's net, repeaters and their nets removed.
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $pad_net
}
foreach inst [lsort -unique $repeaters] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# Groups of at most eight by halving along the longer side.
proc scan_enable_groups { items } {
  if { [llength $items] <= 8 } {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr { ([lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]) ? 1 : 2 }]
  set sorted [lsort -integer -index $index $items]
  # Halves of whole groups of eight, so that no level is left half empty.
  set groups [expr { ([llength $items] + 7) / 8 }]
  set half [expr { 8 * (($groups + 1) / 2) }]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr { $half - 1 }]]] \
    [scan_enable_groups [lrange $sorted $half end]]]
}

set items {}
foreach load $loads {
  set iterm [lindex $load 0]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend items [list $iterm $x $y]
}

set level 0
set buffers 0
set core [$block getCoreArea]
while { [llength $items] > 8 || $level == 0 } {
  set master [$db findMaster [expr { $level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]]
  set next {}
  foreach group [scan_enable_groups $items] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr { $sum_x + [lindex $item 1] }]
      set sum_y [expr { $sum_y + [lindex $item 2] }]
    }
    set x [expr { max([$core xMin], min([$core xMax] - 10000, $sum_x / [llength $group])) }]
    set y [expr { max([$core yMin], min([$core yMax] - 4000, $sum_y / [llength $group])) }]
    set name "scan_en_tree_${level}_$buffers"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $pad_net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set items $next
  incr level
}

# The root buffer stands at the core edge in front of the pad.
set box [$pad getBBox]
set x [expr { max([$core xMin], min([$core xMax] - 10000, ([$box xMin] + [$box xMax]) / 2)) }]
set y [expr { max([$core yMin], min([$core yMax] - 4000, ([$box yMin] + [$box yMax]) / 2)) }]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_en_tree_root]
set root_net [odb::dbNet_create $block scan_en_tree_root_net]
[$root findITerm A] connect $pad_net
[$root findITerm X] connect $root_net
foreach item $items {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $root_net
}
$root setLocation $x $y
$root setPlacementStatus PLACED
incr buffers
utl::info FLW 953 "scan_en: [llength [lsort -unique $repeaters]] repeaters removed, [llength $loads] loads on a tree of $buffers buffers in [expr { $level + 1 }] levels"
