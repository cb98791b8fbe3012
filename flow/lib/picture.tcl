# Picture of a level

set block $::env(BLOCK)
set build $::env(BUILD_DIR)
set stage $::env(PICTURE_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_lefs {}
set macro_libraries {}
set dont_use_cells {}
source flow/$block/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build/$stage.def

# Take the grid, the fill and the blockages out of the drawing
# The reserved M7 stripes and the grid's straps cover the whole die and would hide the rest, and
# the picture shows only one display option in batch mode.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width $::env(PICTURE_WIDTH) $build/$stage.png
