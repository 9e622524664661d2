# Top-level repair after the clock tree

# The planned tree's own sinks and delays come first, so that repair sees
# the final clock arrivals.
finish_planned_clock_tree

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
