# Writes the run-time views of the plane SRAMs into the folder given as argument

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

# A view is written only when its text changes, so that its date does not
# start the flow again.
proc write_view {path text} {
  if {[file exists $path]} {
    set handle [open $path]
    set old [read $handle]
    close $handle
    if {$old eq $text} return
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {

  # LEF with a gate area on every input
  # The kit's LEF states no antenna values, so check_antennas cannot see the
  # long nets into the SRAM pins. We give each input the area of a small gate
  # so that the flow repairs them.
  set in [open $kit/lef/$macro.lef]
  set text [read $in]
  close $in
  set lines {}
  foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
      lappend lines "      ANTENNAGATEAREA 0.06 ;"
    }
  }
  write_view $out/$macro.lef [join $lines \n]

  # Liberty without the 0.04 ns input slew limit
  # No cell drives a long net that fast, and the limit stops repair_design at
  # the slow corner. The SDC sets the limit that the flow works to instead.
  set name ${macro}_TT_1p8V_25C
  set in [open $kit/lib/$name.lib]
  set text [read $in]
  close $in
  write_view $out/$name.lib [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\n} $text {}]
}
