# Timing repair after the clock tree

# Rules on every clock net above the leaf level
# The tree builder puts its double-spacing rule only on the upper levels of
# each tree, and the top's own trunk and H get none. Every other clock net
# that drives no register and no SRAM clock pin takes the same rule, so that
# long clock wires keep their distance from signal wires. A net into a
# partition's clock pin is no leaf, since the partition's tree lies below.
create_ndr -name CLOCK_TRUNK -spacing {li1 0.34 met1 0.28 met2 0.28 met3 0.6 met4 0.6 met5 3.2} \
  -width {li1 0.17 met1 0.14 met2 0.14 met3 0.3 met4 0.3 met5 1.6}
set trunk_rule [[ord::get_db_block] findNonDefaultRule CLOCK_TRUNK]
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || ([$master isBlock] && [$master getName] ne "dtwa_part")} { set leaf 1 }
  }
  if {$leaf} continue
  $net setNonDefaultRule $trunk_rule
  incr ruled
}
puts "Clock tree: CLOCK_TRUNK rule on $ruled clock nets"

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# here before repair. The flow runs with SKIP_CTS_REPAIR_TIMING for this.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
