# Layout targets of one level

set level $::env(LEVEL)
set build build
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set def_file $build/$level/final.def
if {[info exists ::env(MEASURE_DEF)]} {
  set def_file $::env(MEASURE_DEF)
}
set platform $::env(FLOW_HOME)/platforms/asap7

# Limits of the specification
set hold_share_limit 8.0
set slvt_share_limit 28.0
set utilization_target [dict get {sb_bank 54.0 sb_credit 58.0 sb_top {}} $level]
set utilization_tolerance 2.5
set widest_channel 12.0
set reserved_share_limit [expr {100.0 / 3}]
set ir_total_limit 3.0

set failures 0
proc result {target figure limit verdict} {
  puts [format "%-8s %-26s %-24s %-18s %s" $::level $target $figure $limit $verdict]
  if {$verdict ne "PASS"} {
    incr ::failures
  }
}

proc percent {value} {
  format "%.2f%%" $value
}

# Read the kit, the macros and the level's final layout
if {![file readable $def_file]} {
  puts "measure: cannot read $def_file"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "sb_top"} {
  foreach partition {sb_bank sb_credit} {
    if {![file readable $build/$partition/$partition.lef]} {
      puts "measure: cannot read $build/$partition/$partition.lef"
      exit 1
    }
    read_lef $build/$partition/$partition.lef
  }
}
puts "measure: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# Sort the instances
# Fillers and decaps are physical only, and taps and macros are no logic cells.
set logic_area 0.0
set hold_area 0.0
set hold_count 0
set logic_count 0
set slvt_count 0
set used_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used_area [expr {$used_area + [area $master]}]
  if {[$master isBlock]} {
    if {$name in {sb_bank sb_credit}} {
      lappend partitions $inst
    }
    continue
  }
  if {[string match TAPCELL* $name]} continue
  incr logic_count
  set logic_area [expr {$logic_area + [area $master]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
  # The hold repair names every buffer it inserts hold<N>.
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $master]}]
  }
}
puts [format "measure: %d logic cells, %.1f um2" $logic_count $logic_area]
if {$logic_count == 0} {
  puts "measure: no logic cells in $def_file"
  exit 1
}

# Hold buffers against cell area
set hold_share [expr {100.0 * $hold_area / $logic_area}]
result hold_buffer_area "[percent $hold_share] ($hold_count)" "under [percent $hold_share_limit]" \
  [expr {$hold_share < $hold_share_limit ? "PASS" : "FAIL"}]

# SLVT cells against all cells
set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
result slvt_cells "[percent $slvt_share] ($slvt_count)" "at most [percent $slvt_share_limit]" \
  [expr {$slvt_share <= $slvt_share_limit ? "PASS" : "FAIL"}]

# Utilization of the core: cells, taps and macros
set core [$block getCoreArea]
set utilization [expr {100.0 * $used_area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$utilization_target ne ""} {
  result utilization [percent $utilization] "[percent $utilization_target] +- $utilization_tolerance" \
    [expr {abs($utilization - $utilization_target) <= $utilization_tolerance ? "PASS" : "FAIL"}]
}

if {$level eq "sb_top"} {
  # Channels between facing partitions with no partition between them
  if {[llength $partitions] != 5} {
    puts "measure: [llength $partitions] partitions in $def_file, not 5"
    exit 1
  }
  set widest 0.0
  set widest_pair {}
  foreach first $partitions {
    foreach second $partitions {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$x_overlap > 0 && $y_overlap <= 0} {
        set gap [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                      [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      } elseif {$y_overlap > 0 && $x_overlap <= 0} {
        set gap [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                      [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      } else {
        continue
      }
      lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
      set blocked 0
      foreach other $partitions {
        if {$other eq $first || $other eq $second} continue
        set c [$other getBBox]
        if {[$c xMin] < $gap_x1 && [$c xMax] > $gap_x0 && [$c yMin] < $gap_y1 && [$c yMax] > $gap_y0} {
          set blocked 1
        }
      }
      if {$blocked} continue
      if {$x_overlap > 0} {
        set width [microns [expr {$gap_y1 - $gap_y0}]]
      } else {
        set width [microns [expr {$gap_x1 - $gap_x0}]]
      }
      puts [format "measure: channel %s to %s, %.3f um" [$first getName] [$second getName] $width]
      if {$width > $widest} {
        set widest $width
        set widest_pair "[$first getName]/[$second getName]"
      }
    }
  }
  result widest_channel [format "%.3f um (%s)" $widest $widest_pair] "at most $widest_channel um" \
    [expr {$widest <= $widest_channel ? "PASS" : "FAIL"}]

  # Reserved M7 tracks: blocked over the die's height, and free of the top's own metal
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  set origins [$grid getGridX]
  set track_count [llength $origins]
  set first_track [lindex $origins 0]
  set step [expr {[lindex $origins 1] - $first_track}]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  proc mark {array_name x0 x1} {
    upvar $array_name tracks
    set low [expr {int(ceil(double($x0 + $::half_width - $::first_track) / $::step))}]
    set high [expr {int(floor(double($x1 - $::half_width - $::first_track) / $::step))}]
    for {set track [expr {max($low, 0)}]} {$track <= min($high, $::track_count - 1)} {incr track} {
      set tracks($track) 1
    }
  }
  proc touch {array_name x0 x1} {
    upvar $array_name tracks
    set low [expr {int(ceil(double($x0 - $::half_width - $::first_track) / $::step))}]
    set high [expr {int(floor(double($x1 + $::half_width - $::first_track) / $::step))}]
    for {set track [expr {max($low, 0)}]} {$track <= min($high, $::track_count - 1)} {incr track} {
      set tracks($track) 1
    }
  }
  array set blocked_tracks {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      mark blocked_tracks [$box xMin] [$box xMax]
    }
  }
  # A via counts over its whole outline when either of its metals is M7.
  proc via_on_layer {via} {
    expr {$via ne "NULL" && ([[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7")}
  }
  array set used_tracks {}
  set wire_shapes 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[via_on_layer $via]} {
            touch used_tracks [$box xMin] [$box xMax]
          }
        } elseif {[$box getTechLayer] eq $layer} {
          touch used_tracks [$box xMin] [$box xMax]
          incr wire_shapes
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set point {}
    while {[set step_kind [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$step_kind == $::odb::dbWireDecoder_POINT || $step_kind == $::odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {[$decoder getLayer] eq $layer} {
          set x [lindex $point 0]
          touch used_tracks $x $x
          incr wire_shapes
        }
      } elseif {$step_kind == $::odb::dbWireDecoder_TECH_VIA || $step_kind == $::odb::dbWireDecoder_VIA} {
        if {$step_kind == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        if {[via_on_layer $via] && $point ne {}} {
          set half [expr {[[$via getBBox] getDX] / 2}]
          set x [lindex $point 0]
          touch used_tracks [expr {$x - $half}] [expr {$x + $half}]
        }
      }
    }
  }
  set reserved 0
  set intruded 0
  foreach track [array names blocked_tracks] {
    if {[info exists used_tracks($track)]} {
      incr intruded
    } else {
      incr reserved
    }
  }
  puts "measure: $track_count M7 tracks, [array size blocked_tracks] blocked over the die, $intruded of them with the top's metal, $wire_shapes M7 wires"
  set reserved_share [expr {100.0 * $reserved / $track_count}]
  result reserved_m7_tracks "[percent $reserved_share] ($reserved)" "at least [percent $reserved_share_limit]" \
    [expr {$reserved_share >= $reserved_share_limit - 1e-9 ? "PASS" : "FAIL"}]

  # Static IR drop of the levels, which add along the supply path
  set drops {}
  foreach drop_level {sb_bank sb_credit sb_top} {
    set report_file $build/signoff/$drop_level/report.json
    if {[info exists ::env(MEASURE_REPORTS)]} {
      set report_file $::env(MEASURE_REPORTS)/$drop_level/report.json
    }
    set drop ""
    if {[file readable $report_file]} {
      set channel [open $report_file]
      set text [read $channel]
      close $channel
      regexp {"figures"\s*:\s*\{[^\}]*"ir_drop_pct"\s*:\s*([0-9.eE+-]+)} $text -> drop
    }
    if {$drop eq ""} {
      puts [format "%-8s %-26s %-24s %-18s %s" $drop_level ir_drop "unread ($report_file)" "at most 1.50%" FAIL]
      incr failures
      continue
    }
    dict set drops $drop_level $drop
    puts [format "%-8s %-26s %-24s %-18s %s" $drop_level ir_drop [percent $drop] "at most 1.50%" \
      [expr {$drop <= 1.5 ? "PASS" : "FAIL"}]]
    if {$drop > 1.5} {
      incr failures
    }
  }
  if {[dict size $drops] == 3} {
    set partition_drop [expr {max([dict get $drops sb_bank], [dict get $drops sb_credit])}]
    set total [expr {[dict get $drops sb_top] + $partition_drop}]
    result ir_drop_top_and_partition [percent $total] "at most [percent $ir_total_limit]" \
      [expr {$total <= $ir_total_limit ? "PASS" : "FAIL"}]
  } else {
    result ir_drop_top_and_partition unread "at most [percent $ir_total_limit]" FAIL
  }
}

if {$failures > 0} {
  puts "measure: $level FAIL, $failures targets missed or unread"
  exit 1
}
puts "measure: $level PASS"
exit 0
