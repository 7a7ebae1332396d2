# ENGINE ENABLE REGISTERS
# eng_en is the one partition input with no register inside the partition,
# so the sequencer register that drives each bit is moved beside its pin
# after global placement, and only wire is left between them.
# The register also feeds the sequencer's own logic and the scan chain.
# Those loads are put behind a buffer beside the register, so that the long
# wire to them hangs on the buffer and the net to the pin carries the pin
# alone.

# The register and any inverter or buffer between it and the pin, from the
# pin back, since a register that resets to 1 drives its pin through an
# inverter.
proc enable_drivers { net } {
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*df* $master] } {
      return [list $inst]
    }
    if { [string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master] } {
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] } {
          return [concat [list $inst] [enable_drivers [$pin getNet]]]
        }
      }
    }
  }
  return {}
}

# Moves every input on the net but the one kept behind a new buffer at the
# given place.
proc isolate_load { block net kept name x y } {
  set others {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && $iterm != $kept } {
      lappend others $iterm
    }
  }
  if { [llength $others] == 0 } {
    return 0
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [llength $others]
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set block [ord::get_db_block]
set moved 0
set buffers 0
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] != "ddt_corr" } {
    continue
  }
  foreach iterm [$partition getITerms] {
    if { ![string match "eng_en*" [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set drivers [enable_drivers [$iterm getNet]]
    if { [llength $drivers] == 0 } {
      utl::error FLW 922 "no register drives [$partition getName]/[[$iterm getMTerm] getName]"
    }

    # Each net of the chain keeps only the next cell towards the pin.
    set kept $iterm
    foreach driver $drivers {
      foreach output [$driver getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set name [string map {[ _ ] _ . _} "eng_en_split_[$partition getName]_[[$iterm getMTerm] getName]_$buffers"]
          if { [isolate_load $block [$output getNet] $kept $name $x $y] > 0 } {
            incr buffers
          }
        }
      }
      set kept [input_iterm $driver]
    }

    foreach driver $drivers {
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 921 "$moved engine enable cells moved beside their partition pins, $buffers buffers for their other loads"
