# Credit manager partition sign-off, 900 MHz grade
include = "signoff/sb_credit_900.limits.toml"
design = "designs/sb_credit_900.json"

[files]
synth = "build/sb_credit_900/synth.v"
def = "build/sb_credit_900/final.def"
gds = "build/sb_credit_900/final.gds"

# The bench builds the whole top, so the SRAM needs its model here too
[[macro]]
name = "fakeregfile_64x64"
model = ["build/counter/rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sb_credit_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_credit_900.sdc"]

# Port budgets of the partition, as the constraints give them: the base's shares of the period
[[timing.port]]
name = ["disp_valid*", "disp_class*", "disp_rob_tag*"]
modes = ["func"]
input_ns = [0.0, 0.542]             # 40% and the top's 98 ps between the pins

[[timing.port]]
name = ["disp_throttle*"]
modes = ["func"]
output_ns = [0.0, 0.655]            # 50% and the top's 100 ps

[[timing.port]]
name = ["report_*"]
modes = ["func"]
input_pct = [0, 28]

[[timing.port]]
name = ["return_*"]
modes = ["func"]
input_pct = [0, 64]

[[timing.port]]
name = ["drain_epoch*"]
modes = ["func"]
output_pct = [0, 72]

[[timing.port]]
name = ["store_reserve*", "fence_reserve*", "atomic_reserve*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_pct = [0, 48]

[[timing.port]]
name = ["order_*", "oldest_*", "scan_out*"]
modes = ["func"]
output_pct = [0, 64]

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
stage = "layout"
reason = "flops become scan flops after the floorplan, and chains are stitched after global placement"

# The credit manager's own directed bench, which drives its pools to their limits from its ports
[[extra_bench]]
top = "sb_credit_tb"
files = ["build/counter/tb/unit/sb_credit_tb.sv"]
plusargs = ["+unit=credit"]

# The grade's directed bench of the drain epoch's closed bit in the cycle that the drain epoch
# moves, on every epoch row; it answers a mutant of the scoreboard that the locked benches miss
[[extra_bench]]
top = "sb_credit_drain_tb"
files = ["grade/tb/sb_credit_drain_tb.sv"]
plusargs = ["+test=drain"]

# The grade drops into the base's place in the top
[frozen]
start = "build/sb_credit/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation of the same function, in the base's outline with its pins"
