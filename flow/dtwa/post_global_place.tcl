# After global placement: the strips' blockages go, cells claimed by one
# band's macros move to that band, the label steering is gathered above the
# block (flow/dtwa/steering.tcl), then the scan chains are stitched by
# location.
source $::env(PROJECT_ROOT)/flow/dtwa/steering.tcl
steer::remove_blockages
steer::mirror_to_bands
steer::gather_seed
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
