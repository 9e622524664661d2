# After global placement: the strips' blockages go, the return registers
# join their partitions' bands (flow/dtwa/steering.tcl), then the scan chains
# are stitched by location.
source $::env(PROJECT_ROOT)/flow/dtwa/steering.tcl
steer::remove_blockages
steer::returns_to_bands
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
