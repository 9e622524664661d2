# Placement estimates for the nets that an ECO's repair makes

# Nets that the repair does not touch keep their extracted load. A new net
# has none, so it is estimated from placement at twice the kit's met1
# values of the flow's setRC.tcl, which the extraction exceeds on long nets.
est::set_parasitics_src "placement"
set handle [open $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]
set rc [read $handle]
close $handle
if {![regexp {set_layer_rc -layer met1 -capacitance (\S+) -resistance (\S+)} $rc - cap res]} {
  error "ECO: no met1 values in setRC.tcl"
}
set_wire_rc -signal -resistance [expr {2.0 * $res}] -capacitance [expr {2.0 * $cap}]
