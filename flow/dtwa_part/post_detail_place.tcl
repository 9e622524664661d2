# After legalization

source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl

# Output drivers stay where legalization put them beside their pins. Left
# PLACED, later legalization round the clock tree and hold buffers pushed a
# few of them up to 36 um inward.
set firm 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setPlacementStatus FIRM
      incr firm
    }
  }
}
puts "Port drivers: $firm output drivers fixed in place"
