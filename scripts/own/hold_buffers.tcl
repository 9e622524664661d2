# Hold-buffer area as a share of standard-cell area in one database
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set limit_pct 8.0
set database [lindex $argv 0]
if {$database eq "" || ![file readable $database]} {
  fail "cannot read database '$database'"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set micron [$block getDbUnitsPerMicron]

# repair_timing -hold names its buffers hold1, hold2 and so on
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$instance getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0} {
  fail "$database has no standard cells"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %.1f of %.1f um2 of standard cells, %.2f%%" \
  [$block getName] $hold_count $hold_area $cell_area $share]
if {$share >= $limit_pct} {
  fail [format "hold buffers take %.2f%% of standard-cell area, limit under %.0f%%" $share $limit_pct]
}
puts "PASS: hold buffers in [$block getName]"
