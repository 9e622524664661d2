# Top-level floorplan: SRAM rows, partition block and the sensor keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

set edge_band 40.0
set macro_gap 60.0
set channel 30.0
set least_steering 450.0
set keepout_width 180.0
set keepout_height 150.0
set keepout_margin 30.0

# Macros by planned name
# An SRAM sits inside its plane_bank wrapper (u_dist0.g_256.u_sram), so every
# macro is known by the first part of its name.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_[a-z]+[0-9]*)} [$inst getName] -> name]} {
    error "macro [$inst getName] has no planned place"
  }
  if {[dict exists $macros $name]} { error "two macros under $name" }
  dict set macros $name $inst
}

proc macro {name} {
  global macros
  if {![dict exists $macros $name]} { error "macro $name not found" }
  return [dict get $macros $name]
}

proc width {name} { ord::dbu_to_microns [[[macro $name] getMaster] getWidth] }
proc height {name} { ord::dbu_to_microns [[[macro $name] getMaster] getHeight] }

proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

# Puts the lower-left corner of the macro's outline at x, y, whatever the
# orientation does to its origin.
proc place {name x y orient} {
  set inst [macro $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [ord::microns_to_dbu $x] - [$box xMin]}] \
                    [expr {2 * [ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-9s %-4s at %8.2f %8.2f, %6.1f x %6.1f um" $name $orient $x $y [width $name] [height $name]]
}

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, the offset known to
# route with the kit's SRAMs. Offsets of 2.5 and 3.6 um overflowed global
# routing.
proc grid_top_above {y} { expr {ceil(($y - 0.8) / 6.9 - 1e-6) * 6.9 + 0.8} }
proc grid_top_below {y} { expr {floor(($y - 0.8) / 6.9 + 1e-6) * 6.9 + 0.8} }

# South SRAM row
# Port 1 (read data, clock) is on the north edge of the kit's SRAM, so R0 turns
# it toward the partitions and leaves port 0 to the band along the die edge.
set x $core_west
set south_top 0.0
foreach name {u_queue u_dist0 u_dist1 u_label0} {
  set top [grid_top_above [expr {$core_south + $edge_band + [height $name]}]]
  place $name $x [expr {$top - [height $name]}] R0
  set south_top [expr {max($south_top, $top)}]
  set x [expr {$x + [width $name] + $macro_gap}]
}
set south_east [expr {$x - $macro_gap}]
if {$south_east > $core_east} { error "south SRAM row ends at $south_east, beyond the core" }

# North SRAM row
# MX mirrors port 1 onto the south edge, toward the partitions.
set x $core_west
set north_bottom $die_height
foreach name {u_label1 u_dist3 u_dist2 u_label2} {
  set top [grid_top_below [expr {$core_north - $edge_band}]]
  place $name $x [expr {$top - [height $name]}] MX
  set north_bottom [expr {min($north_bottom, $top - [height $name])}]
  set x [expr {$x + [width $name] + $macro_gap}]
}
set north_east [expr {$x - $macro_gap}]

set keepout_west [expr {$die_width - $keepout_width}]
set keepout_south [expr {$die_height - $keepout_height}]
if {$north_east > $keepout_west - $keepout_margin} {
  error "north SRAM row ends at $north_east, within $keepout_margin um of the keep-out"
}

# The clock trunk comes down the gap between u_dist3 and u_dist2, which must
# open just west of the clock port.
set trunk_gap_east [ord::dbu_to_microns [[[macro u_dist2] getBBox] xMin]]
if {$trunk_gap_east > $die_width / 2.0} { error "the u_dist3 to u_dist2 gap lies east of the clock port" }

# Partition block
# Each partition's plane-bus edge, its south edge in its own frame, faces a
# SRAM row: R0 for the south pair and R180 for the north pair. Partition
# corners sit on the met2 and met3 track pitches, and snapping only ever
# narrows a channel.
set part_width [width u_part0]
set part_height [height u_part0]
set pitch_x [ord::dbu_to_microns [[$tech findLayer met2] getPitch]]
set pitch_y [ord::dbu_to_microns [[$tech findLayer met3] getPitch]]
set center_x [expr {$die_width / 2.0}]
set center_y [expr {($south_top + $north_bottom) / 2.0}]

set east_x [snap_down [expr {$center_x + $channel / 2.0}] $pitch_x]
set west_x [snap_up [expr {$east_x - $channel - $part_width}] $pitch_x]
set north_y [snap_down [expr {$center_y + $channel / 2.0}] $pitch_y]
set south_y [snap_up [expr {$north_y - $channel - $part_height}] $pitch_y]

place u_part0 $west_x $south_y R0
place u_part1 $east_x $south_y R0
place u_part3 $west_x $north_y R180
place u_part2 $east_x $north_y R180

set south_steering [expr {$south_y - $south_top}]
set north_steering [expr {$north_bottom - $north_y - $part_height}]
puts [format "Steering bands %.1f um (south) and %.1f um (north)" $south_steering $north_steering]
if {min($south_steering, $north_steering) < $least_steering} {
  error "a steering band is narrower than $least_steering um: the die is too small for the partitions"
}

# Sensor keep-out
# No cell and no wire on any layer in the corner itself. A placement blockage
# 30 um wider keeps clock buffers and every other cell away from its edge.
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer \
    [ord::microns_to_dbu $keepout_west] [ord::microns_to_dbu $keepout_south] \
    [$die xMax] [$die yMax]
}
set blocked_west [ord::microns_to_dbu [expr {$keepout_west - $keepout_margin}]]
set blocked_south [ord::microns_to_dbu [expr {$keepout_south - $keepout_margin}]]
odb::dbBlockage_create $block $blocked_west $blocked_south [$die xMax] [$die yMax]

# Rows end at the blockage, or the tap cells and the met1 rails would still
# be laid inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $blocked_south || [$box xMax] <= $blocked_west} continue
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {($blocked_west - $origin_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}

# Channels
# The gaps between SRAMs carry the read-address wires to the pins on the far
# and east edges, and the partition channels carry the exchange buses and the
# clock H. Logic packed into them blocks the routes at their mouths, so they
# take buffers only.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
}

foreach row {{u_queue u_dist0 u_dist1 u_label0} {u_label1 u_dist3 u_dist2 u_label2}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [[macro $west] getBBox]
    set east_box [[macro $east] getBBox]
    soft_blockage [ord::dbu_to_microns [$west_box xMax]] \
      [ord::dbu_to_microns [expr {max([$west_box yMin], [$east_box yMin])}]] \
      [ord::dbu_to_microns [$east_box xMin]] \
      [ord::dbu_to_microns [expr {min([$west_box yMax], [$east_box yMax])}]]
  }
}
soft_blockage [expr {$west_x + $part_width}] $south_y $east_x [expr {$north_y + $part_height}]
soft_blockage $west_x [expr {$south_y + $part_height}] [expr {$east_x + $part_width}] $north_y
