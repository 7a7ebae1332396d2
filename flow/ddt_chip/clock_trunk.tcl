# CORE CLOCK TRUNK
# The trunk runs from the clock pad at the southwest corner north through
# the west channel to the band, then east along the band to the hub at the
# crossing of the band and the stem. The hub drives the four partition-entry
# gates and, behind a delay chain, the three region gates and one tap for
# the ungated leaves. Buffers stand at fixed places, every
# 310 um or so, and step over the capture buffers. The tree builder then
# builds leaf trees on the tap and below the gates only, from the list of
# nets that this script hands it in CTS_ARGS.
source $::env(CHIP_FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set geometry [region_geometry]
lassign [dict get $geometry band] band_y0 band_y1
lassign [dict get $geometry stem] stem_x0 stem_x1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set hub_x [expr { ($stem_x0 + $stem_x1) / 2.0 }]
set hub_y [expr { ($band_y0 + $band_y1) / 2.0 }]
set trunk_master [$db findMaster sg13g2_buf_16]

set pad [$block findInst u_pad_clk_core.u_cell]
set pad_net [[$pad findITerm p2c] getNet]
lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y

# TRUNK PLACES
# North in the west channel, then east at the band's centre line, clear of
# the capture buffers and their keep-outs.
set channel_x [expr { $core_x0 + 0.5 * $::region_channel_west - 4.0 }]
set start_y [expr { max($core_y0 + 8.0, [region_microns $pad_y]) }]
set places {}
set steps [expr { int(ceil(($hub_y - $start_y) / 310.0)) }]
for { set i 0 } { $i <= $steps } { incr i } {
  lappend places [list $channel_x [expr { $start_y + ($hub_y - $start_y) * $i / $steps }]]
}
set capture_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_2P_512x16_c2_bm_bist" } {
    set box [$inst getBBox]
    lappend capture_boxes [list [expr { [region_microns [$box xMin]] - 8.0 }] [expr { [region_microns [$box xMax]] + 8.0 }]]
  }
}
set capture_boxes [lsort -real -index 0 $capture_boxes]
set x $channel_x
foreach box $capture_boxes {
  lassign $box box_x0 box_x1
  set run [expr { $box_x0 - $x }]
  if { $run > 100.0 } {
    set count [expr { int(ceil($run / 310.0)) }]
    for { set i 1 } { $i <= $count } { incr i } {
      lappend places [list [expr { $x + $run * $i / $count }] $hub_y]
    }
  }
  set x $box_x1
  lappend places [list $x $hub_y]
}

# TRUNK BUFFERS
proc trunk_buffer { name master place input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lassign $place x y
  $inst setLocation [region_dbu $x] [region_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

set loads {}
foreach iterm [$pad_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
set net $pad_net
set trunk_nets {}
set index 0
foreach place $places {
  set net [trunk_buffer "clk_trunk_$index" $trunk_master $place $net]
  lappend trunk_nets $net
  incr index
}
set hub_net [trunk_buffer clk_trunk_hub $trunk_master [list $hub_x $hub_y] $net]
lappend trunk_nets $hub_net

# The partitions' own trees add 1.1 to 1.8 ns behind their clock pins (their
# timing views), the top's leaf trees about 1 ns. The top's branch therefore
# takes a chain of buffers (about 0.12 ns each at the slow corner) ahead of its
# tap and region gates, which centres the top's registers on the partitions'.
set net $hub_net
set delay_master [$db findMaster sg13g2_buf_2]
for { set i 0 } { $i < $::env(CLOCK_TOP_DELAY_CELLS) } { incr i } {
  set net [trunk_buffer "clk_trunk_delay_$i" $delay_master [list [expr { $hub_x - 10.0 + 5.0 * $i }] [expr { $hub_y - 16.0 }]] $net]
  lappend trunk_nets $net
}
set top_net $net

# The partitions' latest flops are clocked at about 4.2 ns at the slow
# corner, and with the trunk alone the tap's leaves came out at 3.3 to
# 3.45 ns, past the core domain's skew limit. Five more buffers stand in
# front of the tap alone, which put its leaves at 3.9 to 4.0 ns; the trees
# behind the region gates are matched to the tap after the tree is built
# (cts_post.tcl).
set tap_delay_cells 5
if { [info exists ::env(CLOCK_TAP_DELAY_CELLS)] } {
  set tap_delay_cells $::env(CLOCK_TAP_DELAY_CELLS)
}
for { set i 0 } { $i < $tap_delay_cells } { incr i } {
  set net [trunk_buffer "clk_trunk_tap_delay_$i" $delay_master [list [expr { $hub_x - 10.0 + 5.0 * $i }] [expr { $hub_y - 20.0 }]] $net]
  lappend trunk_nets $net
}
set tap_net [trunk_buffer clk_trunk_tap [$db findMaster sg13g2_buf_8] [list $hub_x [expr { $hub_y - 24.0 }]] $net]

# The four partition-entry gates stand at the corners of the crossing, at
# equal distances from the hub; their wires to the partitions' clock pins
# are of equal length too.
set gate_count 0
foreach iterm $loads {
  set inst [$iterm getInst]
  $iterm disconnect
  if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" && [string match u_clock_ctrl.g_part* [$inst getName]] } {
    $iterm connect $hub_net
    incr gate_count
  } elseif { [[$inst getMaster] getName] == "sg13g2_slgcp_1" && [string match u_clock_ctrl.* [$inst getName]] } {
    $iterm connect $top_net
    incr gate_count
  } else {
    $iterm connect $tap_net
  }
}
if { $gate_count != 7 } {
  utl::error FLW 971 "the trunk reaches $gate_count regional gates, not seven"
}

foreach net $trunk_nets {
  set_dont_touch [$net getName]
}
foreach inst [$block getInsts] {
  if { [string match clk_trunk_* [$inst getName]] && [$inst getName] != "clk_trunk_tap" } {
    set_dont_touch [$inst getName]
  }
}

# Double width and spacing on the trunk, routed on the upper layers.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LEAF TREES
# The tap and the nets behind the regional gates, the test clock selects
# and the packet-out clock select get trees. The partition-entry gates
# drive only a partition's clock pin.
set leaf_nets [list [$tap_net getName]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master == "sg13g2_slgcp_1" && [regexp {u_gate_(cap|pkt|meas)} $name] } {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif { [string match "u_clock_ctrl.u_mux_*" $name] || [string match "u_pkt_tx.u_pad_clock_mux.*" $name] } {
    lappend leaf_nets [[[$inst findITerm X] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $leaf_nets]]
utl::info FLW 972 "clock trunk of [llength $places] buffers to the hub; leaf trees on [llength $leaf_nets] nets: $leaf_nets"
