# Bank settings, 900 MHz grade

# Floorplan
# The grade drops into the base's place, so the outline and pins are the base's as built.
set pins_from build/sb_bank/floorplan.def
set die_width 70.848

# Repair
# Threshold-voltage swaps keep the footprint, so they go before sizing and buffering.
set vt_swap_first 1
