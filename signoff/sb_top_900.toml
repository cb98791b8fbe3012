# Top sign-off, 900 MHz grade
include = "signoff/sb_top_900.limits.toml"
design = "designs/sb_top_900.json"

[files]
synth = "build/sb_top_900/synth.v"
def = "build/sb_top_900/final.def"
gds = "build/sb_top_900/final.gds"

# Whole sign-off runs of the grade's partitions, which the check of the levels reads
[vars]
partition_runs = "build/signoff"

[[mode]]
name = "func"
sdc = ["constraints/sb_top_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_top_900.sdc"]

# The kit's model of this SRAM has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["build/counter/rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "sb_bank"
lef = "build/sb_bank_900/sb_bank.lef"
gds = "build/sb_bank_900/final.gds"
lib = { slow = "build/sb_bank_900/sb_bank_ss.lib", typical = "build/sb_bank_900/sb_bank_tt.lib", fast = "build/sb_bank_900/sb_bank_ff.lib" }
report = "$partition_runs/sb_bank_900/report.json"

[[macro]]
name = "sb_credit"
lef = "build/sb_credit_900/sb_credit.lef"
gds = "build/sb_credit_900/final.gds"
lib = { slow = "build/sb_credit_900/sb_credit_ss.lib", typical = "build/sb_credit_900/sb_credit_tt.lib", fast = "build/sb_credit_900/sb_credit_ff.lib" }
report = "$partition_runs/sb_credit_900/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and chains are stitched after global placement"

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

# The grade drops into the base's place in the core
[frozen]
start = "build/sb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation of the counter revision's function, in the base's outline with its pins"
