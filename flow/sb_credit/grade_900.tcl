# Credit manager settings, 900 MHz grade

# Floorplan
# The grade drops into the base's place, so the outline and pins are the base's as built.
set pins_from build/sb_credit/floorplan.def
set die_width 155.088

# Repair
# The grade starts at the ECO's 65 ps slew limit, so it keeps the ECO's 10% of it in hand, not a
# quarter. A quarter doubled the slew buffers of the partitions and took the bank past its utilization.
set slew_margin 10
# Threshold-voltage swaps keep the footprint, so they go before sizing and buffering.
set vt_swap_first 1
