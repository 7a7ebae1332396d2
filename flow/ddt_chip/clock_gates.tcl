# REGIONAL CLOCK GATES
# The trunk ends at the hub, at the centre of the band, and all seven
# regional gates stand around it.
# Each gate-enable register, with the inverter of a register that resets to
# 1, is moved beside its gate, so that only wire lies between them; its
# other loads go behind a buffer there (the procs of the engine enables).
source $::env(CHIP_FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
set geometry [region_geometry]
lassign [dict get $geometry band] band_y0 band_y1
lassign [dict get $geometry stem] stem_x0 stem_x1
set hub_x [expr { ($stem_x0 + $stem_x1) / 2.0 }]
set hub_y [expr { ($band_y0 + $band_y1) / 2.0 }]

# Gates by region, found by their instance names.
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] != "sg13g2_slgcp_1" || ![string match u_clock_ctrl.* $name] } {
    continue
  }
  if { [regexp {g_part\\?\[([0-9])\\?\]} $name -> p] } {
    dict set gates "u_corr$p" $inst
  } elseif { [regexp {u_gate_(cap|pkt|meas)} $name -> region] } {
    dict set gates $region $inst
  }
}
if { [dict size $gates] != 7 } {
  utl::error FLW 961 "expected seven regional clock gates, found [dict keys $gates]"
}

# Places in microns. Each partition-entry gate stands at the band's edge in
# front of its partition's clock pin. The four pins are mirror images about
# the hub, so the four trunk wires to the gates are alike.
set gate_places {}
set gate_width [region_microns [[[ord::get_db] findMaster sg13g2_slgcp_1] getWidth]]
for { set p 0 } { $p < 4 } { incr p } {
  set partition [$block findInst "u_corr$p"]
  lassign [[$partition findITerm clk] getAvgXY] found x y
  set x [expr { [region_microns $x] - 0.5 * $gate_width }]
  set y [expr { [region_microns $y] > $hub_y ? $band_y1 - 12.0 : $band_y0 + 8.0 }]
  dict set gate_places "u_corr$p" [list $x $y]
}
dict set gate_places cap [list [expr { $hub_x - 24.0 }] $hub_y]
dict set gate_places pkt [list $hub_x [expr { $hub_y + 24.0 }]]
dict set gate_places meas [list [expr { $hub_x + 24.0 }] $hub_y]

set moved 0
set buffers 0
dict for {region place} $gate_places {
  set gate [dict get $gates $region]
  lassign $place x y
  set x [region_dbu $x]
  set y [region_dbu $y]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved

  set enable [$gate findITerm GATE]
  set drivers [enable_drivers [$enable getNet]]
  if { [llength $drivers] == 0 } {
    utl::error FLW 962 "no register drives the enable of [$gate getName]"
  }
  set kept $enable
  foreach driver $drivers {
    foreach output [$driver getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set buffer_name [string map {\\ {} [ _ ] _ . _} "gate_en_split_[$gate getName]_$buffers"]
        if { [isolate_load $block [$output getNet] $kept $buffer_name $x $y] > 0 } {
          incr buffers
        }
      }
    }
    set kept [input_iterm $driver]
    $driver setLocation $x [expr { $y + ($y > [region_dbu $hub_y] ? -1 : 1) * [region_dbu 3.78] }]
    $driver setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 963 "$moved clock gates and gate-enable cells placed, $buffers buffers for the enables' other loads"
