# Top sign-off, counter revision
include = "signoff/sb_top_counter.limits.toml"
design = "build/counter/design.json"

# The netlist synthesized from the patched RTL is the reference of the equivalence check
[files]
synth = "build/sb_top_counter/synth.v"
def = "build/sb_top_counter/final.def"
gds = "build/sb_top_counter/final.gds"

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
model = ["build/counter/rtl/macros/fakeregfile_64x64.sv"]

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
stage = "layout"
reason = "scan is stitched in the layout, and the counter's new flops join a chain in the ECO"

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

# Planted fault of the counter, run at a release: errors counted in the cycle of a write are lost.
# The counter exists only in the patched copy, so the patch applies to build/counter/rtl, which
# the bench reads.
[[fault]]
patch = "tests/cases/fault_counter_write_drops_errors.patch"
fails = "bench:run/test=counter_writes"
release = true

# The counter is added to the ECO revision's routed top, which keeps its pins and clock tree
[frozen]
start = "build/sb_top_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_registers.parity_error_seen*", "u_registers.error_count*"]
reason = "the new flops of the counter are new sinks on existing leaf buffers of the core clock, and the function changes, so logic is not kept"

# Targets of the counter ECO
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "cells_moved_pct"              # start cells moved, against the level's placed cells
value = "100.0 * cells_moved / placed_cells"
max = 2.0
