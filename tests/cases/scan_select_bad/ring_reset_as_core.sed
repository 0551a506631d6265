# The ring reset synchronizer moves from the ring_clk list to the clk list of the exception.
s/ u_ring_reset\.\*}/}/
s/ u_core_reset\.\*}/ u_core_reset.* u_ring_reset.*}/
