# Hand-off netlists of one level, with and without supply pins

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
puts "Netlists of [$block getName] from $::env(HANDOFF_ODB)"

# Cells without a signal pin (taps, decaps, fill) stay out of the logical
# netlist. The netlist with supply pins keeps them, since layout versus
# schematic needs them on the grid. Well pins count as supplies by name,
# because the kit's LEF leaves the use of a few of them unset.
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {VPB VNB}} { incr signals }
  }
  if {$signals == 0} { lappend physical $name }
}
puts "Cells left out of the logical netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).v
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST).pg.v
