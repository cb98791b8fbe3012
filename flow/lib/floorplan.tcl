# Floorplan stage

source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_verilog $build/synth.v
link_design $block
read_constraints

# Grid of the kit
# Dies step by 0.432 um, a multiple of the site and of the M5 and M4 pitches, and macros and blocks
# step by 2.16 um vertically, a multiple of the row and of the M4 pitch, so pins land on tracks at the top.
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set die_grid_x 0.432
set macro_grid_y 2.16

# Make the die, its rows and the kit's tracks
proc create_die {width height} {
  global site platform
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
  source $platform/openRoad/make_tracks.tcl
}

# Macros and blocks of the netlist
proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Port names that match a list of patterns
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Measure the netlist with every flop at its scan twin's size
set db_units [[ord::get_db_block] getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $db_units / $db_units}]
set scan_cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $db_units / $db_units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQNx1_* [$master getName]]} {
    set scan_cell_area [expr {$scan_cell_area + $scan_area}]
  } else {
    set scan_cell_area [expr {$scan_cell_area + $area}]
  }
}
puts "floorplan: cells [format %.1f $scan_cell_area] um2 with scan, macros [format %.1f $macro_area] um2"

# Die, macros, blockages and pin edges of the level
source flow/$block/floorplan.tcl

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Build the power grid
source $grid_script
pdngen

# Take the pins of another floorplan
# A grade must keep the base's pins, which the pin placer would move for another netlist.
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set stream [open $def_file]
  set text [read $stream]
  close $stream
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || $def_units != [$block getDbUnitsPerMicron]} {
    error "copy_pins: $def_file has other units than the database"
  }
  set copied 0
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  foreach line [split $section "\n"] {
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      continue
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      continue
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "copy_pins: the netlist has no port $name"
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$copied != $signals} {
    error "copy_pins: $copied pins copied from $def_file for $signals signal ports"
  }
  puts "floorplan: $copied pins copied from $def_file"
}

# Place the pins clear of the grid's straps, those that the level fixes first
if {[info exists pins_from]} {
  copy_pins $pins_from
} else {
  if {[info procs place_level_pins] ne ""} {
    place_level_pins
  }
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
}

# Swap in the scan flops
swap_scan_flops

save_stage floorplan
