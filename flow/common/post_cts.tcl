# Timing repair after the clock tree

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# here before repair. The flow runs with SKIP_CTS_REPAIR_TIMING for this.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
