# Routes round the macro rows and the partition block

# The partitions and the SRAMs obstruct met1 to met4, so below met5 the top
# is cut into horizontal zones by three walls: the south SRAM row, the
# partition block and the north SRAM row. A vertical wire can pass a wall
# only through its openings: the gaps between SRAMs, the row ends and the
# sides of the block. The central channel between the partition rows is
# reached only from the block's ends. The global router does not detour a
# net far outside its own box, and the resizer buffers a net along its
# straight Steiner tree, so both would draw a net between two zones straight
# over the macros. Each such connection gets buffers at the corners of a path
# through the nearest opening, so that every segment runs straight along a
# zone or through an opening, and later repair buffers along those segments.
set block [ord::get_db_block]

# Levels follow from legal places only: global placement leaves some cells
# over the macros until legalization.
source $::env(PROJECT_ROOT)/flow/dtwa/padding.tcl
detailed_placement

proc microns {value} { ord::dbu_to_microns $value }

# Walls from the macros' boxes
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set ::parts {}
set ::srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$master getName] eq "dtwa_part"} { lappend ::parts $entry } else { lappend ::srams $entry }
}

proc bounds {boxes} {
  set west 1e9
  set south 1e9
  set east -1e9
  set north -1e9
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set west [expr {min($west, $x0)}]
    set south [expr {min($south, $y0)}]
    set east [expr {max($east, $x1)}]
    set north [expr {max($north, $y1)}]
  }
  return [list $west $south $east $north]
}

lassign [bounds $::parts] ::block_west block_south ::block_east block_north
set block_west $::block_west
set block_east $::block_east
set middle_y [expr {($block_south + $block_north) / 2.0}]
set south_row {}
set north_row {}
foreach box $::srams {
  if {[lindex $box 1] < $middle_y} { lappend south_row $box } else { lappend north_row $box }
}

# A wall is its south and north edge and its openings, each an x interval
# with the column where the detour runs.
proc row_openings {row core_west core_east} {
  set openings {}
  set edge $core_west
  foreach box [lsort -real -index 0 $row] {
    lassign $box x0 y0 x1 y1
    if {$x0 - $edge >= 20.0} { lappend openings [list $edge $x0] }
    set edge $x1
  }
  if {$core_east - $edge >= 20.0} { lappend openings [list $edge $core_east] }
  return $openings
}
# Openings end where a hard placement blockage crosses the wall, such as the
# margin round the sensor keep-out, because the legalizer pushes a detour
# buffer placed in the blockage against its edge.
proc trim_openings {openings south north} {
  set trimmed {}
  foreach opening $openings {
    lassign $opening low high
    foreach blockage [[ord::get_db_block] getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      if {[ord::dbu_to_microns [$box yMax]] <= $south || [ord::dbu_to_microns [$box yMin]] >= $north} continue
      if {$x1 <= $low || $x0 >= $high} continue
      if {$x0 <= $low && $x1 >= $high} {
        set high $low
      } elseif {$x1 >= $high} {
        set high $x0
      } elseif {$x0 <= $low} {
        set low $x1
      }
    }
    if {$high - $low >= 20.0} { lappend trimmed [list $low $high] }
  }
  return $trimmed
}

lassign [bounds $south_row] - south_row_bottom - south_row_top
lassign [bounds $north_row] - north_row_bottom - north_row_top
set ::walls [list \
  [list $south_row_bottom $south_row_top [trim_openings [row_openings $south_row $core_west $core_east] $south_row_bottom $south_row_top]] \
  [list $block_south $block_north [list [list $core_west $block_west] [list $block_east $core_east]]] \
  [list $north_row_bottom $north_row_top [trim_openings [row_openings $north_row $core_west $core_east] $north_row_bottom $north_row_top]]]
foreach wall $::walls {
  puts "Feedthroughs: wall [format %.1f [lindex $wall 0]] to [format %.1f [lindex $wall 1]] um, openings [lindex $wall 2]"
}

# Levels
# Zones between walls have even levels 0, 2, 4 and 6, a wall's openings the
# odd level between them, and the central channel is level 3.5.
proc level {x y} {
  global walls block_west block_east
  set index 0
  foreach wall $walls {
    lassign $wall south north openings
    if {$y < $south + 2.0} { return [expr {2 * $index}] }
    if {$y <= $north - 2.0} {
      foreach opening $openings {
        if {$x >= [lindex $opening 0] && $x <= [lindex $opening 1]} { return [expr {2 * $index + 1}] }
      }
      if {$index == 1 && $x > $block_west && $x < $block_east} { return 3.5 }
      return [expr {2 * $index + 1}]
    }
    incr index
  }
  return [expr {2 * $index}]
}

# Middle of a zone, for a path that passes through it
proc zone_y {level} {
  global walls
  set index [expr {int($level) / 2}]
  set south [expr {$index == 0 ? [lindex $walls 0 0] - 20.0 : [lindex $walls [expr {$index - 1}] 1]}]
  set north [expr {$index == 3 ? [lindex $walls 2 1] + 20.0 : [lindex $walls $index 0]}]
  return [expr {($south + $north) / 2.0}]
}

# Opening of a wall nearest to the path from x_from to x_to, and the column
# of the detour in it. Where the path's middle lies outside the opening, the
# columns of successive detours are spread over up to 240 um from the edge
# nearest to it, so that their buffers and vertical wires do not pile up.
set ::detours 0
proc opening_x {wall_index x_from x_to} {
  global walls
  set middle [expr {($x_from + $x_to) / 2.0}]
  set best {}
  set best_length 1e9
  foreach opening [lindex $walls $wall_index 2] {
    lassign $opening low high
    set column [expr {min(max($middle, $low + 8.0), $high - 8.0)}]
    set length [expr {abs($x_from - $column) + abs($column - $x_to)}]
    if {$length < $best_length} {
      set best $opening
      set best_length $length
    }
  }
  lassign $best low high
  if {$middle >= $low + 8.0 && $middle <= $high - 8.0} { return $middle }
  set span [expr {min($high - $low - 16.0, 240.0)}]
  set offset [expr {8.0 + fmod([incr ::detours] * 23.7, $span)}]
  if {$middle < $low} { return [expr {$low + $offset}] }
  return [expr {$high - $offset}]
}

# Corner points of the path from a driver to a group of loads on one level
proc path {from_level from_x from_y to_level to_x to_y} {
  set points {}
  set level $from_level
  set x $from_x
  set y $from_y

  # Into or out of the central channel only through the block's ends
  if {$from_level == 3.5 && $to_level != 3.5} {
    set x [opening_x 1 $from_x $to_x]
    lappend points [list $x $from_y]
    set level 3
  }
  set target $to_level
  if {$to_level == 3.5} { set target 3 }

  while {$level != $target} {
    set step [expr {$target > $level ? 1 : -1}]
    if {$level == int($level) && int($level) % 2 == 1} {
      # In an opening: leave it vertically into the next zone
      set level [expr {int($level) + $step}]
      set y [expr {$level == $target ? $to_y : [zone_y $level]}]
      lappend points [list $x $y]
      continue
    }
    # In a zone: along it to the opening of the next wall
    set wall [expr {(int($level) + ($step > 0 ? 1 : -1)) / 2}]
    set x [opening_x $wall $x $to_x]
    lappend points [list $x $y]
    set level [expr {int($level) + $step}]
    if {$level == $target} {
      set y $to_y
      lappend points [list $x $y]
    }
  }
  if {$to_level == 3.5 && (![llength $points] || [lindex $points end 1] != $to_y)} {
    lappend points [list $x $to_y]
  }
  return $points
}

# Buffers parked in the partition channels
# Timing-driven global placement and repair park buffers in the channels
# between the partitions, whose nets then run straight over a partition.
# They are removed and their nets handled below as a whole.
set parked {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  if {$x > $block_west && $x < $block_east && $y > $block_south + 10.0 && $y < $block_north - 10.0} {
    lappend parked [$inst getName]
  }
}
if {[llength $parked]} {
  remove_buffers {*}[get_cells $parked]
}
puts "Feedthroughs: [llength $parked] buffers removed from the partition channels"

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Whether a vertical wire at x between y0 and y1 would pass over a macro
proc blocked {x y0 y1} {
  global parts srams
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box [concat $parts $srams] {
    lassign $box x0 box_south x1 box_north
    if {$x > $x0 + 2.0 && $x < $x1 - 2.0 && $high > $box_south + 2.0 && $low < $box_north - 2.0} { return 1 }
  }
  return 0
}

# Nets with loads on other levels than their driver
# Clock nets get their own tree, and nets with ports keep the port's route.
# A level next to the driver's needs no detour when the driver sits in the
# opening between them, except that a corner is still set, so that no
# Steiner tree cuts across a macro.
set count 0
set connections 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
  set driver {}
  set groups {}
  set clock 0
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    lassign [pin_point $iterm] x y
    set pin_level [level $x $y]
    if {[$iterm isOutputSignal]} {
      set driver [list $pin_level $x $y]
    } else {
      dict lappend groups $pin_level [list $pin $x $y]
    }
  }
  if {$clock || $driver eq ""} continue
  lassign $driver driver_level driver_x driver_y
  set moved 0
  dict for {group_level loads} $groups {
    if {$group_level == $driver_level} continue
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $loads {
      lassign $load pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set group_x [expr {$sum_x / [llength $loads]}]
    set group_y [expr {$sum_y / [llength $loads]}]

    # Either corner of a straight connection must be clear of the macros.
    set clear 1
    foreach load $loads {
      lassign $load pin x y
      if {[blocked $driver_x $driver_y $y] || [blocked $x $driver_y $y]} { set clear 0 }
    }
    if {$clear} continue
    set points [path $driver_level $driver_x $driver_y $group_level $group_x $group_y]
    if {![llength $points]} continue

    # From the far end back to the driver, each buffer taking the next
    set loads_of_next $pins
    set index [llength $points]
    foreach point [lreverse $points] {
      incr index -1
      set buffer [insert_buffer -load_pins $loads_of_next -buffer_cell sky130_fd_sc_hd__buf_6 \
        -location $point -buffer_name feed_${count}_$index]
      set loads_of_next [get_pins [get_full_name $buffer]/A]
    }
    incr connections
    set moved 1
  }
  incr count $moved
}
puts "Feedthroughs: $count nets, $connections connections routed through openings"
