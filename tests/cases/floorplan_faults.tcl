# Copy of a placed top level with floorplan faults that scripts/check_floorplan.tcl must catch

read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

proc find_macro {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $prefix* [$inst getName]]} { return $inst }
  }
  error "no macro $prefix"
}

# u_dist2 turned back to R0, so port 1 faces the die edge
set sram [find_macro u_dist2]
set box [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation [$box xMin] [$box yMin]

# u_part1 moved 20 um east, widening its channel to about 50 um
set partition [find_macro u_part1]
set box [$partition getBBox]
$partition setPlacementStatus PLACED
$partition setLocation [expr {[$box xMin] + [ord::microns_to_dbu 20]}] [$box yMin]

# One flop inside the keep-out, and one clock buffer beside it
set corner_x [expr {[$die xMax] - [ord::microns_to_dbu 100]}]
set corner_y [expr {[$die yMax] - [ord::microns_to_dbu 100]}]
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 0 && [string match *__sdf* [[$inst getMaster] getName]]} {
    $inst setLocation $corner_x $corner_y
    incr moved
  }
}
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set buffer [odb::dbInst_create $block $master fault_clock_buffer]
$buffer setLocation [expr {$corner_x - [ord::microns_to_dbu 100]}] $corner_y
$buffer setPlacementStatus PLACED

# One detour buffer against the keep-out's placement margin
foreach inst [$block getInsts] {
  if {[string match feed_* [$inst getName]]} {
    set margin_x [expr {[$die xMax] - [ord::microns_to_dbu 210]}]
    $inst setLocation [expr {$margin_x - [[$inst getMaster] getWidth]}] [expr {[$die yMax] - [ord::microns_to_dbu 170]}]
    break
  }
}

# egress_ready moved to the west edge
place_pin -pin_name egress_ready -layer met3 -location {0 1000} -pin_size {1.0 0.6} -force_to_die_boundary

write_db $::env(CASE_DB_OUT)
