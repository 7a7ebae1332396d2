# TIMING ECO OF RELEASE 1.1 ON THE ROUTED TOP
# Applies the plan of flow/ddt_chip/eco_plan_1p1.py: listed delay cells are
# made smaller in place, and each new delay cell drives the load pins that
# its plan line names. Every other cell keeps its place: a new cell takes
# the sites of the filler cells nearest to its loads, and only the touched
# nets are routed again.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set prefix $::env(ECO_NAME)

set plan {}
set stream [open $::env(ECO_PLAN)]
while { [gets $stream line] >= 0 } {
  lappend plan [split $line "\t"]
}
close $stream
if { [llength $plan] == 0 } {
  utl::info FLW 961 "the timing ECO plan is empty"
}

# ROUTING SETTINGS
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# LOCKED CELLS
set statuses {}
foreach inst [$block getInsts] {
  lappend statuses [$inst getName] [$inst getPlacementStatus]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# FILLER RUNS
# Filler cells by row, left to right, each with its sites.
set fill_masters $::env(FILL_CELLS)
set rows {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $rows] {
  dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
}

# The abutting filler cells nearest to (x, y) that together are at least
# width wide, where width left over counts four times as much as distance;
# returns the row, the first index and the count.
proc nearest_fillers { x y width } {
  global rows
  set best ""
  set best_score ""
  dict for {row_y cells} $rows {
    set dy [expr { abs($row_y - $y) }]
    set count [llength $cells]
    for { set first 0 } { $first < $count } { incr first } {
      lassign [lindex $cells $first] x0 x1
      set dx [expr { abs($x0 - $x) }]
      if { $best ne "" && $dx + $dy > $best_score } {
        continue
      }
      set end $x1
      set last $first
      while { $end - $x0 < $width && $last + 1 < $count && [lindex $cells [expr { $last + 1 }] 0] == $end } {
        incr last
        set end [lindex $cells $last 1]
      }
      if { $end - $x0 < $width } {
        continue
      }
      set score [expr { $dx + $dy + 4 * ($end - $x0 - $width) }]
      if { $best eq "" || $score < $best_score } {
        set best [list $row_y $first [expr { $last - $first + 1 }]]
        set best_score $score
      }
    }
  }
  return $best
}

# SMALLER DELAY CELLS AND NEW ONES
# A smaller delay cell is no wider than the one it replaces, so it keeps its
# place; its pins move, so both of its nets are routed again.
set touched {}
set added {}
set replaced {}
set index 0
foreach step $plan {
  lassign $step kind names master
  switch $kind {
    swap {
      set inst [$block findInst $names]
      if { $inst eq "NULL" } {
        utl::error FLW 962 "no delay cell $names"
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          lappend touched [$iterm getNet]
        }
      }
      set old [[$inst getMaster] getName]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $names $master
      $inst setDoNotTouch $kept
      puts "swap $names $old $master"
    }
    insert {
      set pins [split $names " "]
      set sum_x 0
      set sum_y 0
      foreach name $pins {
        set iterm [$block findITerm $name]
        if { $iterm eq "NULL" } {
          utl::error FLW 963 "no pin $name"
        }
        lappend touched [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set x [expr { $sum_x / [llength $pins] }]
      set y [expr { $sum_y / [llength $pins] }]

      # Room at the nearest filler cells, which are removed.
      set width [[[ord::get_db] findMaster $master] getWidth]
      set spot [nearest_fillers $x $y $width]
      if { $spot eq "" } {
        utl::error FLW 964 "no filler room for $master near $names"
      }
      lassign $spot row_y first count
      set cells [dict get $rows $row_y]
      set site_x [lindex $cells $first 0]
      set orient [[lindex $cells $first 2] getOrient]
      foreach cell [lrange $cells $first [expr { $first + $count - 1 }]] {
        set filler [lindex $cell 2]
        lappend replaced [$filler getName]
        odb::dbInst_destroy $filler
      }
      dict set rows $row_y [lreplace $cells $first [expr { $first + $count - 1 }]]

      # The tool appends a number to the names that it is given, so the new
      # cell and net are named again.
      set name ${prefix}_delay_$index
      set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] \
        -location [list [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $row_y]] \
        -buffer_name $name -net_name ${name}_net]
      set inst [sta::sta_to_db_inst $buffer]
      if { ![$inst rename $name] || ![[[$inst findITerm X] getNet] rename ${name}_net] } {
        utl::error FLW 969 "$name is taken"
      }
      $inst setOrient $orient
      $inst setLocation $site_x $row_y
      $inst setPlacementStatus PLACED
      lappend touched [[$inst findITerm X] getNet]
      lappend added $name
      puts "insert $name $master before [llength $pins] pins: $names"
      incr index
    }
    default {
      utl::error FLW 965 "unknown ECO step $kind"
    }
  }
}
set moving {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend moving [$inst getName]
  }
}
if { [lsort $moving] ne [lsort $added] } {
  utl::error FLW 966 "expected the new cells [lsort $added] to be the only unlocked ones, found [lsort $moving]"
}

# LEGALISATION
detailed_placement
check_placement
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  utl::info FLW 967 "$name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
foreach {name status} $statuses {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $status
  }
}

# INCREMENTAL ROUTING
set rerouted 0
foreach net [lsort -unique $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT)
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

# FILL
# Sites left over beside a new cell are filled again.
filler_placement $::env(FILL_CELLS)
check_placement
utl::info FLW 968 "[llength $added] cells added, [llength $replaced] filler cells replaced, $rerouted nets routed again"
set stream [open $::env(ECO_CHANGES) w]
foreach name $added {
  puts $stream "added\t$name"
}
foreach name $replaced {
  puts $stream "replaced\t$name"
}
foreach net [lsort -unique $touched] {
  puts $stream "rerouted\t[$net getName]"
}
close $stream

# OUTPUTS
# Physical-only cells (fill, pad spacers, bond pads, antenna diodes) stay
# out of the netlist, as in the final stage. A bond pad (class COVER) has a
# signal pin but no timing model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    set timed [expr {[sta::find_liberty_cell [$master getName]] ne ""}]
    if {[string match *SPACER* [$master getType]] || [string match *ANTENNA* [$master getType]] || [$master getType] eq "COVER" || (!$timed && [llength $signals] == 0)} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)
write_verilog -remove_cells $physical $::env(ECO_VERILOG_OUT)
