# Top-level clock tree: trunk, partition H and register taps

source $::env(PROJECT_ROOT)/flow/dtwa/padding.tcl

set block [ord::get_db_block]

# Macros by name
proc macro_box {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getName] eq $name || [string match $name.* [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one macro $name, found [llength $found]" }
  set box [[lindex $found 0] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# Places a clock buffer on the row site nearest to x, y between two nets.
# Detailed placement then settles any overlap with the placed cells.
proc clock_buffer {name cell x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$py < [$box yMin] || $py >= [$box yMax]} continue
    if {$px < [$box xMin] || $px + $width > [$box xMax]} continue
    set site [$row getSpacing]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($px - [$box xMin]) / $site * $site}] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend ::planned_clock_buffers $inst
    return $inst
  }
  error "no row under clock buffer $name at $x $y"
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set ::planned_clock_buffers {}
set ::clock_leaf_side {}
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_step 400.0

# Landmarks
# The trunk leaves the port, runs west along the north edge band to the gap
# between u_dist3 and u_dist2, south through the gap into the north steering
# band, and down the channel between u_part3 and u_part2 to the centre of
# the partition block.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_north [ord::dbu_to_microns [[$block getCoreArea] yMax]]

lassign [macro_box u_dist3] dist3_west dist3_south dist3_east dist3_north
lassign [macro_box u_dist2] dist2_west dist2_south dist2_east dist2_north
set gap_x [expr {($dist3_east + $dist2_west) / 2.0}]
set edge_y [expr {(max($dist3_north, $dist2_north) + $core_north) / 2.0}]

lassign [macro_box u_part0] part0_west part0_south part0_east part0_north
lassign [macro_box u_part1] part1_west part1_south part1_east part1_north
lassign [macro_box u_part2] part2_west part2_south part2_east part2_north
lassign [macro_box u_part3] part3_west part3_south part3_east part3_north
set block_west [expr {min($part0_west, $part3_west)}]
set block_east [expr {max($part1_east, $part2_east)}]
set block_south [expr {min($part0_south, $part1_south)}]
set block_north [expr {max($part3_north, $part2_north)}]
set channel_x [expr {($part3_east + $part2_west) / 2.0}]
set center_y [expr {(max($part0_north, $part1_north) + min($part3_south, $part2_south)) / 2.0}]
set band_y [expr {(min($dist3_south, $dist2_south) + $block_north) / 2.0}]

set path [list $port_x $edge_y $gap_x $edge_y $gap_x $band_y $channel_x $band_y $channel_x $center_y]

# Trunk
# Buffers stand at equal steps along the path, the first beside the port and
# the last at the centre.
set length 0.0
foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
  set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
}
set stages [expr {int(ceil($length / $trunk_step))}]
set net $port_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set remaining [expr {$length * $stage / $stages}]
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set segment [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$remaining <= $segment} break
    set remaining [expr {$remaining - $segment}]
  }
  set fraction [expr {$segment > 0 ? $remaining / $segment : 0.0}]
  set next [clock_net clk_trunk_$stage]
  clock_buffer clk_trunk_buf_$stage $trunk_cell \
    [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}] $net $next
  set net $next
}
set center_net $net
puts [format "Clock trunk of %.0f um in %d buffers, ending at %.1f %.1f" $length [expr {$stages + 1}] $channel_x $center_y]

# Partition H
# The bar runs along the central channel from the centre to the partition
# pins, which sit at the middle of each partition's channel edge, so every
# pin gets the same wire.
set part_pins {}
foreach part {u_part0 u_part1 u_part2 u_part3} {
  lassign [[[$block findInst $part] findITerm clk] getAvgXY] found x y
  dict set part_pins $part [ord::dbu_to_microns $x]
}
set west_x [expr {([dict get $part_pins u_part0] + [dict get $part_pins u_part3]) / 2.0}]
set east_x [expr {([dict get $part_pins u_part1] + [dict get $part_pins u_part2]) / 2.0}]
set bar_net [clock_net clk_h]
clock_buffer clk_h_buf $trunk_cell [expr {($west_x + $east_x) / 2.0}] $center_y $center_net $bar_net
set leg_net(west) [clock_net clk_h_west]
set leg_net(east) [clock_net clk_h_east]
clock_buffer clk_h_west_buf $trunk_cell $west_x $center_y $bar_net $leg_net(west)
clock_buffer clk_h_east_buf $trunk_cell $east_x $center_y $bar_net $leg_net(east)

# Register taps
# Each side of the partition block gets a tap of its own, so that the tree
# builder spans one band at a time. All taps start at the centre. The delay
# that lines them up with the partitions' flip-flops is added once their
# trees are built.
foreach {side offset} {north 12.0 south -12.0 west -24.0 east 24.0} {
  set tap_net($side) [clock_net clk_tap_$side]
  clock_buffer clk_tap_${side}_buf $trunk_cell [expr {$channel_x + $offset}] $center_y $center_net $tap_net($side)
}

# Sinks
# The SRAM clock pins are held back from the tree builder, which would give
# them a macro tree of their own, and join the register trees afterwards.
set ::held_clock_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst in $::planned_clock_buffers} continue
  set name [$inst getName]
  $iterm disconnect
  if {[dict exists $part_pins $name]} {
    $iterm connect $leg_net([expr {$name in {u_part0 u_part3} ? "west" : "east"}])
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend ::held_clock_pins [list $name [[$iterm getMTerm] getName]]
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {$y >= $block_north} {
    set side north
  } elseif {$y <= $block_south} {
    set side south
  } elseif {$x <= ($block_west + $block_east) / 2.0} {
    set side west
  } else {
    set side east
  }
  $iterm connect $tap_net($side)
}
foreach side {north south west east} {
  puts "Clock tap clk_tap_$side: [expr {[llength [$tap_net($side) getITerms]] - 1}] registers"
}
puts "Clock pins held for the register trees: [llength $::held_clock_pins]"

detailed_placement
foreach inst $::planned_clock_buffers { $inst setPlacementStatus FIRM }
global_connect

# After the tree builder
# The repair hook runs these steps once the tree builder is done. The SRAM
# clock pins join leaf nets, the tree's own imbalance is evened out at the
# branch and leaf nets, and each tap gets delay at its root until its
# registers arrive with the partitions' flip-flops.
proc finish_planned_clock_tree {} {
  set block [ord::get_db_block]
  set leaves {}
  set stray {}
  foreach side {north south west east} {
    set frontier [list [$block findNet clk_tap_$side]]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        set registers {}
        set buffers 0
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[string match *clkbuf* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
              lappend next $out
              incr buffers
            }
          } elseif {[[$load getMTerm] getName] eq "CLK"} {
            lappend registers $load
          }
        }
        if {[llength $registers] && !$buffers} {
          dict set leaves [$net getName] $net
          dict set ::clock_leaf_side [$net getName] $side
        } else {
          lappend stray {*}$registers
        }
      }
      set frontier $next
    }
  }

  # A register that the tree builder left on a branch net arrives a stage
  # early, so it moves to the nearest leaf net.
  foreach iterm $stray {
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_leaf $leaves $x $y {} {}] best best_distance
    $iterm connect $best
  }
  puts "Clock registers moved from branch nets to leaf nets: [llength $stray]"

  estimate_parasitics -placement
  split_heavy_clock_nets [dict values $leaves] 0.25

  # SRAM clock pins
  # A pin joins the leaf net of its own port's registers when that is within
  # 200 um, or else the nearest leaf net within 200 um that has no SRAM pin
  # yet, since a far pin adds a long wire to its leaf.
  set taken {}
  set near [ord::microns_to_dbu 200.0]
  foreach held $::held_clock_pins {
    lassign $held inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set own {}
    foreach register [port_registers $inst [string index $pin_name end]] {
      set net [[$register findITerm CLK] getNet]
      if {$net ne "NULL" && [dict exists $leaves [$net getName]]} { dict set own [$net getName] 1 }
    }
    set best ""
    if {[dict size $own]} {
      lassign [nearest_leaf $leaves $x $y [dict keys $own] {}] best best_distance
    }
    if {$best eq "" || $best_distance > $near} {
      lassign [nearest_leaf $leaves $x $y {} $taken] best best_distance
    }
    if {$best_distance <= $near} {
      $iterm connect $best
      lappend taken [$best getName]
      puts [format "Clock pin %s/%s on %s, %.0f um from its buffer" $inst_name $pin_name [$best getName] [ord::dbu_to_microns $best_distance]]
      continue
    }
    # A pin beyond that (the write port's, on the SRAM's outer edge) gets a
    # buffer of its own beside the nearest leaf's driver, fed by the same
    # net. Hung on the leaf itself, its wire slowed the edges at the leaf's
    # registers past the clock slew limit.
    lassign [nearest_leaf $leaves $x $y {} {}] best best_distance
    set driver ""
    foreach driver_iterm [$best getITerms] {
      if {[$driver_iterm isOutputSignal]} { set driver [$driver_iterm getInst] }
    }
    set name [regsub -all {[^A-Za-z0-9_]} ${inst_name}_$pin_name _]
    $iterm connect [twin_clock_buffer $driver [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${name}_buf ${name}_net]
    puts [format "Clock pin %s/%s on a buffer of its own beside %s, %.0f um away" $inst_name $pin_name [$driver getName] [ord::dbu_to_microns $best_distance]]
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  pad_early_leaves $leaves 0.3
  balance_clock_taps
  balance_link_flops
}

# Leaves that arrive earlier than the latest of their tap by more than the
# margin (ns) get one buffer stage at their root.
proc pad_early_leaves {leaves margin} {
  set arrivals {}
  set latest {}
  dict for {name net} $leaves {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    set arrival [mean [lmap pin $pins { clock_arrival $pin }]]
    dict set arrivals $name $arrival
    set side [dict get $::clock_leaf_side $name]
    if {![dict exists $latest $side] || $arrival > [dict get $latest $side]} { dict set latest $side $arrival }
  }
  set count 0
  dict for {name arrival} $arrivals {
    if {$arrival > [dict get $latest [dict get $::clock_leaf_side $name]] - $margin} continue
    set driver ""
    foreach iterm [[dict get $leaves $name] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign [$driver getLocation] x y
    insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name ${name}_delay \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  estimate_parasitics -placement
  puts "Clock leaves padded by one stage: $count of [dict size $leaves]"
}

# A clock buffer of the master given beside a driver, fed by the driver's
# own input net; returns the new buffer's output net, which has no load yet.
proc twin_clock_buffer {driver master inst_name net_name} {
  set block [ord::get_db_block]
  set twin [odb::dbInst_create $block $master $inst_name]
  set twin_net [odb::dbNet_create $block $net_name]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  $twin setOrient [$driver getOrient]
  $twin setLocation {*}[$driver getLocation]
  $twin setPlacementStatus PLACED
  return $twin_net
}

# Splits the branch nets above the leaves whose load exceeds the limit (pF).
# The tree builder leaves some of them with twice the load of others, and
# their leaves then come late. A second buffer beside the driver takes the
# loads on the far half of the net's extent.
proc split_heavy_clock_nets {leaves limit} {
  set block [ord::get_db_block]
  set branches {}
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [[[$iterm getInst] findITerm A] getNet]
      dict set branches [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $branches {
    set load [sta::Net_capacitance [get_nets $name] [sta::cmd_scene] max]
    if {$load * 1e12 <= $limit} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set twin_net [twin_clock_buffer $driver [$driver getMaster] [$driver getName]_split ${name}_split]
    foreach sink [lrange $sinks $half end] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr count
  }
  puts "Clock branch nets split: $count of [dict size $branches]"
}

# Leaf net whose buffer is nearest to x, y, among the names given or else
# among all but the names excluded
proc nearest_leaf {leaves x y names excluded} {
  set best ""
  set best_distance 0
  dict for {name net} $leaves {
    if {[llength $names] && $name ni $names} continue
    if {$name in $excluded} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Registers that feed or capture one port of an SRAM, through buffers
proc port_registers {sram port} {
  set registers {}
  set outputs {}
  set inputs {}
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match clk* $name]} continue
    if {![regexp "^\[a-z_]+$port\\M" $name]} continue
    if {[$iterm isOutputSignal]} { lappend outputs [$iterm getNet] } else { lappend inputs [$iterm getNet] }
  }
  for {set level 0} {$level < 4} {incr level} {
    set next_outputs {}
    foreach net $outputs {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst isBlock]} continue
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        } elseif {[regexp {__(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next_outputs [$out getNet] }
          }
        }
      }
    }
    set next_inputs {}
    foreach net $inputs {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        } elseif {[regexp {__(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next_inputs [$in getNet] }
          }
        }
      }
    }
    set outputs $next_outputs
    set inputs $next_inputs
  }
  return [lsort -unique $registers]
}

# Strip link launch flops
# The link's last flops launch into u_part0 and u_part3, and their clock
# parts from the partitions' at the trunk, so OCV on both branches comes on
# top of any lead from their tap. They get a leaf of their own, fed from the
# west tap's root and padded to the partitions' flip-flops, the reference of
# the partition's input hold budget.
proc link_launch_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach {part bus} {u_part0 fwd_in u_part3 bwd_in} {
    foreach iterm [[$block findInst $part] getITerms] {
      if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        if {[[$driver getMaster] isSequential]} {
          lappend flops $driver
          break
        }
        if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return [lsort -unique $flops]
}

proc balance_link_flops {} {
  set block [ord::get_db_block]
  set flops [link_launch_flops]
  if {[llength $flops] != 32} { error "expected 32 strip link launch flops, found [llength $flops]" }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  set net [clock_net clk_link]
  clock_buffer clk_link_buf sky130_fd_sc_hd__clkbuf_16 [mean $xs] [mean $ys] [$block findNet clk_tap_west] $net
  set pins {}
  foreach flop $flops {
    set iterm [$flop findITerm CLK]
    $iterm disconnect
    $iterm connect $net
    lappend pins [$flop getName]/CLK
  }
  estimate_parasitics -placement
  pad_clock_root clk_link $pins [partition_flop_arrival]
}

source $::env(PROJECT_ROOT)/flow/dtwa/clock_balance.tcl
