# The partition's clock tree from its clk pin, against the partition budget

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Arguments
set script_dir [file dirname [file normalize [info script]]]
array set arg [list -module dtwa_part -clock clk -budget [file join $script_dir .. .. doc budget.rst]]
if {[llength $argv] % 2} {
  fail "arguments must come as option and value pairs"
}
array set arg $argv
foreach key {-part -part_spef -sdc -corner} {
  if {![info exists arg($key)]} {
    fail "missing argument $key"
  }
}
foreach key {-part -part_spef -sdc -budget} {
  if {![file readable $arg($key)]} {
    fail "cannot read $arg($key) (given as $key)"
  }
}

# Budget figures
# Each figure is the value column of its row in a simple table of the budget
# document, so that the document stays the only place that gives it.
proc budget_figure {path row} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set starts {}
  foreach line $lines {
    if {[regexp {^=+( +=+)+$} $line]} {
      set starts [lmap match [regexp -all -indices -inline {=+} $line] { lindex $match 0 }]
      continue
    }
    if {[llength $starts] < 2} continue
    set name [string trim [string range $line 0 [lindex $starts 1]-1]]
    if {$name ne $row} continue
    set last [expr {[llength $starts] > 2 ? [lindex $starts 2] - 1 : "end"}]
    set value [string trim [string range $line [lindex $starts 1] $last]]
    if {![regexp {^([0-9]+(\.[0-9]+)?) ns$} $value -> figure]} {
      fail "row \"$row\" of $path gives \"$value\", not a figure in ns"
    }
    return $figure
  }
  fail "no table row \"$row\" in $path"
}
set max_insertion [budget_figure $arg(-budget) "insertion inside a partition"]
set max_spread [budget_figure $arg(-budget) "leaf spread inside a partition"]
set max_lead [budget_figure $arg(-budget) "earliest flip-flop ahead of the mean"]

# Partition alone at one corner
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$arg(-corner).lib
if {![file readable $cell_lib]} {
  fail "no kit library for corner $arg(-corner)"
}
read_liberty $cell_lib
read_verilog $arg(-part)
if {![link_design $arg(-module)]} {
  fail "cannot link $arg(-module)"
}
read_spef $arg(-part_spef)

# Drivers without parasitics must be open outputs, such as the tree's dummy loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found ([0-9]+ unannotated|0 partially)} $name]} continue
  if {[regexp {^Found [0-9]+ partially} $name]} {
    fail "some nets are only partly annotated: $name"
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot read \"$name\" in the annotation report"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] driven nets have no parasitics, first [lrange $missing 0 4]"
}

set ::clock_tree_built 1
read_sdc $arg(-sdc)
set clock [get_clocks -quiet $arg(-clock)]
if {$clock eq ""} {
  fail "no clock $arg(-clock) in $arg(-sdc)"
}
set_propagated_clock $clock

# Nominal arrivals, as in the clock report
unset_timing_derate
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  return $value
}

# The clk pin's arrival is read at the cells that it drives, because a port
# has no arrival of its own in the timer.
set pin_net [get_nets -quiet $arg(-clock)]
if {$pin_net eq "" || [get_ports -quiet -of_objects $pin_net] ne [get_ports -quiet $arg(-clock)]} {
  fail "no net $arg(-clock) on the $arg(-clock) pin"
}
set pin_loads [get_pins -quiet -of_objects $pin_net -filter "direction == input"]
if {[llength $pin_loads] == 0} {
  fail "the $arg(-clock) pin drives no cell"
}
set pin_arrival [tcl::mathfunc::min {*}[lmap pin $pin_loads { arrival $pin }]]

set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
if {[llength $sinks] == 0} {
  fail "no register is clocked by $arg(-clock)"
}
set insertions [lsort -real [lmap pin $sinks { expr {[arrival $pin] - $pin_arrival} }]]
set least [lindex $insertions 0]
set largest [lindex $insertions end]
set mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
set spread [expr {$largest - $least}]
set lead [expr {$mean - $least}]

# Result against the budget
puts [format "Partition tree at %s from the %s pin, %d flip-flops: insertion %.3f to %.3f ns (mean %.3f) against %s ns, leaf spread %.3f ns against %s ns, earliest %.3f ns ahead of the mean against %s ns" \
  $arg(-corner) $arg(-clock) [llength $sinks] $least $largest $mean $max_insertion $spread $max_spread $lead $max_lead]
set failures {}
if {$largest > $max_insertion} {
  lappend failures [format "insertion %.3f ns is over the budget's %s ns" $largest $max_insertion]
}
if {$spread > $max_spread} {
  lappend failures [format "leaf spread %.3f ns is over the budget's %s ns" $spread $max_spread]
}
if {$lead > $max_lead} {
  lappend failures [format "earliest flip-flop %.3f ns ahead of the mean is over the budget's %s ns" $lead $max_lead]
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS: partition tree at $arg(-corner) within the budget"
