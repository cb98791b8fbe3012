# Top floorplan

# Size the die from the partitions
set banks {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "sb_bank"} {
    lappend banks $inst
  } else {
    set credit $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set credit_width [ord::dbu_to_microns [[$credit getMaster] getWidth]]
set credit_height [ord::dbu_to_microns [[$credit getMaster] getHeight]]
set edge_height [expr {$edge_rows * $row_height}]
set height [expr {2 * $edge_height + $bank_height + $channel_height + $credit_height}]
set width [expr {2 * $height}]
create_die $width $height
puts "top core [format %.3f $width] x [format %.3f $height] um"

# Row the banks along the south edge, east to west from the ring column
set bank_row [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $bank_gap}]
set west_margin [expr {$width - $ring_column_width - $bank_row}]
if {$west_margin < 2 * $macro_keepout} {
  error "the banks need [format %.3f $bank_row] um beside the ring column, and the die is [format %.3f $width] um wide"
}
set west_margin [expr {floor($west_margin / $die_grid_x) * $die_grid_x}]
set x $west_margin
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $edge_height] -orientation R0
  $bank setPlacementStatus FIRM
  set x [expr {$x + $bank_width + $bank_gap}]
}

# Put the credit manager in the north-east, against the ring column
set credit_x [expr {$width - $ring_column_width - $credit_width}]
set credit_y [expr {$edge_height + $bank_height + $channel_height}]
place_macro -macro_name [$credit getName] -location [list $credit_x $credit_y] -orientation R0
$credit setPlacementStatus FIRM

# Keep logic out of the channel under the credit manager and the gaps between the banks
# Only repeaters of the commit wires belong in the channel. Blocked alone, it pushed the top's
# logic into the bank gaps and global routing overflowed there, so the gaps are blocked too.
# Soft blockages bind global placement only, and the repair steps may still put buffers there.
set bank_top [expr {$edge_height + $bank_height}]
create_blockage -soft -region [list $credit_x $bank_top [expr {$credit_x + $credit_width}] $credit_y]
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  set gap_left [ord::dbu_to_microns [[$left getBBox] xMax]]
  set gap_right [ord::dbu_to_microns [[$right getBBox] xMin]]
  create_blockage -soft -region [list $gap_left $edge_height $gap_right $bank_top]
}

# Keep the top's wires off M1 to M6 over the partitions
# The abstracts show only the partitions' own shapes, so that pins can be reached at their edges.
# M4 stays open for 1 um inside the east and west edges and M5 inside the north and south edges,
# where their pins are reached along each layer's own direction, and the top keeps to M7 elsewhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rim [expr {round(1.0 * $dbu)}]
foreach inst [concat $banks [list $credit]] {
  set box [$inst getBBox]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    if {$name eq "M4"} {
      set left [expr {$left + $rim}]
      set right [expr {$right - $rim}]
    } elseif {$name eq "M5"} {
      set bottom [expr {$bottom + $rim}]
      set top [expr {$top - $rim}]
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $left $bottom $right $top
  }
}

# Reserve a third of M7 for the core's buses
set layer [[ord::get_db_tech] findLayer M7]
for {set x 0.0} {$x < $width} {set x [expr {$x + $reserved_pitch}]} {
  set right [expr {min($x + $reserved_width, $width)}]
  odb::dbObstruction_create $block $layer [expr {round($x * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($height * $dbu)}]
}

# Put each drain pin under the bank pin that drives or reads it
# The edge strip is eight rows tall, so a wire that jogs sideways in it blocks the others.
proc place_level_pins {} {
  foreach bank $::banks {
    foreach iterm [$bank getITerms] {
      if {![string match drain_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set ports [[$iterm getNet] getBTerms]
      if {[llength $ports] != 1} continue
      set x [ord::dbu_to_microns [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
      place_pin -pin_name [[lindex $ports 0] getName] -layer M5 -location [list $x 0] -force_to_die_boundary
    }
  }
}

# Assign the pins to edges
# Dispatch, clock and reset enter over the credit manager, commit on the west edge of the north
# row, each bank's drain port under that bank, and the ring and test ports on the east edge.
set north_row [expr {$edge_height + $bank_height}]
set_io_pin_constraint -pin_names [port_names {clk rst_n disp_*}] -region top:$credit_x-[expr {$credit_x + $credit_width}]
set_io_pin_constraint -pin_names [port_names {commit*}] -region left:$north_row-$height
foreach bank $banks {
  regexp {u_bank([0-9]+)} [$bank getName] -> index
  lassign [$bank getLocation] left
  set left [ord::dbu_to_microns $left]
  set_io_pin_constraint -pin_names [port_names "drain${index}_*"] -region bottom:$left-[expr {$left + $bank_width}]
}
set_io_pin_constraint -pin_names [port_names {ring_* scan_*}] -region right:*
