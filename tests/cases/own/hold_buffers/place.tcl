# Places the skewed flop pairs and repairs hold, writing a database for hold_buffers.tcl
lassign $argv netlist sdc odb
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_liberty $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_verilog $netlist
link_design [file rootname [file tail $netlist]]
read_sdc $sdc

initialize_floorplan -die_area {0 0 60 60} -core_area {5 5 55 55} -site unithd
make_tracks
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.5
detailed_placement

set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
write_db $odb
