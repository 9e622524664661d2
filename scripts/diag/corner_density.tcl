# Cell density and cell kinds in a box of a placed or routed top
#
#   DB=3_place.odb BOX="x1 y1 x2 y2" [BIN=10] openroad -no_init -exit scripts/diag/corner_density.tcl
#
# prints the share of each row's sites taken by cells in every BIN x BIN um
# bin of the box, and the cells in the box by kind. A diagnosis aid, not a
# check.
foreach key {DB BOX} {
  if {![info exists ::env($key)]} { puts "corner_density: $key is not set"; exit 1 }
}
set bin [expr {[info exists ::env(BIN)] ? $::env(BIN) : 10.0}]
read_db $::env(DB)
set block [ord::get_db_block]
lassign $::env(BOX) x1 y1 x2 y2
set columns [expr {int(ceil(($x2 - $x1) / $bin))}]
set lines [expr {int(ceil(($y2 - $y1) / $bin))}]

# cell area by bin and cells by kind
set area [dict create]
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {__(fill|tapvpwrvgnd|decap)} $name]} continue
  set box [$inst getBBox]
  set cx [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$cx < $x1 || $cx >= $x2 || $cy < $y1 || $cy >= $y2} continue
  set key [expr {int(($cx - $x1) / $bin)}],[expr {int(($cy - $y1) / $bin)}]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set area $key [expr {[dict exists $area $key] ? [dict get $area $key] + $cell_area : $cell_area}]
  set inst_name [$inst getName]
  switch -regexp -- "$inst_name $name" {
    {__diode}            { set kind diode }
    {^feed_}             { set kind feedthrough }
    {^u_steer\.egress_dist_rd_data|^u_steer\.egress_label_rd_data|return} { set kind "return register" }
    {__s?e?dfx|__sdfr|__dfr}  { set kind "other register" }
    {__(clk|dlygate|dlymetal)} { set kind "clock or delay" }
    {__(buf|inv)_}       { set kind buffer }
    default              { set kind logic }
  }
  dict incr kinds $kind
}

# density map, north row first
puts "cell area share of each ${bin} um bin, x from $x1 (columns) and y from $y2 down (lines)"
for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
  set row [format "%7.1f " [expr {$y1 + $j * $bin}]]
  for {set i 0} {$i < $columns} {incr i} {
    set used [expr {[dict exists $area $i,$j] ? [dict get $area $i,$j] : 0.0}]
    append row [format " %3.0f" [expr {100.0 * $used / ($bin * $bin)}]]
  }
  puts $row
}
puts "cells in the box by kind"
dict for {kind count} $kinds { puts [format "  %-16s %5d" $kind $count] }
