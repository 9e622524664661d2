# Boundary cells beside the pins

# Each output leaves on a buf_4 beside its pin, sized for the boundary load
# of the partition budget and kept from later repair, so that hold repair
# can never make a delay cell the last driver of a port. Each input buffer
# is moved beside its pin too, so that the top sees one short stub and a
# buffer input behind every pin.
set block [ord::get_db_block]
set core [$block getCoreArea]

# corner blockages of the floorplan
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

proc beside_pin {bterm master} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  return [list $x $y]
}

proc is_buffer {inst} {
  return [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]
}

set outputs 0
set inputs 0
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [regsub -all {[][]} [$bterm getName] _]

  # outputs
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set alone [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1}]
    if {$driver ne "" && $alone && [is_buffer $driver]} {
      if {[$driver getMaster] ne $driver_master} { $driver swapMaster $driver_master }
    } else {
      set driver [odb::dbInst_create $block $driver_master port_driver_$name]
      set port_net [odb::dbNet_create $block port_driver_${name}_out]
      $bterm disconnect
      $bterm connect $port_net
      [$driver findITerm A] connect $net
      [$driver findITerm X] connect $port_net
      set net $port_net
    }
    $driver setLocation {*}[beside_pin $bterm $driver_master]
    $driver setPlacementStatus PLACED
    lappend kept $driver $net
    incr outputs
    continue
  }

  # inputs
  if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $buffer]} continue
    $buffer setLocation {*}[beside_pin $bterm [$buffer getMaster]]
    $buffer setPlacementStatus PLACED
    incr inputs
  }
}
# Exchange corners
# The 32 cells of a corner would all land on the corner itself and be spread
# by legalization in no order. Instead they take the free sites of the
# cleared square nearest the corner, the cell of the pin nearest the corner
# first, so that each stays close to its own pin.
set square [ord::microns_to_dbu 25.0]
foreach {patterns corner_x} [list {fwd_in* bwd_out*} [$core xMin] {fwd_out* bwd_in*} [$core xMax]] {
  set corner_y [$core yMax]
  set cells {}
  foreach bterm [$block getBTerms] {
    if {![string match [lindex $patterns 0] [$bterm getName]] && ![string match [lindex $patterns 1] [$bterm getName]]} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] { set cell [$iterm getInst] }
    set pin_box [$bterm getBBox]
    set distance [expr {abs([$pin_box xMin] - $corner_x) + abs([$pin_box yMin] - $corner_y)}]
    lappend cells [list $cell $distance]
  }
  set cells [lsort -integer -index 1 $cells]

  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend taken [$inst getBBox] }
  }
  set slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $corner_y || [$box yMin] < $corner_y - $square} continue
    set site [$row getSpacing]
    set width [$driver_master getWidth]
    for {set offset 0} {$offset + $width <= $square} {incr offset $site} {
      set x [expr {$corner_x == [$core xMin] ? [$box xMin] + $offset : [$box xMax] - $offset - $width}]
      set free 1
      foreach tap $taken {
        if {$x < [$tap xMax] && $x + $width > [$tap xMin] && [$box yMin] < [$tap yMax] && [$box yMax] > [$tap yMin]} { set free 0 }
      }
      if {!$free} continue
      set distance [expr {abs($x - $corner_x) + abs([$box yMax] - $corner_y)}]
      lappend slots [list $x [$box yMin] [$row getOrient] $distance]
    }
  }
  set slots [lsort -integer -index 3 $slots]

  # Sites are claimed whole cells apart, nearest first.
  set used {}
  foreach entry $cells {
    set cell [lindex $entry 0]
    set width [[$cell getMaster] getWidth]
    foreach slot $slots {
      lassign $slot x y orient
      set clash 0
      foreach box $used {
        lassign $box ux uy uw
        if {$y == $uy && $x < $ux + $uw && $x + $width > $ux} { set clash 1; break }
      }
      if {$clash} continue
      lappend used [list $x $y $width]
      $cell setOrient $orient
      $cell setLocation $x $y
      break
    }
  }
}

# global_connect skips cells kept from repair, so their supplies come first.
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
puts "Port drivers: $outputs outputs on buf_4 beside their pins, $inputs input buffers moved beside their pins"
