# Bank partition settings

set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
set macro_libraries [list $platform/lib/NLDM/fakeregfile_64x64.lib]

# Floorplan
# The bank is 392 rows (105.84 um) tall: with the credit manager's 160 rows, the channel and the
# top's edge strips, that gives the top its 2:1 outline. The width follows from the cell area.
set core_rows 392
set target_utilization 0.54
# Placement, the clock tree and hold repair add about 27% to the scan netlist's area (2,812 um2
# grew to 3,565 um2 in the finished layout of run 51), and the 54% holds for the finished bank.
set placement_growth 1.27
# Rows stay 1 um clear of the SRAMs, and the strip beyond is held at half density for the hold buffers of the ECO.
set macro_keepout 1.0
set hold_strip_width 4.0
set hold_strip_density 50

# Power grid
set grid_script flow/lib/partition_grid.tcl

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Placement
# Global placement only weights nets by timing here and leaves the netlist alone. Its own buffering
# put 1,400 more cells into the finished bank and 3,100 into the credit manager than slew repair and
# timing repair after the tree then need, with the same area and slack (runs 67 and 68).
set place_density 0.62
set placement_resize_overflow 0

# Scan chains: clock, chains and first scan_in bit
set scan_chains {clk 8 0}

# Repair after the clock tree, in ps
# Hold keeps 15 ps in hand, because flat timing across the levels reads a block's hold a few ps
# worse, and 10 ps left the commit input registers 2 ps clear at sign-off.
set setup_margin 10
set hold_margin 15

# Detailed routing passes
set route_iterations 64
