# Metal2 carries the cell and SRAM pins, so it keeps half its room free.
# Metal3 gives up less, since the wires along the partitions' pin edges
# overflowed it at 0.5.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CENTRE CHANNEL
# The north and south pads' 29 wires need every vertical track of the
# 10.08 um channel; at the layers' usual reductions eight of them went
# round the partitions through the west and east channels, up to 4.6 mm.
source $::env(CHIP_FLOW_DIR)/regions.tcl
set geometry [region_geometry]
lassign [dict get $geometry stem] stem_x0 stem_x1
lassign [dict get $geometry band] band_y0 band_y1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
foreach span [list [list $core_y0 $band_y0] [list $band_y1 $core_y1]] {
  lassign $span y0 y1
  foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment [list $stem_x0 $y0 $stem_x1 $y1] -layer $layer -adjustment 0.0
  }
}
