# Placed database against its constraints, macros and supplies

set failures {}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# constraints that match nothing
# Each name pattern of a query is tried alone, so that one pattern without
# a match is caught even when the rest of the query finds objects.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set patterns {}
    set skip 0
    foreach word $args {
      if {$skip} { set skip 0; continue }
      if {$word in {-of_objects -filter -hierarchical -hier}} { set skip [expr {$word ne "-hierarchical" && $word ne "-hier"}]; continue }
      if {[string match -* $word]} continue
      lappend patterns {*}$word
    }
    foreach pattern $patterns {
      if {![llength [::checked_COMMAND -quiet $pattern]]} { lappend ::unmatched "COMMAND $pattern" }
    }
    return [::checked_COMMAND {*}$args]
  }]
}
source $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
if {[llength $::unmatched]} {
  lappend failures "constraints that match nothing: [join $::unmatched {, }]"
}

# unconstrained endpoints and clocks
# check_setup only prints its findings, so they are captured and counted.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts $findings
  lappend failures "check_setup reports unconstrained or unclocked objects"
}

# cells and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
# Every supply pin of every instance must sit on a supply net with wires,
# and every supply net must pass the grid connectivity check.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]]} {
      if {$open_pins < 10} { puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      incr open_pins
    }
  }
}
if {$open_pins} { lappend failures "$open_pins supply pins are not on a wired supply net" }
foreach net_name $::env(CHECK_SUPPLIES) {
  if {[$block findNet $net_name] eq "NULL"} {
    lappend failures "supply net $net_name does not exist"
  } elseif {[catch {check_power_grid -net $net_name -error_file [file rootname $::env(CHECK_REPORT)].$net_name.rpt} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "database [file tail $::env(CHECK_ODB)], constraints [file tail $::env(CHECK_SDC)], [llength $macros] macros"
if {[llength $failures]} {
  foreach failure $failures { puts $report "FAIL $failure" ; puts "FAIL $failure" }
  close $report
  exit 1
}
puts $report "PASS"
close $report
puts "Placed checks passed on [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]"
