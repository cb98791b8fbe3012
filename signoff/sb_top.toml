# Top sign-off
include = "signoff/sb_top.limits.toml"
design = "design.json"

[files]
synth = "build/sb_top/synth.v"
def = "build/sb_top/final.def"
gds = "build/sb_top/final.gds"

# Whole sign-off runs of the partitions, which the check of the levels reads
[vars]
partition_runs = "build/signoff"

[[mode]]
name = "func"
sdc = ["constraints/sb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_top.sdc"]

# The kit's model of this SRAM has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "sb_bank"
lef = "build/sb_bank/sb_bank.lef"
gds = "build/sb_bank/final.gds"
lib = { slow = "build/sb_bank/sb_bank_ss.lib", typical = "build/sb_bank/sb_bank_tt.lib", fast = "build/sb_bank/sb_bank_ff.lib" }
report = "$partition_runs/sb_bank/report.json"

[[macro]]
name = "sb_credit"
lef = "build/sb_credit/sb_credit.lef"
gds = "build/sb_credit/final.gds"
lib = { slow = "build/sb_credit/sb_credit_ss.lib", typical = "build/sb_credit/sb_credit_tt.lib", fast = "build/sb_credit/sb_credit_ff.lib" }
report = "$partition_runs/sb_credit/report.json"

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

# Planted faults of the high-severity findings in the design review
# Review of the plan, case 1: epoch rows overdrawn by the cycle in flight
[[fault]]
patch = "tests/cases/fault_epoch_pool_overflow.patch"
fails = "bench"

# Review of the plan, case 4: a stale acknowledge after a core reset is taken
[[fault]]
patch = "tests/cases/fault_stale_ack_taken.patch"
fails = "bench:run/test=resets"

# Second review, case 1: commits reach a bank that has no free entry
[[fault]]
patch = "tests/cases/fault_full_bank_accepts.patch"
fails = "bench"

# Second review, case 2: the two commit ports get readies that differ
[[fault]]
patch = "tests/cases/fault_commit_ready_split.patch"
fails = "bench"

# Second review, case 4: a fence or atomic reserve holds its class for ever
[[fault]]
patch = "tests/cases/fault_reserve_holds_class.patch"
fails = "bench"
