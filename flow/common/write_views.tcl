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

# Port limits of the boundary budget, taken from the SDC as it is read: the
# input transitions always, the output loads only with VIEW_LOAD_LIMITS set
# (the partition's budget). A design-wide limit names the design by a plain
# string, which is no port, so it is passed on without a lookup.
set ::port_loads {}
set ::port_transitions {}
proc port_names {objects} {
  set names {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} { lappend names [get_full_name $object] }
  }
  return $names
}
rename set_load sdc_set_load
proc set_load {args} {
  foreach name [port_names [lindex $args end]] { dict set ::port_loads $name [lindex $args end-1] }
  sdc_set_load {*}$args
}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  foreach name [port_names [lindex $args end]] { dict set ::port_transitions $name [lindex $args end-1] }
  sdc_set_max_transition {*}$args
}
source $view_sdc
file delete $view_sdc
rename set_load ""
rename sdc_set_load set_load
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition
if {![info exists ::env(VIEW_LOAD_LIMITS)]} {
  set ::port_loads {}
}

# The view's input arcs are scalars at one transition. Each input is
# characterized with the largest transition that it may see on the late
# paths and with an ideal edge on the early ones, so that every arc stays on
# the safe side anywhere in that range: setup and the late clock insertion
# at the largest transition, hold and the early insertion at none. The
# largest transition is the SDC's port limit where the constraints set one,
# and else the level's budget for a clock input (VIEW_CLOCK_TRANSITION) or
# for any other input (VIEW_INPUT_TRANSITION), in ns. An input without one
# stops the view, and each input pin of the view carries its figure as
# max_transition.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set budget [expr {$name in $clock_ports ? "VIEW_CLOCK_TRANSITION" : "VIEW_INPUT_TRANSITION"}]
  if {![dict exists $::port_transitions $name]} {
    if {![info exists ::env($budget)] || ![string is double -strict $::env($budget)] || $::env($budget) <= 0} {
      error "input $name has no transition budget: the constraints set no port limit on it and $budget is not a positive number"
    }
    dict set ::port_transitions $name $::env($budget)
  }
  set_input_transition -max [dict get $::port_transitions $name] $port
}

# A routed view reads the extraction of its own corner; a placed one has
# only the placement estimate.
if {[info exists ::env(VIEW_SPEF)]} {
  if {![file readable $::env(VIEW_SPEF)]} { error "no parasitics $::env(VIEW_SPEF)" }
  read_spef $::env(VIEW_SPEF)
} elseif {$stage ne "3_place"} {
  error "a view of $stage needs VIEW_SPEF"
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set view_lib $::env(VIEW_OUT)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $view_lib

# write_timing_model leaves a hardened block's own insertion out of a clock
# pin's insertion where that block's clock pin is the latest sink: on the
# top it wrote a late insertion of 2.79 ns at ss, the arrival at a
# partition's pin, for 5.27 ns with the partition's insertion. Each clock
# pin's insertion is therefore taken from the timer's clock latency with the
# blocks' internal latency, without derates as the model's own figures are,
# and put in place of the model's where they differ by more than 1 ps.
unset_timing_derate
set insertion {}
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set edge ""
  set found 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from edge]} continue
    if {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      foreach source [get_property $clock sources] {
        dict set insertion [get_full_name $source] min_clock_tree_path cell_$edge $early
        dict set insertion [get_full_name $source] max_clock_tree_path cell_$edge $late
      }
      set edge ""
      incr found
    }
  }
  if {$found != 2} { error "clock latency of [get_name $clock] not read: $report" }
}

# Each input pin may see at most the transition that it was characterized
# at, and each output pin of a budgeted level may carry at most its budgeted
# load, so the view holds the level above to them.
set handle [open $view_lib]
set lines [split [read $handle] \n]
close $handle
set cap_scale 1.0
set time_scale 1.0
set pin ""
set bus ""
set limits 0
set kind ""
set arc ""
set text {}
foreach line $lines {
  if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind]} {}
  if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> arc]} {}
  if {[dict exists $insertion $pin $kind $arc] && [regexp {^(\s*)values\s*\(\s*"([-0-9.eE]+)"\s*\)\s*;} $line -> indent value]} {
    set figure [expr {[dict get $insertion $pin $kind $arc] / $time_scale}]
    if {abs($figure - $value) > 0.001 / $time_scale} {
      puts "Clock insertion of $pin, $kind $arc: [format %.5f $figure] in place of the model's $value"
      set line "${indent}values(\"[format %.5f $figure]\");"
    }
    set arc ""
  } elseif {$kind in {min_clock_tree_path max_clock_tree_path} && [regexp {^\s*values\s*\(} $line]} {
    error "no clock latency to compare with $kind of $pin"
  }
  if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $line -> value unit]} {
    set cap_scale [expr {[dict get {ff 1e-3 pf 1.0} [string tolower $unit]] * $value}]
  }
  if {[regexp {time_unit\s*:\s*"?([0-9.]+)(\w+)"?} $line -> value unit]} {
    set time_scale [expr {[dict get {ps 1e-3 ns 1.0} [string tolower $unit]] * $value}]
  }
  if {[regexp {^\s*bus\s*\(\s*"?([^")]+)"?\s*\)} $line -> bus]} { set pin "" }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {}
  lappend text $line
  if {![regexp {^(\s*)direction\s*:\s*(input|output)\s*;} $line -> indent direction]} continue
  set name [expr {$pin ne "" ? $pin : "$bus\[0\]"}]
  if {$direction eq "output" && [dict exists $::port_loads $name]} {
    lappend text "${indent}max_capacitance : [format %.4f [expr {[dict get $::port_loads $name] / $cap_scale}]];"
    incr limits
  }
  if {$direction eq "input" && [dict exists $::port_transitions $name]} {
    lappend text "${indent}max_transition : [format %.4f [expr {[dict get $::port_transitions $name] / $time_scale}]];"
    incr limits
  }
}
set handle [open $view_lib w]
puts -nonewline $handle [join $text \n]
close $handle
puts "Boundary limits on $limits pins or buses"

# Abstract with antenna areas
if {$::env(VIEW_CORNER) eq "slow"} {
  # OpenROAD's abstract has no antenna values, so the level above could not
  # judge the wires that it routes across the block's edge. Each input pin
  # gets the gate area of the cells that it drives inside, and each output
  # the diffusion area of its driver, from the kit's LEF. Without the
  # driver's diffusion an output's wire counts as unprotected, and the level
  # above hangs diodes on short nets that need none.
  set lef $::env(VIEW_OUT)/$::env(VIEW_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  set gate_area {}
  set diff_area {}
  set kit_lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
  foreach line [split [read $kit_lef] \n] {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} { dict set gate_area $master/$pin $area }
    if {[regexp {ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} { dict set diff_area $master/$pin $area }
  }
  close $kit_lef

  set pin_area {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} continue
    set total 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {$direction eq "INPUT" && [dict exists $gate_area $key]} { set total [expr {$total + [dict get $gate_area $key]}] }
      if {$direction eq "OUTPUT" && [$iterm isOutputSignal] && [dict exists $diff_area $key]} { set total [expr {$total + [dict get $diff_area $key]}] }
    }
    # An output driven by a macro keeps no diffusion area, which only makes
    # its wire's check stricter.
    if {$total == 0.0 && $direction eq "OUTPUT"} continue
    if {$total == 0.0} { error "input [$bterm getName] drives no gate with an antenna area" }
    dict set pin_area [$bterm getName] [list [expr {$direction eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}] $total]
  }

  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $lef w]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} { set pin $name }
    if {[regexp {^\s*USE } $line] && [dict exists $pin_area $pin]} {
      lassign [dict get $pin_area $pin] keyword area
      puts $handle "    $keyword [format %.4f $area] ;"
    }
    puts $handle $line
  }
  close $handle
  set inputs [llength [lsearch -all -index 0 [dict values $pin_area] ANTENNAGATEAREA]]
  puts "Antenna areas on $inputs inputs and [expr {[dict size $pin_area] - $inputs}] outputs"
}
