# Partition views for the top

# Read the constraints without the boundary driver and load, so that the top counts its own cells once.
set ::env(TIMING_VIEW) 1
source flow/lib/common.tcl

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

# Write the abstract with the slow view, and the timing model of this corner
set suffix [dict get {slow ss typical tt fast ff} $corners]
# Shapes are not grown, so that each pin's neighbours keep their true outline where the top
# reaches the pins. Grown and merged, they closed over the pins and broke M5 spacing at the top.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_factor 0 {*}$abstract_options $build/$block.lef
}
write_timing_model -library_name ${block}_$suffix -cell_name $block $build/${block}_$suffix.lib
