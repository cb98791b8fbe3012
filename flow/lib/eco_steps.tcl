# ECO steps on a routed database

# Read a routed level with its sign-off parasitics
proc open_routed_level {odb sdc parasitics} {
  global platform db_block
  read_views
  read_db $odb
  read_sdc $sdc
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef -corner slow $parasitics/SS.spef
  read_spef -corner fast $parasitics/FF.spef
  set db_block [ord::get_db_block]
}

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

# The same cell at the next faster threshold voltage, or "" at SLVT
proc next_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return ""
  }
  return $stem[dict get {R L L SL} $vt]
}

# Drivers of data nets over the slew limit on the extracted routes
# Each such driver takes the next faster flavour of its footprint until its net is 2% under the
# limit, kept only while the worst hold stays at its floor. Returns instance and master pairs.
proc choose_driver_swaps {max_transition hold_floor} {
  global db_block clock_nets
  set target [expr {$max_transition * 0.98}]
  set swaps {}
  foreach net [$db_block getNets] {
    if {[dict exists $clock_nets [$net getName]] || [net_slew $net] <= $max_transition} continue
    set driver [net_driver $net]
    if {$driver eq ""} {
      puts "eco: net [$net getName] is over the slew limit, and a port drives it"
      continue
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    set chosen $master
    while {[next_flavour $chosen] ne "" && [net_slew $net] > $target} {
      set hold [sta::worst_slack -min]
      replace_cell $name [next_flavour $chosen]
      if {[sta::worst_slack -min] < min($hold_floor, $hold)} {
        replace_cell $name $chosen
        break
      }
      set chosen [next_flavour $chosen]
    }
    puts [format "eco: net %s over the slew limit, driver %s as %s, slew %.1f ps" [$net getName] $name $chosen [net_slew $net]]
    if {$chosen ne $master} {
      lappend swaps $name $chosen
    }
  }
  return $swaps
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

# Record the placement, pins and nets of the start
# Fillers go and return, so they are left out.
proc record_start {} {
  global db_block start_cells start_nets clock_nets
  set start_cells {}
  foreach inst [$db_block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
}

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

# Resize clock drivers in place
# Clock nets keep their topology, so a slew miss there is mended by a stronger driver of the same
# kind: a larger size first, then a faster threshold voltage. A net is taken on only where it
# misses the limit, since its sign-off parasitics are exact. A larger driver must leave the slew
# margin, because its wire is routed again, and a swap of threshold voltage keeps the wire and
# must leave 2%. Each such driver stays at its origin.
proc resize_clock_drivers {max_transition slew_margin} {
  global db_block clock_nets dont_use_cells
  set vt_order {R L SL}
  set slew_target [expr {$max_transition * (1.0 - $slew_margin / 100.0)}]
  set swap_target [expr {$max_transition * 0.98}]
  set resized {}
  foreach net_name [dict keys $clock_nets] {
    set net [$db_block findNet $net_name]
    if {[net_slew $net] <= $max_transition} continue
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "eco: clock net $net_name misses the slew target, and a port drives it"
    }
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
      set target [expr {[same_footprint $master [lindex $candidate 2]] ? $swap_target : $slew_target}]
      if {$slew <= $target && $fits} {
        set chosen [lindex $candidate 2]
        break
      }
    }
    if {$chosen eq ""} {
      error "eco: no driver of the kind of $master brings clock net $net_name under its target"
    }
    lappend resized [$driver getName]
  }
  return $resized
}

# Keep the clock tree, with new sinks allowed on its nets
proc check_clock_tree {resized_drivers {new_sinks {}}} {
  global db_block clock_nets
  foreach {net_name state} $clock_nets {
    set net [$db_block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: the repair changed clock net $net_name"
    }
    set pins {}
    foreach pin [net_pins $net] {
      if {$pin ni $new_sinks} {
        lappend pins $pin
      }
    }
    if {$pins ne [lrange $state 1 end]} {
      error "eco: the repair changed clock net $net_name"
    }
    set driver [net_driver $net]
    if {$driver ne "" && [[$driver getMaster] getName] ne [lindex $state 0] && [$driver getName] ni $resized_drivers} {
      error "eco: the repair resized clock driver [$driver getName]"
    }
  }
}

# Return unchanged cells to their places and hold them there while the new ones are legalized
# A cell of another threshold voltage counts as unchanged. A resized clock driver keeps its origin
# too, and the cells that it now overlaps make way.
proc legalize_new_cells {resized_drivers} {
  global db_block start_cells
  set locked {}
  set returned 0
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y orient
    if {![same_footprint [[$inst getMaster] getName] $master] && $name ni $resized_drivers} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr returned
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  foreach name $resized_drivers {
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
}

# Count the changed cells, and stop if too many moved
proc count_changes {} {
  global db_block start_cells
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
  return [dict create added $added resized $resized moved $moved removed $removed]
}

# Shapes of a block's view, pins and obstructions alike, as {layer x1 y1 x2 y2}
proc master_shapes {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    if {[$box isVia]} {
      error "eco: [$master getName] has a via in its view, which is not read here"
    }
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

# Box of each shape of a routed net, as {layer x1 y1 x2 y2}, vias by their layers' boxes
proc wire_shapes {wire} {
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    set via_box [$via getBBox]
    set dx [expr {[$shape xMin] - [$via_box xMin]}]
    set dy [expr {[$shape yMin] - [$via_box yMin]}]
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                       [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

# Take each block's view from the files named, in place of the one that the level's database
# holds, and return the nets of the level whose wires come within the halo of a shape that the
# new view has and the old one lacks
# The database keeps the views that the level was routed on. A block's ECO can add wires near its
# edge, which its new view keeps, next to the level's own wires; the router checks only the nets
# that it routes, so such a neighbour is routed again. Each view is read as a library named after
# its folder, and the block's instances take its master before the routes are opened for edits.
# The halo is in database units.
proc take_block_views {lefs halo} {
  global db_block build
  set db [ord::get_db]
  set bin 2000
  set bins {}
  set added 0
  file mkdir $build/views
  foreach lef $lefs {
    set library [file tail [file dirname $lef]]
    set macro [file rootname [file tail $lef]]
    if {[$db findLib $library] ne "NULL"} {
      error "eco: the database already holds a library $library"
    }
    file delete $build/views/$library.lef
    file link -symbolic $build/views/$library.lef [file normalize $lef]
    read_lef $build/views/$library.lef
    set lib [$db findLib $library]
    if {$lib eq "NULL" || [$lib findMaster $macro] eq "NULL"} {
      error "eco: $lef gives no view of $macro"
    }
    set master [$lib findMaster $macro]
    set insts [lmap inst [$db_block getInsts] { expr {[[$inst getMaster] getName] eq $macro ? $inst : [continue]} }]
    if {$insts eq ""} {
      error "eco: no instance of $macro in the level"
    }
    set old {}
    foreach shape [master_shapes [[lindex $insts 0] getMaster]] {
      dict set old $shape 1
    }
    set new [lmap shape [master_shapes $master] { expr {[dict exists $old $shape] ? [continue] : $shape} }]
    foreach inst $insts {
      if {[$inst getOrient] ne "R0"} {
        error "eco: [$inst getName] is placed [$inst getOrient]; block views are taken on R0 blocks only"
      }
      if {![$inst swapMaster $master]} {
        error "eco: [$inst getName] cannot take the view of $lef"
      }
      lassign [$inst getLocation] x y
      foreach shape $new {
        lassign $shape layer x1 y1 x2 y2
        set box [list [expr {$x + $x1 - $halo}] [expr {$y + $y1 - $halo}] [expr {$x + $x2 + $halo}] [expr {$y + $y2 + $halo}]]
        for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
          for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
            dict lappend bins $layer,$bx,$by $box
          }
        }
        incr added
      }
    }
    puts "eco: [llength $insts] instances of $macro take the view of $lef, with [llength $new] new shapes"
  }
  set near {}
  foreach net [$db_block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && ![dict exists $near [$net getName]]} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          if {![dict exists $bins $layer,$bx,$by]} continue
          foreach box [dict get $bins $layer,$bx,$by] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
              dict set near [$net getName] 1
              break
            }
          }
          if {[dict exists $near [$net getName]]} break
        }
      }
      if {[dict exists $near [$net getName]]} break
    }
  }
  puts "eco: $added new shapes placed in the level, [dict size $near] nets of the level near them"
  return [dict keys $near]
}

# Unroute each net whose pins changed or moved, and the nets named
proc unroute_touched_nets {{more_nets {}}} {
  global db_block start_cells start_nets
  set unrouted 0
  set more {}
  foreach name $more_nets {
    dict set more $name 1
  }
  foreach net [$db_block getNets] {
    if {[$net getWire] eq "NULL"} continue
    set touched [expr {[dict exists $more [$net getName]] || ![dict exists $start_nets [$net getName]]
                       || [net_pins $net] ne [dict get $start_nets [$net getName]]}]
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
}

# Route the changes in detail
# A round that the router can't finish stops here with its message.
proc route_changes {} {
  global build min_routing_layer max_routing_layer route_iterations
  for {set round 0} {$round < 3} {incr round} {
    detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -verbose 1
    if {[file size $build/route_drc.rpt] == 0} break
  }
  if {[file size $build/route_drc.rpt] != 0} {
    error "eco: routing left violations, see $build/route_drc.rpt"
  }
}

# Fill the rows with fillers of every Vt, as the finished level has them
proc fill_rows {} {
  set fillers {}
  foreach vt $::vt_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# Judge the repair, then place, route and fill the changes, and time the level on its extraction
# The nets named are routed again with the changes.
# The flow's extraction reads slew above sign-off's parasitics (66.7 ps against 56.5 ps on an
# untouched wire of the top), so the last report is kept for comparison and sign-off judges the
# level.
proc finish_round {resized_drivers {more_nets {}}} {
  global platform
  set repaired [report_round repair]
  if {[dict get $repaired hold] < 0 || [dict get $repaired setup] < 0 || [dict get $repaired slew_misses] > 0
      || [dict get $repaired cap_misses] > 0 || [dict get $repaired hold_share] >= 8.0} {
    error "eco: the round did not converge"
  }
  legalize_new_cells $resized_drivers
  count_changes
  unroute_touched_nets $more_nets
  global_route -end_incremental
  route_changes
  fill_rows
  write_level
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  return [report_round final]
}

# Write the level
proc write_level {} {
  global build
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
}

# Stream out with the cells' and blocks' layouts
proc stream_level {} {
  global build platform vt_flavours macro_lefs
  set cell_layouts [lmap vt $vt_flavours { expr {"$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"} }]
  foreach lef $macro_lefs {
    if {[string match build/* $lef]} {
      lappend cell_layouts [file dirname $lef]/final.gds
    }
  }
  write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeregfile.*} $build/final.gds
}
