# CLOCK
create_clock -name clk_core -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: test_mode forces every engine gate open and holds the memories
# off, and scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set driven_inputs [get_ports {clk rst_n scan_in[*] bc_* cfg_* res_ready eng_en[*]}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load 0.02 $data_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# TOP REGISTERS ONE CYCLE AWAY
set_input_delay {*}$outside -max 4.70 [get_ports {rst_n bc_* cfg_* res_ready}]
set_input_delay {*}$outside -min 0.20 [get_ports {rst_n bc_* cfg_* res_ready}]

# ENGINE GATE ENABLES
set_input_delay {*}$outside -max 1.50 [get_ports {eng_en[*]}]
set_input_delay {*}$outside -min 0.20 [get_ports {eng_en[*]}]

# SCAN CHAINS
# scan_in comes from the top's lockup latch, which opens on the falling edge.
set_input_delay {*}$outside -clock_fall -max 2.00 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.20 [get_ports {scan_in[*]}]

# RESULTS, BUSY AND SCAN OUT
set_output_delay {*}$outside -max 4.70 $data_outputs
set_output_delay {*}$outside -min 0.00 $data_outputs
