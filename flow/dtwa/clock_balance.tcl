# Clock balance of the top: arrivals, the partitions' reference and the tap roots

# Late rising arrival at a pin, in ns, at the slowest corner loaded
proc clock_arrival {pin} {
  sta::find_timing_cmd 0
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { error "no clock arrival at $pin" }
  return [expr {[$path arrival] * 1e9}]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Mean of min_ and max_clock_tree_path of the partition's slow view
proc partition_insertion {master} {
  foreach file $::env(SLOW_LIB_FILES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} continue
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> low] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> high]} {
      error "$file gives no clock tree path for $master"
    }
    return [expr {($low + $high) / 2.0}]
  }
  error "no slow view holds $master"
}

# Clock pins below a tap
proc tap_registers {tap} {
  set block [ord::get_db_block]
  set pins {}
  set frontier [list [$block findNet $tap]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst isBlock]} {
          lappend pins [$inst getName]/[[$load getMTerm] getName]
        } elseif {[[$inst getMaster] isSequential]} {
          lappend pins [$inst getName]/CLK
        } elseif {[string match *clkbuf* [[$inst getMaster] getName]]} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Partition flip-flops, from the pin arrival and the view's insertion. The
# view's insertion is nominal, while every arrival here carries the late
# derate of the constraints, so the insertion takes it too. Left out, it put
# the top's registers about 0.11 ns ahead of the partitions' flip-flops.
proc partition_flop_arrival {} {
  set late_derate 1.05
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_part* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    lappend arrivals [expr {[clock_arrival [$inst getName]/clk] + $late_derate * [partition_insertion [[$inst getMaster] getName]]}]
  }
  return [mean $arrivals]
}

# Adds clock buffers at the root of a net until the mean arrival of the
# sinks below it is as near the target as a buffer can bring it. The buffer
# that drives the net itself stays a clkbuf_16, since the net runs from the
# centre of the die to its band: a weak driver there gives a slew that the
# placement estimate turns into far too much delay, and that repair later
# takes away by upsizing. The delay comes from the stages ahead of it, which
# stand beside it and drive only the next stage.
proc pad_clock_root {net_name pins target} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set cells {}
  foreach size {16 8 4 2 1} { lappend cells [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size] }
  set gap [expr {$target - [mean [lmap pin $pins { clock_arrival $pin }]]}]
  set count 0
  while {$gap > 0.03 && $count < 20} {
    set driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -net $net_name -buffer_cell [$strong getName] \
      -buffer_name ${net_name}_delay_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set inst [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
    set left [expr {$target - [mean [lmap pin $pins { clock_arrival $pin }]]}]
    if {abs($left) >= abs($gap)} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      foreach iterm [$input getITerms] {
        $iterm disconnect
        $iterm connect $output
      }
      odb::dbNet_destroy $input
      estimate_parasitics -placement
      break
    }
    set gap $left
    incr count
  }

  # Fine step
  # A buffer's delay moves with its size, so each stage ahead of the net's
  # own driver, back to where the chain branches, keeps the size that lands
  # nearest. The net's own driver is not resized.
  set chain {}
  set net [$block findNet $net_name]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] != 2} break
  }
  foreach inst [lrange $chain 1 end] {
    set best [$inst getMaster]
    foreach cell $cells {
      $inst swapMaster $cell
      set left [expr {$target - [mean [lmap pin $pins { clock_arrival $pin }]]}]
      if {abs($left) < abs($gap)} {
        set best $cell
        set gap $left
      }
    }
    $inst swapMaster $best
  }
  estimate_parasitics -placement
  puts [format "Clock root %s: %d delay buffers, %+.3f ns from target" $net_name $count $gap]
}

proc balance_clock_taps {} {
  set target [partition_flop_arrival]
  set sides {north south west east}
  foreach side $sides { set pins($side) [tap_registers clk_tap_$side] }

  # A tap whose registers already arrive after the partitions' flip-flops
  # cannot be padded, so the H first gets that much delay.
  set latest 0.0
  foreach side $sides {
    set latest [expr {max($latest, [mean [lmap pin $pins($side) { clock_arrival $pin }]] - $target)}]
  }
  if {$latest > 0.05} {
    set part_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match u_part* [$inst getName]] && [[$inst getMaster] isBlock]} { lappend part_pins [$inst getName]/clk }
    }
    set pin_target [expr {[mean [lmap pin $part_pins { clock_arrival $pin }]] + $latest}]
    pad_clock_root clk_h $part_pins $pin_target
    set target [partition_flop_arrival]
  }
  puts [format "Partition flip-flops at %.3f ns" $target]

  foreach side $sides {
    pad_clock_root clk_tap_$side $pins($side) $target
  }
}

# Removes the delay stage that drives a net, if there is one, and gives the
# stage before it the strong driver's size.
proc remove_clock_stage {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match ${net_name}_delay_* [$driver getName]]} { return 0 }
  set feed [[$driver findITerm A] getNet]
  if {[llength [$feed getITerms]] != 2} { return 0 }
  odb::dbInst_destroy $driver
  foreach iterm [$feed getITerms] {
    $iterm disconnect
    $iterm connect $net
    [$iterm getInst] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  }
  # The feed net goes with its stage. Its name is kept on the block, so that
  # the clock-rules check can tell a net removed with its stage from one that
  # lost its rule.
  set removed [odb::dbStringProperty_find $block clock_stages_removed]
  if {$removed eq "NULL"} {
    odb::dbStringProperty_create $block clock_stages_removed [$feed getName]
  } else {
    $removed setValue "[$removed getValue] [$feed getName]"
  }
  odb::dbNet_destroy $feed
  return 1
}

# Tap roots again on the routes of the global route stage
# Against the extraction of release 1.1 the placement estimate put the south
# tap's registers 0.45 ns late and the north tap's only 0.17 ns, so taps that
# the tree stage had lined up came 0.28 ns apart once routed. The global
# route estimate follows the extraction to about 0.04 ns a register, so each
# tap root is set again from it before the stage's first repair. The
# estimator stops on a net that has no route yet (EST-0104), so the edits
# themselves are judged on the placement estimate: each root is moved there
# by the shift that the routes ask of it. A tap that arrives late loses whole
# delay stages first. It leaves the router's incremental window open.
proc balance_clock_taps_routed {} {
  set nets {}
  foreach side {north south west east} { lappend nets clk_tap_$side }
  if {[[ord::get_db_block] findNet clk_link] ne "NULL"} { lappend nets clk_link }
  foreach net $nets {
    set pins($net) [expr {$net eq "clk_link" ? [link_clock_pins] : [tap_registers $net]}]
  }

  estimate_parasitics -global_routing
  set target [partition_flop_arrival]
  foreach net $nets { set routed($net) [mean [lmap pin $pins($net) { clock_arrival $pin }]] }
  puts [format "Partition flip-flops at %.3f ns on the global routes" $target]

  # The router must see every edit of a routed net, or it fails on the
  # destroyed ones when it routes the changes; the caller closes the window.
  global_route -start_incremental
  estimate_parasitics -placement
  foreach net $nets {
    set placed [mean [lmap pin $pins($net) { clock_arrival $pin }]]
    set goal [expr {$placed + $target - $routed($net)}]
    set removed 0
    while {[mean [lmap pin $pins($net) { clock_arrival $pin }]] > $goal + 0.1 && [remove_clock_stage $net]} {
      estimate_parasitics -placement
      incr removed
    }
    puts [format "Clock root %s on the global routes: %+.3f ns from the partitions, %d delay stages removed" \
      $net [expr {$routed($net) - $target}] $removed]
    pad_clock_root $net $pins($net) $goal
  }
}

# Each tap's mean arrival against the partitions' flip-flops, on the
# estimate in force
proc report_clock_taps {label} {
  set target [partition_flop_arrival]
  foreach net {clk_tap_north clk_tap_south clk_tap_west clk_tap_east clk_link} {
    if {[[ord::get_db_block] findNet $net] eq "NULL"} continue
    set pins [expr {$net eq "clk_link" ? [link_clock_pins] : [tap_registers $net]}]
    set arrivals [lmap pin $pins { clock_arrival $pin }]
    puts [format "Clock root %s %s: mean %+.3f ns from the partitions, %.3f to %.3f ns" $net $label \
      [expr {[mean $arrivals] - $target}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Clock pins on the strip link's own leaf
proc link_clock_pins {} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet clk_link] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  return $pins
}
