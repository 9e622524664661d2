# Global-route estimate of one level, for the RC correlation
#
#   RC_GRT_ODB=5_1_grt.odb RC_LIBS="..." RC_LAYERS=met1-met4 RC_ADJUSTMENTS=pre_global_route.tcl
#   RC_OUT=folder [RC_LAYER_RC=file] openroad -no_init -exit estimate.tcl
#
# The flow's guides cannot give parasitics in a new session (GRT-0008), so
# the level's database after the global route stage is routed globally
# again with the level's layers and derates, and the estimate is written as
# RC_OUT/estimate.spef.
foreach key {RC_GRT_ODB RC_LIBS RC_LAYERS RC_ADJUSTMENTS RC_OUT} {
  if {![info exists ::env($key)]} { puts "rc_correlation: $key is not set"; exit 1 }
}
file mkdir $::env(RC_OUT)
set layer_rc [expr {[info exists ::env(RC_LAYER_RC)] ? $::env(RC_LAYER_RC) : "$::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl"}]

foreach lib $::env(RC_LIBS) { read_liberty $lib }
read_db $::env(RC_GRT_ODB)
source $layer_rc

# the level's layers and derates, from its own global route script
set_routing_layers -signal $::env(RC_LAYERS)
set_routing_layers -clock met3-[lindex [split $::env(RC_LAYERS) -] 1]
set handle [open $::env(RC_ADJUSTMENTS)]
set adjustments 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_global_routing_layer_adjustment\s} $line]} {
    eval $line
    incr adjustments
  }
}
close $handle
if {$adjustments == 0} { puts "rc_correlation: no layer adjustment in $::env(RC_ADJUSTMENTS)"; exit 1 }

global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/estimate.spef
puts "rc_correlation: estimate written with $layer_rc"
