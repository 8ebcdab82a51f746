# Unconnected buffers placed in the rows below the macros, bringing
# utilization to 51.5%: outside 46% within 3 points, inside 8.
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# UTILIZATION BEFORE
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ([$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]])} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# SPARE BUFFERS
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(ceil((0.515 * $core_area - $area) / $buffer_area))}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$added < $count && $x + [$buffer getWidth] <= [$box xMax]} {incr x [$buffer getWidth]} {
    set inst [odb::dbInst_create $block $buffer spare_buffer_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    incr added
  }
  if {$added == $count} break
}
puts [format "spare_buffers: %d BUFx12f added up to y %.2f um, utilization %.1f%% to %.1f%%" $added \
  [expr {[$box yMax] / double($unit)}] [expr {100.0 * $area / $core_area}] \
  [expr {100.0 * ($area + $added * $buffer_area) / $core_area}]]
write_db $::env(FLOW_CASE_DB)
