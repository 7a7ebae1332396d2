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
# logic. West to east: direct capture, translated capture beside the stem,
# and the measurement FIFO beside the stem on the east.
set gap 10.08
set capture_d [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist "*u_cap_d*"]
set capture_t [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist "*u_cap_t*"]
set fifo [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist "*u_meas*"]

set capture_width [region_microns [[$capture_d getMaster] getWidth]]
set capture_height [region_microns [[$capture_d getMaster] getHeight]]
set fifo_height [region_microns [[$fifo getMaster] getHeight]]

place_fixed $capture_d [expr { $core_x0 + $::region_channel_west }] [expr { $band_y1 - $gap - $capture_height }] R0
place_fixed $capture_t [expr { $stem_x0 - $gap - $capture_width }] [expr { $band_y1 - $gap - $capture_height }] R0
place_fixed $fifo [expr { $stem_x1 + $gap }] [expr { $band_y1 - $gap - $fifo_height }] R0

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
