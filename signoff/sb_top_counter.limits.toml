# Top, counter revision: the specification's limits, equal to the ECO revision's.
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the planned 10,000 cells of the top's own logic

[timing]
max_slew_ns = 0.065                # max transition 65 ps after the ECO

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]    # hold 10 ps after the ECO, setup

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

# Functional mode: named budgets first, since the first entry that names a port binds
[[timing.port]]
name = ["disp_throttle*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["drain*_ack"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["commit*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["drain*"]
modes = ["func"]
output_ns = [0.0, 0.500]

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
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.625]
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

# Outline: the 2:1 rectangle that holds the partitions at their utilization, the edge strips and one channel
[[goal]]
figure = "die_area_um2"
max = 54000
