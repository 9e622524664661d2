# Worst setup and hold slack through every signal port, as name, setup and hold in ns

proc write_port_slacks {path} {
  set handle [open $path w]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[sta::port_direction $port] in {power ground}} continue
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]
    }
    puts $handle [join [list [get_full_name $port] {*}$slacks] \t]
  }
  close $handle
}
