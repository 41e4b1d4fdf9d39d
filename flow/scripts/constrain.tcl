# Design setup
read_sdc $::env(SDC)

# Keep the flow off cells without a scan twin or with poor pin access
foreach pattern $dont_use {
    set_dont_use [get_lib_cells -quiet $pattern]
}

# Set the wire models and the routing layers
source $platform/setRC.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
