# Slack at the SRAM pins under the mode's derates, and the SRAM derates that bring it to zero, one mode and corner a run
if {[lsearch -exact $argv -odb] < 0} {
  set required {-top -part -top_spef -part_spef -sdc -mode -corner}
} else {
  set required {-odb -part_lib -sdc -mode -corner -clock_tree}
}
source [file join [file dirname [info script]] flat_load.tcl]
set label "$arg(-mode) $arg(-corner)"

# SRAM pins
set srams [get_cells -hierarchical -quiet * -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] == 0} {
  fail "no SRAM instance in the design"
}
set names {}
foreach sram $srams {
  lappend names [get_property $sram ref_name]
}
set sram_cells {}
foreach name [lsort -unique $names] {
  lappend sram_cells {*}[get_lib_cells */$name]
}
set outputs [get_pins -of_objects $srams -filter "direction == output"]
set inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {![regexp {/clk[01]$} [get_full_name $pin]]} {
    lappend inputs $pin
  }
}

# Worst path out of or into an SRAM, as {slack startpoint endpoint}
proc worst_sram_path {delay} {
  global outputs inputs
  set worst {}
  foreach through [list [list -through $outputs] [list -to $inputs]] {
    foreach path [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_property $path startpoint] [get_property $path endpoint]]
      }
    }
  }
  return $worst
}

proc path_slack {delay from to} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -through $from -to $to -group_path_count 1] {
    set slack [get_property $path slack]
  }
  if {$slack eq ""} {
    fail "the path from [get_full_name $from] to [get_full_name $to] is lost"
  }
  return $slack
}

proc describe {path} {
  lassign $path slack from to
  return "[get_full_name $from] to [get_full_name $to]"
}

proc set_sram_derates {late early} {
  global sram_cells
  set_timing_derate -late -cell_delay $late $sram_cells
  set_timing_derate -late -cell_check $late $sram_cells
  set_timing_derate -early -cell_delay $early $sram_cells
  set_timing_derate -early -cell_check $early $sram_cells
}

# Under the mode's own derates
set setup [worst_sram_path max]
set hold [worst_sram_path min]
if {$setup eq "" || $hold eq ""} {
  fail "$label has no constrained setup or hold path at an SRAM"
}
report_checks -path_delay max -through $outputs -group_path_count 2
report_checks -path_delay max -to $inputs -group_path_count 2
report_checks -path_delay min -through $outputs -group_path_count 2
report_checks -path_delay min -to $inputs -group_path_count 2
foreach kind {setup hold} {
  puts [format "sram margin %s: worst %s %.3f ns, %s" $label $kind [lindex [set $kind] 0] [describe [set $kind]]]
}

# Zero slack
# Each path's slack is linear in the derate of its SRAM arc, and the worst is
# the least of those lines, so a secant from two trial factors settles in a
# few steps. Setup sees only the late factors and hold only the early ones,
# so both searches share each timing update.
set tolerance 0.001
set points(setup) {}
set points(hold) {}
set trial(setup) 1.0
set trial(hold) 1.0
set done(setup) 0
set done(hold) 0
set own(setup) {}
set own(hold) {}
for {set step 0} {$step < 12} {incr step} {
  set_sram_derates $trial(setup) $trial(hold)
  foreach kind {setup hold} delay {max min} {
    if {$step < 2} {
      lassign [set $kind] slack from to
      lappend own($kind) [list $trial($kind) [path_slack $delay $from $to]]
    }
    if {$done($kind)} continue
    set path [worst_sram_path $delay]
    lappend points($kind) [list $trial($kind) {*}$path]
    if {abs([lindex $path 0]) < $tolerance} {
      set done($kind) 1
      continue
    }
    if {[llength $points($kind)] == 1} {
      set trial($kind) [expr {$kind eq "setup" ? 2.0 : 0.5}]
      continue
    }
    lassign [lindex $points($kind) end-1] f0 s0
    lassign [lindex $points($kind) end] f1 s1
    if {$s1 == $s0} {
      fail "the worst SRAM $kind slack does not change with the SRAM derate"
    }
    set next [expr {$f1 - $s1 * ($f1 - $f0) / ($s1 - $s0)}]
    if {$kind eq "hold" && $next <= 0} {
      # Even with no delay and no hold time at the SRAM, the path keeps its slack.
      if {$f1 == 0.0} {
        set done($kind) 2
        continue
      }
      set next 0.0
    }
    set trial($kind) $next
  }
  if {$done(setup) && $done(hold)} break
}
if {!$done(setup) || !$done(hold)} {
  fail "the zero-slack search did not settle in $step steps"
}

# The worst path's own slack is a line in the factor
foreach kind {setup hold} side {late early} {
  lassign [lindex $own($kind) 0] f0 s0
  lassign [lindex $own($kind) 1] f1 s1
  if {$s1 == $s0} {
    fail "the worst SRAM $kind path does not change with the SRAM derate"
  }
  set zero [expr {$f0 - $s0 * ($f1 - $f0) / ($s1 - $s0)}]
  set path [describe [set $kind]]
  if {$kind eq "hold" && $zero <= 0} {
    set kept [expr {$s0 - $f0 * ($s1 - $s0) / ($f1 - $f0)}]
    puts [format "sram margin %s: worst %s path keeps %.3f ns with the SRAM %s derate at 0, %s" \
            $label $kind $kept $side $path]
  } else {
    puts [format "sram margin %s: worst %s path reaches zero at an SRAM %s derate of %.3f, %s" \
            $label $kind $side $zero $path]
  }
}

# First SRAM path of all to reach zero
foreach kind {setup hold} side {late early} {
  lassign [lindex $points($kind) end] factor slack from to
  set path "[get_full_name $from] to [get_full_name $to]"
  if {$done($kind) == 2} {
    puts [format "sram margin %s: every %s path keeps %.3f ns or more with the SRAM %s derate at 0, least %s" \
            $label $kind $slack $side $path]
  } else {
    puts [format "sram margin %s: first %s path to reach zero does so at an SRAM %s derate of %.3f, %s" \
            $label $kind $side $factor $path]
  }
}

if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
  fail "negative slack at an SRAM in $label"
}

# The SDC keeps the SRAMs' typical hold time, which is negative, and the
# sign-off would take a factor that brings it towards zero as a relief. Every
# SRAM hold path must therefore meet hold with the SRAM's hold time and read
# delay at zero, which covers any corner where the hold time stays negative.
if {$done(hold) != 2} {
  fail "an SRAM hold path fails with the SRAM's hold time at zero in $label"
}
puts "PASS: sram margin $label"
