# Finishing stage

source flow/lib/common.tcl
set corners {slow fast}
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]

# Fill the rows with fillers of every Vt, since each flavour's implant needs its own
set fillers {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Time on extracted wires
# The database and DEF are written first, because extraction drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final

# Stream out with the cells' and blocks' layouts
# The kit's SRAM views have no layout, so their cells may stay empty.
set cell_layouts [lmap vt $vt_flavours { expr {"$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"} }]
foreach lef $macro_lefs {
  if {[string match build/* $lef]} {
    lappend cell_layouts [file dirname $lef]/final.gds
  }
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeregfile.*} $build/final.gds
