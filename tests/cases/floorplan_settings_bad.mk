# Top-level flow settings that scripts/check_floorplan.tcl must refuse:
# the top is planned to route up to met5, not met4.
export DESIGN_NAME = dtwa
export MAX_ROUTING_LAYER = met4
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
