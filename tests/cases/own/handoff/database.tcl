# Writes the small block's netlist as a database for the hand-off constraint writer
lassign $argv netlist odb
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_verilog $netlist
link_design [file rootname [file tail $netlist]]
write_db $odb
