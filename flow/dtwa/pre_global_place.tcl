# Before global placement: blockages over the strips beyond the SRAM rows
# (flow/dtwa/steering.tcl)
source $::env(PROJECT_ROOT)/flow/dtwa/steering.tcl
steer::add_blockages

# Layer adjustments of the global route, read by the placer's routability
# passes too
# They were set only at the route stage before, so the placer did not see them.
# On the placement of release 1.2's third build its passes then stopped at
# the 13th round, with the cells inflated by 52%, and left the north band
# between the central channel and the u_dist3/u_dist2 gap at 26% cell area
# against 23% in release 1.1; the first global route needed 38 rounds
# there. With the router's own adjustments the same netlist was inflated by
# 78% and its first route cleared in 23 rounds.
source $::env(PROJECT_ROOT)/flow/dtwa/route_adjustments.tcl
