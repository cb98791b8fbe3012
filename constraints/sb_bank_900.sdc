# Bank partition constraints, 900 MHz grade

# The flow times the functional clock with scan_en free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1110
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test mode
# scan_en is free in shift, so that the mode times the shift paths, the capture paths at the shift
# rate and scan_en itself to every scan flop and clock gate, within its 4.0 ns budget.
if {$mode eq "func"} {
  # scan_en is held low in functional mode.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
  # scan_en changes only between shift and capture, which the tester spaces by several clock
  # cycles, so the flow gives its tree four cycles and keeps the hold check at the launch edge.
  set_multicycle_path 4 -setup -from [get_ports scan_en]
  set_multicycle_path 3 -hold -from [get_ports scan_en]
}

# Boundary
# Timing views are written without the driver and load, so the top's own cells count once.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

# Derates and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays and its setup and hold checks take twice the
# derate at every corner. A check derate scales the check's value, early for hold and late for
# setup, so both are 1.10 to widen the window.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_max_transition 65 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]


if {$mode eq "shift"} {
  # Scan shift budgets
  set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$core -max 4000 [all_outputs]
  set_output_delay {*}$core -min 0 [all_outputs]
} else {
  # Commit from the top's bank register
  set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports {cmt_*}]
  set_input_delay {*}$core -min 0 [get_ports {cmt_*}]
  set_output_delay {*}$core -max [expr {0.64 * $period}] [get_ports {entry_freed entry_merged}]
  set_output_delay {*}$core -min 0 [get_ports {entry_freed entry_merged}]

  # Drain to the south pins, through the top's strip buffers
  set_output_delay {*}$core -max [expr {0.40 * $period + 100}] [get_ports {drain_valid drain_addr* drain_data* drain_mask*}]
  set_output_delay {*}$core -min 0 [get_ports {drain_valid drain_addr* drain_data* drain_mask*}]
  set_input_delay {*}$core -max [expr {0.48 * $period + 50}] [get_ports {drain_ready drain_ack}]
  set_input_delay {*}$core -min 0 [get_ports {drain_ready drain_ack}]

  # Ordering with the credit manager, across the top without a register
  set_output_delay {*}$core -max [expr {0.72 * $period}] [get_ports {return_*}]
  set_output_delay {*}$core -min 0 [get_ports {return_*}]
  set_input_delay {*}$core -max [expr {0.64 * $period}] [get_ports {drain_epoch*}]
  set_input_delay {*}$core -min 0 [get_ports {drain_epoch*}]

  # Register file, reset and scan
  set_input_delay {*}$core -max [expr {0.48 * $period}] [get_ports {drain_watermark* rst_n scan_en scan_in*}]
  set_input_delay {*}$core -min 0 [get_ports {drain_watermark* rst_n scan_en scan_in*}]
  set_output_delay {*}$core -max [expr {0.64 * $period}] [get_ports {parity_error scan_out*}]
  set_output_delay {*}$core -min 0 [get_ports {parity_error scan_out*}]
}
