# Timing of a placed or routed stage database at the slow and fast corners
# STAGE_DB, STAGE_SDC, STAGE_LIBS_SLOW and STAGE_LIBS_FAST come from the environment.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $::env(STAGE_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(STAGE_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Parasitics
# Global-route parasitics where the database has routing guides, else placement estimates.
if {[info exists ::env(STAGE_GRT)] && $::env(STAGE_GRT)} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
