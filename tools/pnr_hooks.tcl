# Options of the place-and-route tool beyond OpenROAD's, read by flow/setup.tcl

# The tree builder spends skew on timing unless bounded; 40 ps leaves 20 ps of the 60 ps limit for routing
set cts_options {-max_skew 40}

# Opens, dangling wires and loops that the router's own marker list leaves out
proc route_checks {} {
    check_wiring
}
