# Setup and hold of the lane exchange at each partition boundary and the strip link, one corner a run
set required {-top -part -top_spef -part_spef -sdc -mode -corner}
source [file join [file dirname [info script]] flat_load.tcl]
set label "$arg(-mode) $arg(-corner)"

# The lanes trade no data while the chains shift, so the shift mode has no exchange path to judge.
if {$arg(-mode) ne "func"} {
  fail "the exchange is judged in func mode only, not in $arg(-mode)"
}

# The receiving partition closes hold on fwd_in and bwd_in against a minimum
# input delay of -0.45 ns, counted from the mean clock arrival of its
# registers, so no sending flop may be clocked more than that ahead of it.
# The spread of the partition's own tree is in its own check and is not
# counted again here.
set allowance [expr {[info exists arg(-hold_allowance)] ? $arg(-hold_allowance) : 0.45}]
set bus_width 16

# Partitions in lane order
set chain [lsort -dictionary [lmap partition $partitions { get_full_name $partition }]]
if {[llength $chain] != 4} {
  fail "expected four instances of $arg(-part_module), found [llength $chain]"
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Mean late clock arrival of each partition's registers, the reference of its
# input budget
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  foreach partition $chain {
    if {[string match $partition/* $name] && $arrival ne ""} { dict lappend arrivals $partition $arrival }
  }
}
set reference {}
foreach partition $chain {
  if {![dict exists $arrivals $partition]} {
    fail "no register clock arrivals in $partition"
  }
  set values [dict get $arrivals $partition]
  dict set reference $partition [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc owner {name} {
  global chain
  foreach partition $chain {
    if {$name eq $partition || [string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

proc bus_pins {partition bus} {
  set pins {}
  foreach pin [get_pins -quiet $partition/$bus\[*\]] {
    if {[regexp {\[([0-9]+)\]$} [get_full_name $pin] -> bit]} {
      dict set pins $bit $pin
    }
  }
  return $pins
}

# The pin that drives a partition input, followed back through the top's buffers
proc sending_pin {pin} {
  for {set hop 0} {$hop < 16} {incr hop} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] ne "output"} continue
      if {[$other is_hierarchical]} {
        return $other
      }
      set driver $other
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

# Exchange wires between partitions
set missing {}
set wires 0
set boundaries {}
foreach sender [lrange $chain 0 end-1] receiver [lrange $chain 1 end] {
  lappend boundaries [list $sender $receiver fwd_out fwd_in fwd] [list $receiver $sender bwd_out bwd_in bwd]
}
foreach boundary $boundaries {
  lassign $boundary sender receiver out in direction
  set outputs [bus_pins $sender $out]
  set inputs [bus_pins $receiver $in]
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    set wire "$sender/$out\[$bit\] to $receiver/$in\[$bit\]"
    if {![dict exists $outputs $bit] || ![dict exists $inputs $bit]} {
      lappend missing $wire
      continue
    }
    set source [sending_pin [dict get $inputs $bit]]
    if {$source eq "" || [get_full_name $source] ne [get_full_name [dict get $outputs $bit]]} {
      lappend missing $wire
      continue
    }
    incr wires
  }
}
puts "exchange wires between partitions: $wires of [expr {[llength $boundaries] * $bus_width}] connected"
if {[llength $missing]} {
  fail "[llength $missing] exchange wires are missing, first [lrange $missing 0 3]"
}

proc full_names {pins} {
  lmap pin $pins { get_full_name $pin }
}

# Channel of each exchange wire
# The wire runs from the sender's output buffer to the receiver's input
# buffer. Its delay is read on the worst setup path through it, and every
# top cell on it is counted. The partition budget allows 0.1 ns and no cell.
set channel_allowance 0.1
set wire_failures {}
set wire_table {}
foreach boundary $boundaries {
  lassign $boundary sender receiver out in direction
  dict for {bit pin} [bus_pins $receiver $in] {
    set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend wire_failures "$receiver/$in\[$bit\] has no setup path"
      continue
    }
    set names [lreverse [full_names [[[lindex $ends 0] path] pins]]]
    unset ends
    set last_sent ""
    set first_received ""
    set top_cells {}
    foreach name $names {
      set side [owner $name]
      if {$side eq $sender && $first_received eq ""} {
        set last_sent $name
        set top_cells {}
      } elseif {$side eq "top" && $last_sent ne "" && $first_received eq ""} {
        lappend top_cells [file dirname $name]
      } elseif {$side eq $receiver && $last_sent ne "" && $first_received eq ""} {
        set first_received $name
      }
    }
    if {$last_sent eq "" || $first_received eq ""} {
      lappend wire_failures "$receiver/$in\[$bit\] path does not cross from $sender"
      continue
    }
    set delay 0.0
    foreach edge {rise fall} {
      set sent [get_property [get_pins $last_sent] arrival_max_$edge]
      set received [get_property [get_pins $first_received] arrival_max_$edge]
      if {$sent ne "" && $received ne ""} { set delay [expr {max($delay, $received - $sent)}] }
    }
    set top_cells [lsort -unique $top_cells]
    lappend wire_table [format "wire %-8s %-8s %-8s %2d %7.3f %d" $sender $receiver $out $bit $delay [llength $top_cells]]
    if {[llength $top_cells]} {
      lappend wire_failures "$sender/$out\[$bit\] to $receiver/$in\[$bit\] carries top cells [join $top_cells { }]"
    }
    if {$delay > $channel_allowance} {
      lappend wire_failures [format "%s/%s\[%d\] to %s/%s\[%d\] takes %.3f ns, over the channel allowance of %.1f ns" \
        $sender $out $bit $receiver $in $bit $delay $channel_allowance]
    }
  }
}
puts "Exchange wires at $label: sender, receiver, bus, bit, delay from output buffer to input buffer (ns), top cells"
puts [join $wire_table \n]
if {![llength $wire_table]} {
  fail "no exchange wire could be timed: [lindex $wire_failures 0]"
}
set delays [lmap line $wire_table { lindex $line end-1 }]
puts [format "exchange wires: %d, longest delay %.3f ns, %d with top cells" [llength $wire_table] \
  [tcl::mathfunc::max {*}$delays] [llength [lsearch -all -not -regexp $wire_table { 0$}]]]

# Strip link, found as the top's registers on the chain's two open ends
set head [lindex $chain 0]
set tail [lindex $chain end]
set link_cells {}
set link_missing {}
foreach {partition bus} [list $tail fwd_out $head bwd_out] {
  set pins [bus_pins $partition $bus]
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    set found {}
    if {[dict exists $pins $bit]} {
      foreach end [get_fanout -from [dict get $pins $bit] -flat -endpoints_only] {
        set cell [get_full_name [get_cells -of_objects $end]]
        if {[dict exists $registers $cell] && [owner $cell] eq "top"} {
          lappend found $cell
        }
      }
    }
    if {[llength $found] == 0} {
      lappend link_missing "$partition/$bus\[$bit\]"
    }
    lappend link_cells {*}$found
  }
}
foreach {partition bus} [list $head fwd_in $tail bwd_in] {
  set pins [bus_pins $partition $bus]
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    set source ""
    if {[dict exists $pins $bit]} {
      set source [sending_pin [dict get $pins $bit]]
    }
    set cell ""
    if {$source ne "" && ![$source is_hierarchical]} {
      set cell [get_full_name [get_cells -of_objects $source]]
    }
    if {$cell eq "" || ![dict exists $registers $cell] || [owner $cell] ne "top"} {
      lappend link_missing "$partition/$bus\[$bit\]"
      continue
    }
    lappend link_cells $cell
  }
}
if {[llength $link_missing]} {
  fail "[llength $link_missing] strip link wires reach no register in the top, first [lrange $link_missing 0 3]"
}
set prefixes [lsort -unique [lmap cell $link_cells { lindex [split $cell ./] 0 }]]
set link [expr {[llength $prefixes] == 1 ? [lindex $prefixes 0] : "link"}]

# Rows: sender, receiver, direction and the pins that every path of the row crosses
set rows {}
foreach boundary $boundaries {
  lassign $boundary sender receiver out in direction
  lappend rows [list $sender $receiver $direction [dict values [bus_pins $receiver $in]]]
}
lappend rows [list $tail $link fwd [dict values [bus_pins $tail fwd_out]]]
lappend rows [list $link $head fwd [dict values [bus_pins $head fwd_in]]]
lappend rows [list $head $link bwd [dict values [bus_pins $head bwd_out]]]
lappend rows [list $link $tail bwd [dict values [bus_pins $tail bwd_in]]]


# A path end is lost once the timer is asked for an arrival, so each one is
# read into a list first: slack, launch and capture flops, the launch clock
# path, the capture clock path and the capture clock delay that the check uses.
proc find_paths {delay through count} {
  lmap end [find_timing_paths -path_delay $delay -through $through -group_path_count $count -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set data [[$end path] pins]
    set index [lsearch -exact [full_names $data] [get_full_name $start]]
    if {$index < 0} {
      fail "the path to [get_full_name [get_property $end endpoint]] does not pass its own startpoint"
    }
    if {[get_property $start direction] ne "input"} {
      incr index
    }
    list [get_property $end slack] [get_cells -of_objects $start] [get_cells -of_objects [get_property $end endpoint]] \
      [lrange $data $index end] [[$end target_clk_path] pins] [expr {[$end target_clk_delay] * 1e9}]
  }
}

# Clock arrivals of the launch and capture flops as the check sees them, late
# and early for setup, early and late for hold. The difference is capture
# less launch after the credit for the clock path that both share, as the
# timer gives it.
proc path_clocks {record delay} {
  lassign $record slack launch_cell capture_cell launch_tree capture_tree check_capture
  set launch_pin [lindex $launch_tree 0]
  set capture_pin [lindex $capture_tree 0]
  if {$delay eq "min"} {
    set launch [get_property $launch_pin arrival_min_rise]
    set capture [get_property $capture_pin arrival_max_rise]
  } else {
    set launch [get_property $launch_pin arrival_max_rise]
    set capture [get_property $capture_pin arrival_min_rise]
  }

  # A latency set on a pin replaces the propagated arrival in the check
  if {abs($capture - $check_capture) > 0.001} {
    fail [format "the check at %s takes its clock at %.3f ns, not at the propagated %.3f ns" \
      [get_full_name $capture_pin] $check_capture $capture]
  }

  set launch_names [full_names $launch_tree]
  set credit 0.0
  foreach pin $capture_tree {
    if {[lsearch -exact $launch_names [get_full_name $pin]] >= 0} {
      set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
      break
    }
  }
  set difference [expr {$delay eq "min" ? $capture - $launch - $credit : $capture - $launch + $credit}]

  # Lead of the launch clock over the receiving partition's reference
  global reference
  set receiver [owner [get_full_name $capture_cell]]
  set lead ""
  if {[dict exists $reference $receiver]} {
    set lead [expr {[dict get $reference $receiver] - $launch - $credit}]
  }
  return [list $slack [get_full_name $launch_cell] $launch [get_full_name $capture_cell] $capture $credit $difference $lead]
}

proc ns {value} { format %.3f $value }

# Worst setup and hold path of each row, and the largest clock difference over
# the worst hold path into every capture flop of the row
set failures {}
set table {}
set details {}
set receiving_pins {}
foreach row $rows {
  lassign $row sender receiver direction through
  set name "$sender $receiver $direction"
  if {$receiver in $chain} {
    lappend receiving_pins {*}$through
  }
  set setup {}
  foreach record [find_paths max $through 1] {
    set clocks [path_clocks $record max]
    if {$setup eq "" || [lindex $clocks 0] < [lindex $setup 0]} {
      set setup $clocks
    }
  }
  set hold {}
  set largest ""
  set largest_lead ""
  set endpoints 0
  foreach record [find_paths min $through 100000] {
    incr endpoints
    set clocks [path_clocks $record min]
    if {$hold eq "" || [lindex $clocks 0] < [lindex $hold 0]} {
      set hold $clocks
    }
    if {$largest eq "" || [lindex $clocks end-1] > $largest} {
      set largest [lindex $clocks end-1]
    }
    set lead [lindex $clocks end]
    if {$lead ne "" && ($largest_lead eq "" || $lead > $largest_lead)} {
      set largest_lead $lead
    }
  }
  if {$setup eq "" || $hold eq ""} {
    lappend failures "$name finds no constrained setup or hold path"
    lappend table [list $sender $receiver $direction $endpoints - - - - - - FAIL]
    continue
  }

  set row_failures {}
  foreach {check clocks} [list setup $setup hold $hold] {
    lassign $clocks slack launch_cell launch capture_cell capture credit difference lead
    if {[owner $launch_cell] ne [owner $sender] || [owner $capture_cell] ne [owner $receiver]} {
      lappend row_failures "$name worst $check path runs from $launch_cell to $capture_cell, outside the boundary"
    }
    if {$slack < 0} {
      lappend row_failures "$name negative $check slack [ns $slack] ns"
    }
    lappend details [format "path %s %s %s %s launch %s %s capture %s %s credit %s difference %s lead %s" \
      $sender $receiver $direction $check $launch_cell [ns $launch] $capture_cell [ns $capture] [ns $credit] [ns $difference] \
      [expr {$lead eq "" ? "-" : [ns $lead]}]]
  }
  if {$receiver in $chain && $largest_lead eq ""} {
    lappend row_failures "$name has no reference arrival in $receiver"
  } elseif {$receiver in $chain && $largest_lead > $allowance} {
    lappend row_failures "$name launch clock [ns $largest_lead] ns ahead of the reference of $receiver, over the allowance of $allowance ns"
  }
  lappend failures {*}$row_failures
  lappend table [list $sender $receiver $direction $endpoints [ns [lindex $setup 0]] [ns [lindex $setup end-1]] \
    [ns [lindex $hold 0]] [ns [lindex $hold end-1]] [ns $largest] \
    [expr {$largest_lead eq "" ? "-" : [ns $largest_lead]}] [expr {[llength $row_failures] ? "FAIL" : "ok"}]]
}

# Report
puts "Lane exchange at $label in ns: worst slack and its clock difference (capture less launch), the largest such"
puts "difference over the hold paths, and the largest lead of a launch clock over the receiving partition's"
puts "reference, which is judged against the hold allowance of $allowance ns"
set format "%-8s %-14s %-14s %-3s %9s %8s %8s %8s %8s %8s %8s %s"
puts [format $format "" from to dir endpoints setup clock hold clock largest lead result]
foreach line $table {
  puts [format $format exchange {*}$line]
}
puts [join $details \n]
report_checks -path_delay min -through $receiving_pins -format full_clock_expanded -digits 3

lappend failures {*}$wire_failures
if {[llength $failures]} {
  foreach failure [lrange $failures 0 end-1] {
    puts "FAIL: $failure"
  }
  fail [lindex $failures end]
}
puts "PASS: exchange margins $label"
