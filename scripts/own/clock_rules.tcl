# Clock nets by routing rule, and tree rules lost since the clock tree stage
#
#   run_tcl.sh openroad clock_rules.tcl CTS_DB FINAL_DB
#
# Every net that carries a non-default rule in the clock tree's database
# must carry the same rule in the final database, and so must every clock
# net there above the leaf level. A leaf net drives a register or an SRAM
# clock pin; a net into a hardened partition's clock pin is no leaf. The
# top's tap balance removes whole delay stages, and each net that goes with
# its stage is named in the block's clock_stages_removed property; such a
# net is reported as removed, and any other net missing from the final
# database counts as lost.
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc clock_rules {database} {
  if {![file readable $database]} { fail "cannot read database '$database'" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set rules [dict create]
  set ::leaf_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    dict set rules [$net getName] [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || ([$master isBlock] && [$master getName] ne "dtwa_part")} {
        dict set ::leaf_nets [$net getName] 1
      }
    }
  }
  if {[dict size $rules] == 0} { fail "no clock net in $database" }
  set property [odb::dbStringProperty_find $block clock_stages_removed]
  set ::removed_stages [expr {$property eq "NULL" ? {} : [$property getValue]}]
  return $rules
}

proc counts {rules} {
  set counts [dict create]
  dict for {net rule} $rules { dict incr counts $rule }
  return $counts
}

lassign $argv tree_db final_db
if {$final_db eq ""} { fail "usage: clock_rules.tcl CTS_DB FINAL_DB" }
set tree [clock_rules $tree_db]
set final [clock_rules $final_db]
set removed_stages $::removed_stages

set names [lsort -unique [concat [dict keys [counts $tree]] [dict keys [counts $final]]]]
puts [format "%-14s %10s %10s" rule "clock tree" final]
foreach name $names {
  set before [expr {[dict exists [counts $tree] $name] ? [dict get [counts $tree] $name] : 0}]
  set after [expr {[dict exists [counts $final] $name] ? [dict get [counts $final] $name] : 0}]
  puts [format "%-14s %10d %10d" $name $before $after]
}

# rules lost or changed
set ruled 0
set lost {}
dict for {net rule} $tree {
  if {$rule eq "none"} continue
  incr ruled
  if {![dict exists $final $net] && $net in $removed_stages} {
    puts "  removed with its delay stage by the tap balance: $net ($rule)"
    incr ruled -1
    continue
  }
  set now [expr {[dict exists $final $net] ? [dict get $final $net] : "missing"}]
  if {$now ne $rule} { lappend lost "$net ($rule, now $now)" }
}
if {$ruled == 0} { fail "no clock net has a non-default rule in $tree_db" }
foreach entry $lost { puts "  lost: $entry" }
if {[llength $lost] > 0} { fail "[llength $lost] of $ruled clock nets lost their tree rule" }

# tree nets of the final database without a rule
set bare {}
set tree_nets 0
dict for {net rule} $final {
  if {[dict exists $::leaf_nets $net]} continue
  incr tree_nets
  if {$rule eq "none"} { lappend bare $net }
}
foreach net $bare { puts "  no rule: $net" }
if {[llength $bare] > 0} { fail "[llength $bare] of $tree_nets clock nets above the leaf level have no rule" }
puts "PASS: all $ruled clock nets with a tree rule keep it, and all $tree_nets above the leaf level have one"
