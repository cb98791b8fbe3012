# Synthesis at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(SYNTH_THREADS)

# Read the SS libraries, three Vt flavours, macros last
foreach vt {R L SL} {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $tag]
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells the layout must not get
# Only DFFHQNx1 has a scan twin of the same footprint family (SDFHx1), and ICGx1 is the one clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQN* DFFLQx4_* DFFASRHQNx1_*
              DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Keep the partitions as blocks at the top
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 10 > $out/synth_timing.rpt
write_netlist $out/synth.v
