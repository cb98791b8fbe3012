# Driver swaps of the ECO round, on the level that the round wrote

# The round chose the swaps on its extraction; this session applies them to the written level,
# which still holds the router's patches, and writes it again. A swap keeps the footprint, so
# places, pins and wires stay as they are.
# The level's ECO settings name the views that the round read, the ECO partitions' at the top.
source flow/lib/common.tcl
source flow/lib/eco_steps.tcl
source flow/$block/eco.tcl
read_views
read_db $build/final.odb
set db [ord::get_db]
set db_block [ord::get_db_block]
set channel [open $build/driver_swaps.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set swapped 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$db_block findInst $name]
  set new_master [$db findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    error "eco swaps: cannot apply $line"
  }
  if {![same_footprint [[$inst getMaster] getName] $master]} {
    error "eco swaps: $master is not a flavour of [[$inst getMaster] getName]"
  }
  $inst swapMaster $new_master
  incr swapped
}
puts "eco swaps: $swapped drivers swapped"
write_level
stream_level
