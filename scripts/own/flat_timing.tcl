# Flat setup and hold of the top with its partitions expanded, one mode and corner a run
set required {-top -part -top_spef -part_spef -sdc -mode -corner}
source [file join [file dirname [info script]] flat_load.tcl]

# Worst paths
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3

set label "$arg(-mode) $arg(-corner)"
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "$label has no constrained setup or hold path"
}
puts [format "flat timing %s: worst setup %.3f ns, worst hold %.3f ns" $label $setup $hold]
if {$setup < 0 || $hold < 0} {
  fail "negative slack in $label"
}
puts "PASS: flat timing $label"
