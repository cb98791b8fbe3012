# Top constraints, 900 MHz grade

# The flow times the functional clocks with scan_en free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core and ring clocks
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1110
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
  # The ring clock's flops see scan_en change only while both clocks run at the shift rate.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Boundary
# Timing views are written without the driver and load, so the core's own cells count once.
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
set ring [at_mean_arrival ring_clk]


# Ring crossing
# Address, write and data are held while the request is high, and the request and acknowledge pass
# two-flop synchronizers, so these paths are bounded by one core period in place of a timed check.
set_max_delay 1110 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1110 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the unrelated clocks has no meaning once the bound above holds.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan ports of the ring clock
# The last of the top's own chains holds the ring clock's flops, so its scan ports take that clock.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 47} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[47]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[47]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[47]}]

if {$mode eq "shift"} {
  # Scan shift budgets
  set core_inputs [get_ports [concat {disp_valid* disp_class* disp_rob_tag* commit*_valid commit*_addr* commit*_data* commit*_mask* drain*_ready drain*_ack rst_n scan_en} $core_scan_in]]
  set_input_delay {*}$core -max 4000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set core_outputs [get_ports [concat {disp_throttle* commit*_ready drain*_valid drain*_addr* drain*_data* drain*_mask*} $core_scan_out]]
  set_output_delay {*}$core -max 4000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$ring -max 4000 [get_ports {ring_in* ring_rst_n}]
  set_input_delay {*}$ring -min 0 [get_ports {ring_in* ring_rst_n}]
  set_output_delay {*}$ring -max 4000 [get_ports {ring_out*}]
  set_output_delay {*}$ring -min 0 [get_ports {ring_out*}]
  # scan_en also reaches the ring clock's scan flops, across the asynchronous clocks. The tester
  # holds it steady over several cycles of both clocks around each change, so it must settle
  # within one shift period of the core clock edge that launches it, in place of the crossing's
  # bound of one core period, which is for the handshake's synchronized signals. Its hold check
  # there is removed with the crossing's.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
} else {
  # Dispatch, north
  set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports {disp_valid* disp_class* disp_rob_tag*}]
  set_input_delay {*}$core -min 0 [get_ports {disp_valid* disp_class* disp_rob_tag*}]
  set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports {disp_throttle*}]
  set_output_delay {*}$core -min 0 [get_ports {disp_throttle*}]

  # Commit, west
  set commit [get_ports {commit*_valid commit*_addr* commit*_data* commit*_mask*}]
  set_input_delay {*}$core -max [expr {0.448 * $period}] $commit
  set_input_delay {*}$core -min 0 $commit
  set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports {commit*_ready}]
  set_output_delay {*}$core -min 0 [get_ports {commit*_ready}]

  # Drain, south
  set drain [get_ports {drain*_valid drain*_addr* drain*_data* drain*_mask*}]
  set_output_delay {*}$core -max [expr {0.40 * $period}] $drain
  set_output_delay {*}$core -min 0 $drain
  set_input_delay {*}$core -max [expr {0.48 * $period}] [get_ports {drain*_ready drain*_ack}]
  set_input_delay {*}$core -min 0 [get_ports {drain*_ready drain*_ack}]

  # Register ring, east, at 40% of the ring period
  set_input_delay {*}$ring -max 4000 [get_ports {ring_in* ring_rst_n}]
  set_input_delay {*}$ring -min 0 [get_ports {ring_in* ring_rst_n}]
  set_output_delay {*}$ring -max 4000 [get_ports {ring_out*}]
  set_output_delay {*}$ring -min 0 [get_ports {ring_out*}]

  # Scan ports of the ring clock, at the functional mode's shares of the ring period
  set_input_delay {*}$ring -max [expr {0.48 * 10000}] [get_ports {scan_in[47]}]
  set_output_delay {*}$ring -max [expr {0.50 * 10000}] [get_ports {scan_out[47]}]

  # Reset and test
  set_input_delay {*}$core -max [expr {0.48 * $period}] [get_ports [concat rst_n scan_en $core_scan_in]]
  set_input_delay {*}$core -min 0 [get_ports [concat rst_n scan_en $core_scan_in]]
  set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports $core_scan_out]
  set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
}
