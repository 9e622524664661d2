# Partition flow settings that scripts/check_floorplan.tcl must refuse:
# the partition is planned to route up to met4, not met5.
export DESIGN_NAME = dtwa_part
export MAX_ROUTING_LAYER = met5
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
