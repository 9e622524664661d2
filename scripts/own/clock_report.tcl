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

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  return $value
}

# least, mean, largest and their spread
proc spread {values} {
  set values [lsort -real $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

proc ns {value} { format %.3f $value }

# reStructuredText simple table
proc table {header rows} {
  set widths [lmap column $header { string length $column }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list RULE] $rows] {
    if {$row eq "RULE"} {
      lappend lines $rule
      continue
    }
    lappend lines [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# Sinks by partition instance, SRAM pin and the top's own registers
set groups {}
set registers {}
set sram_pins {}
foreach sink $sinks {
  set name [get_full_name $sink]
  set value [arrival $sink]
  set cell [get_cells -of_objects $sink]
  set group top
  if {[string match sky130_sram_* [get_property $cell ref_name]]} {
    set group sram
    lappend sram_pins $sink
  } else {
    dict set registers [get_full_name $cell] $value
  }
  foreach partition $partitions {
    if {[string match [get_full_name $partition]/* $name]} {
      set group [get_full_name $partition]
    }
  }
  dict lappend groups $group $value
}
foreach partition $partitions {
  if {![dict exists $groups [get_full_name $partition]]} {
    fail "no sink of $clock_name found in [get_full_name $partition]"
  }
}

set rows {}
foreach partition [lsort [lmap partition $partitions { get_full_name $partition }]] {
  set values [dict get $groups $partition]
  lappend rows [list "$partition flip-flops" [llength $values] {*}[lmap value [spread $values] { ns $value }]]
}
foreach {group label} {top "top's own registers" sram "SRAM clock pins"} {
  if {[dict exists $groups $group]} {
    set values [dict get $groups $group]
    lappend rows [list $label [llength $values] {*}[lmap value [spread $values] { ns $value }]]
  }
}
set all [concat {*}[dict values $groups]]
lassign [spread $all] least mean insertion skew
lappend rows [list "core domain ($clock_name)" [llength $all] [ns $least] [ns $mean] [ns $insertion] [ns $skew]]

# Ring clock tree, reported without a limit
set ring_name [expr {[info exists arg(-ring_clock)] ? $arg(-ring_clock) : "ring_clk"}]
set ring_note ""
set ring_clock [get_clocks -quiet $ring_name]
if {$ring_clock eq ""} {
  set ring_note "The constraints define no clock $ring_name, so its tree is not reported."
} else {
  set ring_sinks [all_registers -clock $ring_clock -edge_triggered -clock_pins]
  if {[llength $ring_sinks] == 0} {
    set ring_note "No register is clocked by $ring_name."
  } else {
    set values [lmap sink $ring_sinks { arrival $sink }]
    lappend rows [list "$ring_name tree" [llength $values] {*}[lmap value [spread $values] { ns $value }]]
  }
}
set group_table [table {sinks count least mean largest skew} $rows]

# SRAM clock pins against their data registers
# A read port is measured against the registers that capture its read data.
# The write ports leave their read data open, so they are measured against
# the registers that launch their address and write data.
proc registers_at {pins} {
  global registers
  set found {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set found $cell [dict get $registers $cell]
    }
  }
  return [dict values $found]
}

proc data_registers {sram port} {
  set outputs {}
  set inputs {}
  foreach pin [get_pins -of_objects $sram] {
    set lib_pin [get_property $pin lib_pin_name]
    if {[regexp "^dout${port}\\\[" $lib_pin]} {
      lappend outputs $pin
    } elseif {[regexp "^(din|addr|wmask|csb|web)${port}(\\\[|\$)" $lib_pin]} {
      lappend inputs $pin
    }
  }
  if {[llength $outputs]} {
    set found [registers_at [get_fanout -from $outputs -endpoints_only -flat]]
    if {[llength $found]} { return [list "capture read data" $found] }
  }
  if {[llength $inputs]} {
    set found [registers_at [get_fanin -to $inputs -startpoints_only -flat]]
    if {[llength $found]} { return [list "launch write data" $found] }
  }
  return [list "none found" {}]
}

set by_name {}
foreach pin $sram_pins {
  dict set by_name [get_full_name $pin] $pin
}
set rows {}
set offsets {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  set pin [dict get $by_name $name]
  set sram [get_cells -of_objects $pin]
  set port [string index [get_property $pin lib_pin_name] end]
  set value [arrival $pin]
  lassign [data_registers $sram $port] relation found
  if {[llength $found] == 0} {
    lappend rows [list $name [ns $value] $relation 0 - - - -]
    continue
  }
  lassign [spread $found] low register_mean high
  set offset [expr {$value - $register_mean}]
  lappend offsets $offset
  lappend rows [list $name [ns $value] $relation [llength $found] [ns $low] [ns $register_mean] [ns $high] [format %+.3f $offset]]
}
set sram_table [table {"SRAM clock pin" arrival registers count least mean largest offset} $rows]

# Result against the limits
set failures {}
if {$insertion > $max_insertion} {
  lappend failures [format "insertion %.3f ns is over %.1f ns" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  lappend failures [format "skew %.3f ns is over %.1f ns" $skew $max_skew]
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

# Report
set title "Clock insertion at $arg(-corner)"
set text [list $title [string repeat - [string length $title]] ""]
set sources [lmap key {-top -part -top_spef -part_spef -sdc} {
  string map [list [pwd]/ ""] $arg($key)
}]
lappend text "Written by scripts/own/clock_report.tcl from the netlists [lindex $sources 0] and\
  [lindex $sources 1], the parasitics [lindex $sources 2] and [lindex $sources 3], and the\
  constraints [lindex $sources 4]. Arrivals are in ns from the clock port, nominal, without OCV derates." ""
lappend text $group_table ""
if {$ring_note ne ""} {
  lappend text $ring_note ""
}
lappend text "The SRAM clock pins below carry the load of the kit's typical-only Liberty view at every corner.\
  The offset is the pin's arrival less the mean arrival of its data registers." ""
lappend text $sram_table ""
if {[llength $offsets]} {
  set over 0
  foreach offset $offsets {
    if {abs($offset) > 0.3} { incr over }
  }
  lappend text "$over of [llength $offsets] SRAM clock pins are more than 0.3 ns, the skew budget between\
  an SRAM clock pin and its capture registers, from their data registers." ""
}
lappend text [format "Core domain at %s: insertion %.3f to %.3f ns against %.1f ns, skew %.3f ns against %.1f ns, %s." \
  $arg(-corner) $least $insertion $max_insertion $skew $max_skew $verdict] ""
set text [join $text \n]

puts $text
if {[info exists arg(-report)]} {
  set handle [open $arg(-report) w]
  puts -nonewline $handle $text
  close $handle
}

if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS: clock $clock_name at $arg(-corner)"
