# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]

set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL"} { error "scan enable port $enable_port not found" }
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_bterm connect $enable_net
}

# Scan inputs stay open until the chains are stitched after global
# placement. A flop without a twin stays out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]*)_([0-9]+)$} $name -> kind drive]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$twin eq "NULL"} { set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1] }
  if {$twin eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }

  # The twin has the same pins plus SCD and SCE, so odb cannot swap the
  # master in place. Build the twin beside it and move the connections.
  set inst_name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${inst_name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  set location [$inst getLocation]
  $scan setLocation [lindex $location 0] [lindex $location 1]
  $scan setOrient [$inst getOrient]
  odb::dbInst_destroy $inst
  $scan rename $inst_name
  incr swapped
}

puts "Scan: $swapped flops replaced by their scan twins"
if {[llength $kept]} {
  puts "Scan: [llength $kept] flops have no scan twin and stay out of the chains: [lrange $kept 0 9]"
}
