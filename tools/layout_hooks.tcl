# Layout tool settings beyond OpenROAD

# Pad only the ends that miss the hold margin
# Left to itself the repair also pads ends that already meet it, which put over a thousand
# buffers on the top's drain outputs.
set hold_repair_options {-hold_missed_only}

# Keep a block's own shapes only near its edges, where the top reaches its pins
set abstract_options {-edge_detail 2.0}

# Repair slew, setup and hold on extracted routes, and route the changes
proc repair_on_routes {} {
  global platform setup_margin hold_margin slew_margin hold_repair_options min_routing_layer max_routing_layer route_iterations
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin 10] -hold_args $hold_repair_options \
    -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                   -droute_end_iter $route_iterations]
}
