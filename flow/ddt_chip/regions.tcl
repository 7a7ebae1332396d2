# CROSS-SHAPED TOP REGION
# The partitions sit against the core's corners, with plain channels to the
# core edge. The band and the stem are what lies between them.
set ::region_channel_west 29.76   ;# clock trunk from the southwest corner pad
set ::region_channel_east 10.08
set ::region_channel_south 11.34
set ::region_channel_north 11.34

proc region_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc region_microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc region_geometry { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [region_microns [$core xMin]]
  set core_y0 [region_microns [$core yMin]]
  set core_x1 [region_microns [$core xMax]]
  set core_y1 [region_microns [$core yMax]]

  set master [[ord::get_db] findMaster ddt_corr]
  set width [region_microns [$master getWidth]]
  set height [region_microns [$master getHeight]]

  set west [expr { $core_x0 + $::region_channel_west }]
  set east [expr { $core_x1 - $::region_channel_east - $width }]
  set south [expr { $core_y0 + $::region_channel_south }]
  set north [expr { $core_y1 - $::region_channel_north - $height }]

  dict set geometry partition_width $width
  dict set geometry partition_height $height
  dict set geometry u_corr0 [list $west $north R0]
  dict set geometry u_corr1 [list $east $north MY]
  dict set geometry u_corr2 [list $west $south MX]
  dict set geometry u_corr3 [list $east $south R180]
  dict set geometry core [list $core_x0 $core_y0 $core_x1 $core_y1]
  dict set geometry band [list [expr { $south + $height }] $north]
  dict set geometry stem [list [expr { $west + $width }] $east]
  return $geometry
}
