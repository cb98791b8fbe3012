# Floorplan and scan check

set database $::env(BUILD_DIR)/place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}

# Targets of the specification
set utilization_target [dict get {sb_bank 0.54 sb_credit 0.58 sb_top {}} $::env(BLOCK)]
set utilization_tolerance 0.025
# The targets hold for the finished layout. The clock tree, hold repair and routing added 6% to the
# bank's placed cells (run 54), so a placed level may stand up to that much under its target.
set later_growth 1.06
set widest_channel 12.0
set longest_chain 800
set reserved_share [expr {1.0 / 3}]
set slvt_share_limit 0.28
set top_layer [dict get {sb_bank M6 sb_credit M6 sb_top M7} $::env(BLOCK)]

# Edge of each port, by pattern, first match wins
set pin_sides [dict get {
  sb_bank   {cmt_* north drain_valid south drain_ready south drain_addr* south drain_data* south drain_mask* south
             drain_ack south * north}
  sb_credit {clk north rst_n north disp_* north order_* west report_* west return_* south drain_epoch* south * east}
  sb_top    {clk north rst_n north disp_* north commit* west drain* south ring_* east scan_* east}
} $::env(BLOCK)]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Read the flow's settings, the placed level and its constraints
source flow/lib/common.tcl
read_views
read_db $database
read_constraints
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set core [$db_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts "checking $block in $database"

# Check the routing layers of the flow
if {$max_routing_layer ne $top_layer} {
  fail "the flow routes up to $max_routing_layer, and $block may use up to $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$db_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# Measure utilization: cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
if {$utilization_target ne ""} {
  set lowest [expr {$utilization_target / $later_growth - $utilization_tolerance}]
  set highest [expr {$utilization_target + $utilization_tolerance}]
  if {$utilization < $lowest || $utilization > $highest} {
    fail [format "utilization %.1f%% lies outside %.1f%% to %.1f%% for the target of %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}] [expr {100 * $utilization_target}]]
  }
}

# Count the SLVT share of the standard cells
set standard_cells 0
set slvt_cells 0
foreach inst [$db_block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name]} continue
  incr standard_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {double($slvt_cells) / $standard_cells}]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt_cells $standard_cells [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_share_limit} {
  fail [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}

# Check macro orientation and keep-outs
set keepout [expr {round($macro_keepout * $dbu)}]
foreach macro $macros {
  if {[$macro getOrient] ne "R0"} {
    fail "macro [$macro getName] stands in [$macro getOrient], not R0"
  }
  set box [$macro getBBox]
  set intruders 0
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $keepout && [$cell xMin] < [$box xMax] + $keepout &&
        [$cell yMax] > [$box yMin] - $keepout && [$cell yMin] < [$box yMax] + $keepout} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells lie within the [format %.1f $macro_keepout] um keep-out of [$macro getName]"
  }
}
puts "[llength $macros] macros checked for orientation and keep-out"

# Check the whitespace strip beside the SRAMs
if {$block eq "sb_bank"} {
  set strips 0
  foreach blockage [$db_block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $hold_strip_density} {
      incr strips
    }
  }
  if {$strips == 0} {
    fail "no reduced-density strip along the SRAM pin edge"
  }
}

# Check each pin's edge
set die [$db_block getDieArea]
set misplaced 0
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set found [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
                     [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    if {$found ne $side} {
      incr misplaced
      if {$misplaced <= 10} {
        puts "pin $name is on the $found side, not $side"
      }
    }
  }
}
if {$misplaced > 0} {
  fail "$misplaced pins are on the wrong edge"
}

# Check the channels between partitions and the reserved M7 tracks at the top
if {$block eq "sb_top"} {
  set boxes [lmap macro $macros { $macro getBBox }]
  set widest 0.0
  foreach box $boxes {
    foreach other $boxes {
      if {$box eq $other} continue
      set gap_x [microns [expr {[$other xMin] - [$box xMax]}]]
      set gap_y [microns [expr {[$other yMin] - [$box yMax]}]]
      set overlap_y [expr {min([$box yMax], [$other yMax]) > max([$box yMin], [$other yMin])}]
      set overlap_x [expr {min([$box xMax], [$other xMax]) > max([$box xMin], [$other xMin])}]
      if {$gap_x > 0 && $overlap_y} {
        set nearest $gap_x
        foreach third $boxes {
          if {[$third xMin] >= [$box xMax] && [$third xMin] < [$other xMin]} {
            set nearest 0
          }
        }
        if {$nearest > 0} {
          set widest [expr {max($widest, $gap_x)}]
        }
      }
      if {$gap_y > 0 && $overlap_x} {
        set widest [expr {max($widest, $gap_y)}]
      }
    }
  }
  puts [format "widest channel between partitions %.2f um" $widest]
  if {$widest > $widest_channel} {
    fail [format "a channel of %.2f um is wider than %.0f um" $widest $widest_channel]
  }

  set blocked 0.0
  set pitches {}
  foreach obstruction [$db_block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      fail "an M7 reservation does not span the die's height"
    }
    set blocked [expr {$blocked + [microns [$box getDX]]}]
    lappend pitches [$box xMin]
  }
  set share [expr {$blocked / [microns [$die dx]]}]
  puts [format "reserved M7 %.1f%% of the die's width in %d stripes" [expr {100 * $share}] [llength $pitches]]
  if {$share < $reserved_share - 0.01} {
    fail [format "only %.1f%% of M7 is reserved" [expr {100 * $share}]]
  }
  set pitches [lsort -integer $pitches]
  set steps [lsort -unique [lmap left [lrange $pitches 0 end-1] right [lrange $pitches 1 end] { expr {$right - $left} }]]
  if {[llength $steps] > 1} {
    fail "M7 reservations do not stand at one pitch"
  }

  # Check that only repeaters stand in the channel under the credit manager
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "sb_credit"} {
      set credit_box [$macro getBBox]
    }
  }
  set channel_bottom [$die yMin]
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "sb_bank" && [[$macro getBBox] yMax] <= [$credit_box yMin]} {
      set channel_bottom [expr {max($channel_bottom, [[$macro getBBox] yMax])}]
    }
  }
  set intruders {}
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$credit_box xMin] && [$cell xMin] < [$credit_box xMax] &&
        [$cell yMax] > $channel_bottom && [$cell yMin] < [$credit_box yMin]} {
      lappend intruders [$inst getName]
    }
  }
  puts "[llength $intruders] cells other than repeaters in the channel under the credit manager"
  if {[llength $intruders] > 0} {
    fail "[llength $intruders] cells other than repeaters stand in the channel under the credit manager, such as [lindex $intruders 0]"
  }
}

# Next SI pin or scan output on a net, through the buffers and inverters of repair
proc next_scan_pin {net} {
  set nets [list $net]
  set ports {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend ports {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm {}]
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list {} $ports]
}

# Trace every scan chain from its scan_in port
set flop_clock {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set flop_clock [[$db_block findInst [get_full_name $cell]] getName] [get_name $clock]
  }
}
set chains 0
foreach bterm [$db_block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ending {}
  while {$net ne "NULL"} {
    lassign [next_scan_pin $net] iterm ending
    if {$iterm eq ""} break
    set flop [$iterm getInst]
    incr length
    set last $flop
    lappend clocks [dict get $flop_clock [$flop getName]]
    set net [[$flop findITerm QN] getNet]
    if {$length > 100000} {
      fail "scan chain $bit loops"
      break
    }
  }
  if {$length == 0} continue
  incr chains
  if {"scan_out\[$bit\]" ni $ending} {
    fail "scan chain $bit ends at [list $ending], not scan_out\[$bit\]"
  }
  if {[llength [lsort -unique $clocks]] > 1} {
    fail "scan chain $bit mixes the clocks [lsort -unique $clocks]"
  }
  if {$length > $longest_chain} {
    fail "scan chain $bit holds $length flops"
  }
  if {[string match *sync*stage1* [$last getName]]} {
    fail "scan chain $bit ends on the synchronizer stage [$last getName]"
  }
  puts "scan chain $bit: $length flops of [lindex $clocks 0]"
}
set flops 0
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "flop [$inst getName] is on no chain"
      break
    }
  }
}
if {$chains == 0 && $flops > 0} {
  fail "$flops scan flops and no stitched chain"
}

if {[llength $failures] > 0} {
  puts "floorplan check of $block: [llength $failures] failures"
  exit 1
}
puts "floorplan check of $block: passed"
