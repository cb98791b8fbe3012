# Functional ECO stage

source flow/lib/common.tcl
source flow/lib/eco_steps.tcl
set corners {slow fast}
set ::clock_tree_built 1
set revision $::env(ECO_REVISION)
set start_build $::env(START_DIR)
set max_transition 65

# Level and revision settings, and the cones to copy
source flow/$block/eco.tcl
source flow/$block/$revision.tcl
source $build/cones.tcl

open_routed_level $start_build/final.odb constraints/${block}_eco.sdc $::env(START_PARASITICS)
set db [ord::get_db]
set before [report_round before]
record_start

# Open the routes for edits, without fillers
remove_fillers
global_route -start_incremental

# Database names escape the brackets of the netlist's flattened names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]
}

# The copy of a signal nearest a point, through the buffers that repeat it
proc nearest_copy {net x y} {
  set best $net
  set best_distance inf
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[distance $inst $x $y] < $best_distance} {
        set best $net
        set best_distance [distance $inst $x $y]
      }
      if {[is_buffer $inst] && [$net getSigType] ne "CLOCK"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

# Place new cells beside the cells that they join
set anchor_cells [lmap inst [$db_block getInsts] { expr {[string match $eco_place_near [$inst getName]] ? $inst : [continue]} }]
if {[llength $anchor_cells] == 0} {
  error "eco: no cell matches $eco_place_near"
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap inst $anchor_cells { lindex [$inst getLocation] 0 }]] / [llength $anchor_cells]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap inst $anchor_cells { lindex [$inst getLocation] 1 }]] / [llength $anchor_cells]}]
puts "eco: new cells start at ($anchor_x, $anchor_y), the middle of [llength $anchor_cells] cells $eco_place_near"

proc place_new {inst} {
  $inst setLocation $::anchor_x $::anchor_y
  $inst setPlacementStatus PLACED
}

# Create the new registers as scan flops, on the clock and scan enable of their nearest flop
set clock_flops [lmap pin [all_registers -clock [get_clocks $eco_scan_clock] -edge_triggered -clock_pins] {
  $db_block findInst [get_full_name [$pin instance]]
}]
set new_sinks {}
set new_flops {}
foreach name $eco_new_registers {
  lassign [dict get $eco_registers $name] master
  if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    error "eco: new register $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $db_block [$db findMaster SDFHx1_ASAP7_75t_$vt] [db_name $name]]
  place_new $flop
  set nearest [lindex [lsort -real -index 0 [lmap other $clock_flops {
    expr {[string match *sync* [$other getName]] ? [continue] : [list [distance $other $anchor_x $anchor_y] $other]}
  }]] 0 1]
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  lappend new_sinks [[$flop findITerm CLK] getName]
  lappend new_flops $flop
  puts "eco: new flop $name on clock net [[[$flop findITerm CLK] getNet] getName]"
}

# Map the start nets of the cones to the routed level
# A register or block pin and a port keep their names, and each takes the copy of its signal
# nearest the new cells.
set net_map {}
foreach name $eco_new_registers {
  lassign [dict get $eco_registers $name] master data_net output_net
  set net [odb::dbNet_create $db_block "${revision}_[llength [dict keys $net_map]]"]
  [[$db_block findInst [db_name $name]] findITerm QN] connect $net
  dict set net_map $output_net $net
}
foreach {synth_net start} $eco_starts {
  if {[dict exists $net_map $synth_net]} continue
  if {[lindex $start 0] eq "port"} {
    set net [[$db_block findBTerm [lindex $start 1]] getNet]
  } else {
    lassign $start kind inst_name pin
    set inst [$db_block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name in the routed level"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "eco: start net $synth_net ($start) is not connected in the routed level"
  }
  dict set net_map $synth_net [nearest_copy $net $anchor_x $anchor_y]
}

# Copy the gates, with a new net for each gate output
set new_gates 0
foreach {gate_name gate} $eco_gates {
  lassign $gate master pins
  set inst [odb::dbInst_create $db_block [$db findMaster $master] "${revision}_gate_$new_gates"]
  incr new_gates
  place_new $inst
  foreach {pin synth_net} $pins {
    if {![dict exists $net_map $synth_net]} {
      dict set net_map $synth_net [odb::dbNet_create $db_block "${revision}_[dict size $net_map]"]
    }
    [$inst findITerm $pin] connect [dict get $net_map $synth_net]
  }
}

# Connect the registers' data pins, and sweep the gates that only fed the old ones
proc sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set removed 0
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr removed [sweep_net $input]
  }
  return $removed
}
set swept 0
foreach {name state} $eco_registers {
  lassign $state master data_net
  set data [[$db_block findInst [db_name $name]] findITerm D]
  set old [$data getNet]
  $data disconnect
  $data connect [dict get $net_map $data_net]
  if {$old ne "NULL"} {
    incr swept [sweep_net $old]
  }
}
puts "eco: [llength $eco_new_registers] registers and $new_gates gates added, [llength $eco_changed_registers] registers take new data, $swept dead gates swept"

# Stitch the new flops into the scan chain of the nearest flop
# The new flops follow that flop, and its old successor follows them. A chain of flops that
# each invert keeps its polarity only with an even count, so an odd count is refused.
if {[llength $new_flops] % 2 != 0} {
  error "eco: [llength $new_flops] new flops would invert the chain"
}
proc scan_successor {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list bterm $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list iterm $iterm $net]
      }
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "eco: no scan successor of [$flop getName]"
}
proc scan_predecessor {flop} {
  set net [[$flop findITerm SI] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list bterm [lindex [$net getBTerms] 0]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "eco: scan input of [$flop getName] has no driver"
    }
    if {![is_buffer $driver]} {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc chain_length {flop} {
  set length 1
  set first $flop
  while {[lindex [set step [scan_predecessor $first]] 0] eq "inst"} {
    set first [lindex $step 1]
    if {![string match SDFH* [[$first getMaster] getName]]} {
      error "eco: the chain of [$flop getName] passes [$first getName]"
    }
    incr length
  }
  while {[lindex [set step [scan_successor $flop]] 0] eq "iterm"} {
    set flop [[lindex $step 1] getInst]
    incr length
  }
  return [list $length [[lindex $step 1] getName]]
}
set chain_flops [lsort -real -index 0 [lmap other $clock_flops {
  expr {[string match *sync* [$other getName]] || $other in $new_flops ? [continue] : [list [distance $other $anchor_x $anchor_y] $other]}
}]]
set after_flop [lindex $chain_flops 0 1]
lassign [chain_length $after_flop] length scan_out
if {$length + [llength $new_flops] > $eco_chain_limit} {
  error "eco: the chain to $scan_out would hold [expr {$length + [llength $new_flops]}] flops"
}
lassign [scan_successor $after_flop] kind successor source
$successor disconnect
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  [$flop findITerm SI] connect $source
  set source [[$flop findITerm QN] getNet]
}
$successor connect $source
puts "eco: [llength $new_flops] flops follow [$after_flop getName] in the chain to $scan_out, now [expr {$length + [llength $new_flops]}] flops"

# Copy a SPEF file without the nets named
proc spef_without {source target nets} {
  set channel [open $source]
  set lines [split [read $channel] "\n"]
  close $channel
  set dropped {}
  foreach line $lines {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [string map {\\ ""} $name] in $nets} {
      dict set dropped $index 1
    }
  }
  set channel [open $target w]
  set skip 0
  foreach line $lines {
    if {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set skip [dict exists $dropped $index]
    }
    if {!$skip} {
      puts $channel $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $channel
  return [dict size $dropped]
}

# Time the touched nets on their placed length
# Sign-off's parasitics stand for every net whose pins are unchanged. A net that gained or lost a
# pin, and every new net, takes a placement estimate, because its sign-off wire is no longer whole.
legalize_new_cells {}
set touched {}
foreach net [$db_block getNets] {
  if {![dict exists $start_nets [$net getName]] || [net_pins $net] ne [dict get $start_nets [$net getName]]} {
    lappend touched [string map {\\ ""} [$net getName]]
  }
}
estimate_parasitics -placement
foreach {corner file} {slow SS fast FF} {
  set dropped [spef_without $::env(START_PARASITICS)/$file.spef $build/$file.untouched.spef $touched]
  read_spef -corner $corner $build/$file.untouched.spef
}
puts "eco: [llength $touched] nets touched, $dropped of them in the sign-off parasitics, timed on placement estimates"
report_round placed

# Mend clock slew on the leaves with new sinks, then repair the data nets
# Slew and setup repair must not take the hold cells, which the level frees for hold repair, since
# each one adds about 60 ps where a buffer adds 20.
set resized_clock_drivers [resize_clock_drivers $max_transition $eco_slew_margin]
# The new nets are timed on placement estimates until they are routed, so a revision may keep more
# of the slew limit in hand on the data nets than on the clock drivers.
if {![info exists eco_data_slew_margin]} {
  set eco_data_slew_margin $eco_slew_margin
}
set_dont_use $eco_hold_cells
repair_design -slew_margin $eco_data_slew_margin -cap_margin $eco_cap_margin
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
}
unset_dont_use $eco_hold_cells
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap
}
check_clock_tree $resized_clock_drivers $new_sinks
set after [finish_round $resized_clock_drivers]

# Report the paths through the pins asked for
foreach {pin path_name} $eco_report_through {
  set report $build/${revision}_$path_name.rpt
  report_checks -path_delay max -corner slow -through [get_pins $pin] -endpoint_path_count 1 -group_path_count 8 -digits 1 > $report
  report_checks -path_delay min -corner fast -through [get_pins $pin] -endpoint_path_count 1 -group_path_count 8 -digits 1 >> $report
  foreach path [find_timing_paths -path_delay max -corner slow -through [get_pins $pin] -endpoint_path_count 1 -group_path_count 8] {
    puts [format "eco: path through %s to %s, setup %.1f ps at SS" $pin [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
stream_level

puts [format "eco %s: hold buffers %.2f%% before, %.2f%% after" $block [dict get $before hold_share] [dict get $after hold_share]]
