# Usage: gatesyn tools/synth.tcl -top NAME -files {..} -libs {..} -lef TECH.lef -sdc FILE -out NETLIST
#        [-sdc_dir DIR] [-threads N] [-reports DIR] [-clock_gate CELL] [-clock_gate_max_bits N]
set options [dict create -sdc_dir /opt/signoff -threads 4 -reports "" -clock_gate "" -clock_gate_max_bits ""]
foreach {key value} $argv {
    if {$key ni {-top -files -libs -lef -sdc -sdc_dir -out -threads -reports -clock_gate -clock_gate_max_bits}} {
        error "synth.tcl: unknown option $key"
    }
    dict set options $key $value
}
foreach key {-top -files -libs -lef -sdc -out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}
set top [dict get $options -top]
set reports [dict get $options -reports]
if {$reports eq ""} { set reports [file dirname [dict get $options -out]] }
file mkdir $reports

set_thread_count [dict get $options -threads]

# LIBRARIES
# The standard cells come first, since the first file sets the time unit.
read_lef [dict get $options -lef]
foreach lib [dict get $options -libs] { read_liberty $lib }

# Pads must never serve as buffers. Scan flops come in by the layout's swap
# only, and the rest follows the platform's own list.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2}

# REGISTERS
# Registers pair by name with the RTL, so constant or equal ones stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Register banks with a shared enable get a gate instead of a multiplexer a
# bit. The gates' test enables are tied low here and wired to test_mode by
# the layout's scan step.
# A limit on the registers behind one gate lets the layout's tree fan out
# behind the gate; without one, the gates stop at the cells' drive.
set clock_gate [dict get $options -clock_gate]
set clock_gate_max_bits [dict get $options -clock_gate_max_bits]
if {$clock_gate ne "" && $clock_gate_max_bits ne ""} {
    set_clock_gating -cells $clock_gate -min_bits 4 -max_bits $clock_gate_max_bits
} elseif {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -min_bits 4
}

# DESIGN
read_slang -top $top {*}[dict get $options -files]
link_design $top
read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

# SYNTHESIS
synthesize
write_netlist [dict get $options -out]

# REPORTS
report_results > $reports/synth_results.rpt
report_design_area > $reports/synth_area.rpt
report_cell_usage > $reports/synth_cells.rpt
report_memories > $reports/synth_memories.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.rpt
report_results
