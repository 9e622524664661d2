# Partition pins by edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Port names of a bus in bit order, so that neighbouring bits sit together.
proc bus_pins {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc track_pitch {layer} {
  return [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
}

# Place pins one after another along an edge, from a start coordinate
# in steps of the given pitch. North and south pins run west to east,
# west and east pins run north to south.
proc place_row {names edge start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set horizontal [expr {$edge in {north south}}]
  set layer [expr {$horizontal ? "met2" : "met3"}]
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set size [expr {$horizontal ? [list [expr {2 * $width}] 1.0] : [list 1.0 [expr {2 * $width}]]}]
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0.0] }
      west { set location [list 0.0 $position] }
      east { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$horizontal ? $position + $pitch : $position - $pitch}]
  }
}

# plane buses on the south edge
# The south edge faces a macro row. Queue traffic is kept to the west,
# distance in the middle and label to the east, each request beside its return.
set south {}
foreach pattern {
  queue_push_valid queue_push_data*
  dist_wr_valid dist_wr_bank* dist_wr_addr* dist_wr_data*
  dist_rd_valid dist_rd_bank* dist_rd_addr* dist_rd_data*
  label_wr_valid label_wr_addr* label_wr_seed* label_wr_data*
  label_rd_valid label_rd_queue label_rd_addr* label_rd_data*
} {
  lappend south {*}[bus_pins $pattern]
}
set vertical_pitch [track_pitch met2]
set span [expr {$die_width - 40.0}]
set pitch [expr {floor($span / [llength $south] / $vertical_pitch)}]
if {$pitch > 4} { set pitch 4 }
if {$pitch < 2} { error "[llength $south] plane bus pins do not fit the south edge" }
set pitch [expr {$pitch * $vertical_pitch}]
set start [expr {($die_width - $pitch * ([llength $south] - 1)) / 2.0}]
place_row $south south $start $pitch
puts "South edge: [llength $south] pins at [format %.2f $pitch] um"

# lane exchange at the north ends of the short edges
# Slot k has the same height on both edges, so facing partitions line up
# and every wire across a channel is straight. Where the chain turns between
# u_part1 (R0) and u_part2 (R180), both pins of a wire lie on the same side
# of the block, mirrored about the central channel, and the wire runs the
# channel plus both pins' distances from their corners, up to 122 um. Plans
# that shortened those wires crossed the facing wires in the channels or put
# pins on the central channel, and the top's global route overflowed with
# both, so the turn's length is met by the drivers and load limit instead.
set horizontal_pitch [expr {2 * [track_pitch met3]}]
set top [expr {$die_height - 4.0}]
place_row [concat [bus_pins fwd_in*] [bus_pins bwd_out*]] west $top $horizontal_pitch
place_row [concat [bus_pins fwd_out*] [bus_pins bwd_in*]] east $top $horizontal_pitch

# Exchange corners kept clear
# Each north corner takes 16 output drivers and 16 input buffers beside the
# 32 pins of its short edge. Left to legalization among the placed logic,
# four buf_8 drivers came 33 to 44 um from their pins, so global placement
# keeps a 20 um strip along the top 50 um of each short edge free, and
# port_drivers.tcl removes the blockages before it places those cells.
set core [$block getCoreArea]
set strip_width [ord::microns_to_dbu 20.0]
set strip_height [ord::microns_to_dbu 50.0]
foreach x [list [$core xMin] [expr {[$core xMax] - $strip_width}]] {
  odb::dbBlockage_create $block $x [expr {[$core yMax] - $strip_height}] [expr {$x + $strip_width}] [$core yMax]
}

# clock at the middle of the north edge
set middle [expr {$die_width / 2.0}]
place_row clk north $middle 0.0

# control and test beside the clock
# Control comes in west of the clock and test east of it, with a few
# tracks left free on each side of the clock pin.
set pitch [expr {4 * $vertical_pitch}]
set control [concat [bus_pins ctl_*] [bus_pins rst_n] [bus_pins part_id*]]
set test [concat [bus_pins scan_en] [bus_pins test_mode] [bus_pins scan_in*] [bus_pins scan_out*]]
place_row $control north [expr {$middle - 3.0 * $pitch - $pitch * [llength $control]}] $pitch
place_row $test north [expr {$middle + 3.0 * $pitch}] $pitch

# every pin placed
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$bterm getName] }
}
if {[llength $loose]} { error "pins without a place: $loose" }
