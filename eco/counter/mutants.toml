# Mutants in the counter's register file
# The counter's sign-off draws its mutants over the whole top, where the counter is a few
# lines among thousands. This configuration keeps the partitions and the top's other
# blocks as written, so that mutants fall in sb_top_registers, which holds the counter and its
# input registers, and in the top's own glue logic, which cannot be kept. Only modules that the
# top instantiates can be named. Run it with several --seed values; it is not a sign-off
# configuration.
include = "signoff/sb_top_counter.toml"

[[mutants.keep]]
module = "sb_bank"
reason = "bank partition, unchanged by the counter revision"

[[mutants.keep]]
module = "sb_credit"
reason = "credit manager partition, unchanged by the counter revision"

[[mutants.keep]]
module = "sb_sync"
reason = "synchronizer wrapper of the ring crossing, unchanged by the counter revision"

[[mutants.keep]]
module = "sb_top_commit"
reason = "commit steering of the top, unchanged by the counter revision"

[[mutants.keep]]
module = "sb_top_ring_node"
reason = "ring side of the register ring, unchanged by the counter revision"
