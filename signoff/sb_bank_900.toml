# Bank partition sign-off, 900 MHz grade
include = "signoff/sb_bank_900.limits.toml"
design = "designs/sb_bank_900.json"

[files]
synth = "build/sb_bank_900/synth.v"
def = "build/sb_bank_900/final.def"
gds = "build/sb_bank_900/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sb_bank_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_bank_900.sdc"]

# The kit's model of this SRAM has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["build/counter/rtl/macros/fakeregfile_64x64.sv"]

# Port budgets of the partition, as the constraints give them: the base's shares of the period
[[timing.port]]
name = ["cmt_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["drain_ready", "drain_ack"]
modes = ["func"]
input_ns = [0.0, 0.5828]            # 48% and the top's 50 ps of strip

[[timing.port]]
name = ["drain_epoch*"]
modes = ["func"]
input_pct = [0, 64]

[[timing.port]]
name = ["drain_watermark*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_pct = [0, 48]

[[timing.port]]
name = ["drain_valid", "drain_addr*", "drain_data*", "drain_mask*"]
modes = ["func"]
output_ns = [0.0, 0.544]            # 40% and the top's 100 ps of strip

[[timing.port]]
name = ["return_*"]
modes = ["func"]
output_pct = [0, 72]

[[timing.port]]
name = ["entry_*", "parity_error", "scan_out*"]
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

# The grade drops into the base's place in the top
[frozen]
start = "build/sb_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation of the same function, in the base's outline with its pins"
