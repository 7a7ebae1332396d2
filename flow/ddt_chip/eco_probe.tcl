# TIMING OF THE ROUTED TOP, ONE MODE AND CORNER
# Lists what the timing ECO needs from this session: the endpoints short of
# the target slack with the delay cells on their worst path, and for every
# delay cell its own delay and the worst hold slack through it.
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
set target $::env(ECO_TARGET)
set out [open $::env(ECO_OUT) w]
puts $out "session\t$::env(ECO_MODE)\t$corner"

proc delay_cell { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

# Delay cells along a path, from start to end, each with its arc delay.
proc path_cells { path } {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin direction] eq "output" && [delay_cell $pin] } {
      lappend cells [get_full_name [get_cells -of_objects $pin]] [expr { $arrival - $previous }]
    }
    set previous $arrival
  }
  return $cells
}

# The worst of the paths that a search returns, one for each path group.
proc worst_path { paths } {
  set worst ""
  foreach path $paths {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

# SETUP AND HOLD MISSES
foreach check {max min} {
  foreach path [find_timing_paths -path_delay $check -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { $check eq "max" } {
      puts $out [join [concat [list setup $endpoint [format %.4f $slack]] [path_cells $path]] "\t"]
    } else {
      set setup [worst_path [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1]]
      set setup_slack [expr { $setup eq "" ? "none" : [format %.4f [get_property $setup slack]] }]
      puts $out [join [list hold $endpoint [format %.4f $slack] $setup_slack] "\t"]
    }
  }
}

# DELAY CELLS
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_dlygate* $master] } {
    continue
  }
  set pin [get_pins [$inst getName]/X]
  set hold [worst_path [find_timing_paths -path_delay min -through $pin -group_path_count 1]]
  if { $hold eq "" } {
    puts $out [join [list cell [$inst getName] $master none none] "\t"]
  } else {
    set delay [dict get [path_cells $hold] [$inst getName]]
    puts $out [join [list cell [$inst getName] $master [format %.4f [get_property $hold slack]] [format %.4f $delay]] "\t"]
  }
  incr cells
}
close $out
puts "probe $::env(ECO_MODE) $corner: $cells delay cells"
