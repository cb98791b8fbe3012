# Bank partition sign-off
include = "signoff/sb_bank.limits.toml"
design = "designs/sb_bank.json"

[files]
synth = "build/sb_bank/synth.v"
def = "build/sb_bank/final.def"
gds = "build/sb_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_bank.sdc"]

# The kit's model of this SRAM has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Port budgets of the partition, as the constraints give them
[[timing.port]]
name = ["cmt_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["drain_ready", "drain_ack"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["drain_epoch*"]
modes = ["func"]
input_ns = [0.0, 0.800]

[[timing.port]]
name = ["drain_watermark*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["drain_valid", "drain_addr*", "drain_data*", "drain_mask*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["return_*"]
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["entry_*", "parity_error", "scan_out*"]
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
