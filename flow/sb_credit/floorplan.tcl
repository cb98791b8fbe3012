# Credit manager floorplan

# Size the core from the scan netlist's area
set rows_height [expr {$core_rows * $row_height}]
set width [expr {$scan_cell_area * $placement_growth / $target_utilization / $rows_height}]
set width [expr {ceil($width / $die_grid_x) * $die_grid_x}]
if {[info exists die_width]} {
  set width $die_width
}
create_die $width $rows_height
puts "credit manager core [format %.3f $width] x [format %.3f $rows_height] um"

# Assign the pins to edges
# Dispatch comes from the north pins, the order window and commit reports face the top's
# logic to the west, drain returns and drain_epoch face the banks to the south, and the
# register file and test pins lie east.
set_io_pin_constraint -pin_names [port_names {clk rst_n disp_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {order_* report_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {return_* drain_epoch*}] -region bottom:*
set_io_pin_constraint -pin_names [port_names {store_reserve* fence_reserve* atomic_reserve* oldest_* scan_*}] -region right:*
