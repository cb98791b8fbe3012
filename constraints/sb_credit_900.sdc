# Credit manager partition constraints, 900 MHz grade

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
  # Dispatch from the north pins through the top's port buffers
  # The top spends about 98 ps between its dispatch pins and these, which does not shrink with the
  # period, so the credit check gets the top's 40% plus that delay.
  set dispatch [get_ports {disp_valid* disp_class* disp_rob_tag*}]
  set_input_delay {*}$core -max [expr {0.40 * $period + 98}] $dispatch
  set_input_delay {*}$core -min 0 $dispatch
  set_output_delay {*}$core -max [expr {0.50 * $period + 100}] [get_ports {disp_throttle*}]
  set_output_delay {*}$core -min 0 [get_ports {disp_throttle*}]

  # Order window and commit reports with the top
  set_output_delay {*}$core -max [expr {0.64 * $period}] [get_ports {order_*}]
  set_output_delay {*}$core -min 0 [get_ports {order_*}]
  set_input_delay {*}$core -max [expr {0.28 * $period}] [get_ports {report_*}]
  set_input_delay {*}$core -min 0 [get_ports {report_*}]

  # Ordering with the banks, across the top without a register
  set_input_delay {*}$core -max [expr {0.64 * $period}] [get_ports {return_*}]
  set_input_delay {*}$core -min 0 [get_ports {return_*}]
  set_output_delay {*}$core -max [expr {0.72 * $period}] [get_ports {drain_epoch*}]
  set_output_delay {*}$core -min 0 [get_ports {drain_epoch*}]

  # Register file, reset and scan
  set inputs [get_ports {store_reserve* fence_reserve* atomic_reserve* rst_n scan_en scan_in*}]
  set_input_delay {*}$core -max [expr {0.48 * $period}] $inputs
  set_input_delay {*}$core -min 0 $inputs
  set_output_delay {*}$core -max [expr {0.64 * $period}] [get_ports {oldest_* scan_out*}]
  set_output_delay {*}$core -min 0 [get_ports {oldest_* scan_out*}]
}
