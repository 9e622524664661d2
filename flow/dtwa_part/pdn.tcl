# Partition power grid

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1 under every row and straps on met4, which are also the
# supply pins. The top drops onto them from its met5 straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core_grid -layers {met1 met4}
