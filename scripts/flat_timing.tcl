# Flat timing across the levels

set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set build build
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set signoff_dir $build/signoff
set constraints constraints/sb_top.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set constraints $::env(FLAT_SDC)
}
set work_dir $build/checks/flat_timing/$mode/$corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {u_bank0 sb_bank u_bank1 sb_bank u_bank2 sb_bank u_bank3 sb_bank u_credit sb_credit}
puts "flat timing: mode $mode, corner $corner"

# Check every input before the long reads
set netlists {}
set parasitics {}
foreach level {sb_bank sb_credit sb_top} {
  lappend netlists $signoff_dir/$level/layout/final.v
  lappend parasitics $signoff_dir/$level/parasitics/$corner.spef
}
set missing 0
foreach required [concat $netlists $parasitics $constraints] {
  if {![file readable $required]} {
    puts "flat timing: cannot read $required"
    incr missing
  }
}
if {$missing > 0} {
  puts "flat timing: FAIL, $missing inputs missing"
  exit 1
}

# Read the cells of the corner, three Vt flavours, and the SRAM
# The clock gates' arcs lose their 'when' condition, because the timer passes no edge through
# a gate whose enable is held at 1, which would leave every gated register untimed in shift mode.
# Where the kit holds two releases of a file (SIMPLE RVT at FF), the older one, which sign-off
# reads, sorts first.
file mkdir $work_dir
foreach vt {RVT LVT SLVT} {
  foreach pattern [list asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_*.lib.gz asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_*.lib.gz \
                        asap7sc7p5t_AO_${vt}_${corner}_nldm_*.lib.gz asap7sc7p5t_OA_${vt}_${corner}_nldm_*.lib.gz] {
    read_liberty [lindex [lsort [glob $nldm/$pattern]] 0]
  }
  set sequential [lindex [lsort [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
  set channel [open $sequential]
  set text [read $channel]
  close $channel
  regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text
  set patched $work_dir/[file tail $sequential]
  set channel [open $patched w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $patched
}
read_liberty $nldm/fakeregfile_64x64.lib

# Link the top over the partitions' netlists
foreach netlist $netlists {
  read_verilog $netlist
}
link_design sb_top

# Constrain the mode as sign-off does, with the bank's SRAM derate
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
read_sdc $constraints
# The SRAM has a typical view only, so its delays and checks take twice the derate, as in the
# bank's constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics after the constraints, since the SDC's arrival query fixes the net models
puts "flat timing: reading parasitics"
read_spef $signoff_dir/sb_top/parasitics/$corner.spef
foreach {instance level} $partitions {
  read_spef -path $instance $signoff_dir/$level/parasitics/$corner.spef
}

# Report setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay min -digits 1

# Each level's own figure from its sign-off report, for comparison
proc own_figure {level name} {
  set report $::signoff_dir/$level/report.json
  if {![file readable $report]} {
    return "-"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp "\"$name\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
    return [format %.1f [expr {1000 * $value}]]
  }
  return "-"
}
set own_setup [lmap level {sb_bank sb_credit sb_top} { own_figure $level setup_slack_${mode}_${corner}_ns }]
set own_hold [lmap level {sb_bank sb_credit sb_top} { own_figure $level hold_slack_${mode}_${corner}_ns }]

# Worst hold of port paths and of register paths apart
# The port budgets count from the mean clock arrival over every register of the flat design, while
# the top alone counts only its own registers, so port paths can read differently here.
foreach {kind arguments} [list "from inputs" [list -from [all_inputs]] "to outputs" [list -to [all_outputs]] \
                                "between registers" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]] {
  set paths [find_timing_paths -path_delay min {*}$arguments -group_path_count 1]
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    puts [format "flat %-5s %-2s hold %-17s %8.1f ps  at %s" $mode $corner $kind [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }
}

# Worst hold at the registers and SRAM inputs inside each partition
foreach {instance level} $partitions {
  set ends [get_pins -quiet [list $instance/*/D $instance/*/SI $instance/*/SE $instance/*/*_in*]]
  set paths [find_timing_paths -path_delay min -to $ends -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "flat timing: no hold path ends in $instance"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "flat %-5s %-2s hold inside %-8s %8.1f ps  at %s, %s alone: %s ps" $mode $corner $instance $slack \
          [get_full_name [get_property [lindex $paths 0] endpoint]] $level \
          [own_figure $level hold_slack_${mode}_${corner}_ns]]
}

# Paths through the pins asked for, one for each endpoint
if {[info exists ::env(FLAT_THROUGH)]} {
  foreach pin $::env(FLAT_THROUGH) {
    set paths [find_timing_paths -path_delay max -through [get_pins $pin] -endpoint_path_count 1 -group_path_count 8]
    if {[llength $paths] == 0} {
      puts "flat timing: FAIL, no path through $pin"
      exit 1
    }
    # The timer crashes while printing a whole path through a block's pin, so only its ends are given.
    foreach path $paths {
      puts [format "flat %-5s %-2s setup through %s from %s to %s %8.1f ps" $mode $corner $pin \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
              [get_property $path slack]]
    }
  }
}

set failures 0
foreach {check wns tns own} [list setup $setup_wns $setup_tns $own_setup hold $hold_wns $hold_tns $own_hold] {
  set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  if {$wns < 0} {
    incr failures
  }
  puts [format "flat %-5s %-2s %-5s wns %8.1f ps  tns %10.1f ps  alone: bank %s, credit %s, top %s  %s" \
          $mode $corner $check $wns $tns {*}$own $verdict]
}
if {$failures > 0} {
  exit 1
}
exit 0
