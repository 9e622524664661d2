# dtwa ECO for slew, capacitance and timing on the routed database

set_thread_count $::env(NUM_CORES)
set work $::env(ECO_WORK)

# design and corners
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $::env(PART_VIEWS)/dtwa_part_slow.lib
read_liberty -corner fast $::env(PART_VIEWS)/dtwa_part_fast.lib

# The SRAMs have a typical view only, so it stands in both corners.
foreach lib [glob $::env(SRAM_VIEWS)/*_TT_1p8V_25C.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
# Round 0 repairs the flow's routed database. Each later round reads the
# previous round's result and its extracted parasitics.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
if {$round == 0} {
  read_db $work/input/6_final.odb
} else {
  read_db $::env(ECO_RESULTS)/6_1_fill.odb
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

source $::env(PROJECT_ROOT)/flow/common/eco_extract.tcl

if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
  extract $work before
  exit
}
set parasitics [expr {$round == 0 ? "before" : "after"}]
read_spef -corner slow $work/${parasitics}_slow.spef
read_spef -corner fast $work/${parasitics}_fast.spef

# constraints
# Port budgets count from the mean clock arrival, which the SDC measures
# when it is read, so read it once with the tree marked as built and the
# extracted parasitics in place.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/dtwa/flow.sdc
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

# Tie cells that the flow's antenna repair left abutting another cell
# break their placement padding (flow/common/tie_padding.tcl), and the
# legalization check after the repair then fails (DPL-0033; in the make run
# from a clean checkout, u_queue.g_512.u_sram_24 between two diodes). Such a
# tie cell counts as changed: legalization may move it, and its net is
# routed again.
proc eco_tie_neighbours {} {
  # pairs of a tie cell and a cell that comes within one site of it in its row
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tap|decap)} [$master getName]]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set pairs {}
  dict for {y cells} $row_cells {
    foreach tie $cells {
      lassign $tie tie_x0 tie_x1 tie_inst
      if {[[$tie_inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
      foreach other $cells {
        lassign $other x0 x1 inst
        if {$inst eq $tie_inst} continue
        if {$x1 > $tie_x0 - $site_width && $x0 < $tie_x1 + $site_width} {
          lappend pairs [list $tie_inst $inst]
        }
      }
    }
  }
  return $pairs
}
set unpadded [dict create]
foreach pair [eco_tie_neighbours] {
  set name [[lindex $pair 0] getName]
  dict unset ::eco_masters $name
  dict set unpadded $name 1
}
set unpadded [dict size $unpadded]
puts "ECO: $unpadded tie cells without their padding count as changed"

remove_fillers
global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/common/tie_padding.tcl

if {$round == 0} {
  # Setup on the extracted parasitics first, by sizing and pin swaps only:
  # these make no new net, so every wire keeps its extracted load. On run G's
  # routed database this took setup from -0.843 to +0.023 ns with 41 cells
  # upsized (runs/dtwa_clean_signoff.rst); the repair below, on the router's
  # estimates, had not seen those misses. It must follow the incremental global
  # route, since resizing marks nets dirty in the router.
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap" -verbose
  report_worst_slack -max

  # Clock drivers of long wires
  # A clock buffer smaller than clkbuf_8 whose net spans more than 400 um is
  # upsized. The tree script keeps a clkbuf_16 on each register tap's root
  # wire, so this should find none there; when it did find the taps' roots
  # (run of runs/dtwa_clean_signoff.rst), their registers came up to 1.4 ns
  # early.
  set strong [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_8] 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__clkbuf_([124])$} $master]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set low_x 1e12
    set low_y 1e12
    set high_x -1e12
    set high_y -1e12
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      set low_x [expr {min($low_x, $x)}]
      set low_y [expr {min($low_y, $y)}]
      set high_x [expr {max($high_x, $x)}]
      set high_y [expr {max($high_y, $y)}]
    }
    set span [ord::dbu_to_microns [expr {$high_x - $low_x + $high_y - $low_y}]]
    if {$span > 400.0} {
      puts "ECO: [$inst getName] $master drives [format %.0f $span] um, now clkbuf_8"
      replace_cell [get_cells [$inst getName]] $strong
    }
  }

  # Repair with the router's estimates rather than the extracted loads. The
  # nets that repair creates have no extracted parasitics, so with only the
  # SPEF read it saw them as ideal and put clkbuf_1 repeaters on millimetre
  # routes (the first ECO lost 5 ns of setup). The weakest buffers stay out.
  # Against the estimates, a margin of 20% left about 300 pins over the limit once
  # extracted (runs/dtwa_top_route.rst), so slew is repaired with 40%.
  set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}
  estimate_parasitics -global_routing
  repair_design -slew_margin 40 -cap_margin 20 -verbose
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -verbose

  # Routing every net again
  # The ECO's route used to keep the wires of every net that the repair did
  # not touch and to route only the touched nets, on guides from an
  # incremental global route. On the top rebuilt at commit 9c0a82f those nets
  # (371, among them feedthrough nets of over 800 um) were laid across the
  # kept wires of untouched nets: the first round of detailed routing ended
  # with 4,325 shorts and spacing violations, 4,251 of them on touched nets,
  # and stopped with DRT-1231 on the reset pin of u_egress.return_beat[2],
  # whose net (net18005) the repair had not touched, once the router tried
  # to route that net again. The same stop came in a session that read the
  # legalized database and routed it on its own, with the flow's layers and
  # derates or without them. The router keeps no access points for the pins
  # of nets that it is not asked to route, and it could not move the kept
  # wires out of the way. So the first detailed route of the ECO takes the
  # wires of every signal net out, and every net is routed globally and then
  # in detail from the start, with the flow's routing layers and derates
  # (flow/dtwa/pre_global_route.tcl, the kit's fastroute.tcl). Later rounds
  # after antenna repair route incrementally, as before.
  # Here the incremental global route only closes the router's incremental
  # mode, since the first detailed route removes every wire and routes all
  # nets globally again, where congestion stays fatal. On the top built at
  # commit 24c72cd the incremental route ended with 10 overflowing gcells
  # and stopped the ECO (GRT-0116), so that one call lets congestion pass.
  rename ::global_route ::eco_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} { lappend args -allow_congestion }
    uplevel 1 [list ::eco_global_route {*}$args]
  }

  # The clock nets lose the tree's non-default rules before the full route.
  # On the clean build of commit 1a02631 the global route inside the first
  # antenna repair disabled one such rule for congestion and then stopped
  # with GRT-0183 (heap underflow on net25245), a fault that removing the
  # rules is known to avoid. The router then lays the clock nets at the
  # normal width and spacing on met3 to met5.
  rename ::detailed_route ::eco_detailed_route
  set ::eco_full_route 1
  proc ::detailed_route {args} {
    if {$::eco_full_route} {
      set ::eco_full_route 0
      set count 0
      set rules 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr count
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
          $net setNonDefaultRule NULL
          incr rules
        }
      }
      puts "ECO: wires of $count nets removed, every net is routed again"
      puts "ECO: non-default rules taken off $rules clock nets"
      set_routing_layers -clock met3-met5
      set_routing_layers -signal met1-met5
      set_global_routing_layer_adjustment met1 0.45
      set_global_routing_layer_adjustment met2 0.35
      set_global_routing_layer_adjustment met3 0.15
      set_global_routing_layer_adjustment met4 0.1
      set_global_routing_layer_adjustment met5 0.0
      global_route -congestion_iterations 30 -verbose \
        -congestion_report_file $::env(ECO_WORK)/eco_congestion.rpt
    }
    uplevel 1 [list ::eco_detailed_route {*}$args]
  }
}

# Later rounds
# Round 0 repairs against the router's estimates and then routes every net
# again, so its final wires were seen by no repair. Each later round sizes
# cells on setup misses and repairs slew and capacitance on the extracted
# loads of the last route, routes the
# touched nets incrementally and extracts again. The Makefile runs rounds
# until the extracted check is clean and stops with an error after the
# fourth. New nets have no extracted load in the round that makes them, so
# the next round's extraction judges them.
if {$round > 0} {
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -verbose
  set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}

# Diodes beside tie cells
# The ECO's antenna repair, like the flow's, can put a diode against a tie
# cell and so break its padding: in the make run of commit 084b37c the
# placement check after fill failed on one such padding (DPL-0011, DPL-0033)
# after three rounds of antenna repair. After each round, a new cell within
# one site of a tie cell is legalized again with every other cell locked,
# and its nets lose their wires, so that the next detailed route connects
# them where the cell now stands.
rename ::repair_antennas ::eco_repair_antennas
proc ::repair_antennas {args} {
  set result [uplevel 1 [list ::eco_repair_antennas {*}$args]]
  set moved [dict create]
  foreach pair [eco_tie_neighbours] {
    set inst [lindex $pair 1]
    if {![dict exists $::eco_masters [$inst getName]]} { dict set moved [$inst getName] $inst }
  }
  puts "ECO: [dict size $moved] new cells beside tie cells after antenna repair"
  if {[dict size $moved] > 0} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    dict for {name inst} $moved {
      puts "ECO: $name [[$inst getMaster] getName] legalized again"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
    }
  }
  return $result
}

# The routed database is kept before fill, and the placement check names
# each cell that fails it.
rename ::filler_placement ::eco_filler_placement
proc ::filler_placement {args} {
  write_db $::env(ECO_WORK)/6_1_routed.odb
  uplevel 1 [list ::eco_filler_placement {*}$args]
}
rename ::check_placement ::eco_check_placement
proc ::check_placement {args} {
  if {"-verbose" ni $args} { lappend args -verbose }
  uplevel 1 [list ::eco_check_placement {*}$args]
}

source $::env(PROJECT_ROOT)/flow/common/eco_reroute.tcl

# Setup endpoints that still fail on the extracted route, for the next
# round. The working top of commit 1a02631 left round 0 at -0.34 ns
# (u_steer.seed_offset[14], from u_part3/label_wr_valid round the block).
set handle [open $work/setup_violations.txt w]
puts $handle [sta::endpoint_violation_count max]
close $handle
