# Copy of a placed partition with an output fault and an exchange pin fault that scripts/check_floorplan.tcl must catch

read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

# label_rd_queue driven by a delay cell 100 um north of its pin
set bterm [$block findBTerm label_rd_queue]
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
$driver setDoNotTouch 0
$driver setPlacementStatus PLACED
$driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_1]
lassign [$driver getLocation] x y
$driver setLocation $x [expr {$y + [ord::microns_to_dbu 100]}]

# bwd_out[15] moved to the first slot below the north-west corner, out of
# line with its partner bwd_in[15]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
place_pin -pin_name {bwd_out[15]} -layer met3 -location [list 0.0 [expr {$height - 4.0}]] \
  -pin_size {1.0 0.6} -force_to_die_boundary

write_db $::env(CASE_DB_OUT)
