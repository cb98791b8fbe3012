# Shared stage setup

set block $::env(BLOCK)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Settings and steps of the layout tool beyond OpenROAD's, where the tool layer gives them
set hold_repair_options {}
set abstract_options {}
proc repair_on_routes {} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Libraries of each corner, three Vt flavours
# Placement times the slow corner alone; the stages from the clock tree on add the fast one for hold.
set corners {slow}
set vt_flavours {R L SL}
foreach {corner kit_corner} {slow SS typical TT fast FF} {
  set libraries($corner) {}
  foreach vt $vt_flavours {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_[format $group $tag $kit_corner]
    }
  }
}
set slow_libraries $libraries(slow)

# Cells the layout must not use
# Flops stay on the scan twins of the swap, and the kit's xp cells stay barred as in synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4_* DFFLQN* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDFL*
                    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Level settings, and a grade's own settings over them
# Repair keeps a quarter of the slew limit in hand, so that the ECO's tighter limit needs little work.
set slew_margin 25
set macro_lefs {}
set macro_libraries {}
source flow/$block/setup.tcl
set grade ""
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
  source flow/$block/grade_$grade.tcl
}

# Read the kit and the macros
proc read_views {} {
  global platform vt_flavours corners libraries macro_lefs macro_libraries
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat $libraries($corners) [macro_views $corners]] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat $libraries($corner) [macro_views $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  }
  set_dont_use $::dont_use_cells
}

# Macro views of a corner
# The SRAM has one typical view for every corner, and a partition has a view of each corner.
proc macro_views {corner} {
  set views {}
  foreach lib $::macro_libraries {
    if {[string match *_ss.lib $lib]} {
      lappend views [string map [list _ss.lib _[dict get {slow ss typical tt fast ff} $corner].lib] $lib]
    } else {
      lappend views $lib
    }
  }
  return $views
}

# Constraints and wire values
# Lines that name no object only warn in the timer, so they are kept for the flow checks.
proc read_constraints {} {
  global block grade platform sdc_unmatched
  with_output_to_variable sdc_messages {
    read_sdc constraints/$block[expr {$grade eq "" ? "" : "_$grade"}].sdc
  }
  puts -nonewline $sdc_messages
  set sdc_unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_messages]
  source $platform/setRC.tcl
}

# Open the database of the stage before
proc open_stage {stage} {
  global build
  read_views
  read_db $build/$stage.odb
  read_constraints
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "saved $build/$stage.odb"
}

# Report setup and hold at the slow corner
proc report_stage {stage} {
  global build
  set report $build/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $report
  report_checks -path_delay max -digits 1 >> $report
  report_checks -path_delay min -digits 1 >> $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
  puts "$stage: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
