# Steering of global placement round the walls
#
# The placer does not see that the partition block and the SRAM rows are
# walls below met5, so it judges a net that must go round them by its
# straight length (design review, case T1). Two kinds of cell came out on the
# wrong side of a wall:
#
# - Registers ahead of an SRAM's write port sat in the strip between the row
#   and the core's outer edge, beside the port's pins, while the logic that
#   feeds them lies in the band on the inner side. Their data then passed a
#   row gap in the same cycle as the crossbar, and their clock leaves spanned
#   up to 600 um of the strip. Blockages over both strips keep them out
#   during global placement (pre_global_place.tcl), and are removed after it
#   (post_global_place.tcl), so that the detour buffers at the row gaps and
#   the repair and clock buffers may still use the strips.
# - The seed numbering adds the seed bits of all four partitions. Its
#   combining gates came out in the south band and its adders and registers
#   in the north band, so that the count went round the block twice in one
#   cycle. The label write crossbar, which merges the four partitions' label
#   writes in the same way, did the same once the numbering was moved. After
#   global placement both (the gates that combine the partitions' label and
#   seed bits, the counts and their registers) are gathered into one box
#   above the block, at the mean place of the partitions' seed pins, and
#   legalized there with the rest. A placement region would do the same
#   during global placement, but the placer counts the rows' parts on either
#   side of a region narrower than the core as fixed area inside it
#   (GPL-0302, and GPL-0304 on a 141 x 71 um region).
# - Each macro input votes for the band that its macro faces, through the
#   logic ahead of its input register, the register and the logic ahead of
#   that. After global placement a cell that one band's macros claim but that
#   lies in the other band is moved to the mirror place in its own band
#   (mirror_to_bands). On the first placement so steered, 2,045 of the 9,622
#   voted cells lay in the other band.
#
# - A stage-4 return register drives one partition's read-data pin, so its
#   place is in that partition's band. Global placement left a few in the
#   other band (design review, case T2), whose output then went round the
#   block. After global placement each such register is moved to the mirror
#   place in its partition's band (returns_to_bands).
#
# The flow uses the blockages and returns_to_bands. Moving voted cells and gathering the
# label steering shortened the paths at placement but overflowed global
# routing in the north band, where they put about 1,200 more cells and the
# 400 label and seed nets of all four partitions (runs/dtwa_steering.rst,
# run H4); the procedures stay for that record and are not called.
#
# Sourced by the hooks; hooks run inside a procedure, so all state is in the
# steer namespace.

namespace eval steer {
  variable block [ord::get_db_block]
  variable seed_patterns {u_steer.seed_local* u_steer.seed_offset* u_steer.seed_total* u_steer.label_wr_seed* u_steer.seed_base*
                          u_steer.label_wr_raw* u_steer.label_wr_addr* u_steer.label_wr_en* u_steer.label_wr_lane*}
  # Clear of the partitions' placement halo (MACRO_PLACE_HALO, 40 um)
  variable halo_clearance 45.0

  proc microns {value} { ord::dbu_to_microns $value }
  proc dbu {value} { ord::microns_to_dbu $value }

  # Core, partition block and the rows' outer edges
  proc geometry {} {
    variable block
    set core [$block getCoreArea]
    set parts {}
    set srams {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      if {[$master getName] eq "dtwa_part"} { lappend parts $inst } else { lappend srams $inst }
    }
    if {[llength $parts] != 4 || [llength $srams] != 8} {
      error "steering: expected 4 partitions and 8 SRAMs, found [llength $parts] and [llength $srams]"
    }
    set south 1e9
    set north -1e9
    foreach inst $parts {
      set box [$inst getBBox]
      set south [expr {min($south, [microns [$box yMin]])}]
      set north [expr {max($north, [microns [$box yMax]])}]
    }
    set middle [expr {($south + $north) / 2.0}]
    set row_bottom 1e9
    set row_top -1e9
    set south_row_top -1e9
    set north_row_bottom 1e9
    foreach inst $srams {
      set box [$inst getBBox]
      if {[microns [$box yMin]] < $middle} {
        set row_bottom [expr {min($row_bottom, [microns [$box yMin]])}]
        set south_row_top [expr {max($south_row_top, [microns [$box yMax]])}]
      } else {
        set row_top [expr {max($row_top, [microns [$box yMax]])}]
        set north_row_bottom [expr {min($north_row_bottom, [microns [$box yMin]])}]
      }
    }
    return [dict create parts $parts srams $srams middle $middle \
      south_row_top $south_row_top north_row_bottom $north_row_bottom \
      core_west [microns [$core xMin]] core_south [microns [$core yMin]] \
      core_east [microns [$core xMax]] core_north [microns [$core yMax]] \
      block_south $south block_north $north \
      south_row_bottom $row_bottom north_row_top $row_top]
  }

  proc add_blockages {} {
    variable block
    set g [geometry]
    set strips [list \
      [list [dict get $g core_west] [dict get $g core_south] [dict get $g core_east] [dict get $g south_row_bottom]] \
      [list [dict get $g core_west] [dict get $g north_row_top] [dict get $g core_east] [dict get $g core_north]]]
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      if {$y1 - $y0 < 1.0} continue
      set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
      odb::dbBoolProperty_create $blockage steer_gpl_only 1
      puts [format "steering: blockage %.1f %.1f %.1f %.1f for global placement" $x0 $y0 $x1 $y1]
    }
  }

  proc remove_blockages {} {
    variable block
    set removed 0
    foreach blockage [$block getBlockages] {
      if {[odb::dbBoolProperty_find $blockage steer_gpl_only] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr removed
      }
    }
    if {$removed != 2} {
      error "steering: expected to remove 2 blockages after global placement, removed $removed"
    }
    puts "steering: $removed blockages removed after global placement"
  }

  proc is_sequential {master} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] in {CLK CLK_N GATE GATE_N}} { return 1 }
    }
    return 0
  }

  # The seed numbering's registers by name, and their combinational fan-in
  # back to registers, macros and ports
  proc seed_members {} {
    variable block
    variable seed_patterns
    set members [dict create]
    set todo {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach pattern $seed_patterns {
        if {[string match $pattern $name]} {
          dict set members $name $inst
          lappend todo $inst
          break
        }
      }
    }
    if {[dict size $members] == 0} {
      error "steering: no label steering register found"
    }
    while {[llength $todo] > 0} {
      set inst [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N SCD SCE RESET_B SET_B}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isBlock] || [is_sequential $master]} continue
          if {[dict exists $members [$source getName]]} continue
          dict set members [$source getName] $source
          lappend todo $source
        }
      }
    }
    return $members
  }

  # Gathers the label steering into a box above the block, sized for the
  # placement density and twice as wide as high, keeping the cells' order
  # from global placement in both directions.
  proc gather_seed {} {
    set g [geometry]
    set members [seed_members]
    set sum_x 0.0
    set pins 0
    foreach inst [dict get $g parts] {
      foreach iterm [$inst getITerms] {
        if {[string match label_wr_seed* [[$iterm getMTerm] getName]]} {
          lassign [$iterm getAvgXY] ok x y
          if {$ok} {
            set sum_x [expr {$sum_x + [microns $x]}]
            incr pins
          }
        }
      }
    }
    if {$pins != 64} {
      error "steering: expected 64 partition seed pins, found $pins"
    }
    set area 0.0
    set cells {}
    dict for {name inst} $members {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      set box [$inst getBBox]
      lappend cells [list $inst [microns [$box xMin]] [microns [$box yMin]]]
    }
    set height [expr {ceil(sqrt($area / $::env(PLACE_DENSITY) / 2.0) / 2.72) * 2.72}]
    set width [expr {2.0 * $height}]
    variable halo_clearance
    set x0 [expr {$sum_x / $pins - $width / 2.0}]
    set y0 [expr {[dict get $g block_north] + $halo_clearance}]

    # Columns by x, and within a column by y
    set count [llength $cells]
    set columns [expr {int(ceil(sqrt($count * 2.0)))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set pitch_x [expr {$width / $columns}]
    set pitch_y [expr {$height / $per_column}]
    set sorted [lsort -real -index 1 $cells]
    set moved 0
    for {set c 0} {$c < $columns} {incr c} {
      set column [lsort -real -index 2 [lrange $sorted [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
      set r 0
      foreach cell $column {
        set inst [lindex $cell 0]
        $inst setLocation [dbu [expr {$x0 + $c * $pitch_x}]] [dbu [expr {$y0 + $r * $pitch_y}]]
        $inst setPlacementStatus PLACED
        incr r
        incr moved
      }
    }
    puts [format "steering: label steering gathered, %d cells (%.0f um2) in %.1f x %.1f um at %.1f %.1f" \
      $moved $area $width $height $x0 $y0]
  }

  # Combinational fan-in of a list of input pins: the cells, and the
  # registers where it stops
  proc fanin {iterms} {
    set comb [dict create]
    set regs [dict create]
    set todo $iterms
    while {[llength $todo] > 0} {
      set iterm [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$inst getName]
        if {[is_sequential $master]} {
          dict set regs $name $inst
          continue
        }
        if {[dict exists $comb $name]} continue
        dict set comb $name $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend todo $input }
        }
      }
    }
    return [list $comb $regs]
  }

  # The block's edges, and the range of each band clear of the halos
  proc band_limits {g} {
    variable halo_clearance
    set block_south [dict get $g block_south]
    set block_north [dict get $g block_north]
    return [list $block_south $block_north \
      [expr {[dict get $g south_row_top] + $halo_clearance}] [expr {$block_south - $halo_clearance}] \
      [expr {$block_north + $halo_clearance}] [expr {[dict get $g north_row_bottom] - $halo_clearance}]]
  }

  # Register that drives a net, through buffers
  proc register_behind {net} {
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return "" }
      set master [$driver getMaster]
      if {[is_sequential $master]} { return $driver }
      if {![regexp {__(buf|clkbuf)_} [$master getName]]} { return "" }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }

  # Return registers into the band of the partition that they feed
  proc returns_to_bands {} {
    set g [geometry]
    lassign [band_limits $g] block_south block_north south_low south_high north_low north_high
    set registers 0
    set moved 0
    foreach part [dict get $g parts] {
      set box [$part getBBox]
      set north [expr {[microns [$box yMin]] + [microns [$box yMax]] > 2 * [dict get $g middle]}]
      foreach iterm [$part getITerms] {
        if {![regexp {^(dist|label)_rd_data} [[$iterm getMTerm] getName]]} continue
        set register [register_behind [$iterm getNet]]
        if {$register eq ""} continue
        incr registers
        set box [$register getBBox]
        set y [microns [$box yMin]]
        if {$north && $y < $block_south} {
          set y [expr {min(max($block_north + ($block_south - $y), $north_low), $north_high)}]
        } elseif {!$north && $y > $block_north} {
          set y [expr {min(max($block_south - ($y - $block_north), $south_low), $south_high)}]
        } else {
          continue
        }
        $register setLocation [$box xMin] [dbu $y]
        incr moved
      }
    }
    if {$registers != 512} {
      error "steering: expected 512 return registers behind the partitions' read-data pins, found $registers"
    }
    puts "steering: $moved of $registers return registers moved into their partition's band"
  }

  # Each macro input votes for the band that its macro faces: the logic
  # ahead of its input register, the register, and the logic ahead of that
  # register, once for each macro. A cell that more macros of one band than
  # of the other vote for, and that global placement left in the other band,
  # is moved to the mirror place in its own band, at the same distance from
  # the block.
  proc mirror_to_bands {} {
    set g [geometry]
    set votes [dict create]
    set cells [dict create]
    foreach inst [concat [dict get $g parts] [dict get $g srams]] {
      set box [$inst getBBox]
      set north [expr {[microns [$box yMin]] + [microns [$box yMax]] > 2 * [dict get $g middle]}]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { lappend inputs $iterm }
      }
      lassign [fanin $inputs] comb regs
      set second {}
      dict for {name reg} $regs {
        foreach iterm [$reg getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK CLK_N GATE GATE_N SCD SCE RESET_B SET_B}} {
            lappend second $iterm
          }
        }
      }
      lassign [fanin $second] comb2 -
      dict for {name cell} [dict merge $comb $regs $comb2] {
        dict incr votes $name [expr {$north ? 1 : -1}]
        dict set cells $name $cell
      }
    }
    lassign [band_limits $g] block_south block_north south_low south_high north_low north_high
    set to_north 0
    set to_south 0
    dict for {name vote} $votes {
      if {$vote == 0} continue
      set inst [dict get $cells $name]
      set box [$inst getBBox]
      set y [microns [$box yMin]]
      if {$vote > 0 && $y < $block_south && $y > [dict get $g south_row_top]} {
        set y [expr {min(max($block_north + ($block_south - $y), $north_low), $north_high)}]
        incr to_north
      } elseif {$vote < 0 && $y > $block_north && $y < [dict get $g north_row_bottom]} {
        set y [expr {min(max($block_south - ($y - $block_north), $south_low), $south_high)}]
        incr to_south
      } else {
        continue
      }
      $inst setLocation [$box xMin] [dbu $y]
    }
    puts "steering: [dict size $votes] cells voted, $to_north moved to the north band and $to_south to the south band"
  }
}

