# Layer resistance and capacitance of the top, by corner

# The platform's values come from other designs at nominal rules. Against
# the kit's extraction of the routed top of release 1.0 (maximum rules at
# ss_100C_1v60, minimum at ff_n40C_1v95; runs/dtwa_rc_correlation.rst) its
# met1 and met2 carry 0.54 of the resistance at ss, and its capacitance is
# 0.72 to 0.99 of the extraction's there. So each corner takes the
# resistance of its own extraction rules at the layer's minimum width and
# the platform's capacitance scaled by the correlation, and the vias take
# the kit's values that the extraction uses.
source $::env(PLATFORM_DIR)/setRC.tcl

# corner layer resistance (kohm/um) capacitance (pF/um) share of signal wire
set layers {
  slow met1 1.66468e-03 1.712e-04 0.292
  slow met2 1.66468e-03 1.679e-04 0.318
  slow met3 2.32242e-04 2.534e-04 0.241
  slow met4 2.32242e-04 2.054e-04 0.123
  slow met5 2.41625e-05 1.906e-04 0.025
  fast met1 9.3671e-04  1.444e-04 0.292
  fast met2 9.3671e-04  1.372e-04 0.318
  fast met3 1.26988e-04 2.085e-04 0.241
  fast met4 1.26988e-04 1.726e-04 0.123
  fast met5 1.43583e-05 1.490e-04 0.025
}
foreach {corner layer resistance capacitance share} $layers {
  set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
}

# Placement estimates
# Before global routing a signal wire is taken at the mean of the layers,
# weighted by their shares of the routed top's signal wire.
foreach corner {slow fast} {
  foreach {via resistance} {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set wire_r 0.0
  set wire_c 0.0
  foreach {name layer resistance capacitance share} $layers {
    if {$name ne $corner} continue
    set wire_r [expr {$wire_r + $share * $resistance}]
    set wire_c [expr {$wire_c + $share * $capacitance}]
  }
  set_wire_rc -corner $corner -signal -resistance $wire_r -capacitance $wire_c
  set_wire_rc -corner $corner -clock -layer met3
}
