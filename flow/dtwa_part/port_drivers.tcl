# Boundary cells beside the pins

# Each output leaves on a buf_4 (a buf_8 on the exchange) beside its pin,
# sized for the boundary load of the partition budget and kept from later
# repair, so that hold repair can never make a delay cell the last driver
# of a port. Each input buffer
# is moved beside its pin too, so that the top sees one short stub and a
# buffer input behind every pin.
set block [ord::get_db_block]
set core [$block getCoreArea]

# strips kept clear by the floorplan
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

# The exchange outputs drive wires of up to 122 um at the turn of the chain
# (partition budget, section Lane exchange), so they leave on a buf_8.
set exchange_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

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
    set master [expr {[regexp {^(fwd|bwd)_out\[} [$bterm getName]] ? $exchange_master : $driver_master}]
    set alone [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1}]
    if {$driver ne "" && $alone && [is_buffer $driver]} {
      if {[$driver getMaster] ne $master} { $driver swapMaster $master }
    } else {
      set driver [odb::dbInst_create $block $master port_driver_$name]
      set port_net [odb::dbNet_create $block port_driver_${name}_out]
      $bterm disconnect
      $bterm connect $port_net
      [$driver findITerm A] connect $net
      [$driver findITerm X] connect $port_net
      set net $port_net
    }
    $driver setLocation {*}[beside_pin $bterm $master]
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
# global_connect skips cells kept from repair, so their supplies come first.
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
puts "Port drivers: $outputs outputs on buf_4 or buf_8 beside their pins, $inputs input buffers moved beside their pins"
