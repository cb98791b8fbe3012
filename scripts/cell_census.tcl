#!/usr/bin/env tclsh
# Cell census by stage

# Usage: cell_census.tcl BUILD_DIR STAGE...
# Each cell counts under the kind of the step that added it, found from its master or from the
# name prefix that the step gives its cells. A buffer keeps the stage in which it first appeared,
# because repair after the tree uses the same prefixes as placement.
set build [lindex $argv 0]
set stages [lrange $argv 1 end]
if {[llength $stages] < 2} {
  puts stderr "usage: cell_census.tcl BUILD_DIR STAGE STAGE..."
  exit 2
}

# Kind of a cell from its master, then from its name
proc master_kind {master} {
  foreach {pattern kind} {
    FILLER* filler DECAP* filler TAPCELL* tap fakeregfile* sram sb_* partition
    SDF* register DFF* register DHL* latch DLL* latch ICG* clock_gate TIE* tie
  } {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return ""
}

proc name_kind {name} {
  set leaf [lindex [split $name /] end]
  foreach {pattern kind} {
    clkbuf* clock_tree clkload* clock_tree clone* clock_tree input[0-9]* port_buffer output[0-9]* port_buffer
    rebuffer* buffering load_slew* slew_repair hold* hold_repair remap* logic_rebuild split* buffering
    wire[0-9]* slew_repair max_length* slew_repair
  } {
    if {[string match $pattern $leaf]} {
      return $kind
    }
  }
  return synthesized
}

# Read the stages in order
set first_stage [dict create]
foreach stage $stages {
  set file $build/census/$stage.txt
  if {![file exists $file]} {
    puts stderr "cell_census: no cell list $file"
    exit 1
  }
  set channel [open $file]
  set cells($stage) {}
  while {[gets $channel line] >= 0} {
    lassign $line name master area
    if {$name eq "" || $master eq "" || ![string is double -strict $area]} {
      puts stderr "cell_census: unreadable line in $file: $line"
      exit 1
    }
    set kind [master_kind $master]
    if {$kind eq ""} {
      set kind [name_kind $name]
      if {$kind ni {synthesized port_buffer clock_tree}} {
        if {![dict exists $first_stage $name]} {
          dict set first_stage $name $stage
        }
        set kind "$kind ([dict get $first_stage $name])"
      }
    }
    lappend cells($stage) [list $kind $master $area]
  }
  close $channel
  puts "read $stage: [llength $cells($stage)] cells"
}

# Count cells and area by kind
set kinds {}
foreach stage $stages {
  foreach cell $cells($stage) {
    lassign $cell kind master area
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
    set count($stage,$kind) [expr {[info exists count($stage,$kind)] ? $count($stage,$kind) + 1 : 1}]
    set sum($stage,$kind) [expr {[info exists sum($stage,$kind)] ? $sum($stage,$kind) + $area : $area}]
  }
}

# Print the table of kinds
puts ""
puts [format "%-28s %s" "cells by kind" [join [lmap stage $stages {format %12s $stage}] ""]]
set totals [lmap stage $stages {expr 0}]
foreach kind [lsort $kinds] {
  set row [format "%-28s" $kind]
  foreach stage $stages {
    set value [expr {[info exists count($stage,$kind)] ? $count($stage,$kind) : 0}]
    append row [format %12d $value]
  }
  puts $row
}
foreach {label skip} {"placed cells" {filler} "placed cells, no taps" {filler tap}} {
  set row [format "%-28s" $label]
  foreach stage $stages {
    set total 0
    foreach kind $kinds {
      if {$kind ni $skip && [info exists count($stage,$kind)]} {
        incr total $count($stage,$kind)
      }
    }
    append row [format %12d $total]
  }
  puts $row
}
set row [format "%-28s" "cell area, um2 (no fill)"]
foreach stage $stages {
  set total 0.0
  foreach kind $kinds {
    if {$kind ne "filler" && [info exists sum($stage,$kind)]} {
      set total [expr {$total + $sum($stage,$kind)}]
    }
  }
  append row [format %12.1f $total]
}
puts $row

# Print the masters of added cells in the last stage
set last [lindex $stages end]
puts ""
puts "masters of the last stage ($last), by kind, without fill and synthesized logic"
foreach kind [lsort $kinds] {
  if {$kind in {filler synthesized register tap sram partition}} continue
  set masters [dict create]
  foreach cell $cells($last) {
    if {[lindex $cell 0] eq $kind} {
      regsub {_ASAP7_75t_.*$} [lindex $cell 1] {} family
      dict incr masters $family
    }
  }
  if {[dict size $masters] == 0} continue
  set line [format "%-28s" $kind]
  foreach {family number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 11] {
    append line " $family=$number"
  }
  puts $line
}
