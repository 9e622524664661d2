# Global routing settings

source $::env(PROJECT_ROOT)/flow/dtwa/padding.tcl

# Layer derates, shared with global placement
source $::env(PROJECT_ROOT)/flow/dtwa/route_adjustments.tcl

# Second pass of the routes round the macros
# The repairs after placement and the clock tree buffer some nets again
# along straight lines over the macros, so those are routed round once more.
source $::env(PROJECT_ROOT)/flow/dtwa/feedthroughs.tcl
detailed_placement
global_connect

# Incremental routes after the stage's repairs
# The flow's incremental routes after repair_design and repair_timing stop
# the stage on any overflow left among the nets that they reroute; in the
# run of commit ba1206e that was three gcells, each one track over, after
# 604 buffers came in. Accepting that overflow is no way out: the router
# then keeps no routes, and the next parasitic estimate stops the stage. So
# when an incremental route ends with overflow, every net is routed again
# from the start with the stage's own rounds, and that route, like the
# first, must end without overflow or the stage stops.
if {[info commands ::orfs_global_route] eq ""} {
  rename ::global_route ::orfs_global_route
  proc ::global_route {args} {
    if {"-end_incremental" ni $args} {
      return [uplevel 1 [list ::orfs_global_route {*}$args]]
    }
    if {[catch {uplevel 1 [list ::orfs_global_route {*}$args]} message]} {
      puts "Incremental route ended with overflow ($message): routing every net again"
      uplevel 1 [list ::orfs_global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt]
    }
    restore_clock_rules
  }
}

# Clock rules during the repairs
# The router's incremental maze route can fail on a clock net that carries
# the double-spacing rule: on a placement with the layer adjustments of
# commit c0ad83b, repair_timing stopped the stage with GRT-0183 (heap
# underflow during 3D maze routing) on clknet_5_16_0_clk_tap_north_split. Each repair therefore runs with the
# rules taken off the clock nets, and every rule is put back on its net as
# soon as the flow's incremental route that closes the repair has ended.
# The stage's first route, which lays every clock net, keeps the rules, and
# so does detailed routing; the clock-rules check counts them on the final
# database.
set ::clock_rules {}
proc lift_clock_rules {} {
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    dict set ::clock_rules [$net getName] [$rule getName]
    $net setNonDefaultRule NULL
  }
  puts "Clock rules lifted from [dict size $::clock_rules] nets for the repair"
}
proc restore_clock_rules {} {
  if {[dict size $::clock_rules] == 0} return
  set block [ord::get_db_block]
  set restored 0
  set gone {}
  dict for {name rule} $::clock_rules {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend gone $name; continue }
    $net setNonDefaultRule [$block findNonDefaultRule $rule]
    incr restored
  }
  set ::clock_rules {}
  puts "Clock rules restored on $restored nets"
  if {[llength $gone] > 0} { error "clock nets with a rule removed by the repair: $gone" }
}

# Clock taps on the global routes
# The first repair of the stage starts only once the tap roots are set again
# on the routes, so that its repairs see the clock that will be built.
source $::env(PROJECT_ROOT)/flow/dtwa/clock_balance.tcl
if {[info commands ::orfs_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::orfs_repair_design_helper
  proc ::repair_design_helper {args} {
    if {![info exists ::clock_taps_routed]} {
      set ::clock_taps_routed 1
      balance_clock_taps_routed
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      report_clock_taps "after balance, on the global routes"
    }
    lift_clock_rules
    uplevel 1 [list ::orfs_repair_design_helper {*}$args]
  }
}
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    lift_clock_rules
    uplevel 1 [list ::orfs_repair_timing_helper {*}$args]
  }
}
# The antenna repair's diodes reroute the nets that they join, the clock
# nets among them, so it runs with the rules lifted too: the same net
# stopped it with GRT-0183 once repair_timing ran clean.
if {[info commands ::orfs_repair_antennas] eq ""} {
  rename ::repair_antennas ::orfs_repair_antennas
  proc ::repair_antennas {args} {
    lift_clock_rules
    set code [catch {uplevel 1 [list ::orfs_repair_antennas {*}$args]} result options]
    restore_clock_rules
    return -options $options $result
  }
}
