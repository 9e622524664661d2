# Extraction of a routed level with the kit's maximum and minimum rules
foreach key {RC_ROUTED_ODB RC_OUT PROJECT_ROOT} {
  if {![info exists ::env($key)]} { puts "rc_correlation: $key is not set"; exit 1 }
}
read_db $::env(RC_ROUTED_ODB)
source $::env(PROJECT_ROOT)/flow/common/eco_extract.tcl
extract $::env(RC_OUT) extracted
