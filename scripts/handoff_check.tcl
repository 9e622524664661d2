# Worst setup and hold of one level, mode and corner from the hand-off views alone

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {HANDOFF_TOP HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_LIBS HANDOFF_SDC HANDOFF_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_LIBS) $::env(HANDOFF_SDC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Netlist and libraries
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $::env(HANDOFF_TOP)]} {
  fail "cannot link $::env(HANDOFF_TOP)"
}

# Constraints as written
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  fail "$::env(HANDOFF_SDC): $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$::env(HANDOFF_SDC) defines no clock"
}

# Parasitics
# The Verilog reader keeps a slash inside an escaped name as part of the name,
# so the SPEF is read with the timer's own divider, whatever its header says.
read_spef $::env(HANDOFF_SPEF)

# Every driver with a load must carry parasitics. A driver whose net has no
# other pin, such as a dummy clock load's output, needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the annotation report"
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [$pin net] : [get_nets -quiet $name]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] || $partial > 0} {
  fail "$::env(HANDOFF_SPEF) leaves [llength $bare] of $count unannotated drivers with loads (first [lrange $bare 0 4]) and $partial partly annotated"
}

# Analysis as the sign-off sets it
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained setup or hold path"
}
source [file join [file dirname [info script]] handoff_slack.tcl]
write_port_slacks $::env(HANDOFF_PORTS)
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
puts [format "worst setup %.6f ns, worst hold %.6f ns" $setup $hold]
