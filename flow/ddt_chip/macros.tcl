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

# The core grid's TopMetal1 stripes (pdn.tcl) run over the SRAMs, centred
# every 37.8 um from 20 um and 5 um wide. A stripe over an SRAM's edge met
# the SRAM straps' vias with cut spacing and short errors, so each SRAM is
# moved by whole sites, away from the partitions' pins, until both its
# edges stand 4 um clear of every stripe.
proc clear_of_stripes { x width direction } {
  set core_x0 [lindex [dict get [region_geometry] core] 0]
  for { set step 0 } { $step < 200 } { incr step } {
    set clear 1
    foreach edge [list $x [expr { $x + $width }]] {
      set offset [expr { fmod($edge - $core_x0 - 20.0, 37.8) }]
      if { $offset < 0 } {
        set offset [expr { $offset + 37.8 }]
      }
      if { min($offset, 37.8 - $offset) < 2.5 + 4.0 } {
        set clear 0
      }
    }
    if { $clear } {
      return $x
    }
    set x [expr { $x + $direction * 0.48 }]
  }
  utl::error FLW 902 "no place clear of the TopMetal1 stripes near $x"
}
set capture_d_x [clear_of_stripes [expr { $core_x0 + $::region_channel_west }] $capture_width 1]
set capture_t_x [clear_of_stripes [expr { $stem_x0 - $pin_reach - $clearance - $capture_width }] $capture_width -1]
set fifo_x [clear_of_stripes [expr { $stem_x1 + $pin_reach + $clearance }] $fifo_width 1]
place_fixed $capture_d $capture_d_x [expr { $band_y1 - $gap - $capture_height }] R0
place_fixed $capture_t $capture_t_x [expr { $band_y1 - $gap - $capture_height }] R0
place_fixed $fifo $fifo_x [expr { $band_y1 - $gap - $fifo_height }] R0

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
