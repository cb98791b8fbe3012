# Top clock tree

# Build both trees
# The partitions' clock pins are sinks whose timing views carry the latency of their own trees,
# which the builder takes as insertion delay, so those pins are driven that much earlier.
# No tree wire runs longer than 60 um, because bank 3's payload gate in the north-west region also
# clocks a register in the ring column, and that 127 um branch reached 88 ps of slew at SS.
if {![info exists clock_buffer_distance]} {
  set clock_buffer_distance 60
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30 -apply_ndr none -distance_between_buffers $clock_buffer_distance
repair_clock_nets

# Repeat a long wire from a clock pin to its tree's root, halfway along it
if {[info exists clock_root_repeater]} {
  foreach {clock cell} $clock_root_repeater {
    set block [ord::get_db_block]
    set pin_box [[$block findBTerm $clock] getBBox]
    lassign [[$block findInst clkbuf_0_$clock] getLocation] root_x root_y
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + $root_x) / 2}]]
    set y [ord::dbu_to_microns [expr {([$pin_box yMin] + $root_y) / 2}]]
    set repeater [insert_buffer -buffer_cell $cell -load_pins [list clkbuf_0_$clock/A] -location [list $x $y] \
                    -buffer_name ${clock}_root_repeater -net_name ${clock}_root]
    [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet] setSigType CLOCK
    puts "clock tree: $clock repeated at [format %.1f $x] [format %.1f $y] um"
  }
}
