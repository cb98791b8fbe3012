# Hold and transition ECO stage

source flow/lib/common.tcl
set corners {slow fast}
set ::clock_tree_built 1
set base_build $::env(BASE_DIR)
set parasitics $::env(BASE_PARASITICS)

# Limits of the ECO constraints, in ps
set max_transition 65

# Level settings
source flow/$block/eco.tcl
set slew_target [expr {$max_transition * (1.0 - $eco_slew_margin / 100.0)}]
# A clock driver of another threshold voltage keeps its pins and wire, so only the timers differ.
set clock_swap_target [expr {$max_transition * 0.98}]

# Read the base's routed level with its sign-off parasitics
read_views
read_db $base_build/final.odb
read_sdc constraints/${block}_eco.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
set db_block [ord::get_db_block]

# Hold buffers against cell area, counted as the project's target script counts them
proc hold_share {} {
  set logic_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$::db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [list [expr {100.0 * $hold_area / $logic_area}] $hold_count]
}

# Worst slew of a clock net's pins
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Summarize timing and limits under a stage name, and keep the figures
proc report_round {name} {
  global build
  set report $build/eco_$name.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -format end > $report
  report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report
  report_checks -path_delay min -corner fast -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
  report_design_area >> $report
  lassign [hold_share] share count
  set figures [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew_misses [sta::max_slew_violation_count] cap_misses [sta::max_capacitance_violation_count] \
    hold_share $share hold_buffers $count]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d, hold buffers %d (%.2f%% of cell area)" \
    $name [dict get $figures setup] [dict get $figures hold] [dict get $figures slew_misses] \
    [dict get $figures cap_misses] $count $share]
  return $figures
}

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

set before [report_round before]
if {$sram_master ne ""} {
  set sram_before [sram_hold]
}

# Keep the placement, pins and nets of the base
# Fillers go and return, so they are left out.
set start_cells {}
foreach inst [$db_block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# Cells that differ only in threshold voltage share their layout and pins
proc same_footprint {first second} {
  expr {[regsub {_ASAP7_75t_[A-Z]+$} $first {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $second {}]}
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set start_nets {}
foreach net [$db_block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
set clock_nets {}
foreach net [$db_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set driver [net_driver $net]
    dict set clock_nets [$net getName] [list [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}] {*}[net_pins $net]]
  }
}
puts "eco: [dict size $start_cells] cells, [dict size $start_nets] routed nets, [dict size $clock_nets] clock nets"

# Open the routes for edits, without fillers
remove_fillers
global_route -start_incremental

# Resize clock drivers in place
# Clock nets keep their topology, so a slew miss there is mended by a stronger driver of the same
# kind: a larger size first, then a faster threshold voltage. A net is taken on only where it
# misses the limit, since its sign-off parasitics are exact. A larger driver must leave the slew
# margin, because its wire is routed again, and a swap of threshold voltage keeps the wire and
# must leave 2%. Each such driver stays at its origin.
set vt_order {R L SL}
set resized_clock_drivers {}
proc overlaps {box other} {
  expr {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]}
}
proc fits_in_place {inst} {
  set box [$inst getBBox]
  set in_row 0
  foreach row [$::db_block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set in_row 1
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach other [$::db_block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] in {FIRM FIXED COVER} && [overlaps $box [$other getBBox]]} {
      return 0
    }
  }
  foreach blockage [$::db_block getBlockages] {
    if {[overlaps $box [$blockage getBBox]]} {
      return 0
    }
  }
  return 1
}
foreach net_name [dict keys $clock_nets] {
  set net [$db_block findNet $net_name]
  if {[net_slew $net] <= $max_transition} continue
  set driver [net_driver $net]
  set master [[$driver getMaster] getName]
  if {![regexp {^([A-Z]+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> kind drive suffix vt]} {
    error "eco: clock net $net_name misses the slew target, and its driver $master has no larger twin"
  }
  set ranked {}
  foreach name [lsort -unique [lmap cell [get_lib_cells */${kind}x*${suffix}_ASAP7_75t_*] { get_property $cell name }]] {
    if {![regexp "^${kind}x(\[0-9\]+)${suffix}_ASAP7_75t_(\[A-Z\]+)$" $name -> size size_vt]} continue
    set rank [lsearch $vt_order $size_vt]
    if {$size < $drive || $rank < [lsearch $vt_order $vt] || $name eq $master} continue
    if {[lsearch -glob $dont_use_cells $name] >= 0} continue
    lappend ranked [list $rank $size $name]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    replace_cell [$driver getName] [lindex $candidate 2]
    set slew [net_slew $net]
    set fits [fits_in_place $driver]
    puts [format "eco: clock driver %s as %s, slew %.1f ps%s" [$driver getName] [lindex $candidate 2] $slew \
      [expr {$fits ? "" : ", no room at its origin"}]]
    set target [expr {[same_footprint $master [lindex $candidate 2]] ? $clock_swap_target : $slew_target}]
    if {$slew <= $target && $fits} {
      set chosen [lindex $candidate 2]
      break
    }
  }
  if {$chosen eq ""} {
    error "eco: no driver of the kind of $master brings clock net $net_name under its target"
  }
  lappend resized_clock_drivers [$driver getName]
}

# Repair slew on the other nets, then hold, then setup if hold took too much
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap
}

# Keep the clock tree
foreach {net_name state} $clock_nets {
  set net [$db_block findNet $net_name]
  if {$net eq "NULL" || [net_pins $net] ne [lrange $state 1 end]} {
    error "eco: the repair changed clock net $net_name"
  }
  set driver [net_driver $net]
  if {$driver ne "" && [[$driver getMaster] getName] ne [lindex $state 0] && [$driver getName] ni $resized_clock_drivers} {
    error "eco: the repair resized clock driver [$driver getName]"
  }
}

# Judge the round before routing
set repaired [report_round repair]
if {[dict get $repaired hold] < 0 || [dict get $repaired setup] < 0 || [dict get $repaired slew_misses] > 0
    || [dict get $repaired cap_misses] > 0 || [dict get $repaired hold_share] >= 8.0} {
  error "eco: the round did not converge"
}

# Return unchanged cells to their places and hold them there while the new ones are legalized
# A cell of another threshold voltage counts as unchanged. A resized clock driver keeps its origin
# too, and the cells that it now overlaps make way.
set locked {}
set returned 0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y orient
  if {![same_footprint [[$inst getMaster] getName] $master] && $name ni $resized_clock_drivers} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr returned
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach name $resized_clock_drivers {
  set box [[$db_block findInst $name] getBBox]
  foreach inst $locked {
    if {[$inst getName] eq $name} continue
    if {[overlaps $box [$inst getBBox]]} {
      $inst setPlacementStatus PLACED
      puts "eco: [$inst getName] makes way for clock driver $name"
    }
  }
}
puts "eco: [llength $locked] cells held, $returned returned to their places"
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Count the changed cells
set added 0
set resized 0
set moved 0
set removed 0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
dict for {name state} $start_cells {
  if {[$db_block findInst $name] eq "NULL"} {
    incr removed
  }
}
set move_limit [expr {int(0.02 * [dict size $start_cells])}]
puts "eco: $added cells added, $resized resized, $moved moved (at most $move_limit), $removed removed"
if {$moved > $move_limit} {
  error "eco: $moved cells moved, over 2% of the level's cells"
}

# Unroute each net whose pins changed or moved
set unrouted 0
foreach net [$db_block getNets] {
  if {[$net getWire] eq "NULL"} continue
  set touched [expr {![dict exists $start_nets [$net getName]] || [net_pins $net] ne [dict get $start_nets [$net getName]]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $start_cells $name]} {
        set touched 1
        break
      }
      lassign [dict get $start_cells $name] master x y orient
      if {![same_footprint [[[$iterm getInst] getMaster] getName] $master]
          || [list {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]] ne [list $x $y $orient]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $unrouted nets to route again"
global_route -end_incremental

# Route the changes in detail
# A pin without an access point (DRT-1231) can stop the router on a net that the ECO did not
# touch. Its wire is then destroyed as well and the route run again.
proc route_changes {} {
  global build min_routing_layer max_routing_layer route_iterations
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -verbose 1
}
for {set round 0} {$round < 3} {incr round} {
  if {[catch route_changes message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [regexp -all -inline {net\s+(\S+)} $message]
    puts "eco: route stopped on a pin without access: $message"
    if {[llength $nets] == 0} {
      error "eco: no net named in the router's message"
    }
    foreach {match net_name} $nets {
      set net [$db_block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    continue
  }
  if {[file size $build/route_drc.rpt] == 0} break
}
if {[file size $build/route_drc.rpt] != 0} {
  error "eco: routing left violations, see $build/route_drc.rpt"
}

# Fill the rows with fillers of every Vt, as the finished level has them
set fillers {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the level, then time it on extracted wires
# The flow's extraction reads slew above sign-off's parasitics (66.7 ps against 56.5 ps on an
# untouched wire of the top), so this report is kept for comparison and sign-off judges the level.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [report_round final]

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

# Stream out with the cells' and blocks' layouts
set cell_layouts [lmap vt $vt_flavours { expr {"$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"} }]
foreach lef $macro_lefs {
  if {[string match build/* $lef]} {
    lappend cell_layouts [file dirname $lef]/final.gds
  }
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeregfile.*} $build/final.gds

puts [format "eco %s: hold buffers %.2f%% before, %.2f%% after" $block [dict get $before hold_share] [dict get $after hold_share]]
