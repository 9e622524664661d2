# Hand-off constraints of one mode at one corner, with every port delay in numbers

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_LIBS HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER HANDOFF_OUT HANDOFF_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_LIBS) $::env(HANDOFF_SDC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Layout at the corner, loaded as the sign-off loads it
# The sign-off's extraction writes a bar as the divider where names hold a
# slash, and the reader takes the divider from the timer.
proc read_parasitics {} {
  set spef $::env(HANDOFF_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_parasitics
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(HANDOFF_MODE) SIGNOFF_CORNER $::env(HANDOFF_CORNER)] {
  set ::$name $value
  set ::env($name) $value
}

# Statements of the mode's SDC
# Each statement runs as the sign-off runs it. Comments and statements go
# into the hand-off as written, with three exceptions: the helper and its
# references are dropped, the clock tree condition becomes a plain
# set_propagated_clock (added after the clocks where the SDC has none), and a
# port delay against a reference gets its number at the end, once the timer
# holds the whole SDC.
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle

set written {}
set references {}
set resolved {}
set last_clock -1
set propagated 0
set statement ""
set number {-?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}
foreach line [split $text \n] {
  append statement $line
  if {![info complete $statement]} {
    append statement \n
    continue
  }
  set words [string trim $statement]
  set original $statement
  set statement ""

  if {$words eq "" || [string index $words 0] eq "#"} {
    lappend written $original
    continue
  }

  if {[regexp {^source\s+(\S+)$} $words -> sourced]} {
    if {$sourced ne "/opt/signoff/sdc.tcl"} {
      fail "$::env(HANDOFF_SDC) sources $sourced, which the hand-off cannot carry"
    }
    uplevel #0 $words
    continue
  }

  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $words -> variable clock]} {
    uplevel #0 $words
    set option [set ::$variable]
    if {[lindex $option 0] ne "-clock" || [llength $option] != 4 || [lindex $option 2] ne "-reference_pin"} {
      fail "at_mean_arrival $clock gave '$option', not a clock and a reference pin"
    }
    dict set references $variable [list $clock [lindex $option 3]]
    continue
  }

  if {[regexp {at_mean_arrival|mean_clock_arrival} $words]} {
    fail "cannot resolve this statement: $words"
  }

  if {[regexp {clock_tree_built} $words]} {
    if {![regexp {^if\s+\{[^\}]*clock_tree_built[^\}]*\}\s+\{\s*set_propagated_clock\s+\[all_clocks\]\s*\}$} $words]} {
      fail "cannot resolve this statement: $words"
    }
    uplevel #0 $words
    lappend written "set_propagated_clock \[all_clocks\]"
    set propagated 1
    continue
  }

  if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $words -> command variable rest]} {
    if {![dict exists $references $variable]} {
      fail "\$$variable is no reference from at_mean_arrival: $words"
    }
    if {![regexp "^-(max|min)\\s+($number)\\s+(\\S.*)$" $rest -> side delay objects]} {
      fail "expected -max or -min, a delay and the ports after \$$variable: $words"
    }
    uplevel #0 $words
    lappend resolved [list [llength $written] $command $variable $side $delay $objects]
    lappend written ""
    continue
  }

  uplevel #0 $words
  lappend written $original
  if {[regexp {^create_(generated_)?clock\s} $words]} {
    set last_clock [llength $written]
  }
}
if {$last_clock < 0} {
  fail "$::env(HANDOFF_SDC) creates no clock"
}

# Timer as the sign-off sets it after the SDC
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# Reference arrivals
# OpenSTA counts a delay against a reference pin from that pin's clock
# arrival on the delay's own side, the late one for -max and the early one for
# -min, for outputs too (not the opposite side that a capturing clock gets).
# We take the rising edge, as at_mean_arrival does.
proc arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} continue
    lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
  }
  $paths finish
  if {![llength $found]} {
    fail "no arrival of $clock at [get_full_name $pin] on the $side side"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

sta::worst_slack_cmd max
set arrivals {}
set notes {}
dict for {variable reference} $references {
  lassign $reference clock pin
  foreach side {min max} {
    dict set arrivals $variable $side [arrival $pin $clock $side]
  }
  lappend notes [format "#   %s at %s, early %.4f ns, late %.4f ns" $clock [get_full_name $pin] \
    [dict get $arrivals $variable min] [dict get $arrivals $variable max]]
}
puts [join $notes \n]

foreach entry $resolved {
  lassign $entry index command variable side delay objects
  set clock [lindex [dict get $references $variable] 0]
  set offset [dict get $arrivals $variable $side]
  set value [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
  lset written $index [format "%s -clock %s -%s %.4f %s" $command $clock $side $value $objects]
}

# Clocks count from the built tree
if {!$propagated} {
  set written [linsert $written $last_clock "set_propagated_clock \[all_clocks\]"]
}

set handle [open $::env(HANDOFF_OUT) w]
puts $handle "# $::env(HANDOFF_MODE) mode of [[ord::get_db_block] getName] at $::env(HANDOFF_CORNER), written by make handoff from the signed-off layout"
puts $handle "# Port delays count from the ideal clock edge. The SDC gave them against the clock arrival at the"
puts $handle "# register nearest the mean arrival at this corner, which is now part of each number (late for -max,"
puts $handle "# early for -min):"
puts $handle [join $notes \n]
puts $handle ""
puts $handle [regsub -all {\n{3,}} [join $written \n] "\n\n"]
close $handle

# Slack through each port, which the check of the hand-off must reproduce
source [file join [file dirname [info script]] handoff_slack.tcl]
write_port_slacks $::env(HANDOFF_PORTS)

puts [format "wrote %s: %d port delays resolved, worst setup %.6f ns, worst hold %.6f ns" $::env(HANDOFF_OUT) [llength $resolved] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
