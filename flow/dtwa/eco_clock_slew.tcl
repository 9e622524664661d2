# dtwa ECO: clock nets over the clock slew at the typical corner
#
# flow/dtwa/clock_slew.tcl lists, for the database that a round starts
# from, each clock net with a pin over the flow's limit at tt. Each listed
# net is mended here, before the round's timing repair:
# - a driver smaller than clkbuf_16 becomes a clkbuf_16;
# - a clkbuf_16 gets a second clkbuf_16 beside it, fed by its own input net,
#   which takes the half of the net's pins beyond the median along the
#   net's longer side, on a net of its own with the same routing rule; the
#   original driver keeps the half whose centre lies nearer to it. Both
#   halves keep one stage of buffering below the same branch net, so the
#   arrival at the pins changes only by the shorter wire.
# Any other driver stops the round, since nothing here mends it.
# Returns the number of nets mended. New and resized cells are legalized
# and their nets routed again by flow/common/eco_reroute.tcl; the split
# net's wires are taken out here, since its driver keeps its master.
proc eco_clock_slew {file} {
  if {![file exists $file]} { error "ECO: no clock slew list $file" }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $lines] == 0 || [llength [lindex $lines 0]] != 2} { error "ECO: unread first line in $file" }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set strong [$db findMaster sky130_fd_sc_hd__clkbuf_16]
  set count 0
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 5} { error "ECO: unread line in $file: $line" }
    lassign $line name driver_name master worst pins
    set net [$block findNet $name]
    set driver [$block findInst $driver_name]
    if {$net eq "NULL" || $driver eq "NULL"} { error "ECO: $file names $name and $driver_name, which the block lacks" }
    if {[[$driver getMaster] getName] ne $master} { error "ECO: $driver_name is [[$driver getMaster] getName], not $master as $file says" }
    if {[regexp {^sky130_fd_sc_hd__clkbuf_[1248]$} $master]} {
      puts "ECO: clock net $name reads $worst ns at tt on $pins pins; its driver $driver_name $master becomes clkbuf_16"
      replace_cell [get_cells $driver_name] [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_16] 0]
      incr count
      continue
    }
    if {$master ne "sky130_fd_sc_hd__clkbuf_16"} {
      error "ECO: clock net $name reads $worst ns at tt, and its driver $driver_name is $master, which the ECO does not mend"
    }
    # the net's input pins, by place
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name has no place" }
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} { error "ECO: clock net $name has [llength $loads] pins and cannot be split" }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$wide >= $tall ? 1 : 2}]
    set loads [lsort -integer -index $index $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$index == 1 ? $driver_x : $driver_y}]
    set low_centre [expr {[tcl::mathop::+ {*}[lmap load $low { lindex $load $index }]] / double([llength $low])}]
    set high_centre [expr {[tcl::mathop::+ {*}[lmap load $high { lindex $load $index }]] / double([llength $high])}]
    set moved [expr {abs($low_centre - $driver_at) <= abs($high_centre - $driver_at) ? $high : $low}]

    # names that no earlier round took
    set suffix eco_twin
    set n 1
    while {[$block findInst ${driver_name}_$suffix] ne "NULL" || [$block findNet ${name}_$suffix] ne "NULL"} {
      set suffix eco_twin[incr n]
    }
    set twin [odb::dbInst_create $block $strong ${driver_name}_$suffix]
    if {$twin eq "NULL"} { error "ECO: could not create ${driver_name}_$suffix" }
    set twin_net [odb::dbNet_create $block ${name}_$suffix]
    if {$twin_net eq "NULL"} { error "ECO: could not create net ${name}_$suffix" }
    $twin_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { $twin_net setNonDefaultRule $rule }
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    $twin setOrient [$driver getOrient]
    $twin setLocation $driver_x $driver_y
    $twin setPlacementStatus PLACED
    foreach load $moved { [lindex $load 0] connect $twin_net }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts [format "ECO: clock net %s reads %s ns at tt on %d pins; %d of its %d pins, %s of the median, move to %s beside %s" \
      $name $worst $pins [llength $moved] [llength $loads] \
      [expr {$index == 1 ? ($moved eq $high ? "east" : "west") : ($moved eq $high ? "north" : "south")}] \
      [$twin getName] $driver_name]
    incr count
  }
  if {$count != [llength $lines] - 1} { error "ECO: $count of [expr {[llength $lines] - 1}] clock nets mended" }
  return $count
}
