# Legalization, rerouting and fill after an ECO's repair on a routed database

set block [ord::get_db_block]
set work $::env(ECO_WORK)

# Cells that the repair changed, against the masters recorded before it
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_masters $name]} {
    lappend changed $inst
  } elseif {[dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"
foreach inst $changed {
  puts "ECO: [$inst getName] [[$inst getMaster] getName]"
}

# legalization of changed cells only
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# stale wires
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: wires removed from [dict size $touched] nets"

global_route -end_incremental -verbose

# routing
set route_args [list -output_drc $work/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $work/eco_antennas.log

# fill and supplies
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

write_db $::env(ECO_RESULTS)/6_1_fill.odb

# after
extract $work after
read_spef -corner slow $work/after_slow.spef
read_spef -corner fast $work/after_fast.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# violations left on the extracted route, for the next round
set handle [open $work/violations.txt w]
puts $handle "[sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
close $handle
