# fec_top, scan shift

source /opt/signoff/sdc.tcl

# scan_clk
# In shift the top's test muxes select scan_clk for every tree.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Shift holds scan enable and test mode high and every reset released, so only the chains are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports dmt_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every data port on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {in_valid in_data[*] in_tag[*] out_ready tone_in[*] ring_in_* scan_in[*]}]
set_input_delay {*}$scan_outside -max 10.0 $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
