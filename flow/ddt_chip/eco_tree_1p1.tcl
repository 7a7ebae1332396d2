# REPEATER TREES ABOVE HOLD MISSES, ONE MODE AND CORNER
# For every pin that some mode and corner finds short of hold, the chain of
# buffers, inverters and delay cells that drives it is followed up to the
# first other driver. The whole repeater tree below that driver is listed,
# with the worst setup and hold slack through each of its load pins in this
# session, so that the plan can put one delay cell before a branch whose
# every endpoint is short of hold.
set corner $::env(ECO_CORNER)
define_corners $corner
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner $corner $::env(ECO_SPEF)

proc repeater_output { cell } {
  set master [get_property $cell ref_name]
  if { [regexp {^sg13g2_(buf|dlygate4sd[123])_} $master] } {
    return [get_pins [get_full_name $cell]/X]
  }
  if { [regexp {^sg13g2_inv_} $master] } {
    return [get_pins [get_full_name $cell]/Y]
  }
  return ""
}

proc net_driver { net } {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $pin
  }
  return ""
}

# TREE ROOTS
set stream [open $::env(ECO_SHORT)]
set short [split [string trim [read $stream]] "\n"]
close $stream
set roots {}
foreach name $short {
  set net [get_nets -of_objects [get_pins $name]]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set cell [get_cells -of_objects $driver]
    if { [repeater_output $cell] eq "" } {
      break
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  dict set roots [get_full_name $net] 1
}

# TREES
set out [open $::env(ECO_OUT) w]
puts $out "session\t$::env(ECO_MODE)\t$corner"
set pending [dict keys $roots]
while { [llength $pending] > 0 } {
  set pending [lassign $pending name]
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set output [repeater_output $cell]
    set below ""
    if { $output ne "" } {
      set below [get_full_name [get_nets -of_objects $output]]
      lappend pending $below
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out [join [list load $name [get_full_name $pin] $below $setup $hold] "\t"]
  }
  # An output port on the tree is never short of hold here, so it keeps its
  # branch from taking a delay cell.
  foreach port [get_ports -quiet -of_objects [get_nets $name] -filter "direction == output"] {
    puts $out [join [list load $name port:[get_full_name $port] "" INF INF] "\t"]
  }
}
close $out
puts "tree $::env(ECO_MODE) $corner: [dict size $roots] roots above [llength $short] pins"
