# Scan insertion on the database

# Swap every flop for its scan twin
# OpenDB swaps masters only between cells with the same pins, so each flop is rebuilt under its
# own name on the SDFHx1 of its Vt, with SE on scan_en and SI left for stitching.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped for SDFHx1"
  return $count
}

# Net driven by a flop's QN, made if the flop has no reader
proc scan_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the cells that only drove it
proc remove_unread_net {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread_net $input
  }
}

# Stitch chains by location
# Flops of one clock are cut into strips of equal count that run across the edge holding the
# scan pins. Each chain runs away from that edge along one half of its strip and back along
# the other, so that both of its ends lie near the pins. A chain never ends on a synchronizer's
# first stage.
proc stitch_scan_chains {clock chains first_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }

  # Stand the strips upright for scan pins on the north edge, and lay them flat for the east edge
  set pin_box [[lindex [[$block findBTerm "scan_in\[$first_port\]"] getBPins] 0] getBBox]
  if {[$pin_box yMax] >= [[$block getDieArea] yMax]} {
    set across 0
    set along 1
  } else {
    set across 1
    set along 0
  }

  set flops [lsort -integer -index $across $flops]
  set total [llength $flops]
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [lmap flop [concat [lsort -integer -decreasing -index $along [lrange $strip 0 $half-1]] \
                                 [lsort -integer -index $along [lrange $strip $half end]]] { lindex $flop 2 }]
    if {[string match *sync*stage1* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    set port [expr {$first_port + $chain}]
    set source [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_${port}__net"]
      [$block findBTerm "scan_in\[$port\]"] connect $source
    }
    foreach flop $order {
      [$flop findITerm SI] connect $source
      set source [scan_output_net $flop]
    }

    # Drive the scan output from the last flop in place of its tie
    set output [$block findBTerm "scan_out\[$port\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $source
    if {$tied ne "NULL"} {
      remove_unread_net $tied
    }
    set longest [expr {max($longest, [llength $order])}]
  }
  puts "scan: $total flops of $clock in $chains chains from scan_in\[$first_port\], longest $longest"
}
