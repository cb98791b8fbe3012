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

# Repair
# Threshold-voltage swaps keep the footprint, so they go before sizing and buffering.
set vt_swap_first 1
