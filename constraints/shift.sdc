# Scan shift mode: test_clk at 20 MHz through the clock mux

# test_clk
create_clock -name test_clk -period 50.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.375 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift held on
# With scan_mode and scan_en high the clock mux passes test_clk, every clock gate is open, the flops take their
# scan inputs and rst_n bypasses the synchroniser.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival test_clk]

# scan chains, south
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# data ports
# The tester drives and strobes the data ports on test_clk too, with the scan pins' budgets.
set_input_delay {*}$outside -max 20.0 [get_ports in_*]
set_input_delay {*}$outside -min 0.0 [get_ports in_*]
set_output_delay {*}$outside -max 20.0 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# reset
# rst_n reaches every reset pin through the bypass in this mode. It asserts asynchronously, so only the assertion is
# bounded.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
