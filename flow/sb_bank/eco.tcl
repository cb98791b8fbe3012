# Bank ECO settings

# Repair margins
# Slew and capacitance margins are percentages of the limits, and setup and hold margins are in ps.
# Hold keeps the base's 15 ps in hand on top of the raised uncertainty, for the commit input
# registers, which flat timing reads a few ps worse than the bank alone.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 15
set eco_setup_margin 10

# SRAM whose hold paths are reported before and after
set sram_master fakeregfile_64x64
