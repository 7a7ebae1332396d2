# Settings of laypnr's repair for the ECO's new cells, sourced by
# flow/eco/eco_steps.tcl. The new logic is small beside the partition, so
# its area is cheap against the period, and repair may rebuild its cones.
set_opt_config -area_per_period 30 -effort high
