# Extraction of a routed database at both corners, for the ECO stages

# The technology LEF gives the cuts no resistance, so extract with the kit's
# values, as sign-off does. Extraction rewrites the wires in memory and
# DRT-1010 then stops the router on them, so the parasitics of the routed
# database come from a session of their own (ECO_EXTRACT=1), and the ECO's
# own are extracted only after its database has been written.
proc extract {work name} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.max.calibre
  write_spef $work/${name}_slow.spef
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.min.calibre
  write_spef $work/${name}_fast.spef
}

