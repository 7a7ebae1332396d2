source $::env(CHIP_FLOW_DIR)/regions.tcl

# PAD SUPPLIES
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# PAD ROWS
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# PAD INSTANCES BY PORT
# A signal pad is the pad cell whose pad pin is on the port's net. Supply
# pads are taken from the netlist by cell, those whose name holds the edge
# first, and made in the layout only where the netlist has too few.
set block [ord::get_db_block]
set ::pad_of_port {}
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "pad" } {
      dict set ::pad_of_port [$bterm getName] [[$iterm getInst] getName]
    }
  }
}

set ::supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set ::supply_free {}
foreach {kind master} $::supply_masters {
  dict set ::supply_free $kind {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      dict lappend ::supply_free $kind [$inst getName]
    }
  }
  dict set ::supply_free $kind [lsort -dictionary [dict get $::supply_free $kind]]
}
set ::supply_made 0

proc supply_pad { kind edge } {
  set free [dict get $::supply_free $kind]
  set index [lsearch -glob $free "*$edge*"]
  if { $index < 0 && [llength $free] > 0 } {
    set index 0
  }
  if { $index < 0 } {
    set name "u_pad_[string tolower $kind]_$edge$::supply_made"
    incr ::supply_made
    utl::warn FLW 904 "the netlist has no $kind pad left for the $edge edge; $name is made in the layout"
    return [list $name [dict get $::supply_masters $kind]]
  }
  dict set ::supply_free $kind [lreplace $free $index $index]
  return [list [lindex $free $index] ""]
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Places a run of pads at a pitch of 85 um, from a start position along the
# row. Items in capitals are supply pads. The 5 um gaps get I/O fillers,
# which some supply pads need beside another pad.
proc place_pad_run { row start items } {
  set edge [string tolower [string range $row 3 end]]
  set location [expr { round($start) }]
  foreach item $items {
    if { [dict exists $::supply_masters $item] } {
      lassign [supply_pad $item $edge] name master
      if { $master != "" } {
        place_pad -row $row -location $location -master $master $name
      } else {
        place_pad -row $row -location $location $name
      }
    } else {
      place_pad -row $row -location $location [dict get $::pad_of_port $item]
    }
    set location [expr { $location + 85.0 }]
  }
}

proc run_length { items } {
  return [expr { 85.0 * [llength $items] - 5.0 }]
}

set geometry [region_geometry]
lassign [dict get $geometry band] band_y0 band_y1
lassign [dict get $geometry stem] stem_x0 stem_x1
set band_centre [expr { ($band_y0 + $band_y1) / 2.0 }]
set stem_centre [expr { ($stem_x0 + $stem_x1) / 2.0 }]

set die [$block getDieArea]
set row_start [expr { $io_offset + $::env(IO_LENGTH) + 10.0 }]
set row_end_x [expr { [region_microns [$die xMax]] - $io_offset - $::env(IO_LENGTH) - 10.0 }]
set row_end_y [expr { [region_microns [$die yMax]] - $io_offset - $::env(IO_LENGTH) - 10.0 }]

# Each edge has its signal pads centred on the band or the stem, and a pair
# of core supply pads halfway between them and each end of the edge.
proc place_edge { row start end first signals centre } {
  set first_end [expr { $start + 85.0 * [llength $first] }]
  set signal_start [expr { $centre - [run_length $signals] / 2.0 }]
  set signal_end [expr { $signal_start + [run_length $signals] }]
  place_pad_run $row $start $first
  place_pad_run $row [expr { ($first_end + $signal_start - [run_length {VDD VSS}]) / 2.0 }] {VDD VSS}
  place_pad_run $row $signal_start $signals
  place_pad_run $row [expr { ($signal_end + $end - [run_length {VSS VDD}]) / 2.0 }] {VSS VDD}
}

# WEST: CORE CLOCK AT THE SOUTH END, DIRECT ADC FACING THE BAND
set data [bus adc_d_data 8]
set west [concat IOVSS [lrange $data 0 3] adc_d_clk [lrange $data 4 7] IOVDD]
place_edge IO_WEST $row_start $row_end_y {clk_core} $west $band_centre

# SOUTH: TRANSLATED ADC FACING THE STEM
set data [bus adc_t_data 8]
set south [concat IOVSS [lrange $data 0 3] adc_t_clk [lrange $data 4 7] IOVDD]
place_edge IO_SOUTH $row_start $row_end_x {} $south $stem_centre

# NORTH: PACKET IN WEST OF THE STEM, PACKET OUT EAST OF IT
set data_in [bus pkt_in_data 8]
set data_out [bus pkt_out_data 8]
set north [concat [lrange $data_in 0 3] pkt_in_clk [lrange $data_in 4 7] pkt_in_frame IOVDD \
  IOVSS pkt_out_frame [lrange $data_out 0 3] pkt_out_clk [lrange $data_out 4 7]]
place_edge IO_NORTH $row_start $row_end_x {} $north $stem_centre

# EAST: RESET, TEST AND SCAN FACING THE BAND
set east [concat IOVSS rst_n test_mode scan_en [bus scan_in 8] [bus scan_out 8] IOVDD]
place_edge IO_EAST $row_start $row_end_y {} $east $band_centre

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
place_io_terminals */pad
remove_io_rows
