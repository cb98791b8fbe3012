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
# The tree's root then stands 87 um from the clk pin, and that wire reached 69 ps of slew, so it
# gets a repeater halfway. Repeaters on every clock wire over 40 um cost 63 ps of setup at the
# banks' drain_ready pins.
set clock_root_repeater {clk BUFx12f_ASAP7_75t_R}

# Repair
# The grade starts at the ECO's 65 ps slew limit, so it keeps the ECO's 10% of it in hand, not a
# quarter. A quarter doubled the slew buffers of the partitions and took the bank past its utilization.
set slew_margin 10
# Threshold-voltage swaps keep the footprint, so they go before sizing and buffering.
set vt_swap_first 1
