# Credit manager ECO settings

# Repair margins
# Slew and capacitance margins are percentages of the limits, and setup and hold margins are in ps.
# Hold keeps the base's 10 ps in hand on top of the raised uncertainty, because flat timing across
# the levels reads a block's hold a few ps worse.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 10
set eco_setup_margin 10

# No SRAM
set sram_master ""
