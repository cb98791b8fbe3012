# Picture of a placed level

set block $::env(BLOCK)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_lefs {}
set macro_libraries {}
source flow/$block/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build/place.def

# Draw cells, macros and pins without the grid's wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1200 $build/placed.png
