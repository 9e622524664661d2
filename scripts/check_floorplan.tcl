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
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top} { lappend problems "[$net getName] on [$layer getName]" }
        if {[$shape isVia] && [$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > $top} {
          lappend problems "[$net getName] has a via to [[$layer getUpperLayer] getName]"
        }
      }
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
# A chain runs from scan_in[i] to scan_out[i] through buffers, scan flops
# (SCD in, Q out) and, at the top, through a partition's own scan pins.
proc is_buffer {inst} {
  regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set out_name "scan_out\[$index\]"
  if {$in_bterm eq "NULL" || [$block findBTerm $out_name] eq "NULL"} { return [list missing 0 "no scan ports"] }
  set net [$in_bterm getNet]
  set flops 0
  set steps 0
  while {$net ne "NULL" && [incr steps] < 200000} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} { return [list ok $flops ""] }
    }
    set next "NULL"
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        incr flops
        set next [[$inst findITerm Q] getNet]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        regexp {\[(\d+)\]} $pin -> bit
        set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
      } elseif {[is_buffer $inst]} {
        # A buffer continues the chain if it is the net's only load or if it
        # drives the scan output, as the port buffer after the last flop does.
        set out [[$inst findITerm X] getNet]
        set to_port 0
        if {$out ne "NULL"} {
          foreach bterm [$out getBTerms] {
            if {[$bterm getName] eq $out_name} { set to_port 1 }
          }
        }
        if {$to_port || [llength [net_loads $net]] == 1} { set next $out }
      }
      if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} { return [list broken $flops "ends on net [$net getName]"] }
    set net $next
  }
  return [list broken $flops "loops"]
}

proc check_scan {chains} {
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
  foreach index $chains {
    lassign [trace_chain $index] state flops why
    if {$state ne "ok"} { lappend problems "chain $index is $state after $flops flops: $why" }
  }
  return $problems
}

set placed 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  if {![$inst isPlaced]} { set placed 0; break }
}
set stitching [string match *scan_stitch* [setting POST_GLOBAL_PLACE_TCL]]

if {$design eq "dtwa_part"} {

  # Utilization at the floorplan
  # Cells that the flow adds after the floorplan (taps, fill, port and
  # repair buffers, the clock tree) are left out, so a placed database gives
  # the figure that the floorplan started from.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^(TAP_|input|output|place|rebuffer|split|clkbuf|clkload|hold|wire|max_|ANTENNA|FILLER|PHY_)} [$inst getName]]} continue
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

  # Layers
  set problems [check_layers met4]
  if {[setting MAX_ROUTING_LAYER] ne "met4"} { lappend problems "settings route up to [setting MAX_ROUTING_LAYER]" }
  verdict layers $problems

  # Scan
  if {$stitching && $placed} {
    verdict scan_chains [check_scan {0 1 2 3}]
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape xMax] > $keepout_x && [$shape yMax] > $keepout_y} {
          lappend problems "wire of [$net getName] on [[$shape getTechLayer] getName]"
        }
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
    verdict scan_chains [check_scan $all]
  } else {
    verdict scan_chains {} "(not stitched at this stage)"
  }

} else {
  verdict design [list "unknown design $design"]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
