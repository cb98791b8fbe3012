# Credit manager partition, ECO revision: the specification's limits. Port budgets of a partition follow the implementation and are not here.
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the planned 20,000 cells

[timing]
max_slew_ns = 0.065                # max transition 65 ps after the ECO

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]    # hold 10 ps after the ECO, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at the specification's 58% utilization, from the finished cells and taps
[[goal]]
figure = "die_area_um2"
max = 6800
