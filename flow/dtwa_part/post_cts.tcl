# Partition repair after the clock tree

# Registers on branch nets
# The tree builder leaves a few flip-flops on a net that also drives the
# next level of buffers, and they arrive a stage early. One such port
# register (queue_push_data[3]) came 0.31 ns ahead of the mean at ss, over
# the 0.3 ns port skew limit. Each moves to the nearest leaf net below its
# own branch, so that gated and free registers never trade branches.
proc clock_loads {net} {
  set flops {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match *clkbuf* [$master getName]]} {
      set out [[[$iterm getInst] findITerm X] getNet]
      if {$out ne "NULL"} { lappend buffers $out }
    } elseif {[$master isSequential] && ![string match *lclkp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  return [list $flops $buffers]
}

set moved 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [clock_loads $net] flops buffers
  if {![llength $flops] || ![llength $buffers]} continue

  set leaves {}
  set frontier $buffers
  while {[llength $frontier]} {
    set next {}
    foreach branch $frontier {
      lassign [clock_loads $branch] below deeper
      if {[llength $deeper]} {
        lappend next {*}$deeper
      } elseif {[llength $below]} {
        lappend leaves $branch
      }
    }
    set frontier $next
  }
  if {![llength $leaves]} continue

  foreach iterm $flops {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [$driver getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
puts "Clock tree: $moved flip-flops moved from branch nets to leaf nets"

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
