# Cell list of one stage

# Write each cell's name, master and area
set build $::env(BUILD_DIR)
set stage $::env(CENSUS_STAGE)
read_db $build/$stage.odb
set out [open $build/census/$stage.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  puts $out [list [$inst getName] [$master getName] $area]
}
close $out
puts "cell list of $stage: [llength [[ord::get_db_block] getInsts]] cells"
