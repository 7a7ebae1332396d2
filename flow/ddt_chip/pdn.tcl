# SUPPLY NETS
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE RING AND GRID
# The ring is fed from the core supply pads on every edge. TopMetal2 runs
# across the partitions and feeds them; TopMetal1 serves the band.
# Each partition draws its current through the TopMetal2 stripes that
# cross it. At a pitch of 100.8 um the top's worst static drop lay on those
# stripes, between the ring and the partitions' middles, so the pitch is
# halved.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {3.0} \
  -core_offsets {4.0} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {5.0} -pitch {75.6} -offset {20.0} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {10.0} -pitch {50.4} -offset {30.0} \
  -extend_to_core_ring

# CENTRE CHANNEL
# A VDD and VSS pair on TopMetal1 runs the channel from ring to ring, so
# that the north and south core pads feed the band's middle straight down;
# without it the band's grid was fed along the ring from the corners.
# Each stripe keeps TopMetal1's 1.64 um spacing from the partitions.
source $::env(CHIP_FLOW_DIR)/regions.tcl
set geometry [region_geometry]
lassign [dict get $geometry stem] stem_x0 stem_x1
lassign [dict get $geometry core] core_x0
set channel_stripe 2.4
set channel_gap 1.8
set channel_offset [expr { $stem_x0 - $core_x0 + 0.5 * ($stem_x1 - $stem_x0 - 2 * $channel_stripe - $channel_gap) }]
add_pdn_stripe -grid {core} -layer {TopMetal1} -width $channel_stripe -spacing $channel_gap \
  -pitch {20.0} -offset $channel_offset -number_of_straps 1 -extend_to_core_ring

add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# SRAMS
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# reach the TopMetal1 stripes above.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
  -cells {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo {2.0} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {5.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}

# PARTITIONS
# A partition's supply pins are its TopMetal1 grid; the core grid's
# TopMetal2 stripes cross them and take vias down.
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro -cells {ddt_corr} -grid_over_boundary
add_pdn_connect -grid {partition} -layers {TopMetal1 TopMetal2}
