# Top ECO settings

# Partitions from their ECO layouts
# Their pins are those of the base, and their views are written again from the ECO databases.
set macro_lefs {}
set macro_libraries {}
foreach partition $partitions {
  lappend macro_lefs build/${partition}_eco/$partition.lef
  lappend macro_libraries build/${partition}_eco/${partition}_ss.lib
}
# The base's database holds the base's views, which the round replaces with these
set eco_block_views $macro_lefs

# Repair margins
# Slew and capacitance margins are percentages of the limits, and setup and hold margins are in ps.
# Hold keeps the base's 10 ps in hand on top of the raised uncertainty, because flat timing across
# the levels reads hold a few ps worse than the top on its partitions' views.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 10
set eco_setup_margin 10

# No SRAM of its own
set sram_master ""
