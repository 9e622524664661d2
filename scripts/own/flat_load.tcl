# Both levels linked flat in OpenSTA at one corner, or the top's database in OpenROAD, for the own timing checks

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Arguments
array set arg {-top_module dtwa -part_module dtwa_part}
if {[llength $argv] % 2} {
  fail "arguments must come as option and value pairs"
}
array set arg $argv
foreach key $required {
  if {![info exists arg($key)]} {
    fail "missing argument $key"
  }
}
foreach key {-top -part -top_spef -part_spef -sdc -odb -part_lib} {
  if {[info exists arg($key)] && ![file readable $arg($key)]} {
    fail "cannot read $arg($key) (given as $key)"
  }
}

# Libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$arg(-corner).lib
if {![file readable $cell_lib]} {
  fail "no kit library for corner $arg(-corner)"
}
read_liberty $cell_lib
set sram_libs [glob -nocomplain $kit/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib]
if {[llength $sram_libs] != 2} {
  fail "expected the two SRAM libraries, found [llength $sram_libs]"
}
foreach lib $sram_libs {
  read_liberty $lib
}

# Placed or routed database, partitions by their timing view, with the
# top's SPEF if one is given and parasitics estimated from placement if not
if {[info exists arg(-odb)]} {
  read_liberty $arg(-part_lib)
  read_db $arg(-odb)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set ::env(SIGNOFF_MODE) $arg(-mode)
  set ::clock_tree_built [expr {$arg(-clock_tree) eq "yes"}]
  read_sdc $arg(-sdc)
  if {[llength [all_clocks]] == 0} {
    fail "$arg(-sdc) defines no clock"
  }
  if {[info exists arg(-top_spef)]} {
    read_spef $arg(-top_spef)
    puts "note: top parasitics from $arg(-top_spef), partitions by their timing view, clock tree $arg(-clock_tree)"
  } else {
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement, clock tree $arg(-clock_tree)"
  }
  return
}

# Netlists, partitions expanded
read_verilog $arg(-part)
read_verilog $arg(-top)
if {![link_design $arg(-top_module)]} {
  fail "cannot link $arg(-top_module)"
}
set partitions [get_cells -quiet * -filter "ref_name == $arg(-part_module)"]
if {[llength $partitions] == 0} {
  fail "no instance of $arg(-part_module) in $arg(-top_module)"
}
foreach partition $partitions {
  if {[llength [get_cells -quiet [get_full_name $partition]/*]] == 0} {
    fail "[get_full_name $partition] is not expanded"
  }
}

# Parasitics of both levels
read_spef $arg(-top_spef)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $arg(-part_spef)
}

# A driver without a net or without loads is an open output and needs no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object ne ""} {
    set net [get_nets -quiet -of_objects $object]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] driven nets have no parasitics, first [lrange $missing 0 4]"
}
if {[regexp {Found ([1-9][0-9]*) partially unannotated} $annotation -> count]} {
  fail "$count nets are only partly annotated"
}

# Constraints of the mode
set ::env(SIGNOFF_MODE) [expr {[info exists arg(-mode)] ? $arg(-mode) : "func"}]
set ::clock_tree_built 1
read_sdc $arg(-sdc)
if {[llength [all_clocks]] == 0} {
  fail "$arg(-sdc) defines no clock"
}
set_propagated_clock [all_clocks]
