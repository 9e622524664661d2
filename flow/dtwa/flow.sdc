# dtwa constraints for the implementation flow

# The functional constraints with scan_en and test_mode freed again, so that
# placement and repair also see the shift paths and fix their hold.
source $::env(PROJECT_ROOT)/flow/dtwa/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Reset removal
# In shift the reset synchronizers pass rst_n and ring_rst_n straight to the
# flops, and the removal checks from the pins count. Functional mode bounds
# the pins without a hold check, so the flow sees them here, from a zero
# delay at the pins in their own domains.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay -min 0.0 -clock [get_clocks clk] [get_ports rst_n]
set_input_delay -min 0.0 -clock [get_clocks ring_clk] [get_ports ring_rst_n]
