# Top-level power grid

# Supply nets
# The partitions' supply pins are VDD and VSS and the SRAMs' are vccd1 and
# vssd1. All of them join the top's VPWR and VGND.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {^u_part[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VGND -inst_pattern {^u_part[0-3]$} -pin_pattern {^VSS$} -ground
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# Grid of the top's own rows
# met1 rails and met4 straps stop at every macro, since partitions and SRAMs
# obstruct met1 to met4. The met5 straps run over the macros too and are the
# supply pins of the top.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Partitions
# via4 from the met5 straps onto the partitions' met4 strap pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dtwa_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}

# SRAMs
# via4 from the met5 straps onto the vertical met4 sides of each SRAM's ring
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
