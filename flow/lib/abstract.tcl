# Partition views for the top

# Read the constraints without the boundary driver and load, so that the top counts its own cells once.
set ::env(TIMING_VIEW) 1
source flow/lib/common.tcl

# Time an ECO layout on the partitions' views of its own revision
if {[info exists ::env(ECO_VIEWS)]} {
  source flow/$block/eco.tcl
}

# Load one corner alone
# With several corners in one session every view takes the slow corner's clock-to-output.
set corners $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
open_stage $stage
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Move the block's own wires that touch a pin from the obstructions into that pin
# The abstract lists a pin's wire stub as an obstruction that overlaps the pin, so a top wire that
# ends on the pin has a foreign shape inside its end-of-line keepout (Lef58EolKeepOut). Touching
# shapes on one layer are one net, so they join the pin. Shapes over 2 um long stay obstructions,
# so that the closed interior of the block never becomes a pin.
proc join_pin_wires {lef} {
  set bin 1.0
  set longest 2.0
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel

  # Read the pins' rectangles and the obstructions
  set section ""
  set layer ""
  set pin_rects {}
  set port_ends {}
  set obstructions {}
  set index 0
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    switch -glob -- $words {
      "PIN *" { set section pin; set pin [lindex $words 1] }
      "OBS" { set section obs }
      "LAYER *" { set layer [lindex $words 1] }
      "END" {
        if {$section eq "pin"} {
          dict set port_ends $pin $index
        } elseif {$section eq "obs"} {
          set section ""
        }
      }
      "RECT *" {
        if {[llength $words] == 5} {
          set rect [lrange $words 1 4]
          if {$section eq "pin"} {
            lappend pin_rects [list $pin $layer $rect]
          } elseif {$section eq "obs"} {
            lappend obstructions [list $index $layer $rect]
          }
        }
      }
    }
    incr index
  }

  # Index the short obstructions by layer and square
  set bins {}
  foreach obstruction $obstructions {
    lassign $obstruction index layer rect
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 > $longest || $y2 - $y1 > $longest} continue
    for {set x [expr {int(floor($x1 / $bin))}]} {$x <= int(floor($x2 / $bin))} {incr x} {
      for {set y [expr {int(floor($y1 / $bin))}]} {$y <= int(floor($y2 / $bin))} {incr y} {
        dict lappend bins $layer,$x,$y $obstruction
      }
    }
  }

  # Grow each pin by the obstructions that touch it along an edge or overlap it
  set moved {}
  set added {}
  set queue $pin_rects
  while {[llength $queue] > 0} {
    set queue [lassign $queue seed]
    lassign $seed pin layer rect
    lassign $rect x1 y1 x2 y2
    for {set x [expr {int(floor($x1 / $bin))}]} {$x <= int(floor($x2 / $bin))} {incr x} {
      for {set y [expr {int(floor($y1 / $bin))}]} {$y <= int(floor($y2 / $bin))} {incr y} {
        if {![dict exists $bins $layer,$x,$y]} continue
        foreach obstruction [dict get $bins $layer,$x,$y] {
          lassign $obstruction index - other
          if {[dict exists $moved $index]} continue
          lassign $other u1 v1 u2 v2
          set width [expr {min($x2, $u2) - max($x1, $u1)}]
          set height [expr {min($y2, $v2) - max($y1, $v1)}]
          if {$width < 0 || $height < 0 || ($width == 0 && $height == 0)} continue
          dict set moved $index 1
          dict lappend added $pin "      LAYER $layer ;" "        RECT  $other ;"
          lappend queue [list $pin $layer $other]
        }
      }
    }
  }

  # Write the abstract again with the grown pins
  set output {}
  set index 0
  set ends {}
  dict for {pin end} $port_ends {
    dict set ends $end $pin
  }
  foreach line $lines {
    if {[dict exists $ends $index] && [dict exists $added [dict get $ends $index]]} {
      lappend output {*}[dict get $added [dict get $ends $index]]
    }
    if {![dict exists $moved $index]} {
      lappend output $line
    }
    incr index
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "abstract: [dict size $moved] obstruction shapes joined [dict size $added] pins"
}

# Write the abstract with the slow view, and the timing model of this corner
set suffix [dict get {slow ss typical tt fast ff} $corners]
# Shapes are not grown, so that each pin's neighbours keep their true outline where the top
# reaches the pins. Grown and merged, they closed over the pins and broke M5 spacing at the top.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_factor 0 {*}$abstract_options $build/$block.lef
  join_pin_wires $build/$block.lef
}
write_timing_model -library_name ${block}_$suffix -cell_name $block $build/${block}_$suffix.lib
