# Before global placement: blockages over the strips beyond the SRAM rows
# (flow/dtwa/steering.tcl)
source $::env(PROJECT_ROOT)/flow/dtwa/steering.tcl
steer::add_blockages
