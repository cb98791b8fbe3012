# Bank settings, 900 MHz grade

# Floorplan
# The grade drops into the base's place, so the outline and pins are the base's as built.
set pins_from build/sb_bank/floorplan.def
set die_width 70.848

# Clock tree
# At RVT the SRAM clock buffers leave 77 ps of slew at the SRAM pins, over the grade's 65 ps, so
# they are built at SLVT, as the ECO revision swapped them.
set sram_clock_buffer BUFx12f_ASAP7_75t_SL

# Repair
# The grade starts at the ECO's 65 ps slew limit, so it keeps the ECO's 10% of it in hand, not a
# quarter. A quarter doubled the slew buffers of the partitions and took the bank past its utilization.
set slew_margin 10
# Threshold-voltage swaps keep the footprint, so they go before sizing and buffering.
set vt_swap_first 1
