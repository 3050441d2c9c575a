# Options of the place-and-route tool beyond OpenROAD's, read by the spare stage's scripts

# The ties carry no timing, so the router need not weigh slack on them
set tie_route_options {-no_timing}

# Router markers over the whole layout, without routing anything
proc marker_check {report} {
    detailed_route -check_only -output_drc $report
}
