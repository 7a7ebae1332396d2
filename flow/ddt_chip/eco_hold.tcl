# LIBRARIES AND DATABASE
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_$corner)
}

# HOLD TARGETS
# Each entry is a load pin and the delay cell put in front of it, beside the
# pin, for the endpoints that sign-off's slack check reports on the routed
# top. Run 7 needed seven (the packet-out data and frame registers, and the
# scan input of a capture input register). Since the mode hold repair keeps
# its cells from the later sizing, the routed top meets hold in both modes
# and the list is empty.
# Slack here mixes the corners' generated clock latencies, so it is only a
# guide: the result is judged in sessions of one corner each.
set targets {}
if {[llength $targets] == 0} {
  error "no hold targets are listed"
}
foreach target $targets {
  set path [find_timing_paths -path_delay min -to [get_pins [lindex $target 0]]]
  if {$path eq ""} {
    puts "before [lindex $target 0] not timed in this mode"
  } else {
    puts "before [lindex $target 0] hold [format %.3f [get_property $path slack]]"
  }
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

# DELAY CELLS
set touched {}
set index 0
foreach target $targets {
  lassign $target pin_name cell
  set iterm [$block findITerm $pin_name]
  set old_net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  lappend touched $old_net [$iterm getNet]
  incr index
}
set new_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend new_insts $inst
  }
}
puts "new cells: [lmap inst $new_insts {list [$inst getName] [[$inst getMaster] getName]}]"
if {[llength $new_insts] != [llength $targets]} {
  error "expected [llength $targets] new cells, found [llength $new_insts]"
}

# LEGALISATION
detailed_placement
check_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}

# INCREMENTAL ROUTING
foreach net $touched {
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
# out of the netlist, as in the final stage.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    set timed [expr {[sta::find_liberty_cell [$master getName]] ne ""}]
    if {[string match *SPACER* [$master getType]] || [string match *ANTENNA* [$master getType]] || (!$timed && [llength $signals] == 0)} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)
write_verilog -remove_cells $physical $::env(ECO_VERILOG_OUT)
