# Flow checks on a placed level

set failures {}

# Find constraints that match nothing
foreach line $sdc_unmatched {
  lappend failures "constraint matches nothing: $line"
}

# Find unconstrained endpoints and unclocked registers
with_output_to_variable setup_gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
}
if {[string trim $setup_gaps] ne ""} {
  puts $setup_gaps
  lappend failures "constraints leave paths untimed"
}

# Check every macro inside the core, fixed, on the grid and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Check that every supply pin is on a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are unconnected"
}

# Check that each supply net is one piece
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply net $net is broken: $message"
  }
}

foreach failure $failures {
  puts "FLOW CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed: constraints, [llength $macros] macros, supply pins, grid"
