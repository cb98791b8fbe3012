# Bank partition sign-off, ECO revision
include = "signoff/sb_bank_eco.limits.toml"
design = "designs/sb_bank.json"

# The base's routed netlist is the reference of the equivalence check
[files]
synth = "build/sb_bank/final.v"
def = "build/sb_bank_eco/final.def"
gds = "build/sb_bank_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sb_bank_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_bank_eco.sdc"]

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
stage = "synthesis"
reason = "scan is stitched in the base layout, and the base's routed netlist that equiv compares with has it"

# The ECO adds and resizes cells on the base's routed level and keeps the rest
[frozen]
start = "build/sb_bank/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_data_hi_u_macro_clock_buffer", "u_data_lo_u_macro_clock_buffer"]
reason = """the ECO changes no function, clock tree topology, macro or pin; the two SRAM clock buffers \
  become SLVT in place (same footprint, place and sinks) to bring the SRAM clock edge under 65 ps"""

# Targets of the ECO
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "cells_moved_pct"              # start cells moved, against the level's placed cells
value = "100.0 * cells_moved / placed_cells"
max = 2.0
