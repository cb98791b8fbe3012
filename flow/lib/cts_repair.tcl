# Repair behind the clock tree

# Port budgets count from the mean clock arrival, so the constraints are read once the tree stands.
# A second reading in the session that built the tree stops the timer (STA-0340).
source flow/lib/common.tcl
set corners {slow fast}
set ::clock_tree_built 1
open_stage clock_tree
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup, then hold at the fast corner
if {[info exists vt_swap_first]} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew >> $build/cts.timing.rpt
save_stage cts
