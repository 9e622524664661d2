# Floorplan and scan targets of a placed or routed database of either level

# Database and flow settings
# CHECK_DB and CHECK_SETTINGS name them. Without them the placed partition is
# checked, as CI does.
set database build/dtwa_part/results/sky130hd/dtwa_part/base/3_place.odb
set settings_file flow/dtwa_part/config.mk
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
if {[info exists ::env(CHECK_SETTINGS)]} { set settings_file $::env(CHECK_SETTINGS) }
puts "Checking $database against $settings_file"
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set passed 0
set failed 0

proc verdict {name problems {note ""}} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] { puts "     $problem" }
    if {[llength $problems] > 10} { puts "     and [expr {[llength $problems] - 10}] more" }
  } else {
    incr passed
    puts "PASS $name $note"
  }
}

proc um {value} { ord::dbu_to_microns $value }

proc box_text {box} {
  format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# Flow settings
# Plain make assignments only, the last one winning, which is all that the
# layer setting needs.
set settings {}
set handle [open $settings_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

proc setting {key} {
  global settings
  if {[dict exists $settings $key]} { return [dict get $settings $key] }
  return ""
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Edge of a port: the die edge nearest to its pin
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set nearest ""
  dict for {edge distance} $distances {
    if {$nearest eq "" || $distance < [dict get $distances $nearest]} { set nearest $edge }
  }
  return $nearest
}

proc check_edges {rules} {
  set problems {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {patterns edge} $rules {
      foreach pattern $patterns {
        if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
      }
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend problems "$name is not placed"
    } elseif {$wanted eq ""} {
      lappend problems "$name has no planned edge"
    } elseif {[edge_of $bterm] ne $wanted} {
      lappend problems "$name is on the [edge_of $bterm] edge, planned $wanted"
    }
  }
  return $problems
}

# Wires, vias and pins above the top layer
proc check_layers {top_name} {
  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $top_name] getRoutingLevel]
  set problems {}
  set block [ord::get_db_block]
  # Tcl cannot walk a routed wire's shapes, so a routed net is judged by the
  # router's guides, within which its wires lie. A routed net without guides
  # cannot be judged and is a problem.
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[$net getWire] ne "NULL" && ![llength $guides]} { lappend problems "[$net getName] is routed but has no guides to judge" }
    foreach guide $guides {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] > $top} { lappend problems "[$net getName] on [$layer getName]" }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { lappend problems "pin [$bterm getName] on [$layer getName]" }
      }
    }
  }
  return $problems
}

# Scan chains
# A chain runs from scan_in[i] to scan_out[i] through scan flops (SCD in, Q
# out) and, at the top, through a partition's own scan pins. Repair may
# buffer a chain net anywhere, so each step searches the buffer tree behind
# a net for the next chain element and ignores the functional loads.
proc is_buffer {inst} {
  regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach pin {CLK CLK_N GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} { return 1 }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc chain_steps {net out_name} {
  set steps {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} { lappend steps [list port "" $net] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend steps [list flop $inst [[$inst findITerm Q] getNet]]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend steps [list block $inst [[$inst findITerm "scan_out\[$bit\]"] getNet]]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $steps
}

# Clock port of a flop, through the clock tree and clock gates
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
  if {$pin eq "NULL"} { return "" }
  set net [$pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {[is_buffer $source]} {
      set input [$source findITerm A]
    } elseif {[regexp {dlclkp} [[$source getMaster] getName]]} {
      set input [$source findITerm CLK]
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Clock domain of a reset port: that of the flops whose asynchronous pins it
# reaches through buffers alone.
proc reset_port_clock {bterm} {
  global reset_port_clocks
  set name [$bterm getName]
  if {[info exists reset_port_clocks($name)]} { return $reset_port_clocks($name) }
  set clock ""
  set nets [list [$bterm getNet]]
  set seen 0
  while {[llength $nets] && $clock eq "" && [incr seen] < 10000} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        set clock [clock_root $inst]
        if {$clock ne ""} break
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  set reset_port_clocks($name) $clock
  return $clock
}

# First stage of a synchronizer: a flop whose data comes from another clock
# domain through buffers and at most one gate (the test-mode OR of a peer
# reset synchronizer), or a reset synchronizer's first flop, whose data is
# constant and whose asynchronous reset comes from a port through buffers
# alone. Data behind deeper logic, such as a FIFO's read multiplexer, is left
# to the pointers that guard it.
proc is_sync_first {inst} {
  set own [clock_root $inst]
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
      set clock [reset_port_clock $bterm]
      if {$clock ne "" && $clock ne $own} { return 1 }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[regexp {__conb_} [[$source getMaster] getName]]} continue
    incr sources
    if {[is_sequential $source]} {
      set clock [clock_root $source]
      if {$clock ne "" && $clock ne $own} { return 1 }
      continue
    }
    if {![is_buffer $source]} { incr gates }
    if {$gates > 1} continue
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [list [$iterm getNet] $gates] }
    }
  }
  if {$sources} { return 0 }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} { return 1 }
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return 0
}

# Returns the state, the flops in order and the reason for a broken chain.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_name "scan_out\[$index\]"
  if {$in_bterm eq "NULL" || [$block findBTerm $out_name] eq "NULL"} { return [list missing {} "no scan ports"] }
  set net [$in_bterm getNet]
  set flops {}
  set seen {}
  while {$net ne "NULL"} {
    set steps [chain_steps $net $out_name]
    if {![llength $steps]} { return [list broken $flops "ends on net [$net getName]"] }
    if {[llength $steps] > 1} {
      set names [lmap step $steps { expr {[lindex $step 0] eq "port" ? $out_name : [[lindex $step 1] getName]} }]
      return [list forked $flops "net [$net getName] feeds [join [lrange $names 0 2] {, }]"]
    }
    lassign [lindex $steps 0] kind inst next
    if {$kind eq "port"} { return [list ok $flops ""] }
    if {[dict exists $seen $inst]} { return [list looped $flops "at [$inst getName]"] }
    dict set seen $inst 1
    if {$kind eq "flop"} { lappend flops $inst }
    set net $next
  }
  return [list broken $flops "ends on an open Q"]
}

# Chains 0 to N-1 are stitched on the clocks named in SCAN_CHAIN_CLOCKS,
# and those of one clock must not differ by more than a flop.
proc check_scan {chains clocks} {
  set block [ord::get_db_block]
  set open 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    incr scan_flops
    if {[$scd getNet] eq "NULL"} { incr open }
  }
  set problems {}
  if {$open} { lappend problems "$open of $scan_flops scan flops have an open SCD" }
  set lengths {}
  set summary {}
  foreach index $chains {
    lassign [trace_chain $index] state flops why
    if {$state ne "ok"} {
      lappend problems "chain $index is $state after [llength $flops] flops: $why"
      continue
    }
    if {$index >= [llength $clocks]} continue
    set planned [lindex $clocks $index]
    set domains [lsort -unique [lmap flop $flops { clock_root $flop }]]
    if {$domains ne [list $planned]} {
      lappend problems "chain $index is clocked by [join $domains { and }], planned $planned"
    }
    if {![llength $flops]} {
      lappend problems "chain $index holds no flop"
    } elseif {[is_sync_first [lindex $flops end]]} {
      lappend problems "chain $index ends on the synchronizer first stage [[lindex $flops end] getName]"
    }
    dict lappend lengths $planned [llength $flops]
    lappend summary "$index:[llength $flops]"
  }
  dict for {clock counts} $lengths {
    set counts [lsort -integer $counts]
    if {[lindex $counts end] - [lindex $counts 0] > 1} {
      lappend problems "chains on $clock hold [join $counts {, }] flops"
    }
  }
  return [list $problems "(flops per chain [join $summary {, }])"]
}

set placed 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  if {![$inst isPlaced]} { set placed 0; break }
}
set stitching [string match *scan_stitch* [setting POST_GLOBAL_PLACE_TCL]]
set chain_clocks [setting SCAN_CHAIN_CLOCKS]
if {$chain_clocks eq ""} { set chain_clocks {clk clk clk clk} }

if {$design eq "dtwa_part"} {

  # Utilization at the floorplan
  # Cells that the flow adds after the floorplan (taps, fill, port and
  # repair buffers, the clock tree) are left out, so a placed database gives
  # the figure that the floorplan started from.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^(TAP_|input|output|port_driver|place|rebuffer|split|clkbuf|clkload|hold|wire|max_|ANTENNA|FILLER|PHY_)} [$inst getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set problems {}
  if {abs($utilization - 50.0) > 8.0} { lappend problems [format "utilization %.1f%%, planned 50%%" $utilization] }
  verdict utilization $problems [format "(%.1f%%)" $utilization]

  # Outline
  set problems {}
  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect - 2.0) > 0.1} { lappend problems [format "outline %.1f x %.1f um is not 2:1" $die_width $die_height] }
  verdict aspect $problems [format "(%.1f x %.1f um)" $die_width $die_height]

  # Pins
  # The plane buses leave by the south edge, which is a long side and faces
  # a SRAM row at the top in both orientations.
  verdict pin_edges [check_edges {
    {dist_* label_* queue_push_*} south
    {fwd_in* bwd_out*} west
    {fwd_out* bwd_in*} east
    {clk rst_n part_id* scan_* test_mode ctl_*} north
  }]

  # Exchange pairs
  # Bit k of a bus sits at the same height at both corners, so that facing
  # partners line up across their channel, and at the turn of the chain a
  # wire runs the channel plus both pins' distances from their corners, at
  # most the plan's 93 um together (specification, section Floorplan).
  set problems {}
  set reach [ord::microns_to_dbu 93.0]
  set step [ord::microns_to_dbu 0.5]
  set pairs 0
  foreach {out in} {fwd_out fwd_in bwd_in bwd_out} {
    for {set bit 0} {$bit < 16} {incr bit} {
      set distances {}
      foreach name [list "$out\[$bit\]" "$in\[$bit\]"] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
          lappend problems "$name is missing or not placed"
          continue
        }
        set box [$bterm getBBox]
        lappend distances [expr {[$die yMax] - ([$box yMin] + [$box yMax]) / 2}]
      }
      if {[llength $distances] != 2} continue
      incr pairs
      lassign $distances first second
      if {abs($first - $second) > $step} {
        lappend problems [format "%s\[%d\] and %s\[%d\] are %.2f um out of line" $out $bit $in $bit [um [expr {abs($first - $second)}]]]
      }
      if {$first + $second > $reach} {
        lappend problems [format "%s\[%d\] and %s\[%d\] lie %.2f um from their corners together" $out $bit $in $bit [um [expr {$first + $second}]]]
      }
    }
  }
  if {$pairs != 32} { lappend problems "$pairs exchange pairs found, planned 32" }
  verdict exchange_pairs $problems

  # Output drivers
  # Every output leaves on a plain buffer within 30 um of its pin, so that no
  # hold delay cell drives a port and the boundary load meets its driver.
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      lappend problems "[$bterm getName] has no driving cell"
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__buf_[0-9]+$} $master]} { lappend problems "[$bterm getName] is driven by [$driver getName] ($master)" }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set box [$driver getBBox]
    set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
    if {[um [expr {$dx + $dy}]] > 30.0} {
      lappend problems [format "%s is driven by %s %.1f um from its pin" [$bterm getName] [$driver getName] [um [expr {$dx + $dy}]]]
    }
  }
  verdict output_drivers $problems

  # Layers
  set problems [check_layers met4]
  if {[setting MAX_ROUTING_LAYER] ne "met4"} { lappend problems "settings route up to [setting MAX_ROUTING_LAYER]" }
  verdict layers $problems

  # Scan
  if {$stitching && $placed} {
    verdict scan_chains {*}[check_scan {0 1 2 3} $chain_clocks]
  } else {
    verdict scan_chains {} "(not stitched at this stage)"
  }

} elseif {$design eq "dtwa"} {

  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {^(u_[a-z]+[0-9]*)} [$inst getName] -> name
    dict set macros $name $inst
  }

  # Macro orientations
  set plan {u_queue R0 u_dist0 R0 u_dist1 R0 u_label0 R0
            u_label1 MX u_dist3 MX u_dist2 MX u_label2 MX
            u_part0 R0 u_part1 R0 u_part3 R180 u_part2 R180}
  set problems {}
  foreach {name orient} $plan {
    if {![dict exists $macros $name]} {
      lappend problems "$name is missing"
    } elseif {![[dict get $macros $name] isPlaced]} {
      lappend problems "$name is not placed"
    } elseif {[[dict get $macros $name] getOrient] ne $orient} {
      lappend problems "$name is [[dict get $macros $name] getOrient], planned $orient"
    }
  }
  verdict macro_orientation $problems

  # Partition block
  # Each partition lies long side toward the rows, with channels of at most
  # 30 um between neighbours.
  set problems {}
  if {[llength [dict keys $macros u_part*]] == 4} {
    foreach name {u_part0 u_part1 u_part2 u_part3} {
      set box [[dict get $macros $name] getBBox]
      if {[$box xMax] - [$box xMin] <= [$box yMax] - [$box yMin]} { lappend problems "$name stands on its short side" }
      set boxes($name) $box
    }
    foreach {west east} {u_part0 u_part1 u_part3 u_part2} {
      set gap [um [expr {[$boxes($east) xMin] - [$boxes($west) xMax]}]]
      if {$gap > 30.0 || $gap < 0.0} { lappend problems [format "channel %s to %s is %.2f um" $west $east $gap] }
    }
    foreach {south north} {u_part0 u_part3 u_part1 u_part2} {
      set gap [um [expr {[$boxes($north) yMin] - [$boxes($south) yMax]}]]
      if {$gap > 30.0 || $gap < 0.0} { lappend problems [format "channel %s to %s is %.2f um" $south $north $gap] }
    }
  } else {
    lappend problems "four partitions not found"
  }
  verdict partition_channels $problems

  # Exchange wires
  # Every exchange net at a partition boundary joins the two partition pins
  # with nothing between them, and the pins lie at most the plan's 123 um
  # apart (specification, section Floorplan). The strip link's nets end on
  # the top's own flip-flops and are not judged here.
  set problems {}
  set limit [ord::microns_to_dbu 123.0]
  set wires 0
  set longest 0
  foreach {sender receiver} {u_part0 u_part1 u_part1 u_part2 u_part2 u_part3} {
    if {![dict exists $macros $sender] || ![dict exists $macros $receiver]} {
      lappend problems "no boundary between $sender and $receiver"
      continue
    }
    foreach {from out to in} [list $sender fwd_out $receiver fwd_in $receiver bwd_out $sender bwd_in] {
      for {set bit 0} {$bit < 16} {incr bit} {
        set driver [[dict get $macros $from] findITerm "$out\[$bit\]"]
        set load [[dict get $macros $to] findITerm "$in\[$bit\]"]
        set name "$from/$out\[$bit\] to $to/$in\[$bit\]"
        if {$driver eq "NULL" || $load eq "NULL"} {
          lappend problems "$name: pin missing"
          continue
        }
        set net [$driver getNet]
        if {$net eq "NULL" || [$load getNet] eq "NULL" || [$net getName] ne [[$load getNet] getName]} {
          lappend problems "$name: not one net"
          continue
        }
        incr wires
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
          lappend problems "$name: net [$net getName] joins [llength [$net getITerms]] cell pins"
        }
        lassign [$driver getAvgXY] found x1 y1
        lassign [$load getAvgXY] found x2 y2
        set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        set longest [expr {max($longest, $distance)}]
        if {$distance > $limit} { lappend problems [format "%s: pins %.1f um apart" $name [um $distance]] }
      }
    }
  }
  if {$wires != 96} { lappend problems "$wires exchange wires found, planned 96" }
  verdict exchange_wires $problems [format "(%d wires, longest %.1f um)" $wires [um $longest]]

  # Sensor keep-out
  set keepout_x [expr {[$die xMax] - [ord::microns_to_dbu 180.0]}]
  set keepout_y [expr {[$die yMax] - [ord::microns_to_dbu 150.0]}]
  set margin [ord::microns_to_dbu 30.0]
  set problems {}
  set clock_problems {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $box $keepout_x $keepout_y [$die xMax] [$die yMax]]} {
      lappend problems "cell [$inst getName] at [box_text $box]"
    }
    set on_clock [regexp {__clk(buf|inv|dlybuf)} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock && [overlaps $box [expr {$keepout_x - $margin}] [expr {$keepout_y - $margin}] [$die xMax] [$die yMax]]} {
      lappend clock_problems "clock cell [$inst getName] at [box_text $box]"
    }
  }
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[$net getWire] ne "NULL" && ![llength $guides]} { lappend problems "[$net getName] is routed but has no guides to judge" }
    foreach guide $guides {
      set shape [$guide getBox]
      if {[$shape xMax] > $keepout_x && [$shape yMax] > $keepout_y} {
        lappend problems "route guide of [$net getName] on [[$guide getLayer] getName]"
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps $shape $keepout_x $keepout_y [$die xMax] [$die yMax]]} {
          lappend problems "supply shape of [$net getName] on [[$shape getTechLayer] getName] at [box_text $shape]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlaps $box $keepout_x $keepout_y [$die xMax] [$die yMax]]} { lappend problems "pin [$bterm getName] at [box_text $box]" }
      }
    }
  }
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer $routing_layers {
    if {$layer ni $blocked} { lappend problems "no routing obstruction on $layer" }
  }
  verdict keepout $problems
  verdict keepout_clock $clock_problems

  # Detour buffers
  # A detour buffer stands clear of every hard placement blockage, so none
  # has been pushed against the keep-out's margin by the legalizer.
  set problems {}
  set clearance [ord::microns_to_dbu 0.5]
  foreach inst [$block getInsts] {
    if {![string match feed_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set area [$blockage getBBox]
      if {[overlaps $box [expr {[$area xMin] - $clearance}] [expr {[$area yMin] - $clearance}] \
          [expr {[$area xMax] + $clearance}] [expr {[$area yMax] + $clearance}]]} {
        lappend problems "detour buffer [$inst getName] at [box_text $box] against a placement blockage"
      }
    }
  }
  verdict detour_clearance $problems

  # Pins
  verdict pin_edges [check_edges {
    clk north
    {ingress_*} west
    {egress_*} east
    {rst_n ring_* scan_* test_mode} south
  }]

  # Layers
  set problems [check_layers met5]
  if {[setting MAX_ROUTING_LAYER] ne "met5"} { lappend problems "settings route up to [setting MAX_ROUTING_LAYER]" }
  verdict layers $problems

  # Scan
  # Chains 0 to 3 are the top's own, 4 to 19 pass through the partitions.
  if {$stitching && $placed} {
    set all {}
    for {set index 0} {$index < 20} {incr index} { lappend all $index }
    verdict scan_chains {*}[check_scan $all $chain_clocks]
  } else {
    verdict scan_chains {} "(not stitched at this stage)"
  }

} else {
  verdict design [list "unknown design $design"]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
