# dtwa ECO for slew, capacitance and timing on the routed database

set_thread_count $::env(NUM_CORES)
set work $::env(ECO_WORK)
# The global router writes the congestion report of each later incremental
# route under a garbled file name in the working folder (seen as 690-byte
# files in the checkout's root after the ECOs of the clean builds), so the
# ECO works in its own folder. Every path that it reads is absolute.
cd $work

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

# Repair of the remainder
# Every round repairs on the extracted loads of the route before it, routes
# only the nets that it touched and extracts again, and the Makefile runs
# rounds until the extracted check is clean, stopping with an error after
# the fourth. The flow's own route is closed against the extraction's layer
# values (flow/dtwa/layer_rc.tcl), so round 0 finds only a remainder. No
# round takes out the wires of a net that it did not touch, and the clock
# nets keep the tree's non-default rules. New nets have no extracted load
# in the round that makes them, so the next round's extraction judges them.
#
# Setup is sized first, while the router's incremental mode is open, since
# resizing marks nets dirty in the router. repair_timing marks a routed
# design's parasitics as coming from detailed routing, and repair_design
# then builds each net's tree from the global routes that the router derives
# from the wires; on the clean build of commit 5842218 one such route reached
# 1 of the 27 pins of net20848 and stopped the round (RSZ-0074). So slew and
# capacitance are repaired with placement estimates, which build trees from
# the pins. Every net that the repair does not touch keeps its extracted
# load, so only nets that fail on the extracted route are repaired, but each
# is rebuffered against the estimate, which the extraction exceeds on long
# nets. On that build's round-0 route, over 10,522 nets of more than 150 um,
# the extracted wire capacitance was a median 1.25 times the estimate, and
# far-end slew up to 4 times it, on the worst net (net14582, 828 um, 1.23 ns
# against 0.30 ns). With the estimate's resistance and capacitance as they
# are, the repair found 24 slew and 26 capacitance misses there and inserted
# one buffer. So both are doubled for this repair, which makes the wire's
# share of slew four times larger, and wire length alone starts no repair.
#
# repair_design leaves clock nets alone. An input port whose net fails
# (ring_clk, 1.06 ns on its 480 um wire to the ring clock's root buffer on
# that build) gets a buffer beside the port: a clock buffer on a clock net.
proc eco_port_buffers {slew_limit} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clk [all_clocks] {
    foreach source [get_property $clk sources] { lappend clock_ports [get_full_name $source] }
  }
  set count 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {$net eq ""} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $slew_limit} continue
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set cell [expr {$name in $clock_ports ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
    puts "ECO: port $name reads [format %.3f $worst] ns on its net, $cell beside it"
    insert_buffer -net $net -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_port_[string map {[ _ ] _} $name] -net_name eco_port_net
    incr count
  }
  return $count
}

# A partition output over its capacitance limit gets a buffer beside its pin,
# outside the partition. repair_design put its buffer for bwd_in[29] on the
# clean build (u_part2/bwd_out[13], 30 fF limit) 55 um below the pin, at the
# wire's bend towards the load, so that the pin still drove 29.8 fF of wire
# and read 34.9 fF in all.
proc eco_block_output_buffers {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line - iname pname limit cap slack]} continue
    set inst [$block findInst $iname]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pname]
    if {$iterm eq "NULL"} { error "ECO: no pin $pname on $iname" }
    # the pin's centre, moved 4 um out of the block across its nearest edge
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [expr {4 * [$block getDbUnitsPerMicron]}]
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    switch $edge {
      west  { set x [expr {[$box xMin] - $step}] }
      east  { set x [expr {[$box xMax] + $step}] }
      south { set y [expr {[$box yMin] - $step}] }
      north { set y [expr {[$box yMax] + $step}] }
    }
    set net [get_nets -quiet [[$iterm getNet] getName]]
    if {$net eq ""} { error "ECO: no timing net on $iname/$pname" }
    puts "ECO: $iname/$pname drives $cap pF against $limit, buf_4 beside it on the $edge"
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_out -net_name eco_out_net
    incr count
  }
  return $count
}

# Clock nets over the clock slew at tt
# A mended net's loads move or its driver changes, so its extracted load no
# longer holds and this round's repairs time its registers without it. The
# count is written for the Makefile, which then runs one more round on the
# new extraction, so that setup and hold are repaired on the mended clock.
source $::env(PROJECT_ROOT)/flow/dtwa/eco_clock_slew.tcl
set clock_mended [eco_clock_slew $work/clock_slew.txt]
puts "ECO: $clock_mended clock nets mended for slew at tt"
set handle [open $work/clock_mended.txt w]
puts $handle $clock_mended
close $handle

repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -verbose
report_worst_slack -max

# Hold on the extracted loads, with delay cells on the failing endpoints only
repair_timing -hold -hold_margin 0.05 -verbose
report_worst_slack -min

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

# Detoured nets
# A net that fails slew on its extracted load while its straight estimate
# passes was routed round congestion, and the repair below leaves it. On the
# clean build of commit ed20a81, net22584 ran 608 um between its pins with
# 0.37 pF of wire and read 1.14 ns at its load after round 0, from a
# buf_12, and round 1 changed nothing. So each such net longer than 200 um
# gets a buf_8 halfway between its driver and its loads' centre, and each
# half drives half the wire.
proc eco_split_detours {span_limit} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set nets [get_full_name $net] $net }
  }
  set count 0
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} continue
    set driver {}
    set loads {}
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] - x y
      if {[$iterm isOutputSignal]} { set driver [list $x $y] } else { lappend loads [list $x $y] }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign $driver driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    set span 0.0
    foreach load $loads {
      lassign $load x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set span [ord::dbu_to_microns [expr {round($span)}]]
    if {$span <= $span_limit} continue
    set x [ord::dbu_to_microns [expr {round(($driver_x + $sum_x / [llength $loads]) / 2)}]]
    set y [ord::dbu_to_microns [expr {round(($driver_y + $sum_y / [llength $loads]) / 2)}]]
    puts "ECO: $name spans [format %.0f $span] um and fails slew on its extracted load, buf_8 at ([format %.1f $x], [format %.1f $y]) um"
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
      -buffer_name eco_detour -net_name eco_detour_net
    incr count
  }
  return $count
}
puts "ECO: [eco_split_detours 200.0] detoured nets split"

# Slew and capacitance on placement estimates
source $::env(PROJECT_ROOT)/flow/common/eco_estimate.tcl
puts "ECO: [eco_port_buffers 0.9] input ports buffered"
puts "ECO: [eco_block_output_buffers] partition outputs buffered"
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 20000 -verbose

# Diodes beside tie cells
# The ECO's antenna repair, like the flow's, can put a diode against a tie
# cell and so break its padding: in the make run of commit 084b37c the
# placement check after fill failed on one such padding (DPL-0011, DPL-0033)
# after three rounds of antenna repair. After each round, a new cell within
# one site of a tie cell is legalized again with every other cell locked,
# and its nets lose their wires, so that the next detailed route connects
# them where the cell now stands.
rename ::repair_antennas ::eco_repair_antennas
#
# A pin that still fails after two rounds of diodes on its net gets a buffer
# in front of it instead. On the clean build of commit 5842218 the met1
# side-area ratio of the scan input SCD of u_queue_mgr.own_distance[91] on
# qm_dist_rd_data[104] stayed at 404.86 against 400 through five rounds,
# with one more diode each round: the router joined each diode above the
# met1 piece that fails. Upsizing the net's other buffer (place17555, buf_2
# to buf_8) left that piece as it was, and a jumper could not be asked for
# on the routed net (repair_antennas -jumper_only inserted none). A buf_8
# beside the pin ends the long piece on its input, whose gate area is
# several times that of a flop's data input, and drives the pin through a
# stub. Buffers are inserted in the router's incremental mode, so that the
# new and changed nets get guides for the next detailed route.
set ::eco_antenna_nets [dict create]
proc eco_antenna_pins {} {
  # failing pins of the current route: net, instance, pin, master
  set file $::env(ECO_WORK)/eco_antenna_round.rpt
  file delete $file
  check_antennas -report_file $file
  set pins {}
  if {![file exists $file]} { error "ECO: check_antennas wrote no report" }
  set handle [open $file]
  set net ""
  set pin {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} $line - net]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \((\S+)\)} $line - inst name master]} {
      if {$net eq ""} { error "ECO: antenna report names a pin before a net: $line" }
      set pin [list $net $inst $name $master]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq {}} { error "ECO: antenna report marks a violation outside a pin: $line" }
      if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
    }
  }
  close $handle
  return $pins
}
proc eco_antenna_buffers {} {
  # A net counts the antenna rounds in a row in which it failed; from its
  # third, its failing pins get buffers. The first two rounds of a route
  # are left to diodes, which mend most nets: on the clean clone of commit
  # 3d4872c, round 0's first antenna round found 1,084 nets and its second
  # 79.
  set stubborn {}
  set counts [dict create]
  foreach pin [eco_antenna_pins] {
    set net [lindex $pin 0]
    if {![dict exists $counts $net]} {
      set count [expr {[dict exists $::eco_antenna_nets $net] ? [dict get $::eco_antenna_nets $net] + 1 : 1}]
      dict set counts $net $count
    }
    if {[dict get $counts $net] >= 3} { lappend stubborn $pin }
  }
  set ::eco_antenna_nets $counts
  if {[llength $stubborn] == 0} { return 0 }

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  # Placement estimates, so that the resizer asks no global route for the
  # nets that the insertion touches. They are estimated, not only named as
  # the source: in round 0, where the repair had estimated from global
  # routes, naming placement alone stopped the clean clone of commit
  # b1e1eed at its first buffer (EST-0104, inconsistent parasitics state).
  # Nothing after the antenna rounds reads them, since the route is
  # extracted again.
  estimate_parasitics -placement
  global_route -start_incremental
  foreach pin $stubborn {
    lassign $pin net name pin_name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: antenna report names $name, which is not in the block" }
    set box [[$inst findITerm $pin_name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set load [get_pins -quiet $name/$pin_name]
    if {$load eq ""} { error "ECO: no timing pin $name/$pin_name" }
    puts "ECO: antenna net $net still fails at $name/$pin_name ($master) after two rounds of diodes, buf_8 in front of it"
    insert_buffer -load_pins $load -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
      -buffer_name eco_antenna -net_name eco_antenna_net
  }
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $added {
    puts "ECO: [$inst getName] [[$inst getMaster] getName] added"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental -allow_congestion
  return [llength $added]
}
proc ::repair_antennas {args} {
  if {[eco_antenna_buffers] > 0} {
    # this round's fix is the buffers; diodes again only if they fail too
    return 1
  }
  # The diodes' incremental global route may leave gcells over capacity,
  # whose guides the router then refuses (DRT-0352): in the trial of commit
  # b6ccc4d, round 1's first antenna round put 5 diodes in and the next
  # detailed route stopped so. The corner north-east of u_part2, among the
  # feedthrough corner buffers, had 4 gcells over capacity after the
  # round-0 antenna repair in three clean builds whose congestion reports
  # were read. The router's own check and the sign-off DRC judge the
  # routes that such guides give, so congestion is let pass here, as in
  # the ECO's own incremental global routes.
  if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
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

# Detailed routes that leave violations
# On the clean builds of commit 628fe98 the route of ECO round 1 reached
# three met1 shorts at its 19th iteration, in the crowded band north of a
# partition near (2040, 1760) um, among antenna diodes and the egress return
# registers, and kept them through its 60th iteration, whose stubborn-tile
# pass alone took 50 minutes (runs/dtwa_eco_rounds.rst). The shorts lay
# between the scan data and scan enable nets over the side-by-side SCD and
# SCE pins of u_steer.egress_dist_rd_data[36], a sedfxtp_1 hemmed in by
# diodes and return registers. So each detailed route of the top's ECO
# stops after 20 iterations; when violations remain, each placed cell under
# one is mirrored in its row (R0 and MY, MX and R180), on the same sites,
# so that its pins change sides, and the wires of its nets and of every net
# that the router's report names are taken out and routed again on their
# guides. Taking out only the wires of the nets around the violations did
# not clear the shorts in a trial of commit e804172 (3, then 6, then 11
# violations). Moving the cell to the nearest free spot (commit cd5aa27)
# cleared them, but the incremental global route then sent its three nets
# round the congested corner on detours of about 1 mm, which left slew
# misses that no later round could repair. Mirrored in place, the cell's
# pins stay in their gcells and the guides serve as they are; on the first
# route's database, in a session of its own, the route then ended with 0
# violations and the cell's nets within 25 um of their earlier lengths. A
# cell is mirrored once; the ECO stops with an error when three passes
# leave violations.
set ::eco_route_iterations 20
set ::eco_ripup_passes 3
rename ::detailed_route ::eco_route_pass
proc eco_route_violations {report} {
  # each violation of a router report as {type nets box}, box in um
  if {![file exists $report]} { error "ECO: no detailed route report $report" }
  set f [open $report]
  set text [read $f]
  close $f
  set violations {}
  set type ""
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:\s*(.*)$} $line -> next]} {
      if {$type ne ""} { error "ECO: violation without a box in $report: $type" }
      set type $next
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      # split on blanks, not as a Tcl list, which would drop the escapes
      # of bus bits that the block's net names keep
      foreach src [regexp -all -inline {\S+} $srcs] {
        if {[string match "net:*" $src]} { lappend nets [string range $src 4 end] }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      if {$type eq ""} { error "ECO: box without a violation type in $report: $line" }
      lappend violations [list $type $nets [list $x1 $y1 $x2 $y2]]
      set type ""
    } elseif {[string trim $line] ne ""} {
      error "ECO: unread line in $report: $line"
    }
  }
  if {$type ne ""} { error "ECO: violation without a box in $report: $type" }
  return $violations
}
# The router's report after a second route in one session can keep the
# markers of places that the route did not visit again. In the trial of
# commit cd5aa27 the cell under round 1's three shorts moved and its nets
# were routed again, and three further passes each reported the same three
# shorts at its old place, where neither net had a wire left; a new session
# routed that database to 0 violations, and the router's own check
# (drt::check_drc) found the shorts on the first database and not on the
# last. So each reported violation is checked again by drt::check_drc on
# its surroundings, and only those that the check finds count. The check
# runs once per 20 um tile that holds violations, on the box around them
# widened by 1 um.
proc eco_route_confirm {violations} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tiles [dict create]
  foreach v $violations {
    lassign [lindex $v 2] x1 y1 x2 y2
    set key [expr {int(floor(($x1 + $x2) / 40.0))}],[expr {int(floor(($y1 + $y2) / 40.0))}]
    if {[dict exists $tiles $key]} {
      lassign [dict get $tiles $key] a1 b1 a2 b2
      dict set tiles $key [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
    } else {
      dict set tiles $key [list $x1 $y1 $x2 $y2]
    }
  }
  set check $::env(ECO_WORK)/eco_route_check.rpt
  set confirmed [dict create]
  dict for {key box} $tiles {
    lassign $box x1 y1 x2 y2
    set area [list [expr {round(($x1 - 1.0) * $dbu)}] [expr {round(($y1 - 1.0) * $dbu)}] \
                   [expr {round(($x2 + 1.0) * $dbu)}] [expr {round(($y2 + 1.0) * $dbu)}]]
    file delete $check
    drt::check_drc -box $area -output_file $check
    foreach found [eco_route_violations $check] {
      lassign [lindex $found 2] c1 d1 c2 d2
      # only what lies in the widened box of a reported violation
      foreach v $violations {
        lassign [lindex $v 2] x1 y1 x2 y2
        if {$c2 >= $x1 - 1.0 && $c1 <= $x2 + 1.0 && $d2 >= $y1 - 1.0 && $d1 <= $y2 + 1.0} {
          dict set confirmed $found 1
          break
        }
      }
    }
  }
  return [dict keys $confirmed]
}
# Standard cells in the PLACED state whose outline a violation's box
# enters; cells that the flow fixed in place stay where they are.
proc eco_cells_under {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set b [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$b xMax] > round($x1 * $dbu) && [$b xMin] < round($x2 * $dbu) &&
          [$b yMax] > round($y1 * $dbu) && [$b yMin] < round($y2 * $dbu)} {
        dict set cells [$inst getName] $inst
        break
      }
    }
  }
  return [dict values $cells]
}
# Where no standard cell lies under a violation, as where a net's wire
# meets a macro's own shapes, mirroring has nothing to act on and the
# router keeps the net's path on its old guides. The cells that matter are
# then those whose pins on the violating nets lie within the margin (um) of
# a violation's box: they are moved away from the macro, and their nets get
# new global routes (eco_move_from_macros).
# Returns the placed standard cells of the nets in the dict given whose pins
# lie so near, leaving out those moved before.
set ::eco_moved [dict create]
proc eco_pin_cells_near {nets boxes margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      if {[dict exists $::eco_moved [$inst getName]]} continue
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set dx [expr {max(0, max(round($x1 * $dbu) - [$pin xMax], [$pin xMin] - round($x2 * $dbu)))}]
        set dy [expr {max(0, max(round($y1 * $dbu) - [$pin yMax], [$pin yMin] - round($y2 * $dbu)))}]
        if {$dx + $dy <= $margin * $dbu} {
          dict set cells [$inst getName] $inst
          break
        }
      }
    }
  }
  return [dict values $cells]
}
# Moves each cell given four rows (or 11 um across) away from the nearest
# macro whose outline comes within 1 um of a violation's box, legalizes it
# with every other cell locked, takes out the wires of its nets and routes
# them again globally, so that the next detailed route has new guides.
# Returns the cells moved; none when no macro is near.
proc eco_move_from_macros {cells boxes} {
  if {[llength $cells] == 0} { return {} }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$b xMax] >= round(($x1 - 1.0) * $dbu) && [$b xMin] <= round(($x2 + 1.0) * $dbu) &&
          [$b yMax] >= round(($y1 - 1.0) * $dbu) && [$b yMin] <= round(($y2 + 1.0) * $dbu)} {
        lappend macros $inst
        break
      }
    }
  }
  if {[llength $macros] == 0} { return {} }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set from [dict create]
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    # the nearest macro and the side of it on which the cell lies
    set best ""
    foreach macro $macros {
      set b [$macro getBBox]
      set dx [expr {max(0, max([$b xMin] - $cx, $cx - [$b xMax]))}]
      set dy [expr {max(0, max([$b yMin] - $cy, $cy - [$b yMax]))}]
      if {$best eq "" || $dx + $dy < [lindex $best 0]} { set best [list [expr {$dx + $dy}] $macro] }
    }
    dict set from [$inst getName] [[lindex $best 1] getName]
    set b [[lindex $best 1] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$cy < [$b yMin]} {
      set y [expr {$y - 4 * $row_height}]
    } elseif {$cy > [$b yMax]} {
      set y [expr {$y + 4 * $row_height}]
    } elseif {$cx < [$b xMin]} {
      set x [expr {$x - round(11.0 * $dbu)}]
    } else {
      set x [expr {$x + round(11.0 * $dbu)}]
    }
    $inst setLocation $x $y
    dict set ::eco_moved [$inst getName] 1
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $cells {
    set box [$inst getBBox]
    puts "ECO: [$inst getName] [[$inst getMaster] getName] moved away from [dict get $from [$inst getName]] to ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) um"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental -allow_congestion
  return $cells
}
# Mirrors a cell about its vertical axis on the sites that it holds.
set ::eco_mirrored [dict create]
proc eco_mirror_cell {inst} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set orient [$inst getOrient]
  set mirrored [dict create R0 MY MY R0 MX R180 R180 MX]
  if {![dict exists $mirrored $orient]} { error "ECO: [$inst getName] has orientation $orient, which has no mirror in its row" }
  $inst setOrient [dict get $mirrored $orient]
  $inst setLocation $x $y
  set after [$inst getBBox]
  if {[$after xMin] != $x || [$after yMin] != $y || [$after xMax] != [$box xMax] || [$after yMax] != [$box yMax]} {
    error "ECO: [$inst getName] left its sites when mirrored"
  }
  dict set ::eco_mirrored [$inst getName] 1
  puts "ECO: [$inst getName] [[$inst getMaster] getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um mirrored from $orient to [$inst getOrient]"
}
proc eco_rip_up {names boxes} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "ECO: the route report names net $name, which the block lacks" }
    if {[$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
  set candidates {}
  foreach inst [eco_cells_under $boxes] {
    if {![dict exists $::eco_mirrored [$inst getName]]} { lappend candidates $inst }
  }
  if {[llength $candidates] == 0} {
    set moved [eco_move_from_macros [eco_pin_cells_near $nets $boxes 10.0] $boxes]
    if {[llength $moved]} { check_placement -verbose }
    foreach inst $moved {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
      }
    }
  }
  set mirrored 0
  foreach inst $candidates {
    eco_mirror_cell $inst
    incr mirrored
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  if {$mirrored > 0} { check_placement -verbose }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [dict size $nets]
}
proc ::detailed_route {args} {
  set i [lsearch -exact $args -droute_end_iter]
  if {$i >= 0} { lset args [expr {$i + 1}] $::eco_route_iterations }
  set i [lsearch -exact $args -output_drc]
  if {$i < 0} { error "ECO: detailed route without -output_drc" }
  set report [lindex $args [expr {$i + 1}]]
  uplevel 1 [list ::eco_route_pass {*}$args]
  set pass 0
  while {1} {
    set reported [eco_route_violations $report]
    puts "ECO: detailed route leaves [llength $reported] violations after rip-up pass $pass"
    if {[llength $reported] == 0} break
    set violations [eco_route_confirm $reported]
    set count [llength $violations]
    puts "ECO: the router's check finds $count of them"
    foreach v $reported {
      lassign [lindex $v 2] x1 y1 x2 y2
      set seen 0
      foreach found $violations {
        lassign [lindex $found 2] c1 d1 c2 d2
        if {$c2 >= $x1 - 1.0 && $c1 <= $x2 + 1.0 && $d2 >= $y1 - 1.0 && $d1 <= $y2 + 1.0} { set seen 1; break }
      }
      if {!$seen} { puts "ECO: the check does not find again: $v" }
    }
    if {$count == 0} break
    if {$pass == 0} {
      # the router's own result, before any rip-up, for trials
      write_db $::env(ECO_WORK)/eco_route_first.odb
      file copy -force $report $::env(ECO_WORK)/eco_route_first_drc.rpt
    }
    if {$pass >= $::eco_ripup_passes} {
      # kept, so that a trial can start from the routes that failed
      write_db $::env(ECO_WORK)/eco_route_failed.odb
      error "ECO: detailed route still leaves $count violations after $pass rip-up passes ($report)"
    }
    incr pass
    set names {}
    set boxes {}
    foreach v $violations {
      foreach name [lindex $v 1] { if {$name ni $names} { lappend names $name } }
      lappend boxes [lindex $v 2]
    }
    puts "ECO: wires of [eco_rip_up $names $boxes] nets taken out around $count violations"
    uplevel 1 [list ::eco_route_pass {*}$args]
  }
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
