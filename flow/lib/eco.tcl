# Hold and transition ECO stage

source flow/lib/common.tcl
source flow/lib/eco_steps.tcl
set corners {slow fast}
set ::clock_tree_built 1
set base_build $::env(BASE_DIR)
set parasitics $::env(BASE_PARASITICS)

# Limits of the ECO constraints, in ps
set max_transition 65

# Worst hold, in ps, that a driver's swap after routing may leave
set eco_hold_floor 5

# Level settings
source flow/$block/eco.tcl

# Read the base's routed level with its sign-off parasitics
open_routed_level $base_build/final.odb constraints/${block}_eco.sdc $parasitics

# Hold at the fast corner on every SRAM pin group, in and out
proc sram_hold {} {
  global db_block
  set rows {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set name [$inst getName]
    foreach {group direction pins} {write_address -to waddr_in* read_address -to raddr_in* data -to wdata_in*
                                    mask -to wmask_in* write_enable -to wen_in read_enable -to ren_in read_data -from rclk} {
      set path [find_timing_paths -path_delay min -corner fast $direction [get_pins $name/$pins]]
      if {$path eq ""} {
        error "eco: no hold path at $name/$pins"
      }
      lappend rows [list $name $group [get_property $path slack] [get_property [get_property $path endpoint] full_name]]
    }
  }
  return $rows
}

# Blocks' ECO views in place of the base's, and the nets near the shapes that they add
# The halo, 200 nm, is twice the kit's widest same-layer rule (end-of-line keep-out with its
# extension on M6 and M7, about 100 nm).
set near_nets {}
if {[info exists eco_block_views]} {
  set near_nets [take_block_views $eco_block_views 200]
}

set before [report_round before]
if {$sram_master ne ""} {
  set sram_before [sram_hold]
}
record_start

# Open the routes for edits, without fillers
remove_fillers
global_route -start_incremental
set resized_clock_drivers [resize_clock_drivers $max_transition $eco_slew_margin]

# Repair slew on the other nets, then hold, then setup if hold took too much
# Hold buffers add load to weak drivers, such as a scan flop's only output, and can take them past
# the slew limit, so slew is repaired once more after hold, and hold again on the ends that moved.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap
}
check_clock_tree $resized_clock_drivers
set after [finish_round $resized_clock_drivers $near_nets]

# Record the SRAM hold paths before and after
if {$sram_master ne ""} {
  set sram_after [sram_hold]
  set channel [open $build/sram_hold.rpt w]
  puts $channel "Hold slack at the fast corner with the ECO constraints, before the ECO on the sign-off parasitics and after it on the flow's extraction\n"
  puts $channel [format "%-22s %-14s %10s %10s  %s" SRAM pins "before ps" "after ps" "worst endpoint after"]
  foreach row_before $sram_before row_after $sram_after {
    lassign $row_after sram group slack endpoint
    puts $channel [format "%-22s %-14s %10.1f %10.1f  %s" $sram $group [lindex $row_before 2] $slack $endpoint]
  }
  close $channel
  puts "eco: SRAM hold paths in $build/sram_hold.rpt"
}

stream_level

# Drivers of nets that the routes took past the slew limit
# Legalization can carry a new cell away from where the repair put it, and its input net then
# runs longer than the repair saw. Such a net's driver takes a faster flavour of its footprint,
# which keeps its pins and wires. The choice is made on this extraction and applied to the
# written level in a session of its own, because the extraction has changed this one.
set channel [open $build/driver_swaps.txt w]
foreach {name master} [choose_driver_swaps $max_transition $eco_hold_floor] {
  puts $channel "$name $master"
}
close $channel
report_round swapped

puts [format "eco %s: hold buffers %.2f%% before, %.2f%% after" $block [dict get $before hold_share] [dict get $after hold_share]]
