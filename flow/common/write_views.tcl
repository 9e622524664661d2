# Abstract and timing view of a hardened level at one corner

# Run once a corner, each in a session of its own: with several corners
# loaded, write_timing_model gives every view the slow clock-to-output and
# hides hold misses at the level above. VIEW_STAGE names the database
# (6_final by default, 3_place for a view that lets the top start early).
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
foreach lib $::env(VIEW_LIB) {
  read_liberty $lib
}
read_db $::env(VIEW_RESULTS)/$stage.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

if {$stage eq "6_final"} { set ::clock_tree_built 1 }
source $::env(VIEW_SDC)

# The block's own arcs must not include the test driver on its clock and
# data ports, or the level above counts that driver twice.
set_drive 0 [all_inputs]

set spef $::env(VIEW_RESULTS)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_OUT)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$::env(VIEW_NAME).lef
}
