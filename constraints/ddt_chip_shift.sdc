# CORE CLOCK
# In scan shift every register of the top is on clk_core through the test
# clock selects, at 20 MHz.
create_clock -name clk_core -period 50.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.250 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: test_mode and scan_en are held at 1, so every flop takes its
# scan input, every clock gate is open and the memories are off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_input_transition 0.500 [all_inputs]
set_load 10.0 [get_ports {pkt_out_clk pkt_out_data[*] pkt_out_frame}]
set_load 10.0 [get_ports {scan_out[*]}]

# SCAN PINS
# The tester drives the chain inputs and strobes every output on the core
# clock, with 10 ns of the shift period on each side of the chip.
set_input_delay -clock clk_core -max 10.000 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 1.000 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core -max 10.000 [get_ports {scan_out[*] pkt_out_clk pkt_out_data[*] pkt_out_frame}]
set_output_delay -clock clk_core -min 0.000 [get_ports {scan_out[*] pkt_out_clk pkt_out_data[*] pkt_out_frame}]

# FUNCTIONAL INPUTS
# In shift their registers take the scan input, so these delays only keep
# the pins timed.
set_input_delay -clock clk_core -max 10.000 [get_ports {adc_d_data[*] adc_t_data[*] pkt_in_data[*] pkt_in_frame}]
set_input_delay -clock clk_core -min 1.000 [get_ports {adc_d_data[*] adc_t_data[*] pkt_in_data[*] pkt_in_frame}]

# RESET
# rst_n reaches only the reset synchronizers' stages, which stay off the
# chains and hold 1 while the pin is high. It is held off during shift and
# bounded by one shift period.
set_input_delay -clock clk_core 0.000 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 50.000
set_false_path -hold -from [get_ports rst_n]
