# Top settings, 900 MHz grade

# Partitions of the grade
set macro_lefs {}
set macro_libraries {}
foreach partition $partitions {
  lappend macro_lefs build/${partition}_900/$partition.lef
  lappend macro_libraries build/${partition}_900/${partition}_ss.lib
}

# Floorplan
# The grade drops into the base's place, so it takes the base's pins.
set pins_from build/sb_top/floorplan.def

# Clock tree
# At 60 um between tree cells three trunk pins reached 80 ps of slew at SS in sign-off, over the
# grade's 65 ps, so no tree wire runs longer than 40 um.
set clock_buffer_distance 40

# Repair
# The grade starts at the ECO's 65 ps slew limit, so it keeps the ECO's 10% of it in hand, not a
# quarter. A quarter doubled the slew buffers of the partitions and took the bank past its utilization.
set slew_margin 10
# Threshold-voltage swaps keep the footprint, so they go before sizing and buffering.
set vt_swap_first 1
# The dispatch inputs reach the credit manager's pins through hold buffers in a window of a few
# picoseconds at the fast corner, where repair leaves setup missed. Those buffers take faster
# flavours after routing while setup at the slow corner is under 5 ps, and hold keeps 4 ps.
set setup_vt_swap {5 4}
