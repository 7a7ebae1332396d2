# PARTITION ANTENNAS
# The partition's abstract states no antenna values, so the router's
# antenna check cannot see the gates behind its inputs. An antenna diode is
# put beside each partition input and beside each gate that a partition
# output drives, before the wires are laid out.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0

proc partition_diode { block master net x y name } {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] != "ddt_corr" } {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set places {}
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend places [list $x $y]
    } else {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[[$load getInst] getMaster] getType] == "CORE" } {
          lassign [[$load getInst] getLocation] x y
          lappend places [list $x $y]
        }
      }
    }
    foreach place $places {
      lassign $place x y
      set x [expr { max([$core xMin], min([$core xMax] - 2000, $x)) }]
      set y [expr { max([$core yMin], min([$core yMax] - 4000, $y)) }]
      partition_diode $block $diode_master $net $x $y "partition_antenna_$count"
      incr count
    }
  }
}
global_connect
detailed_placement
utl::info FLW 981 "$count antenna diodes beside the partitions' pins and the gates that they drive"
