# dtwa: clock-pin slew at the typical corner, for the ECO rounds
#
# Sign-off holds every clock pin to 150 ps of slew at
# the typical corner, which the ECO's own corners (slow and fast) do not
# judge. This session reads a routed database at the typical corner alone,
# extracts it with the kit's nominal rules and the via resistances that
# flow/common/eco_extract.tcl gives, and writes CLOCK_SLEW_OUT:
#   line 1: the number of clock pins over CLOCK_SLEW_LIMIT (ns) and the
#           number of clock pins read
#   then one line per clock net that has a pin over it:
#           net, driver instance, driver master, worst slew (ns), pins over
# The ECO's next round mends the nets listed (flow/dtwa/eco.tcl). The limit
# lies below sign-off's bar by a margin for the difference between
# this extraction and sign-off's own. Only standard-cell clock pins count.

foreach name {CLOCK_SLEW_ODB CLOCK_SLEW_OUT CLOCK_SLEW_LIMIT PART_VIEWS SRAM_VIEWS PROJECT_ROOT NUM_CORES} {
  if {![info exists ::env($name)]} { error "clock_slew: $name is not set" }
}
set_thread_count $::env(NUM_CORES)
set limit $::env(CLOCK_SLEW_LIMIT)

set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(PART_VIEWS)/dtwa_part_typ.lib
set srams [glob -nocomplain $::env(SRAM_VIEWS)/*_TT_1p8V_25C.lib]
if {[llength $srams] != 2} { error "clock_slew: expected two SRAM views in $::env(SRAM_VIEWS), found [llength $srams]" }
foreach lib $srams { read_liberty $lib }
read_db $::env(CLOCK_SLEW_ODB)

set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
# The extraction alone leaves the timer with pin loads only: the parasitics
# reach it through a SPEF file.
write_spef $::env(CLOCK_SLEW_OUT).spef
read_spef $::env(CLOCK_SLEW_OUT).spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/dtwa/func.sdc
set_propagated_clock [all_clocks]

# Register clock pins; the SRAMs' and the partitions' clock pins are held
# to the constraints' transition limit instead (signoff/dtwa.toml, listed
# macro pins), as sign-off's clock slew check leaves them out.
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} { lappend pins $pin }
}
if {[llength $pins] == 0} { error "clock_slew: no clock pin found" }
set over 0
set nets [dict create]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "clock_slew: no slew at [get_full_name $pin]" }
  if {$slew <= $limit} continue
  incr over
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $nets $net]} {
    lassign [dict get $nets $net] worst count
    dict set nets $net [list [expr {max($worst, $slew)}] [incr count]]
  } else {
    dict set nets $net [list $slew 1]
  }
}

set block [ord::get_db_block]
set lines [list "$over [llength $pins]"]
dict for {name entry} $nets {
  lassign $entry worst count
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} { error "clock_slew: net $name is not in the block" }
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "clock_slew: net $name has no driving cell" }
  lappend lines [format "%s %s %s %.4f %d" $name [$driver getName] [[$driver getMaster] getName] $worst $count]
}
set handle [open $::env(CLOCK_SLEW_OUT) w]
puts $handle [join $lines \n]
close $handle
puts "clock_slew: $over of [llength $pins] clock pins over [format %.3f $limit] ns at tt, on [dict size $nets] nets"
foreach line [lrange $lines 1 end] { puts "clock_slew: $line" }
