# Routing stage

source flow/lib/common.tcl
set corners {slow fast}
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Route globally
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
# Long routes between the partitions break the slew limit where placement's estimate saw none.
repair_design -slew_margin $slew_margin -cap_margin 10
if {[info exists vt_swap_first]} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Route in detail, going on from the standing wires while violations remain
for {set round 0} {$round < 3} {incr round} {
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -verbose 1
  if {[file size $build/route_drc.rpt] == 0} break
}

# Repair slew, setup and hold on the extracted routes, and route the changes
# Routed wires between the partitions run longer than their global routes, and the router's
# detours round violations come after the last repair on estimates.
repair_on_routes

# Where a level asks for it, mend the setup misses that the repair leaves on paths whose hold
# buffers it may not take out: a cell on the worst path takes the next faster flavour of its
# footprint, from the endpoint back, and keeps it only if the worst hold at the fast corner stays
# at its floor or above. Pins, places and wires stay as they are.
proc faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}
proc swap_vt_on_setup_misses {setup_floor hold_floor} {
  set done {}
  set swaps 0
  puts "setup swaps: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  set left {}
  while {1} {
    set path ""
    foreach end_path [find_timing_paths -path_delay max -slack_max $setup_floor -sort_by_slack -endpoint_path_count 1 \
                        -group_path_count 1000] {
      if {[get_full_name [get_property $end_path endpoint]] ni $left} {
        set path $end_path
        break
      }
    }
    if {$path eq ""} {
      break
    }
    set cell ""
    foreach point [lreverse [get_property $path points]] {
      set candidate [get_cells -quiet -of_objects [get_property $point pin]]
      if {$candidate eq "" || [get_full_name $candidate] in $done} {
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet -of_objects $candidate] 0]
      if {$lib_cell eq ""} {
        continue
      }
      if {([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])
          && [faster_flavour [get_property $candidate ref_name]] ne ""} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      puts "setup swaps: no buffer left to swap on the path to [get_full_name [get_property $path endpoint]]"
      lappend left [get_full_name [get_property $path endpoint]]
      continue
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set hold [sta::worst_slack -min]
    replace_cell $cell [faster_flavour $master]
    if {[sta::worst_slack -min] < min($hold_floor, $hold)} {
      replace_cell $cell $master
      lappend done $name
      continue
    }
    incr swaps
    puts "setup swaps: $name $master to [faster_flavour $master]"
    # A cell swapped to LVT may go on to SLVT later.
    if {[faster_flavour [faster_flavour $master]] eq ""} {
      lappend done $name
    }
  }
  puts "setup swaps: $swaps cells, after, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
if {[info exists setup_vt_swap]} {
  swap_vt_on_setup_misses {*}$setup_vt_swap
}

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -verbose 1
save_stage route
