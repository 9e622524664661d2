# Clock insertion from the clock port to every flop and SRAM clock pin, by partition instance and SRAM pin
set required {-top -part -top_spef -part_spef -sdc -corner}
source [file join [file dirname [info script]] flat_load.tcl]

set max_insertion 6.0
set max_skew 0.7

# Arrivals without OCV derates, so that insertion and skew read as built
unset_timing_derate
set clock_name [expr {[info exists arg(-clock)] ? $arg(-clock) : "clk"}]
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  fail "no clock $clock_name in $arg(-sdc)"
}
set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
if {[llength $sinks] == 0} {
  fail "no register is clocked by $clock_name"
}

# Sinks by partition instance, SRAM pin and the top's own registers
set groups {}
foreach sink $sinks {
  set name [get_full_name $sink]
  set arrival [get_property $sink arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "$name has no clock arrival"
  }
  set cell [get_cells -of_objects $sink]
  set group top
  if {[string match sky130_sram_* [get_property $cell ref_name]]} {
    set group $name
  }
  foreach partition $partitions {
    if {[string match [get_full_name $partition]/* $name]} {
      set group [get_full_name $partition]
    }
  }
  dict lappend groups $group $arrival
}
foreach partition $partitions {
  if {![dict exists $groups [get_full_name $partition]]} {
    fail "no sink of $clock_name found in [get_full_name $partition]"
  }
}

# Report
puts "clock $clock_name insertion at $arg(-corner) in ns"
puts [format "%-40s %6s %7s %7s %7s %7s" group sinks min max mean spread]
set all {}
foreach group [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-40s %6d %7.3f %7.3f %7.3f %7.3f" $group [llength $values] $low $high $mean [expr {$high - $low}]]
  lappend all {*}$values
}
set all [lsort -real $all]
set insertion [lindex $all end]
set skew [expr {$insertion - [lindex $all 0]}]
puts [format "core domain: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" [llength $all] [lindex $all 0] $insertion $skew]

if {$insertion > $max_insertion} {
  fail [format "insertion %.3f ns is over %.1f ns" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  fail [format "skew %.3f ns is over %.1f ns" $skew $max_skew]
}
puts "PASS: clock $clock_name at $arg(-corner)"
