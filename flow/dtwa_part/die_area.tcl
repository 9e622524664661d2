# Partition outline from the synthesized cell area

# Size the core for the cells as they will be after scan insertion, since
# every flop grows into its scan twin in the next step.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1}]]
  if {[string match sky130_fd_sc_hd__*df* [$master getName]] && $twin ne "NULL" && $twin ne $master} {
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

set utilization 0.50
set row_height 2.72
set site_width 0.46
set margin 5.44
set core_target [expr {($cell_area + $scan_growth) / $utilization}]

# A die of 2h by h around a core inset by the margin on every side:
# (2h - 2m)(h - 2m) = core area, solved for h.
set b [expr {-6.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]

# Round the core up to whole rows and sites, then rebuild the die around
# it with the core's west edge on the site grid.
set rows [expr {int(ceil(($height - 2.0 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {2.0 * $die_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set margin_x [expr {($die_width - $core_width) / 2.0}]
set margin_x [expr {floor($margin_x / $site_width) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cell area %.0f um2, scan growth %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, starting utilization %.1f%%" \
  $cell_area $scan_growth $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height)}]]
