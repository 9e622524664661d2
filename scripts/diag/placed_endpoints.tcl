# Endpoint slack of a placed top as the flow sees it: ideal clocks, the
# flow's own SDC, placement parasitics from the platform's wire RC, slow corner.
# A diagnosis aid for comparing placements, not a check: its figures are
# estimates. Usage, from the project's root:
#   ODB=3_place.odb SDC=3_place.sdc OUT=prefix openroad -no_init -exit scripts/diag/placed_endpoints.tcl
# writes OUT.end (endpoints under 2 ns of slack) and prints the counts of
# endpoints under 0, 0.5, 1.0, 1.5 and 2.0 ns.
foreach key {ODB SDC OUT} {
  if {![info exists ::env($key)]} { puts "placed_endpoints: $key is not set"; exit 1 }
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set ::env(PROJECT_ROOT) $root
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $root/build/dtwa_part/abstract/dtwa_part_slow.lib
foreach lib [glob $root/build/dtwa/sram/*_TT_1p8V_25C.lib] { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -slack_max 2.0 > $::env(OUT).end
foreach limit {0 0.5 1.0 1.5 2.0} {
  puts "endpoints under $limit ns: [llength [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit]]"
}
report_wns
report_tns
