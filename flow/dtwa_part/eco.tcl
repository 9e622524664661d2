# dtwa_part ECO for slew and capacitance on the routed database

set_thread_count $::env(NUM_CORES)
set work $::env(ECO_WORK)

# design and corners
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $work/input/6_final.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

source $::env(PROJECT_ROOT)/flow/common/eco_extract.tcl

if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
  extract $work before
  exit
}
read_spef -corner slow $work/before_slow.spef
read_spef -corner fast $work/before_fast.spef

# constraints
# Port budgets count from the mean clock arrival, which the SDC measures
# when it is read, so read it once with the tree marked as built and the
# extracted parasitics in place.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/dtwa_part/flow.sdc
set_propagated_clock [all_clocks]

# before
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# repair
set block [ord::get_db_block]
set ::eco_masters [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/common/tie_padding.tcl

# Repair against the extracted loads with a wider margin than the flow's,
# because antenna diodes added after the flow's repair sit on these nets.
# A net that the repair makes has no extracted load, and with none the
# resizer falls back to wire-load models (EST-0027). In the first build of
# release 1.2 that put a clkbuf_1 in lane 3 on a net that then extracted at
# 153 fF (2.79 ns of slew, 0.28 ns of setup lost). So, as in the top's ECO,
# new nets are estimated from placement and the weakest buffers are kept
# out.
source $::env(PROJECT_ROOT)/flow/common/eco_estimate.tcl
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}
repair_design -slew_margin 20 -cap_margin 20 -verbose

source $::env(PROJECT_ROOT)/flow/common/eco_reroute.tcl
