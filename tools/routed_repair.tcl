# laypnr's repair of a routed design: extract, repair, route and extract again, rounds that lose are undone
repair_routed_timing -hold_margin $routed_hold_margin -setup_margin 0 \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer [lindex $routing_range 0] -top_routing_layer [lindex $routing_range 1]]
