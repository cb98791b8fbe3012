# Steps shared by the hand-off SDC scripts

# Take the session's revision, level and mode, and its folders
set build build
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set revision $::env(HANDOFF_REVISION)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set work_dir $::env(HANDOFF_WORK)/$revision/$level/$mode

# Read the cells at SS and FF, the SRAM for a bank, and the partitions' views for the top
# The files are the ones that sign-off reads. The clock gates lose the 'when' condition of their
# clock-to-output arc, as in sign-off, because the timer passes no edge through a gate whose enable
# is held at 1, which would leave every gated register untimed in shift mode.
proc read_handoff_libraries {level partition_views work_dir} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $work_dir
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty -corner $corner $kit/asap7sc7p5t_[format $group $vt $corner].lib.gz
      }
      set stock $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      set input [open $stock]
      set removed [regsub -all {(timing_type : combinational\w*;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} [read $input] {\1} cells]
      close $input
      if {$removed == 0} {
        error "no clock gate condition found in $stock"
      }
      set ungated $work_dir/[file tail $stock]
      set output [open $ungated w]
      puts -nonewline $output $cells
      close $output
      read_liberty -corner $corner $ungated
    }
    foreach view $partition_views {
      read_liberty -corner $corner ${view}_[string tolower $corner].lib
    }

    # The SRAM has one typical view, which serves both corners
    if {$level eq "sb_bank"} {
      read_liberty -corner $corner $kit/fakeregfile_64x64.lib
    }
  }
}

# List what would keep an SDC from reading alone in any timer
# Every line must be an SDC command whose brackets hold object queries only, with no variable,
# namespace or sourced file, and every port delay must count from a named reference pin. Object
# names are braced by write_sdc, so they are set aside before the words are checked.
proc sdc_faults {body} {
  set sdc_commands {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_clock_latency set_clock_transition set_clock_groups set_clock_sense set_sense set_clock_gating_check
    set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay set_min_delay group_path
    set_case_analysis set_logic_zero set_logic_one set_disable_timing set_timing_derate set_operating_conditions
    set_load set_driving_cell set_input_transition set_port_fanout_number set_max_transition set_max_capacitance
    set_max_fanout set_min_pulse_width set_max_time_borrow set_wire_load_model set_wire_load_mode set_units}
  set object_commands {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins list
    all_inputs all_outputs all_clocks all_registers current_design}
  set faults {}
  set number 0
  foreach line [split [string map {"\\\n" " "} $body] \n] {
    incr number
    set words [regsub -all {\{[^\{\}]*\}} $line {{}}]
    if {[regexp {^\s*(#|$)} $words]} {
      continue
    }
    regexp {^\s*(\S+)} $words -> command
    if {$command ni $sdc_commands} {
      lappend faults "line $number: $command is no SDC command"
    }
    foreach {match query} [regexp -all -inline {\[\s*([^\s\[\]]+)} $words] {
      if {$query ni $object_commands} {
        lappend faults "line $number: \[$query\] is no object query"
      }
    }
    if {[regexp {\$|::|\menv\M|\msource\M} $words]} {
      lappend faults "line $number: variable, namespace or source in '[string trim [string range $line 0 80]]'"
    }
    if {[regexp {^set_(input|output)_delay } $words] && ![regexp { -reference_pin } $words]} {
      lappend faults "line $number: port delay without a reference pin"
    }
  }
  return $faults
}
