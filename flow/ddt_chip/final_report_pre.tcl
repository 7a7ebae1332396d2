# The extraction of the final report counts a bond pad that abuts its pad
# pin, edge to edge, as an open and keeps no parasitics, so the report times
# on global-route estimates. Sign-off extracts the layout on its own.
unset -nocomplain ::env(RCX_RULES)

# PORT PINS
# The pad ring puts each signal port on its bond pad and on its pad cell's
# pad pin, both on TopMetal2. The port keeps one pin, on TopMetal1 over the pad
# cell's pad pin, so that no signal net lies above the top routing layer.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set smallest ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set area [expr { double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) }]
      if { $smallest == "" || $area < [lindex $smallest 0] } {
        set smallest [list $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { $smallest == "" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lrange $smallest 1 end]
  $bpin setPlacementStatus FIRM
  incr moved
}
utl::info FLW 992 "$moved ports given one pin on TopMetal1 at their pad cells"
