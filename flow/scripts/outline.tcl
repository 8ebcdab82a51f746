# OUTLINE
# The outline is frozen at CORE_WIDTH x CORE_HEIGHT. The 46% size from this
# netlist is printed beside it, so a change of the RTL shows as a change of
# utilization.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($unit) / $unit}]
set needed [expr {$cell_area * 100.0 / $::env(TARGET_UTILIZATION)}]
puts [format "outline: cells and macros %.0f um2; at %s%% the core is %.0f um2, %.1f x %.1f um at 5:1" \
  $cell_area $::env(TARGET_UTILIZATION) $needed [expr {sqrt($needed * 5)}] [expr {sqrt($needed / 5)}]]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($unit)}]
set row_height [expr {[$site getHeight] / double($unit)}]
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
puts [format "outline: frozen core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# The margin of eight rows holds the pins and the supply straps' ends.
set margin [expr {8 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
