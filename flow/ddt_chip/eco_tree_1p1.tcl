# REPEATER TREES ABOVE HOLD MISSES
# Without ECO_GROUPS: for every pin that some mode and corner finds short of
# hold, the chain of buffers, inverters and delay cells that drives it is
# followed up to the first other driver, and the whole repeater tree below
# that driver is listed, so that the plan can put one delay cell before a
# branch whose every endpoint is short of hold. With ECO_GROUPS: the slack
# and the delay cell sizes of the planned branch heads in one mode and
# corner.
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
if { ![info exists ::env(ECO_GROUPS)] } {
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
      set output [repeater_output [get_cells -of_objects $pin]]
      set below ""
      if { $output ne "" } {
        set below [get_full_name [get_nets -of_objects $output]]
        lappend pending $below
      }
      puts $out [join [list load $name [get_full_name $pin] $below] "\t"]
    }
    # An output port on the tree is never short of hold here, so it keeps
    # its branch from taking a delay cell.
    foreach port [get_ports -quiet -of_objects [get_nets $name] -filter "direction == output"] {
      puts $out [join [list load $name port:[get_full_name $port] ""] "\t"]
    }
  }
  close $out
  puts "tree $::env(ECO_MODE) $corner: [dict size $roots] roots above [llength $short] pins"
  exit
}

# BRANCH HEADS
# Each group of head pins, named by the plan, gets its worst setup and hold
# slack in this session. Then a delay cell of each size is put before the
# group in this session alone, and its own delay on the worst setup and on
# the worst hold path is read, since a cell before inverters or several
# pins is slower than the delay cells of the layout that the plan gauges.
set groups {}
set stream [open $::env(ECO_GROUPS)]
while { [gets $stream line] >= 0 } {
  lassign [split $line "\t"] kind id net heads
  lappend groups $id [split $heads " "]
}
close $stream
set out [open $::env(ECO_OUT) w]
puts $out "session\t$::env(ECO_MODE)\t$corner"
foreach {id heads} $groups {
  set setup INF
  set hold INF
  foreach name $heads {
    set pin [get_pins $name]
    foreach {kind value} [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]] {
      if { $value ne "INF" && ([set $kind] eq "INF" || $value < [set $kind]) } {
        set $kind $value
      }
    }
  }
  puts $out [join [list slack $id $setup $hold] "\t"]
}

proc arc_delay { path name } {
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if { [get_full_name [get_property $point pin]] eq "$name/X" } {
      return [expr { $arrival - $previous }]
    }
    set previous $arrival
  }
  return none
}

set block [ord::get_db_block]
foreach {id heads} $groups {
  set sum_x 0
  set sum_y 0
  foreach name $heads {
    lassign [[[$block findITerm $name] getInst] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set location [list [ord::dbu_to_microns [expr { $sum_x / [llength $heads] }]] \
    [ord::dbu_to_microns [expr { $sum_y / [llength $heads] }]]]
  set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $heads] -location $location \
    -buffer_name probe_delay_$id -net_name probe_delay_net_$id]
  set name [get_full_name $buffer]
  foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    replace_cell $name $master
    set delays {}
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -through [get_pins $name/X]] 0]
      lappend delays [expr { $path eq "" ? "none" : [arc_delay $path $name] }]
    }
    puts $out [join [concat [list delay $id $master] $delays] "\t"]
  }
}
close $out
puts "groups $::env(ECO_MODE) $corner: [expr { [llength $groups] / 2 }] measured"
