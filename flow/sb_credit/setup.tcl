# Credit manager partition settings

# Floorplan
# The credit manager is 160 rows (43.2 um) tall, the height of the top's north row above the
# banks' channel. The width follows from the cell area.
set core_rows 160
set target_utilization 0.58
# Placement's buffering and timing repair add about 25% to the scan netlist's area.
set placement_growth 1.25
set macro_keepout 1.0

# Power grid
set grid_script flow/lib/partition_grid.tcl

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Placement
# Global placement only weights nets by timing and leaves the netlist alone, as in the bank.
set place_density 0.66
set placement_resize_overflow 0

# Scan chains: clock, chains and first scan_in bit
set scan_chains {clk 8 0}

# Repair after the clock tree, in ps
# Hold keeps 10 ps in hand, because flat timing across the levels reads a block's hold a few ps worse.
set setup_margin 10
set hold_margin 10

# Detailed routing passes
set route_iterations 64
