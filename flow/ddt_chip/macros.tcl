source $::env(CHIP_FLOW_DIR)/regions.tcl

proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set geometry [region_geometry]
lassign [dict get $geometry band] band_y0 band_y1
lassign [dict get $geometry stem] stem_x0 stem_x1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1

# PARTITIONS
# One layout in four orientations, so that every port corner faces the centre.
foreach name {u_corr0 u_corr1 u_corr2 u_corr3} {
  lassign [dict get $geometry $name] x y orientation
  place_fixed [find_macro ddt_corr "*$name"] $x $y $orientation
}

# BAND SRAMS
# Against the band's north edge with their pins down, towards the band's
# logic. West to east: direct capture, translated capture west of the
# centre, and the measurement FIFO east of it.
set gap 10.08
set capture_d [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist "*u_cap_d*"]
set capture_t [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist "*u_cap_t*"]
set fifo [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist "*u_meas*"]

set capture_width [region_microns [[$capture_d getMaster] getWidth]]
set capture_height [region_microns [[$capture_d getMaster] getHeight]]
set fifo_height [region_microns [[$fifo getMaster] getHeight]]

# The partitions' pins on their band edges lie within the last 320 um
# before the centre channel. A macro in front of them leaves their wires only the
# gap above or below it, which overflowed in global routing, so the
# translated capture buffer and the FIFO stand clear of those pins.
set pin_reach 0.0
set master [[ord::get_db] findMaster ddt_corr]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  set box [$mterm getBBox]
  if { [$box yMin] == 0 } {
    set pin_reach [expr { max($pin_reach, [dict get $geometry partition_width] - [region_microns [$box xMin]]) }]
  }
}
set clearance 20.16
set fifo_width [region_microns [[$fifo getMaster] getWidth]]
place_fixed $capture_d [expr { $core_x0 + $::region_channel_west }] [expr { $band_y1 - $gap - $capture_height }] R0
place_fixed $capture_t [expr { $stem_x0 - $pin_reach - $clearance - $capture_width }] [expr { $band_y1 - $gap - $capture_height }] R0
place_fixed $fifo [expr { $stem_x1 + $pin_reach + $clearance }] [expr { $band_y1 - $gap - $fifo_height }] R0

# CENTRE CHANNEL
# Between the partitions the stem is a plain channel for the north and south
# pads' wires, so no cell is placed there outside the band.
odb::dbBlockage_create [ord::get_db_block] [region_dbu $stem_x0] [region_dbu $core_y0] \
  [region_dbu $stem_x1] [region_dbu $band_y0]
odb::dbBlockage_create [ord::get_db_block] [region_dbu $stem_x0] [region_dbu $band_y1] \
  [region_dbu $stem_x1] [region_dbu $core_y1]

# KEEP-OUTS
# No cell within 4 um of a macro, so that its pins and edges stay free for
# the router and the supply straps.
set keepout [region_dbu 4.0]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
    [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }]
}
