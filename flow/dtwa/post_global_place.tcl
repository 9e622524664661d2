# After global placement: the strips' blockages go (flow/dtwa/steering.tcl),
# then the scan chains are stitched by location.
source $::env(PROJECT_ROOT)/flow/dtwa/steering.tcl
steer::remove_blockages
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
