# Abstract and timing view of a hardened level at one corner

# Run once a corner, each in a session of its own: with several corners
# loaded, write_timing_model gives every view the slow clock-to-output and
# hides hold misses at the level above. VIEW_STAGE names the database
# (6_final by default, 3_place for a view that lets the top start early).
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
foreach lib $::env(VIEW_LIB) {
  read_liberty $lib
}
read_db $::env(VIEW_RESULTS)/$stage.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The block's own arcs must not include the driver that its SDC puts on
# every input, or the level above counts that driver twice. OpenSTA keeps a
# driving cell over a later set_drive, so the SDC is read without it.
if {$stage eq "6_final"} { set ::clock_tree_built 1 }
set source [open $::env(VIEW_SDC)]
set view_sdc $::env(VIEW_OUT)/view_$::env(VIEW_CORNER).sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $copy $line }
}
close $source
close $copy
source $view_sdc
file delete $view_sdc
set_drive 0 [all_inputs]

set spef $::env(VIEW_RESULTS)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_OUT)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib

# Abstract with antenna gate areas
if {$::env(VIEW_CORNER) eq "slow"} {
  # OpenROAD's abstract has no antenna values, so the level above could not
  # judge the wires that it routes into the block's inputs. Each input pin
  # gets the gate area of the cells that it drives inside, from the kit's LEF.
  set lef $::env(VIEW_OUT)/$::env(VIEW_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  set gate_area {}
  set kit_lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
  foreach line [split [read $kit_lef] \n] {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} { dict set gate_area $master/$pin $area }
  }
  close $kit_lef

  set pin_area {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set total 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[$iterm getInst] getMaster]
      set key [$key getName]/[[$iterm getMTerm] getName]
      if {[dict exists $gate_area $key]} { set total [expr {$total + [dict get $gate_area $key]}] }
    }
    if {$total == 0.0} { error "input [$bterm getName] drives no gate with an antenna area" }
    dict set pin_area [$bterm getName] $total
  }

  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $lef w]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} { set pin $name }
    if {[regexp {^\s*USE } $line] && [dict exists $pin_area $pin]} {
      puts $handle "    ANTENNAGATEAREA [format %.4f [dict get $pin_area $pin]] ;"
    }
    puts $handle $line
  }
  close $handle
  puts "Antenna gate areas on [dict size $pin_area] inputs"
}
