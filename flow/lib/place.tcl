# Placement stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
open_stage floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place globally
global_placement -timing_driven -routability_driven -keep_resize_below_overflow $placement_resize_overflow \
  -density $place_density

# Stitch the scan chains by location
foreach {clock chains first_port} $scan_chains {
  stitch_scan_chains $clock $chains $first_port
}

# Buffer every switching port, as sign-off asks
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin 10

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_stage place
save_stage place
source flow/lib/checks.tcl

# Write the netlist for the equivalence check, without taps and scan outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $build/place_equiv.v
