# Bank floorplan

# Size the core from the scan netlist's area
set rows_height [expr {$core_rows * $row_height}]
set width [expr {($scan_cell_area * $placement_growth + $macro_area) / $target_utilization / $rows_height}]
set width [expr {ceil($width / $die_grid_x) * $die_grid_x}]
if {[info exists die_width]} {
  set width $die_width
}
create_die $width $rows_height
puts "bank core [format %.3f $width] x [format %.3f $rows_height] um"

# Stack the SRAMs at mid-height on the east edge, pins facing west
set srams [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_x [expr {floor(($width - $sram_width) / $site_width) * $site_width}]
set sram_y [expr {round(($rows_height / 2 - $sram_height) / $macro_grid_y) * $macro_grid_y}]
# Stack them on the M4 pitch with one spacing between, because their M4 blockages reach their edges.
set sram_step [expr {ceil(($sram_height + 0.036) / 0.048) * 0.048}]
set stack_bottom $sram_y
foreach sram $srams {
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0
  $sram setPlacementStatus FIRM
  set sram_y [expr {$sram_y + $sram_step}]
}

# Keep whitespace along the SRAM pin edge
# The strip starts beyond the row-end caps, which are fixed.
set strip_right [expr {$sram_x - $macro_keepout - 0.5}]
create_blockage -region [list [expr {$strip_right - $hold_strip_width}] [expr {$stack_bottom - $macro_keepout}] \
  $strip_right [expr {$sram_y + $macro_keepout}]] -max_density $hold_strip_density

# Assign the pins to edges
# Commit pins take the west half of the north edge, drain pins the south edge, and the
# ordering, register-file, reset and scan pins the east half of the north edge.
set half [expr {$width / 2}]
set_io_pin_constraint -pin_names [port_names {cmt_*}] -region top:0-$half
set_io_pin_constraint -pin_names [port_names {drain_valid drain_ready drain_addr* drain_data* drain_mask* drain_ack}] -region bottom:*
set_io_pin_constraint -pin_names [port_names {clk rst_n entry_* return_* drain_epoch* drain_watermark* parity_error scan_*}] \
  -region top:$half-$width
