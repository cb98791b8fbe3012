# Dispatch path of the credit manager alone

set build build
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set run $::env(DISPATCH_RUN)
set constraints $::env(DISPATCH_SDC)
set level_dir $build/signoff/$run
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Check the inputs before the reads
foreach required [list $level_dir/layout/final.v $level_dir/parasitics/SS.spef $constraints] {
  if {![file readable $required]} {
    puts "dispatch path: cannot read $required"
    exit 1
  }
}

# Read the slow corner's cells, three Vt flavours
foreach vt {RVT LVT SLVT} {
  foreach pattern [list INVBUF SIMPLE AO OA SEQ] {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${pattern}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_verilog $level_dir/layout/final.v
link_design sb_credit

# Constrain the functional mode as sign-off does, and read the parasitics after the SDC
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER SS
read_sdc $constraints
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $level_dir/parasitics/SS.spef

# Report the worst path from the dispatch pins
# The timer can crash while printing this path, so only its ends and slack are given.
set paths [find_timing_paths -path_delay max -from [get_ports {disp_valid* disp_class* disp_rob_tag*}] -group_path_count 1]
if {[llength $paths] == 0} {
  puts "dispatch path: no path from the dispatch pins"
  exit 1
}
set path [lindex $paths 0]
puts [format "dispatch path: %s from %s to %s, setup %.1f ps at SS" $run [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
