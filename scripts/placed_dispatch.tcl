# Dispatch credit check on a placed level

# Time the placed level as the placement stage reports it
source flow/lib/common.tcl
open_stage place
estimate_parasitics -placement

# Report the worst path from the dispatch pins, into the credit manager at the top
if {$block eq "sb_top"} {
  set through [get_pins -quiet {u_credit/disp_valid* u_credit/disp_class* u_credit/disp_rob_tag*}]
  set paths [find_timing_paths -path_delay max -through $through -group_path_count 1]
} else {
  set paths [find_timing_paths -path_delay max -from [get_ports -quiet {disp_valid* disp_class* disp_rob_tag*}] \
               -group_path_count 1]
}
if {[llength $paths] == 0} {
  puts "placed dispatch path: FAIL, no path from the dispatch pins in $build"
  exit 1
}
set path [lindex $paths 0]
puts [format "placed dispatch path: %s from %s to %s, setup %.1f ps, worst of the level %.1f ps" $build \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [sta::worst_slack -max]]
