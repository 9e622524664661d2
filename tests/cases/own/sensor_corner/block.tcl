# Small block with the sensor keep-out obstructed, and its abstract as write_views.tcl writes it
lassign $argv netlist out pin_place
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_verilog $netlist
link_design tiny_top

initialize_floorplan -die_area {0 0 400 300} -core_area {10 10 390 290} -site unithd
make_tracks
if {$pin_place eq "corner"} {
  place_pin -pin_name y -layer met3 -location {400 200} -pin_size {0.8 0.3}
}
place_pins -hor_layers met3 -ver_layers met2

# Keep-out of 180 x 150 um at the north-east corner
set block [ord::get_db_block]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [ord::microns_to_dbu 220] [ord::microns_to_dbu 150] \
    [ord::microns_to_dbu 400] [ord::microns_to_dbu 300]
}

set flop [$block findInst u_flop]
$flop setLocation [ord::microns_to_dbu 50] [ord::microns_to_dbu 10.88]
$flop setPlacementStatus PLACED

file mkdir $out
write_db $out/6_final.odb
write_abstract_lef -bloat_occupied_layers $out/tiny_top.lef
