# Flow settings by stage

set thread_count 8
set flow_corners {ss ff}
set mode func

# floorplan
set start_utilization 0.44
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

# scan
set scan_chains 8

# placement
set place_density 0.60
set max_fanout 20

# power grid
# The block is fed only at the west and east ends of its met5 straps, so the drop peaks mid-strap. The met4
# pitch leaves at least one strap of each net over every 50 um row segment in the pair channels.
set met4_strap_width 1.6
set met4_strap_pitch 40.0
set met5_strap_width 2.4
set met5_strap_pitch 100.0
