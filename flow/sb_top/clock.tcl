# Top clock tree

# Build both trees
# The partitions' clock pins are sinks whose timing views carry the latency of their own trees,
# which the builder takes as insertion delay, so those pins are driven that much earlier.
# No tree wire runs longer than 60 um, because bank 3's payload gate in the north-west region also
# clocks a register in the ring column, and that 127 um branch reached 88 ps of slew at SS.
if {![info exists clock_buffer_distance]} {
  set clock_buffer_distance 60
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30 -apply_ndr none -distance_between_buffers $clock_buffer_distance
repair_clock_nets
