# CORE CLOCK
create_clock -name clk_core -period 7.820 [get_ports clk_core]

# PACKET-OUT CLOCKS
# The divider is a two-stage Johnson counter on the ungated core trunk:
# its first register rises on core edges 1, 5, 9 and drives pkt_out_clk,
# and its second one core cycle later. clk_pkt_out is the forwarded clock
# at the pin, which the receiver samples with. clk_pkt_out_q is taken at
# the test clock select behind the second register, which clocks the data
# and frame pad registers; the tree builder takes no generated clock on a
# divider register's own output.
create_generated_clock -name clk_pkt_out -source [get_ports clk_core] -edges {1 5 9} \
  [get_ports pkt_out_clk]
create_generated_clock -name clk_pkt_out_q -source [get_ports clk_core] -edges {3 7 11} \
  [get_pins u_pkt_tx.u_pad_clock_mux.u_cell/X]

# ADC AND PACKET-IN CLOCKS
create_clock -name clk_adc_d -period 39.100 [get_ports adc_d_clk]
create_clock -name clk_adc_t -period 39.100 [get_ports adc_t_clk]
create_clock -name clk_pkt_in -period 20.000 [get_ports pkt_in_clk]

set_clock_uncertainty -setup 0.250 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Behind the clock tree the flow and sign-off time propagated clocks.
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# MODE
# test_mode and scan_en are static pins, 0 in the functional mode, as the
# board holds them. test_mode holds the test clock selects on the ADC and
# packet-in clocks, the soft resets of the ADC domains and the scan outputs.
# scan_en changes only in the scan configuration, whose capture cycle the
# shift mode times.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_input_transition 0.500 [all_inputs]
set_load 10.0 [get_ports {pkt_out_clk pkt_out_data[*] pkt_out_frame}]
set_load 10.0 [get_ports {scan_out[*]}]

# DIRECT ADC
set_input_delay -clock clk_adc_d -max 17.000 [get_ports {adc_d_data[*]}]
set_input_delay -clock clk_adc_d -min 2.000 [get_ports {adc_d_data[*]}]

# TRANSLATED ADC
set_input_delay -clock clk_adc_t -max 17.000 [get_ports {adc_t_data[*]}]
set_input_delay -clock clk_adc_t -min 2.000 [get_ports {adc_t_data[*]}]

# PACKET IN
set_input_delay -clock clk_pkt_in -max 9.000 [get_ports {pkt_in_data[*] pkt_in_frame}]
set_input_delay -clock clk_pkt_in -min 1.500 [get_ports {pkt_in_data[*] pkt_in_frame}]

# PACKET OUT
# The receiver needs 14 ns setup and 2 ns hold against the forwarded clock.
set_output_delay -clock clk_pkt_out -max 14.000 [get_ports {pkt_out_data[*] pkt_out_frame}]
set_output_delay -clock clk_pkt_out -min -2.000 [get_ports {pkt_out_data[*] pkt_out_frame}]

# SCAN PINS
# The tester drives and strobes them on the core clock.
set_input_delay -clock clk_core -max 1.000 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 0.200 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core -max 2.000 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.000 [get_ports {scan_out[*]}]

# RESET
# rst_n asserts asynchronously and is released through a synchronizer in
# every domain. Its path into the synchronizers is bounded by one core
# period, and has no hold check because no edge of any clock launches it.
set_input_delay -clock clk_core 0.000 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 7.820
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# The core clock and its divided clocks are one family; each ADC clock and
# the packet-in clock is a family of its own, asynchronous to the others.
# Between the core and the other families, every crossing goes through a
# two-flop synchronizer on a Gray-coded pointer or a level, or is the
# packet-in FIFO's data, which is read only after its pointer has crossed.
# The scan chains cross only between the core and another family. Each
# such path is bounded by one core period, so that the bits of one pointer
# are never two core cycles apart, and has no hold check, because the
# clocks are asynchronous.
set core_family [get_clocks {clk_core clk_pkt_out clk_pkt_out_q}]

# Core to the ADC and packet-in clocks: read pointers, soft resets, scan
set_max_delay -ignore_clock_latency -from $core_family -to [get_clocks {clk_adc_d clk_adc_t clk_pkt_in}] 7.820
set_false_path -hold -from $core_family -to [get_clocks {clk_adc_d clk_adc_t clk_pkt_in}]

# ADC and packet-in clocks to the core: write pointers, FIFO data, scan
set_max_delay -ignore_clock_latency -from [get_clocks {clk_adc_d clk_adc_t clk_pkt_in}] -to $core_family 7.820
set_false_path -hold -from [get_clocks {clk_adc_d clk_adc_t clk_pkt_in}] -to $core_family

