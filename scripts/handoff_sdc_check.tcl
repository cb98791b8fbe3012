# Hand-off SDC read alone

source scripts/handoff_sdc_common.tcl
set views $::env(HANDOFF_VIEWS)/$revision/$level
set sdc $::env(HANDOFF_SDC_DIR)/$revision/$level/$level.$mode.sdc
set report $build/signoff/$level$::env(HANDOFF_SUFFIX)/report.json
set label "$revision $level $mode"
puts "handoff sdc check: $label, reading $sdc alone"

# Start from a session that knows nothing of sign-off
unset -nocomplain ::env(SIGNOFF_MODE) ::env(SIGNOFF_CORNER) ::clock_tree_built

# Check every input before the long reads
set partition_views {}
if {$level eq "sb_top"} {
  foreach part {sb_bank sb_credit} {
    lappend partition_views $::env(HANDOFF_VIEWS)/$::env(HANDOFF_PARTITION_REVISION)/$part/$part
  }
}
set required [list $views/$level.v $views/$level.SS.spef $views/$level.FF.spef $sdc $report]
foreach view $partition_views {
  lappend required ${view}_ss.lib ${view}_ff.lib
}
set missing [lmap file $required { if {[file readable $file]} continue; set file }]
if {[llength $missing] > 0} {
  puts "handoff sdc check: failed, cannot read [join $missing {, }]"
  puts "handoff sdc: $label FAIL"
  exit 1
}

# Take sign-off's figures of this level and mode, in ps
set input [open $report]
set figures [read $input]
close $input
foreach {check corner} {setup SS hold FF} {
  if {![regexp "\"${check}_slack_${mode}_${corner}_ns\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $figures -> value]} {
    puts "handoff sdc check: failed, no ${check}_slack_${mode}_${corner}_ns in $report"
    puts "handoff sdc: $label FAIL"
    exit 1
  }
  dict set signoff $check [expr {1000.0 * $value}]
}

# Allow 2% of the core clock period that the specification gives the mode
# The func period is the revision's own (1.25 ns, or 1.110 ns for the 900 MHz grade), from its
# design description; the shift clock is 10 ns in every revision.
if {![info exists ::env(HANDOFF_FUNC_PERIOD)] || ![string is double -strict $::env(HANDOFF_FUNC_PERIOD)]
    || $::env(HANDOFF_FUNC_PERIOD) <= 0} {
  puts "handoff sdc check: failed, no core period in HANDOFF_FUNC_PERIOD"
  puts "handoff sdc: $label FAIL"
  exit 1
}
set periods [dict create func $::env(HANDOFF_FUNC_PERIOD) shift 10000.0]
set tolerance [expr {0.02 * [dict get $periods $mode]}]

# Look at the text for anything that would not read alone
set failures {}
set input [open $sdc]
set faults [sdc_faults [read $input]]
close $input
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 4] {
    puts "handoff sdc check: $fault"
  }
  lappend failures "[llength $faults] lines of the SDC would not read alone"
}

# Read the hand-off netlist and parasitics at both corners
read_handoff_libraries $level $partition_views $work_dir
read_verilog $views/$level.v
link_design $level
foreach corner {SS FF} {
  read_spef -corner $corner $views/$level.$corner.spef
}

# Read the SDC with a log, and with source refused, as in a timer without the sign-off install
set sdc_log $work_dir/read_sdc.log
rename ::source ::source_allowed
proc ::source {args} {
  error "source [lindex $args end] refused, the SDC must read alone"
}

# Keep this script's variables, because the SDC runs at the global level
set own {}
foreach name [info globals] {
  if {![array exists ::$name]} {
    dict set own $name [set ::$name]
  }
}
log_begin $sdc_log
set stopped [catch {read_sdc $sdc} message]
log_end
dict for {name value} $own {
  set ::$name $value
}
if {$stopped} {
  lappend failures "reading the SDC stopped: $message"
}
rename ::source {}
rename ::source_allowed ::source
set input [open $sdc_log]
foreach line [split [read $input] \n] {
  if {[regexp {not found|^Error} $line]} {
    lappend failures "reading the SDC: $line"
  }
}
close $input

# Check the clocks that the SDC made
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  lappend failures "no clock clk"
} elseif {abs([get_property $clock period] - [dict get $periods $mode]) > 0.05} {
  lappend failures "clk has a period of [get_property $clock period] ps in $mode mode"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    lappend failures "clock [get_name $clock] is ideal"
  }
}

# Time every check that sign-off times
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
with_output_to_variable unconstrained {check_setup -verbose}
set lines [split [string trim $unconstrained] \n]
if {[llength $lines] > 0} {
  puts [join [lrange $lines 0 9] \n]
  lappend failures "check_setup reports [llength $lines] lines"
}
foreach {check corner delay} {setup SS max hold FF min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes [get_scenes $corner] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    lappend failures "no $check path at $corner"
    dict set figure $check "-"
    continue
  }
  dict set figure $check [format %.1f $worst]
  puts "handoff sdc check: worst $check at $corner [format %.1f $worst] ps at $endpoint"
  if {abs($worst - [dict get $signoff $check]) > $tolerance} {
    lappend failures [format "%s at %s is %.1f ps from sign-off, more than %.0f ps" $check $corner \
                        [expr {$worst - [dict get $signoff $check]}] $tolerance]
  }
}

# The worst setup and hold from scan_en at both corners
# In shift the file must leave scan_en free, so that it reaches every scan flop and clock gate.
# In func it is held low, and no path starts at it.
proc worst_paths {delay corner arguments} {
  set paths [find_timing_paths -path_delay $delay -scenes [get_scenes $corner] -endpoint_path_count 1 \
               -group_path_count 1000000 {*}$arguments]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return [list [llength $paths] $worst]
}
foreach {check delay} {setup max hold min} {
  foreach corner {SS FF} {
    lassign [worst_paths $delay $corner [list -from [get_ports scan_en]]] count worst
    if {$count == 0} {
      puts "handoff sdc check: scan_en $check at $corner: no path"
      if {$mode eq "shift"} {
        lappend failures "scan_en reaches no endpoint in shift ($check at $corner)"
      }
      continue
    }
    set slack [get_property $worst slack]
    puts [format "handoff sdc check: scan_en %-5s at %s %9.1f ps at %s, %d endpoints" $check $corner $slack \
            [get_full_name [get_property $worst endpoint]] $count]
    if {$slack < 0} {
      lappend failures [format "scan_en %s at %s misses by %.1f ps" $check $corner [expr {-$slack}]]
    }
  }
}

# The SRAMs' setup and hold checks at both corners, with the value of each worst check
# The SRAM has a typical view only, so its checks must be widened by the derate of 10%: the
# check's value is taken again with the check derate set to 1, and the two must differ by 10%.
proc check_value {path_delay corner pins check} {
  with_output_to_variable text [list report_checks -path_delay $path_delay -scenes [get_scenes $corner] -to $pins -digits 3]
  if {![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time" $text -> value]} {
    return ""
  }
  return $value
}
if {$level eq "sb_bank"} {
  set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] \
                   -filter "direction == input"]
  set sram_checks {}
  foreach {check delay} {setup max hold min} {
    foreach corner {SS FF} {
      lassign [worst_paths $delay $corner [list -to $sram_pins]] count worst
      if {$count == 0} {
        lappend failures "no $check path into the SRAMs at $corner"
        continue
      }
      set endpoint [get_full_name [get_property $worst endpoint]]
      lappend sram_checks [list $check $delay $corner [get_property $worst slack] $endpoint \
                             [check_value $delay $corner [get_pins $endpoint] $check]]
    }
  }
  # The same checks' values without the check derate, which this session needs no longer
  set_timing_derate -early -cell_check 1.0 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late -cell_check 1.0 [get_lib_cells */fakeregfile_64x64]
  foreach sram_check $sram_checks {
    lassign $sram_check check delay corner slack endpoint value
    set plain [check_value $delay $corner [get_pins $endpoint] $check]
    if {$value eq "" || $plain eq "" || $plain == 0} {
      lappend failures "no library $check time in the report of $endpoint at $corner"
      continue
    }
    puts [format "handoff sdc check: sram %-5s at %s %9.1f ps at %s, check %.1f ps (%.1f without derate)" \
            $check $corner $slack $endpoint [expr {abs($value)}] [expr {abs($plain)}]]
    if {$slack < 0} {
      lappend failures [format "SRAM %s at %s misses by %.1f ps" $check $corner [expr {-$slack}]]
    }
    if {$value / $plain < 1.099} {
      lappend failures [format "the SRAM's %s check at %s is %.3f times its typical value, not 1.10" $check $corner \
                          [expr {$value / $plain}]]
    }
  }
}

# Report one line with both figures and the verdict
foreach failure $failures {
  puts "handoff sdc check: failed, $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "handoff sdc: %-5s %-9s %-5s setup SS %8s ps (sign-off %.1f)  hold FF %6s ps (sign-off %.1f)  %s" \
        $revision $level $mode [dict get $figure setup] [dict get $signoff setup] [dict get $figure hold] \
        [dict get $signoff hold] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
