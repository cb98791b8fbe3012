# Bank partition, 900 MHz grade: the specification's limits. Port budgets of a partition follow the implementation and are not here.
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000 cells of one bank

[timing]
max_slew_ns = 0.065                # max transition 65 ps, the stepping's rule

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.110                  # 900 MHz at SS, 0.63 V, 100 C (900.9 MHz)
uncertainty_ns = [0.010, 0.030]    # hold 10 ps, the stepping's rule; setup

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

[power]
macro_mw = { fakeregfile_64x64 = 1.69 }  # 1.5 mW at 800 MHz, scaled to 900 MHz

# Outline of the base, so the grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 7500
