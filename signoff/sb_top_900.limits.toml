# Top, 900 MHz grade: the specification's limits.
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the planned 10,000 cells of the top's own logic

[timing]
max_slew_ns = 0.065                # max transition 65 ps, the stepping's rule

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.110                  # 900 MHz at SS, 0.63 V, 100 C (900.9 MHz)
uncertainty_ns = [0.010, 0.030]    # hold 10 ps, the stepping's rule; setup

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                   # register ring at 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# Functional mode: the base's budgets as shares of the core period; named budgets first, since the first entry that names a port binds
[[timing.port]]
name = ["disp_throttle*"]
modes = ["func"]
output_pct = [0, 50]               # 625 of 1,250 ps; 555 ps

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_pct = [0, 40]                # 500 of 1,250 ps; 444 ps

[[timing.port]]
name = ["drain*_ack"]
modes = ["func"]
input_pct = [0, 48]                # 600 of 1,250 ps; 533 ps

[[timing.port]]
name = ["commit*"]
modes = ["func"]
input_pct = [0, 44.8]              # 560 of 1,250 ps; 497 ps

[[timing.port]]
name = ["drain*"]
modes = ["func"]
output_pct = [0, 40]               # 500 of 1,250 ps; 444 ps

[[timing.port]]
name = ["ring_in*", "ring_rst_n"]
modes = ["func"]
input_pct = [0, 40]                # 40% of the ring period

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_pct = [0, 40]

# Ports without a stated budget (commit ready, drain ready, rst_n) take the tightest core budget in their direction
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 48]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift: every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; each partition takes the other half

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_commit_per_cycle"  # FIGURE commit_per_cycle of the workload run
min = 2.0

[[goal]]
figure = "bench_drain_per_cycle"   # FIGURE drain_per_cycle of the workload run
min = 4.0

# Outline of the base, so the grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 54000
