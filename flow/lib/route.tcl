# Routing stage

source flow/lib/common.tcl
set corners {slow fast}
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Route globally
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
# Long routes between the partitions break the slew limit where placement's estimate saw none.
repair_design -slew_margin $slew_margin -cap_margin 10
if {[info exists vt_swap_first]} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Route in detail, going on from the standing wires while violations remain
for {set round 0} {$round < 3} {incr round} {
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -verbose 1
  if {[file size $build/route_drc.rpt] == 0} break
}

# Repair slew, setup and hold on the extracted routes, and route the changes
# Routed wires between the partitions run longer than their global routes, and the router's
# detours round violations come after the last repair on estimates.
repair_on_routes
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -verbose 1
save_stage route
