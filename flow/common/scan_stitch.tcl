# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_clocks [expr {[info exists ::env(SCAN_CHAIN_CLOCKS)] ? $::env(SCAN_CHAIN_CLOCKS) : {clk clk clk clk}}]
set ::scan_sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]
set band [expr {2 * 2.72}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flops in bands of the given height, bands taken north to south (down)
# or south to north (up), alternating direction in x.
proc serpentine {flops direction height} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend banded [expr {int(floor($y / $height))}] $flop
  }
  set order [lsort -integer [dict keys $banded]]
  if {$direction eq "down"} { set order [lreverse $order] }
  set result {}
  set east 1
  foreach key $order {
    set row [lsort -real -index 1 [dict get $banded $key]]
    if {!$east} { set row [lreverse $row] }
    lappend result {*}$row
    set east [expr {!$east}]
  }
  return $result
}

proc is_sync_first {inst} {
  global scan_sync_first
  foreach pattern $scan_sync_first {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# A buffer at a port, placed at the nearest core point to the pin, so that
# every scan port has a cell of its own at the boundary.
proc port_buffer {bterm input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_[regsub -all {[][]} [$bterm getName] _]"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc q_net {inst index position} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${index}_q$position"]
    $q connect $net
  }
  return $net
}

# flops of each clock
set taken {}
set groups {}
foreach clock [lsort -unique $chain_clocks] {
  foreach edge {fall rise} {
    dict set groups $clock,$edge {}
    foreach sta_inst [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered] {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {[$inst findITerm SCD] eq "NULL" || [dict exists $taken $inst]} continue
      dict set taken $inst 1
      dict lappend groups $clock,$edge [list $inst {*}[center $inst]]
    }
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $taken $inst]} { incr loose }
}
if {$loose} { puts "Scan: $loose scan flops are clocked by no chain clock and stay out of the chains" }

# order of each chain
# Chain i runs from scan_in[i] to scan_out[i] and holds flops of the clock
# named at place i of SCAN_CHAIN_CLOCKS. Chains of one clock get equal
# shares of its flops, cut into vertical slices by x. Each chain goes down
# the west half of its slice and back up the east half in bands two rows
# high, so it starts and ends near the north edge where the scan pins are.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all -exact $chain_clocks $clock]
  set count [llength $indices]
  set flops [lsort -real -index 1 [dict get $groups $clock,rise]]
  set total [llength $flops]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$total * $slice / $count}]
    set last [expr {$total * ($slice + 1) / $count - 1}]
    set part [lrange $flops $first $last]
    set half [expr {[llength $part] / 2}]
    set order [concat [serpentine [lrange $part 0 [expr {$half - 1}]] down $band] \
                      [serpentine [lrange $part $half end] up $band]]
    dict set chains [lindex $indices $slice] [lmap flop $order { lindex $flop 0 }]
  }

  # Falling-edge flops go first in the clock's first chain, where they
  # shift half a cycle ahead of the rising-edge flops behind them.
  set falling [lmap flop [dict get $groups $clock,fall] { lindex $flop 0 }]
  set head [lindex $indices 0]
  dict set chains $head [concat $falling [dict get $chains $head]]
}

# hook up
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  if {![llength $chain]} { error "scan chain $index has no flops" }

  # A synchronizer's first stage must not drive the scan output, so
  # move the last ordinary flop to the end of the chain.
  if {[is_sync_first [lindex $chain end]]} {
    set move -1
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
      if {![is_sync_first [lindex $chain $k]]} { set move $k; break }
    }
    if {$move < 0} { error "scan chain $index holds only synchronizer first stages" }
    set flop [lindex $chain $move]
    set chain [concat [lreplace $chain $move $move] [list $flop]]
  }

  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} { error "scan ports of chain $index not found" }

  # scan input, through the port buffer if the flow already gave it one
  set in_net [$in_bterm getNet]
  set loads [$in_net getITerms]
  if {[llength $loads] == 1 && [string match *buf* [master_of [lindex $loads 0]]]} {
    set feed [[[lindex $loads 0] getInst] findITerm X] getNet]
  } else {
    set feed [odb::dbNet_create $block "scan_chain${index}_in"]
    port_buffer $in_bterm $in_net $feed
  }

  set position 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $feed
    set feed [q_net $inst $index $position]
    incr position
  }

  # scan output, taking the port off its tie cell
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  set out_net [odb::dbNet_create $block "scan_chain${index}_out"]
  $out_bterm connect $out_net
  port_buffer $out_bterm $feed $out_net
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set drivers [$old_net getITerms]
    if {[llength $drivers] == 1 && [string match *conb* [master_of [lindex $drivers 0]]]} {
      set tie [[lindex $drivers 0] getInst]
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm isSpecial]} continue
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
    if {![llength [$old_net getITerms]]} { odb::dbNet_destroy $old_net }
  }

  puts "Scan: chain $index on [lindex $chain_clocks $index], [llength $chain] flops, ends on [[lindex $chain end] getName]"
}
