# Placement padding of the top, set before each legalization

source $::env(PROJECT_ROOT)/flow/common/tie_padding.tcl

# Band east of the partition block's north-east corner
# The detour buffers that turn down the block's east side, the stage-4
# return registers and the logic that faces the block's north edge gather in
# the 220 x 50 um band east of the corner. On the placed top of release 1.0
# its 20 um bins held 53 to 90% cell area against 30 to 45% around it, and
# the met1 shorts of the top's ECO route lay there (runs/dtwa_corner.rst).
# Every standard cell in the band keeps four free sites on each side, which
# took the band to 48 to 74% and leaves room beside each cell's pins.
namespace eval corner {
  set block [ord::get_db_block]
  set east -1e12
  set north -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dtwa_part"} continue
    set box [$inst getBBox]
    set east [expr {max($east, [$box xMax])}]
    set north [expr {max($north, [$box yMax])}]
  }
  if {$east < 0} { error "padding: no partition in the block" }
  set width [ord::microns_to_dbu 220.0]
  set height [ord::microns_to_dbu 50.0]
  set padded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [regexp {__(fill|tap|decap)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x < $east || $x > $east + $width || $y < $north || $y > $north + $height} continue
    lappend padded [$inst getName]
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances [get_cells $padded] -left 4 -right 4
  }
  puts "Padding: [llength $padded] cells in the band east of the partitions' north-east corner"
}

# Padding after the placement improvement
# improve_placement shifts and swaps cells without their padding. On a top
# placed with the partition's corner pin plan it left an inverter in the
# band closer to its neighbour than their padding allows, and the stage's
# check stopped on it (DPL-0033). Each improvement is therefore legalized
# again with the padding.
if {[info commands ::improve_placement] ne "" && [info commands ::orfs_improve_placement] eq ""} {
  rename ::improve_placement ::orfs_improve_placement
  proc ::improve_placement {args} {
    uplevel 1 [list ::orfs_improve_placement {*}$args]
    detailed_placement
  }
}
