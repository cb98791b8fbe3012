# Credit manager partition sign-off, ECO revision
include = "signoff/sb_credit_eco.limits.toml"
design = "designs/sb_credit.json"

# The base's routed netlist is the reference of the equivalence check
[files]
synth = "build/sb_credit/final.v"
def = "build/sb_credit_eco/final.def"
gds = "build/sb_credit_eco/final.gds"

# The bench builds the whole top, so the SRAM needs its model here too
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sb_credit_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_credit_eco.sdc"]

# Port budgets of the partition, as the constraints give them
[[timing.port]]
name = ["disp_valid*", "disp_class*", "disp_rob_tag*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["disp_throttle*"]
modes = ["func"]
output_ns = [0.0, 0.725]

[[timing.port]]
name = ["report_*"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["return_*"]
modes = ["func"]
input_ns = [0.0, 0.800]

[[timing.port]]
name = ["drain_epoch*"]
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["store_reserve*", "fence_reserve*", "atomic_reserve*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["order_*", "oldest_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["*"]
modes = ["func"]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan is stitched in the base layout, and the base's routed netlist that equiv compares with has it"

# The credit manager's own directed bench, which drives its pools to their limits from its ports
[[extra_bench]]
top = "sb_credit_tb"
files = ["tb/unit/sb_credit_tb.sv"]
plusargs = ["+unit=credit"]

# The ECO adds and resizes cells on the base's routed level and keeps the rest
[frozen]
start = "build/sb_credit/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO changes no function, clock tree, macro or pin"

# Targets of the ECO
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "cells_moved_pct"              # start cells moved, against the level's placed cells
value = "100.0 * cells_moved / placed_cells"
max = 2.0
