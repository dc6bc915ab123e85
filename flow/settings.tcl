# Flow settings by stage

set thread_count 8
set flow_corners {ss ff}
set mode func

# floorplan
set start_utilization 0.44
# The outline is frozen with the RTL: 0.381 mm2 of cells and 1.901 mm2 of macros at 44% utilization.
set core_size {2880.52 1797.92}
set aspect_ratio 1.6
set core_margin 10.0
set strip_height 60.0
set pair_channel 60.0
set centre_gap 200.0
set macro_halo 5.0
set pin_window 10.0
set mouth_depth 40.0

# Global routing tiles are 6.9 um (15 met2 tracks). SRAM pin edges 0.8 um inside a tile have routed, 2.5 and
# 3.6 um have not.
set gcell_size 6.9
set macro_edge_inside {0.6 1.6}

# pins
set side_pin_pitch 5.44
set south_pin_pitch 7.82
set side_pin_layer met3
set south_pin_layer met2

# routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_routing_layer met3
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set route_iterations 64

# scan
set scan_chains 8

# placement
set place_density 0.60
set max_fanout 20

# clock tree and repair
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_cluster_diameter 50
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_sinks 32
set clock_tap_extent 200.0
set clock_branch_loads 8
set clock_branch_extent 800.0
# A branch group whose centre lies farther than this from the band's centre gets a repeater at its centre, since a
# branch buffer at the band's centre driving loads 1.3 mm away gave them 0.8 ns of slew at ss.
set clock_branch_reach 400.0
# Each SRAM clock pin gets its own buffer this far outside the macro's edge, fed beside the tap of its registers.
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set sram_clock_offset 8.0
# Delay cells for skew, each with a first guess of its delay at ss in ns. Only cells with a strong output: a delay
# cell drives a tree buffer a few microns away, on a clock net that the router lifts to met3, and the placement
# estimate doesn't see that stack. At global route of trial t1 the weak ones slowed by up to 112 ps (clkbuf_1, its
# output slew 0.17 to 0.31 ns) and 68 ps (clkdlybuf4s25_1), against 10 ps for a clkbuf_16 on average.
set clock_delay_cells {
  sky130_fd_sc_hd__clkbuf_4 0.15 sky130_fd_sc_hd__clkdlybuf4s15_2 0.38 sky130_fd_sc_hd__clkdlybuf4s18_2 0.45
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55 sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
}
set skew_tolerance 0.05
set skew_rounds 12
set setup_margin 0.05
set hold_margin 0.05
# Clock delay cells are for the tree alone, which inserts them by name: repair put one (0.92 ns) on a data net.
set repair_dont_use {sky130_fd_sc_hd__clkdlybuf4s*}

# power grid
# The block is fed only at the west and east ends of its met5 straps, so the drop peaks mid-strap. The met4
# pitch leaves at least one strap of each net over every 50 um row segment in the pair channels.
set met4_strap_width 1.6
set met4_strap_pitch 40.0
set met5_strap_width 2.4
set met5_strap_pitch 100.0
