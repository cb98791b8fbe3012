# Drop the ring reset of the ring output register
s/ring_out <= IDLE_FLIT;/ring_out <= ring_out;/
