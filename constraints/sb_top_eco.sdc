# Top constraints, ECO revision

source constraints/sb_top.sdc

# Core and ring clocks
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Limits
set_max_transition 65 [current_design]
