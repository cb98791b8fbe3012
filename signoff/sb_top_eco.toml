# Top sign-off, ECO revision
include = "signoff/sb_top_eco.limits.toml"
design = "design.json"

# The base's routed netlist is the reference of the equivalence check
[files]
synth = "build/sb_top/final.v"
def = "build/sb_top_eco/final.def"
gds = "build/sb_top_eco/final.gds"

# Whole sign-off runs of the ECO partitions, which the check of the levels reads
[vars]
partition_runs = "build/signoff"

[[mode]]
name = "func"
sdc = ["constraints/sb_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_top_eco.sdc"]

# The kit's model of this SRAM has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "sb_bank"
lef = "build/sb_bank_eco/sb_bank.lef"
gds = "build/sb_bank_eco/final.gds"
lib = { slow = "build/sb_bank_eco/sb_bank_ss.lib", typical = "build/sb_bank_eco/sb_bank_tt.lib", fast = "build/sb_bank_eco/sb_bank_ff.lib" }
report = "$partition_runs/sb_bank_eco/report.json"

[[macro]]
name = "sb_credit"
lef = "build/sb_credit_eco/sb_credit.lef"
gds = "build/sb_credit_eco/final.gds"
lib = { slow = "build/sb_credit_eco/sb_credit_ss.lib", typical = "build/sb_credit_eco/sb_credit_tt.lib", fast = "build/sb_credit_eco/sb_credit_ff.lib" }
report = "$partition_runs/sb_credit_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan is stitched in the base layout, and the base's routed netlist that equiv compares with has it"

# Each drain port's interleave bits are its bank's number, tied in the top's south strip
[[allow]]
what = "constant_output"
names = ["drain0_addr[0]", "drain0_addr[1]", "drain1_addr[0]", "drain1_addr[1]",
         "drain2_addr[0]", "drain2_addr[1]", "drain3_addr[0]", "drain3_addr[1]"]
reason = "bank = granule address bits [1:0], so these two bits of each drain address are constant"

# Register ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request"]
to = ["u_registers.u_request_sync.stage1"]
reason = "request of the ring's four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_ack"]
to = ["u_ring_node.u_ack_sync.stage1"]
reason = "acknowledge of the ring's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_address", "u_ring_node.ring_write", "u_ring_node.ring_write_data"]
reason = "held while the request is high, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_read_data"]
reason = "held while the acknowledge is high, and read only after the synchronized acknowledge"

# The ECO adds and resizes cells on the base's routed level and keeps the rest
[frozen]
start = "build/sb_top/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO changes no function, clock tree, partition or pin, and only adds and resizes cells"

# Targets of the ECO
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "cells_moved_pct"              # start cells moved, against the level's placed cells
value = "100.0 * cells_moved / placed_cells"
max = 2.0
