# TIMING ECO ON THE ROUTED TOP
# Applies the plan of flow/ddt_chip/eco_plan.py: listed delay cells are made
# smaller in place, and new delay cells go beside listed pins. Only the
# touched nets are routed again.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

set plan {}
set stream [open $::env(ECO_PLAN)]
while { [gets $stream line] >= 0 } {
  lappend plan [split $line "\t"]
}
close $stream
if { [llength $plan] == 0 } {
  utl::info FLW 971 "the timing ECO plan is empty"
}

# ROUTING SETTINGS
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# FREE ROOM
# The rows are full of filler cells, so they are taken out and put back
# after legalisation. Every placed cell is locked so that only the new delay
# cells move.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  lappend statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# SMALLER DELAY CELLS AND NEW ONES
# A smaller delay cell is no wider than the one it replaces, so it keeps its
# place; its pins move, so both of its nets are routed again.
set touched {}
set index 0
set added 0
foreach step $plan {
  lassign $step kind name master
  switch $kind {
    swap {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        utl::error FLW 972 "no delay cell $name"
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          lappend touched [$iterm getNet]
        }
      }
      # The mode hold repair marks its cells do-not-touch against later
      # sizing; the mark is lifted for the swap alone.
      set old [[$inst getMaster] getName]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name $master
      $inst setDoNotTouch $kept
      puts "swap $name $old $master"
    }
    insert {
      set iterm [$block findITerm $name]
      if { $iterm eq "NULL" } {
        utl::error FLW 973 "no pin $name"
      }
      set old_net [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $master -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_delay_$index -net_name eco_delay_net_$index
      lappend touched $old_net [$iterm getNet]
      puts "insert $name $master"
      incr index
      incr added
    }
    default {
      utl::error FLW 974 "unknown ECO step $kind"
    }
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend new_insts $inst
  }
}
if {[llength $new_insts] != $added} {
  utl::error FLW 975 "expected $added new cells, found [llength $new_insts]"
}

# LEGALISATION
detailed_placement
check_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}

# INCREMENTAL ROUTING
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT)

# FILL
filler_placement $::env(FILL_CELLS)
check_placement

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
