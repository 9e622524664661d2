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

proc is_buffer {inst} {
  regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Clock of a reset port: that of the flops whose asynchronous pins it
# reaches through buffers alone.
proc port_clock {bterm} {
  global clock_of
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [dict exists $clock_of $inst]} {
        return [dict get $clock_of $inst]
      }
      if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} { lappend nets [[$inst findITerm X] getNet] }
    }
  }
  return ""
}

# A synchronizer's first stage takes its data from another clock through
# buffers and at most one gate (the test-mode OR of a peer reset
# synchronizer). A reset synchronizer's first flop has constant data and its
# asynchronous reset straight from a port. SCAN_SYNC_FIRST can name more.
proc is_sync_first {inst} {
  global scan_sync_first clock_of
  foreach pattern $scan_sync_first {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  set own [dict get $clock_of $inst]
  set nets {}
  foreach pin {D DE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [list [$iterm getNet] 0] }
  }
  set sources 0
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net gates
    foreach bterm [$net getBTerms] {
      incr sources
      set clock [port_clock $bterm]
      if {$clock ne "" && $clock ne $own} { return 1 }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[string match *__conb_* [[$source getMaster] getName]]} continue
    incr sources
    if {[dict exists $clock_of $source]} {
      if {[dict get $clock_of $source] ne $own} { return 1 }
      continue
    }
    if {[$source findITerm CLK] ne "NULL" || [[$source getMaster] isBlock]} continue
    if {![is_buffer $source]} { incr gates }
    if {$gates > 1} continue
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [list [$iterm getNet] $gates] }
    }
  }
  if {$sources} { return 0 }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} { set reset [$inst findITerm SET_B] }
  if {$reset eq "NULL"} { return 0 }
  set net [$reset getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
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
set ::clock_of {}
foreach clock [lsort -unique $chain_clocks] {
  foreach edge {fall rise} {
    dict set groups $clock,$edge {}
    foreach sta_inst [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered] {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {![dict exists $::clock_of $inst]} { dict set ::clock_of $inst $clock }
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
# shares of its flops, cut into vertical slices by x. Each chain runs away
# from its scan pins along the half of its slice nearer to them and comes
# back along the other half, in bands two rows high, so that both of its
# ends lie on the pins' side of the core.
set core [$block getCoreArea]
set core_middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all -exact $chain_clocks $clock]
  set count [llength $indices]

  # Falling-edge flops go first in the clock's first chain, where they
  # shift half a cycle ahead of the rising-edge flops behind them, and that
  # chain takes fewer rising-edge flops to stay balanced.
  set falling [lmap flop [dict get $groups $clock,fall] { lindex $flop 0 }]
  set flops [lsort -real -index 1 [dict get $groups $clock,rise]]
  set total [expr {[llength $flops] + [llength $falling]}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set index [lindex $indices $slice]
    set first [expr {$slice ? max(0, $total * $slice / $count - [llength $falling]) : 0}]
    set last [expr {max(-1, $total * ($slice + 1) / $count - [llength $falling] - 1)}]
    set part [lrange $flops $first $last]
    set half [expr {[llength $part] / 2}]
    set near [lrange $part 0 [expr {$half - 1}]]
    set far [lrange $part $half end]

    set pin_x 0.0
    set pin_y 0.0
    foreach port {scan_in scan_out} {
      set bterm [$block findBTerm "$port\[$index\]"]
      if {$bterm eq "NULL"} { error "scan ports of chain $index not found" }
      set box [$bterm getBBox]
      set pin_x [expr {$pin_x + [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 4.0}]
      set pin_y [expr {$pin_y + [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 4.0}]
    }
    if {[llength $part] && $pin_x > [lindex $part $half 1]} {
      lassign [list $far $near] near far
    }
    if {$pin_y > $core_middle} {
      set order [concat [serpentine $near down $band] [serpentine $far up $band]]
    } else {
      set order [concat [serpentine $near up $band] [serpentine $far down $band]]
    }
    set order [lmap flop $order { lindex $flop 0 }]
    if {$slice == 0} { set order [concat $falling $order] }
    dict set chains $index $order
  }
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
    set feed [[[[lindex $loads 0] getInst] findITerm X] getNet]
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
