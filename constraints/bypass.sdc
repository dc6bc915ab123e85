# Capture with the reset bypass: clk at 80 MHz, scan_mode high, scan_en low

# clk
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode on, shift off
# scan_mode high takes the reset synchroniser out of the path, so rst_n reaches every reset pin directly. With
# scan_en low the clock mux passes clk and the clock gates and flops work as in functional use.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay {*}$outside -max 5.6 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# rst_n is an input of clk here, with a window on both sides, so that recovery and removal are checked at every
# reset pin. Like the other ports it counts from the registers' mean clock arrival, which lies 1.2 to 3.7 ns after
# the clk pin across the corners. The interface gives the window at the pins that this one covers at every corner.
set_input_delay {*}$outside -max 6.8 [get_ports rst_n]
set_input_delay {*}$outside -min 1.3 [get_ports rst_n]
