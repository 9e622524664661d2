# Sensor keep-out cut out of the top's abstract

# write_abstract_lef -bloat_occupied_layers obstructs every used layer over
# the whole outline and has no option to leave a region out, so we cut each
# OBS rectangle around the keep-out after write_views.tcl has written it. A
# rectangle that covers the corner becomes an L of two rectangles. The
# keep-out is taken from the design's own obstructions at the die's
# north-east corner, so the cut follows what the floorplan blocked.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(VIEW_RESULTS)/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set per_micron [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Keep-out from the obstructions
set keepout {}
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
  set corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout eq ""} {
    set keepout $corner
  } elseif {$corner ne $keepout} {
    error "obstructions of different sizes at the north-east corner: $keepout and $corner"
  }
  lappend layers [[$box getTechLayer] getName]
}
if {$keepout eq ""} { error "no obstruction at the north-east corner of the die" }
if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at the origin, so the abstract's frame is not the block's" }
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

proc micron_text {dbu} {
  set text [format %.4f [expr {double($dbu) / $::per_micron}]]
  regsub {0+$} $text {} text
  regsub {\.$} $text {} text
  return $text
}

proc to_dbu {text} { expr {round($text * $::per_micron)} }

proc inside {x1 y1 x2 y2} {
  expr {$x1 < $::keep_x2 && $x2 > $::keep_x1 && $y1 < $::keep_y2 && $y2 > $::keep_y1}
}

set keepout_text [join [lmap value $keepout {micron_text $value}] " "]
puts "Sensor keep-out ($keepout_text) um, obstructed on [join [lsort $layers] {, }]"

# Cut of the OBS section
set lef $::env(VIEW_OUT)/$::env(VIEW_NAME).lef
set handle [open $lef]
set lines [split [read $handle] \n]
close $handle

set section ""
set pin ""
set cut 0
set pieces 0
set text {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$first eq "SIZE" && $section eq ""} {
    if {[to_dbu [lindex $words 1]] != [$die dx] || [to_dbu [lindex $words 3]] != [$die dy]} {
      error "the abstract's size ($line) is not the die's"
    }
  }
  if {$first eq "OBS"} { set section obs }
  if {$first eq "PIN"} { set section pin; set pin [lindex $words 1] }
  if {$first eq "END" && [lindex $words 1] eq $pin && $section eq "pin"} { set section "" }
  if {$first eq "END" && [llength $words] == 1 && $section eq "obs"} { set section "" }
  if {$first eq "POLYGON" && $section ne ""} {
    error "polygon in the abstract cannot be judged against the keep-out: $line"
  }

  if {$first ne "RECT" || $section eq ""} {
    lappend text $line
    continue
  }
  if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
    error "unexpected rectangle in the abstract: $line"
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {to_dbu $value}] x1 y1 x2 y2
  if {![inside $x1 $y1 $x2 $y2]} {
    lappend text $line
    continue
  }
  # Pins must never reach the keep-out, and the floorplan check holds the
  # design to that, so a pin shape there stops the view.
  if {$section eq "pin"} { error "pin $pin has a shape in the sensor keep-out: $line" }

  # South, north, west and east of the keep-out
  set boxes {}
  if {$y1 < $keep_y1} { lappend boxes [list $x1 $y1 $x2 $keep_y1] }
  if {$y2 > $keep_y2} { lappend boxes [list $x1 $keep_y2 $x2 $y2] }
  set low [expr {max($y1, $keep_y1)}]
  set high [expr {min($y2, $keep_y2)}]
  if {$x1 < $keep_x1} { lappend boxes [list $x1 $low $keep_x1 $high] }
  if {$x2 > $keep_x2} { lappend boxes [list $keep_x2 $low $x2 $high] }
  foreach box $boxes {
    lappend text "${indent}RECT  [join [lmap value $box {micron_text $value}] { }] ;"
  }
  incr cut
  incr pieces [llength $boxes]
}

set handle [open $lef w]
puts -nonewline $handle [join $text \n]
close $handle
puts "Cut $cut obstruction rectangles around the sensor keep-out into $pieces"
