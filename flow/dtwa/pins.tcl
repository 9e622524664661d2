# Top-level pins by edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Port names matching any of the patterns, in bit order
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Clock at the middle of the north edge, on a met2 track
set met2 [$tech findLayer met2]
set pitch [ord::dbu_to_microns [$met2 getPitch]]
set offset [ord::dbu_to_microns [$met2 getOffset]]
set clock_x [expr {floor(($die_width / 2.0 - $offset) / $pitch) * $pitch + $offset}]
set pin_width [expr {2 * [ord::dbu_to_microns [$met2 getWidth]]}]
place_pin -pin_name clk -layer met2 -location [list $clock_x $die_height] \
  -pin_size [list $pin_width 1.0] -force_to_die_boundary

# Span between the SRAM rows
# The SRAM rows are flush with the core's west edge and come within 30 um of
# the east edge, so side pins stay between the rows, where their wires reach
# the logic without passing the macros.
set rows_south 0.0
set rows_north $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "dtwa_part"} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < [$die yMax]} {
    set rows_south [expr {max($rows_south, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set rows_north [expr {min($rows_north, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set span [format "%.2f-%.2f" [expr {$rows_south + 10.0}] [expr {$rows_north - 10.0}]]

# Ingress on the west edge, beside the front end
set west [ports ingress_*]
set_io_pin_constraint -pin_names $west -region left:$span

# Egress on the east edge, below the sensor keep-out
set east [ports egress_*]
set_io_pin_constraint -pin_names $east -region right:$span

# Resets, ring and test on the south edge
set south [ports rst_n ring_clk ring_rst_n ring_* scan_en test_mode scan_in* scan_out*]
set_io_pin_constraint -pin_names $south -region bottom:*

# Every port has an edge
set placed [concat clk $west $east $south]
set loose {}
foreach name [ports *] {
  if {$name ni $placed} { lappend loose $name }
}
if {[llength $loose]} { error "ports without an edge: $loose" }
