# PAD REGISTERS
# Most north and south pads stand over the partitions, so the placer can
# leave a pad's register far inside the band. After global placement each
# register that takes a data pad's input, or drives an output pad through
# buffers or inverters, is moved to the point of the band nearest to its
# pad's wire: a west or east pad's register to the core edge at the band,
# a north or south pad's to the band's edge at the mouth of the centre
# channel, which carries its wire between the partitions. Clock, reset,
# scan and test pads drive no data pin and are left alone.
source $::env(CHIP_FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
set geometry [region_geometry]
lassign [dict get $geometry band] band_y0 band_y1
lassign [dict get $geometry stem] stem_x0 stem_x1
set core [$block getCoreArea]
set die [$block getDieArea]
set inset [expr { round(4.0 * [$block getDbUnitsPerMicron]) }]

proc is_register { master } {
  return [string match sg13g2_*df* $master]
}

proc is_repeater { master } {
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] }]
}

# Registers whose D pin the net reaches through repeaters, with the repeaters.
proc data_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [is_register $master] && [[$iterm getMTerm] getName] == "D" } {
      lappend found $inst
    } elseif { [is_repeater $master] } {
      set more {}
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set more [concat $more [data_loads [$output getNet]]]
        }
      }
      if { [llength $more] > 0 } {
        set found [concat $found [list $inst] $more]
      }
    }
  }
  return $found
}

# The register that drives the net through repeaters, with the repeaters.
proc data_driver { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [is_register $master] } {
      return [list $inst]
    }
    if { [is_repeater $master] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          set more [data_driver [$input getNet]]
          if { [llength $more] > 0 } {
            return [concat [list $inst] $more]
          }
        }
      }
    }
  }
  return {}
}

set moved 0
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if { $master == "sg13g2_IOPadIn" } {
    set cells [data_loads [[$pad findITerm p2c] getNet]]
  } elseif { [string match sg13g2_IOPadOut* $master] } {
    set cells [data_driver [[$pad findITerm c2p] getNet]]
  } else {
    continue
  }
  if { [llength $cells] == 0 } {
    continue
  }
  set box [$pad getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set to_edge [dict create \
    north [expr { [$die yMax] - $y }] south [expr { $y - [$die yMin] }] \
    east [expr { [$die xMax] - $x }] west [expr { $x - [$die xMin] }]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
  switch $edge {
    north { set y [expr { [region_dbu $band_y1] - $inset }] }
    south { set y [expr { [region_dbu $band_y0] + $inset }] }
    east { set x [expr { [$core xMax] - $inset }] }
    west { set x [expr { [$core xMin] + $inset }] }
  }
  if { $edge == "north" || $edge == "south" } {
    set x [expr { max([region_dbu $stem_x0] + $inset, min([region_dbu $stem_x1] - $inset, $x)) }]
  } else {
    set y [expr { max([region_dbu $band_y0] + $inset, min([region_dbu $band_y1] - $inset, $y)) }]
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 941 "$moved pad registers and repeaters moved to the band in front of their pads' wires"
