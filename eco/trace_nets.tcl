set near 1.0                ;# um, changed shapes this close to a changed cell or a rerouted wire
set bin 5.0                 ;# um, grid for the nearest-wire search

# INPUTS
foreach name {TRACE_BEFORE TRACE_AFTER TRACE_NETS TRACE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trace_nets: $name is not set"
  }
}
foreach name {TRACE_BEFORE TRACE_AFTER TRACE_NETS} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "trace_nets: $name $::env($name) is missing or unreadable"
  }
}
# A failed run must leave no report behind, so the last one is removed first.
file delete $::env(TRACE_REPORT)

proc read_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    error "trace_nets: $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "trace_nets: $path holds no block"
  }
  return [$chip getBlock]
}

set start [clock seconds]
set before_block [read_block $::env(TRACE_BEFORE)]
set after_block [read_block $::env(TRACE_AFTER)]
set unit [expr {double([$after_block getDbUnitsPerMicron])}]

set listed {}
set file [open $::env(TRACE_NETS)]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[$after_block findNet $name] eq "NULL"} {
    error "trace_nets: $name of $::env(TRACE_NETS) is not a net of $::env(TRACE_AFTER)"
  }
  dict set listed $name 1
}
close $file

# WIRE SHAPES
# The path iterator gives the segments and vias, with the widths of the
# wire's own rules, but it skips the router's patches (RECT), so those are
# read from the raw encoding, where a patch is an offset from the current
# point on the current layer. A junction takes up the point and layer at
# the entry it names.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc box_key {kind name box} {
  return [list $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc wire_shapes {wire} {
  global paths path path_shape layer_names via_layers

  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [box_key via [$via getName] $shape]
      } else {
        lappend shapes [box_key wire [[$shape getTechLayer] getName] $shape]
      }
    }
  }

  set opcodes {}
  set xs {}
  set ys {}
  set on {}
  set x 0
  set y 0
  set layer ""
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    lappend opcodes $opcode
    switch [expr {$opcode & 0x1f}] {
      0 - 1 - 13 { set layer $layer_names($data) }
      2 {
        set x [lindex $xs $data]
        set y [lindex $ys $data]
        set layer [lindex $on $data]
      }
      4 { set x $data }
      5 { set y $data }
      7 { set layer [lindex $via_layers(block,$data) [expr {$opcode & 0x80 ? 0 : 1}]] }
      8 { set layer [lindex $via_layers(tech,$data) [expr {$opcode & 0x80 ? 0 : 1}]] }
      14 {
        set x0 [expr {$x + $data}]
        set y0 [expr {$y + [$wire getData [expr {$index + 1}]]}]
        set x1 [expr {$x + [$wire getData [expr {$index + 2}]]}]
        set y1 [expr {$y + [$wire getData [expr {$index + 3}]]}]
        lappend shapes [list patch $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
    lappend xs $x
    lappend ys $y
    lappend on $layer
  }
  return [list $shapes $opcodes]
}

# NETS OF A DATABASE
# Per net: the sorted shapes, the encoding (shapes in their order and the
# opcodes), the signal type and the non-default rule.
proc net_records {block} {
  global layer_names via_layers
  array unset layer_names
  array unset via_layers
  set tech [[$block getDb] getTech]
  foreach layer [$tech getLayers] { set layer_names([$layer getId]) [$layer getName] }
  foreach via [$tech getVias] {
    set via_layers(tech,[$via getId]) [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
  }
  foreach via [$block getVias] {
    set via_layers(block,[$via getId]) [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
  }

  set records {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set shapes {}
    set opcodes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lassign [wire_shapes $wire] shapes opcodes
    }
    set special {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lappend special [box_key special_via [$via getName] $box]
        } else {
          lappend special [box_key special_wire [[$box getTechLayer] getName] $box]
        }
      }
    }
    set rule [$net getNonDefaultRule]
    dict set records [$net getName] [dict create \
      geometry [lsort [concat $shapes $special]] \
      encoding [list $shapes $opcodes $special] \
      type $type rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]]
  }
  return $records
}

set before [net_records $before_block]
set after [net_records $after_block]
set read_time [expr {[clock seconds] - $start}]

# COMPARISON
set added {}
set removed {}
set changed {}
set encoding_only {}
set listed_unchanged {}
dict for {name record} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $before $name]
  if {[dict get $old geometry] ne [dict get $record geometry]} {
    lappend changed $name
  } else {
    if {[dict get $old encoding] ne [dict get $record encoding]} {
      lappend encoding_only $name
    }
    if {[dict exists $listed $name]} { lappend listed_unchanged $name }
  }
}
dict for {name record} $before {
  if {![dict exists $after $name]} { lappend removed $name }
}
set extra {}
set changed_listed 0
foreach name $changed {
  if {[dict exists $listed $name]} { incr changed_listed } else { lappend extra $name }
}

# SAME WIRES, OTHER ENCODING
# Such a net is not counted as changed. The rows say whether the shapes came
# in another order and how many rule entries (RULE) the encoding holds.
proc rule_entries {opcodes} {
  set count 0
  foreach opcode $opcodes {
    if {($opcode & 0x1f) == 3} { incr count }
  }
  return $count
}

set encoding_listed 0
set encoding_rule 0
set encoding_rows {}
foreach name [lsort $encoding_only] {
  set old [dict get $before $name]
  set new [dict get $after $name]
  lassign [dict get $old encoding] old_shapes old_opcodes
  lassign [dict get $new encoding] new_shapes new_opcodes
  set is_listed [dict exists $listed $name]
  if {$is_listed} {
    incr encoding_listed
  } elseif {[dict get $old rule] ne ""} {
    incr encoding_rule
  }
  set rule [dict get $old rule]
  if {$rule eq ""} { set rule - }
  lappend encoding_rows [list $name [dict get $new type] $rule [expr {$is_listed ? "yes" : "no"}] \
    [llength $old_opcodes] [llength $new_opcodes] [rule_entries $old_opcodes] [rule_entries $new_opcodes] \
    [expr {$old_shapes eq $new_shapes ? "same" : "other"}]]
}

# CHANGED CELLS
# Filler cells are placed again after every route and are left out.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set box [$inst getBBox]
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return $states
}

set old_cells [cell_states $before_block]
set new_cells [cell_states $after_block]
set cell_boxes {}
array set cell_count {added 0 moved 0 resized 0 removed 0}
dict for {name state} $new_cells {
  if {![dict exists $old_cells $name]} {
    set kind added
  } else {
    set old [dict get $old_cells $name]
    if {[lrange $old 1 2] ne [lrange $state 1 2]} {
      set kind moved
      lappend cell_boxes [list "${name}(old)" {*}[lindex $old 3]]
    } elseif {[lindex $old 0] ne [lindex $state 0]} {
      set kind resized
    } else {
      continue
    }
  }
  incr cell_count($kind)
  lappend cell_boxes [list $name {*}[lindex $state 3]]
}
dict for {name state} $old_cells {
  if {![dict exists $new_cells $name]} {
    incr cell_count(removed)
    lappend cell_boxes [list "${name}(removed)" {*}[lindex $state 3]]
  }
}

# NEAREST OBJECT
# Boxes are kept in a grid of bins. The search widens ring by ring and stops
# once a ring lies farther than the best distance found.
proc box_distance {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

proc grid_add {grid_name name x0 y0 x1 y1} {
  upvar #0 $grid_name grid
  global bin_size
  for {set i [expr {int($x0 / $bin_size)}]} {$i <= int($x1 / $bin_size)} {incr i} {
    for {set j [expr {int($y0 / $bin_size)}]} {$j <= int($y1 / $bin_size)} {incr j} {
      lappend grid($i,$j) [list $name $x0 $y0 $x1 $y1]
    }
  }
}

proc grid_nearest {grid_name x0 y0 x1 y1} {
  upvar #0 $grid_name grid
  global bin_size grid_span
  set best Inf
  set nearest ""
  if {![array size grid]} { return [list $best $nearest] }
  set ci [expr {int(($x0 + $x1) / 2 / $bin_size)}]
  set cj [expr {int(($y0 + $y1) / 2 / $bin_size)}]
  for {set ring 0} {$ring <= $grid_span} {incr ring} {
    if {($ring - 1) * $bin_size > $best + ($x1 - $x0 + $y1 - $y0)} break
    for {set i [expr {$ci - $ring}]} {$i <= $ci + $ring} {incr i} {
      for {set j [expr {$cj - $ring}]} {$j <= $cj + $ring} {incr j} {
        if {max(abs($i - $ci), abs($j - $cj)) != $ring || ![info exists grid($i,$j)]} continue
        foreach item $grid($i,$j) {
          set distance [box_distance $x0 $y0 $x1 $y1 {*}[lrange $item 1 4]]
          if {$distance < $best} {
            set best $distance
            set nearest [lindex $item 0]
          }
        }
      }
    }
  }
  return [list $best $nearest]
}

set bin_size [expr {$bin * $unit}]
set die [$after_block getDieArea]
set grid_span [expr {int(max([$die dx], [$die dy]) / $bin_size) + 2}]
foreach box $cell_boxes { grid_add cell_grid {*}$box }
dict for {name flag} $listed {
  if {![dict exists $after $name]} continue
  foreach shape [dict get $after $name geometry] {
    grid_add listed_grid $name {*}[lrange $shape 2 5]
  }
}

# EXTRA NETS
# Shapes are compared as multisets, so that a shape encoded twice counts.
# The length is that of the segments' long sides, in microns.
proc shape_counts {shapes} {
  set counts {}
  foreach shape $shapes { dict incr counts $shape }
  return $counts
}

proc wire_length {shapes} {
  global unit
  set length 0
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind eq "wire"} { incr length [expr {max($x1 - $x0, $y1 - $y0)}] }
  }
  return [format %.2f [expr {$length / $unit}]]
}

array set causes {rule 0 patch 0 near 0 other 0}
set rows {}
foreach name [lsort $extra] {
  set old [dict get $before $name]
  set new [dict get $after $name]
  set counts [shape_counts [dict get $old geometry]]
  set added_shapes {}
  foreach shape [dict get $new geometry] {
    if {[dict exists $counts $shape] && [dict get $counts $shape] > 0} {
      dict incr counts $shape -1
    } else {
      lappend added_shapes $shape
    }
  }
  set removed_shapes {}
  dict for {shape count} $counts {
    for {set i 0} {$i < $count} {incr i} { lappend removed_shapes $shape }
  }

  set cell_distance Inf
  set cell ""
  set wire_distance Inf
  set wire_net ""
  set kinds {}
  set layers {}
  foreach shape [concat $removed_shapes $added_shapes] {
    dict set kinds [lindex $shape 0] 1
    dict set layers [lindex $shape 1] 1
    lassign [grid_nearest cell_grid {*}[lrange $shape 2 5]] distance nearest
    if {$distance < $cell_distance} {
      set cell_distance $distance
      set cell $nearest
    }
    lassign [grid_nearest listed_grid {*}[lrange $shape 2 5]] distance nearest
    if {$distance < $wire_distance} {
      set wire_distance $distance
      set wire_net $nearest
    }
  }

  if {[dict get $old rule] ne "" || [dict get $new rule] ne ""} {
    set cause rule
  } elseif {![llength [lsearch -all -inline -not -regexp [dict keys $kinds] {^(patch|via)$}]]} {
    set cause patch
  } elseif {min($cell_distance, $wire_distance) <= $near * $unit} {
    set cause near
  } else {
    set cause other
  }
  incr causes($cause)

  set rule [dict get $old rule]
  if {$rule ne [dict get $new rule]} { set rule "$rule>[dict get $new rule]" }
  if {$rule eq ""} { set rule - }
  set row [list $name [dict get $new type] $rule [wire_length [dict get $old geometry]] \
    [wire_length [dict get $new geometry]] [llength $removed_shapes] [llength $added_shapes] \
    [join [lsort [dict keys $layers]] ,]]
  foreach distance [list $cell_distance $wire_distance] nearest [list $cell $wire_net] {
    if {$nearest eq ""} {
      lappend row - -
    } else {
      lappend row [format %.2f [expr {$distance / $unit}]] $nearest
    }
  }
  lappend rows [lappend row $cause]
}

# REPORT
set summary [list \
  "before $::env(TRACE_BEFORE): [dict size $before] signal and clock nets" \
  "after $::env(TRACE_AFTER): [dict size $after] signal and clock nets" \
  "routed again by eco_route ($::env(TRACE_NETS)): [dict size $listed] nets" \
  "cells: $cell_count(added) added, $cell_count(moved) moved, $cell_count(resized) resized, $cell_count(removed) removed (fillers left out)" \
  "nets added [llength $added], removed [llength $removed]" \
  "nets with changed wires [llength $changed]: $changed_listed of them listed, [llength $extra] not listed" \
  "listed nets with unchanged wires [llength $listed_unchanged]" \
  "nets with the same wires in another encoding (not counted as changed) [llength $encoding_only]: $encoding_listed listed, $encoding_rule not listed with a non-default rule" \
  "not listed, by cause:" \
  "  rule    non-default rule, kept without it through the route: $causes(rule)" \
  "  patch   patches or vias alone changed: $causes(patch)" \
  "  near    within $near um of a changed cell or a rerouted wire: $causes(near)" \
  "  other   none of these: $causes(other)"]

set report [open $::env(TRACE_REPORT) w]
foreach line $summary {
  puts "trace_nets: $line"
  puts $report $line
}
puts "trace_nets: [expr {[clock seconds] - $start}] s, of which $read_time s to read both databases"

proc write_table {report header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  foreach row [linsert $rows 0 $header] {
    set line {}
    foreach value $row width $widths { lappend line [format "%-*s" $width $value] }
    puts $report [string trimright [join $line "  "]]
  }
}

puts $report "\nNets not listed with changed wires (lengths and distances in um)"
write_table $report {net type rule before after removed added layers cell_distance cell wire_distance wire_net cause} $rows
puts $report "\nNets with the same wires in another encoding (entries of the encoding before and after)"
write_table $report {net type rule listed entries_before entries_after rules_before rules_after shape_order} $encoding_rows
foreach {title names} [list "Listed nets with unchanged wires" $listed_unchanged \
                         "Nets added" $added "Nets removed" $removed] {
  puts $report "\n$title ([llength $names])"
  foreach name [lsort $names] { puts $report "  $name" }
}
close $report
