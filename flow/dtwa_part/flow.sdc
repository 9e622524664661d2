# dtwa_part constraints for the implementation flow

# Take the functional constraints and free scan_en and test_mode again, so
# that placement and repair also time the shift paths and fix their hold.
source $::env(PROJECT_ROOT)/flow/dtwa_part/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
