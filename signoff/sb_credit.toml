# Credit manager partition sign-off
include = "signoff/sb_credit.limits.toml"
design = "designs/sb_credit.json"

[files]
synth = "build/sb_credit/synth.v"
def = "build/sb_credit/final.def"
gds = "build/sb_credit/final.gds"

# The bench builds the whole top, so the SRAM needs its model here too
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sb_credit.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_credit.sdc"]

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
stage = "layout"
reason = "flops become scan flops after the floorplan, and chains are stitched after global placement"

# The credit manager's own directed bench, which drives its pools to their limits from its ports
[[extra_bench]]
top = "sb_credit_tb"
files = ["tb/unit/sb_credit_tb.sv"]
plusargs = ["+unit=credit"]
