# Top settings

set partitions {sb_bank sb_credit}
foreach partition $partitions {
  lappend macro_lefs build/$partition/$partition.lef
  lappend macro_libraries build/$partition/${partition}_ss.lib
}

# Floorplan
# Eight rows of the top's own lie between the partitions and the north and south edges, for
# the port buffers. Banks stand 6.912 um apart and the credit manager 10.8 um above them, both
# on the 0.432 um and 2.16 um steps that keep block pins on the top's tracks.
set edge_rows 8
set bank_gap 6.912
set channel_height 10.8
set ring_column_width 10.368
set macro_keepout 0.5

# The core keeps a third of the M7 tracks for its load-result buses: 20 of every 60 tracks
# are blocked over the whole die.
set reserved_pitch 3.84
set reserved_width 1.28

# Power grid
set grid_script flow/lib/top_grid.tcl

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Placement
# The top keeps global placement's buffering of the long wires between the partitions. Without it
# setup missed by 7 ps at global route and hold repair left misses (run 69).
set place_density 0.55
set placement_resize_overflow 1

# Scan chains of the top's own logic: clock, chains and first scan_in bit
# The ring clock's few flops get one chain, so that no chain mixes the clocks.
set scan_chains {clk 7 40 ring_clk 1 47}

# Cells
# The top frees the kit's hold cells (HB1xp67 to HB4xp67), which give hold repair about twice the
# delay of a buffer for its area. Each commit input register needs about 30 ps at the fast corner,
# because its port budget counts from the mean clock arrival and derates widen that by 5% each way.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *xp*_ASAP7*]
lappend dont_use_cells {[A-GI-Z]*xp*_ASAP7*} {H[AC-Z0-9]*xp*_ASAP7*}

# Clock tree
# The wire from the clk pin to the tree's root reached 66.5 ps of slew at SS, over the ECO
# revision's 65 ps, which the ECO may not mend with a clock buffer; the 900 MHz grade's reached 69
# ps. It gets a repeater halfway. Repeaters on every clock wire over 40 um cost the grade 63 ps of
# setup at the banks' drain_ready pins.
set clock_root_repeater {clk BUFx12f_ASAP7_75t_R}

# Repair after the clock tree, in ps
# Hold keeps 10 ps in hand, because flat timing across the levels reads a block's hold a few ps worse.
set setup_margin 10
set hold_margin 10

# Detailed routing passes
set route_iterations 64
