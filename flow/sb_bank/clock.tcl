# Bank clock tree

# Build the tree
# The SRAMs are sinks of the tree at first, and move to an earlier branch below.
set block [ord::get_db_block]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30 -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the SRAMs on an early branch of the tree
# The branch is picked for an arrival about 50 ps ahead of the flops, and near the SRAM pins, so
# that their 50 ps input hold is met by the earlier clock and not by hold buffers.
set ::clock_tree_built 1
set flop_arrival [mean_clock_arrival clk slow]
# The SRAM clock pins load 25 fF each, so each SRAM gets a buffer of its own, and the branch
# feeding them is picked about one buffer delay earlier.
set buffer_delay 25
set aim [expr {$flop_arrival - 50 - $buffer_delay}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
  }
}
lassign [[lindex $srams 0] getLocation] sram_x sram_y
set sram_top [[[lindex $srams end] getBBox] yMax]

# Buffer of the ungated tree, which the SRAMs' RTL clock is
proc on_free_tree {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[$net getBTerms] ne ""} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Pick a branch near the stack whose arrival is closest to an aim
proc pick_branch {aim} {
  global block sram_x sram_y sram_top
  set best ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![on_free_tree $inst]} continue
    set arrival [lindex [get_property [get_pins [$inst getName]/Y] arrival_max_rise] 0]
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $sram_x) + abs($y - ($sram_y + $sram_top) / 2)}]]
    set cost [expr {abs($arrival - $aim) + 0.5 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [[$inst findITerm Y] getNet]
      set best_cost $cost
    }
  }
  return $best
}

# Drive each SRAM's clock pins from a buffer of its own beside them
# One buffer for both SRAMs left 156 ps of slew on 56 um of wire and 100 fF.
set sram_buffers {}
if {![info exists sram_clock_buffer]} {
  set sram_clock_buffer BUFx12f_ASAP7_75t_R
}
foreach inst $srams {
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set pin_box [[$inst findITerm wclk] getBBox]
  $buffer setLocation [expr {[$pin_box xMin] - round(3.0 * [$block getDbUnitsPerMicron])}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  lappend sram_buffers $buffer
}

# Hang the SRAM buffers on a branch, directly or behind a delay buffer
# Branch arrivals come in steps of about 30 ps, and a pick alone left the SRAMs 65 ps ahead, so a
# buffer of a chosen size ahead of the SRAM buffers takes up the rest. The SRAM buffers keep their
# size, so that the edge at the SRAM pins stays as sharp.
set goal [expr {$flop_arrival - 50}]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] sram_clock_delay]
set delayed [odb::dbNet_create $block sram_clock_delayed]
$delayed setSigType CLOCK
[$delay findITerm Y] connect $delayed
lassign [[lindex $sram_buffers 0] getLocation] x y
$delay setLocation [expr {$x - round(2.0 * [$block getDbUnitsPerMicron])}] $y
$delay setPlacementStatus PLACED

proc hang_srams {branch size} {
  global delay delayed sram_buffers srams
  set source $branch
  if {[[$delay findITerm A] getNet] ne "NULL"} {
    [$delay findITerm A] disconnect
  }
  if {$size ne "none"} {
    $delay swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
    [$delay findITerm A] connect $branch
    set source $delayed
  }
  foreach buffer $sram_buffers {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $source
  }
  estimate_parasitics -placement
  return [lindex [get_property [get_pins [[lindex $srams 0] getName]/wclk] arrival_max_rise] 0]
}

# Correct each pick by the arrival that it gave, since the buffers' delay is known only once timed
set best_error ""
foreach size {none BUFx12f BUFx6f BUFx4 BUFx2} {
  set aim [expr {$goal - $buffer_delay}]
  for {set try 0} {$try < 3} {incr try} {
    set branch [pick_branch $aim]
    set arrival [hang_srams $branch $size]
    puts [format "SRAM clocks on %s behind %s at %.1f ps, aim %.1f ps" [$branch getName] $size $arrival $goal]
    if {$best_error eq "" || abs($arrival - $goal) < $best_error} {
      set best_error [expr {abs($arrival - $goal)}]
      set best [list $branch $size]
    }
    if {abs($arrival - $goal) < 5} break
    set aim [expr {$aim - ($arrival - $goal)}]
  }
}
set sram_arrival [hang_srams {*}$best]
if {[lindex $best 1] eq "none"} {
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
  estimate_parasitics -placement
}
global_connect
set ::clock_tree_built 0
puts [format "SRAM clocks at %.1f ps, flops at %.1f ps" $sram_arrival $flop_arrival]
