# Credit manager partition constraints, ECO revision

source constraints/sb_credit.sdc

# Core clock
set_clock_uncertainty -hold 10 [get_clocks clk]

# Limits
set_max_transition 65 [current_design]
