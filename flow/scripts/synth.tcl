source [file join [file dirname [info script]] scan.tcl]

# SYNTHESIS REPORT
# Cell count, area by kind and the outline that 46% utilization would give.
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set gates 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { incr vt_count($vt) }
}
set needed [expr {($cell_area + $macro_area) / 0.46}]
puts [format "synth: %d cells, %.0f um2 of cells, %.0f um2 of macros, %d flops, %d clock gates" \
  $cells $cell_area $macro_area $flops $gates]
puts [format "synth: Vt LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $vt_count(L) $vt_count(R) $vt_count(SL) \
  [expr {100.0 * $vt_count(SL) / max($cells, 1)}]]
puts [format "synth: core at 46%% is %.0f um2, %.1f x %.1f um at 5:1" \
  $needed [expr {sqrt($needed * 5)}] [expr {sqrt($needed / 5)}]]
