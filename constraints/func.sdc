# Functional mode: clk at 80 MHz, test logic idle

# clk
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode off
# scan_mode low keeps test_clk off the clock mux and the reset synchroniser in the path. scan_en stays free and is
# timed as an input, so capture and shift hold are both checked on clk.
set_case_analysis 0 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their delays get 10% either way and their setup checks 10% more. An
# early derate on their hold checks would shrink them, so it is left out.
set sram_macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set_timing_derate -early 0.90 -cell_delay $sram_macros
set_timing_derate -late 1.10 -cell_delay $sram_macros
set_timing_derate -late 1.10 -cell_check $sram_macros

# drive, load and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The SRAM address and mask pins are held to this limit in place of their Liberty's 0.04 ns.
set_max_transition 0.75 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input stream, west
set_input_delay {*}$outside -max 5.6 [get_ports in_*]
set_input_delay {*}$outside -min 0.0 [get_ports in_*]

# result, east
set_output_delay {*}$outside -max 5.0 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# scan ports
# In capture the scan pins are ordinary inputs and outputs of clk, with the budgets of the data ports.
set_input_delay {*}$outside -max 5.6 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# rst_n asserts asynchronously and is released through the synchroniser, so only the assertion is bounded. The
# removal check against clk has no meaning for it.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
