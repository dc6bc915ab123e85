# Bad input for the floorplan check: signals allowed up to met5
source flow/settings.tcl
set max_routing_layer met5
