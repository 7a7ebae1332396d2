# CORE CLOCK
# With test_mode at 1 every register of the top is on clk_core through the
# test clock selects, at 20 MHz, in shift and in the capture cycle alike.
create_clock -name clk_core -period 50.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.250 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# MODE
# The scan configuration: test_mode is held at 1, so every clock gate is
# open, the memories are off, and the ADC, packet-in and packet-out pad
# registers take the core clock. scan_en is left free, so that one mode
# times both the shift (scan_en 1) and the capture cycle (scan_en 0): the
# paths between the pad registers and the core have setup and hold checks
# on clk_core here, with no exception.
set_case_analysis 1 [get_ports test_mode]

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
# The tester drives the chain inputs and the shift enable and strobes every
# output on the core clock, with 10 ns of the period on each side of the
# chip. scan_en falls after the last shift edge and rises after the capture
# edge, so it is timed as data to every flop's scan enable.
set_input_delay -clock clk_core -max 10.000 [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk_core -min 1.000 [get_ports {scan_en scan_in[*]}]
set_output_delay -clock clk_core -max 10.000 [get_ports {scan_out[*] pkt_out_clk pkt_out_data[*] pkt_out_frame}]
set_output_delay -clock clk_core -min 0.000 [get_ports {scan_out[*] pkt_out_clk pkt_out_data[*] pkt_out_frame}]

# FUNCTIONAL INPUTS
# The capture edge takes them into the ADC and packet-in pad registers; the
# tester drives them on the core clock like the scan inputs.
set_input_delay -clock clk_core -max 10.000 [get_ports {adc_d_data[*] adc_t_data[*] pkt_in_data[*] pkt_in_frame}]
set_input_delay -clock clk_core -min 1.000 [get_ports {adc_d_data[*] adc_t_data[*] pkt_in_data[*] pkt_in_frame}]

# RESET
# rst_n reaches only the reset synchronizers' stages, which stay off the
# chains and hold 1 while the pin is high. It is held high through shift
# and capture, and its path is bounded by one period without a hold check,
# because no tester edge launches it.
set_input_delay -clock clk_core 0.000 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 50.000
set_false_path -hold -from [get_ports rst_n]
