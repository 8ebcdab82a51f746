# QUERIES ON THE BASE DATABASE
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 941 "net [$net getName] has no driver"
}

proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 942 "no port $name"
  }
  return [$bterm getNet]
}

# Net behind an input port's buffer
proc eco_input_net {name} {
  set loads [[eco_port_net $name] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 943 "input $name does not enter a single buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Input pin of an output port's buffer
proc eco_output_pin {name} {
  set buffer [[eco_driver [eco_port_net $name]] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 944 "output $name has no buffer"
  }
  return [$buffer findITerm A]
}

# Registers by RTL name, with the yosys suffix and escapes taken off
proc eco_register_name {name} {
  regsub {\$_.*$} $name {} name
  return [string map {\\ {}} $name]
}

proc eco_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [eco_register_name [$inst getName]] $inst
    }
  }
  return $found
}

proc eco_qn {register} {
  global registers
  if {![info exists registers($register)]} {
    utl::error FLW 945 "no register $register in the base database"
  }
  return [[$registers($register) findITerm QN] getNet]
}

# Clock port behind a net, through buffers and inverters only, so that a
# gated leaf gives none.
array set clock_ports {}
proc eco_clock_port {net} {
  global clock_ports
  set name [$net getName]
  if {[info exists clock_ports($name)]} { return $clock_ports($name) }
  set port ""
  set current $net
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$current getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set inst [[eco_driver $current] getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} break
    set current [[$inst findITerm A] getNet]
  }
  set clock_ports($name) $port
  return $port
}

proc eco_centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc eco_distance {a b} {
  lassign [eco_centre $a] ax ay
  lassign [eco_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# START STATE AND CHANGE COUNT
# Master, place and orient of every cell but the fillers
proc eco_start_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    lappend state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Cells added, moved, resized and removed against start()
proc eco_change_count {} {
  global start
  set block [ord::get_db_block]
  set added 0
  set moved 0
  set resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {![info exists start($name)]} {
      incr added
      continue
    }
    lassign $start($name) master location orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  }
  set removed 0
  foreach name [array names start] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  return [list $added $moved $resized $removed]
}

# NEW CELLS
# Names start with the change's own prefix, held in change (eco1, eco2).
# Register names and clocks come from the synthesis of the changed RTL, so
# that equivalence matches the layout's registers by name.
proc eco_synthesized {path} {
  set synthesis [open $path]
  set text [read $synthesis]
  close $synthesis
  set found {}
  foreach {match name clock} [regexp -all -inline {DFFHQN\w+\s+\\(\S+)\s+\(\s*\.CLK\(\s*([^)\s]+)\s*\)} $text] {
    lappend found [eco_register_name $name] [list $name $clock]
  }
  return $found
}

set new_flops {}
set new_gates {}
array set domain {}
set touched [dict create]

proc eco_flop {register} {
  global synthesized new_flops domain change
  if {![info exists synthesized($register)]} {
    utl::error FLW 946 "the synthesis of the change has no register $register"
  }
  lassign $synthesized($register) name clock
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
  [$inst findITerm QN] connect [odb::dbNet_create $block "${change}_[string map {. _} $register]_qn"]
  lappend new_flops $inst
  set domain($inst) $clock
  return $inst
}

proc eco_gate {master name pins} {
  global new_gates change
  if {![string match *_ASAP7_* $master]} { set master ${master}_ASAP7_75t_L }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${change}_${name}_gate]
  foreach {pin net} $pins {
    if {$net eq "NULL" || $net eq ""} { utl::error FLW 947 "[$inst getName]/$pin has no net" }
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  lappend new_gates $inst
  return $inst
}

proc eco_net {name} {
  global change
  return [odb::dbNet_create [ord::get_db_block] ${change}_$name]
}

proc qn {inst} { return [[$inst findITerm QN] getNet] }

proc d {inst} {
  global change
  set net [odb::dbNet_create [ord::get_db_block] "${change}_[string map {. _} [eco_register_name [$inst getName]]]_d"]
  [$inst findITerm D] connect $net
  return $net
}

# NETS TO ROUTE
proc eco_touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
}

# Moves a pin to another net
proc eco_rewire {iterm net} {
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

proc eco_touched_nets {cells} {
  global touched change
  foreach inst $cells {
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
  }
  puts "$change: [dict size $touched] nets to route"
  return [dict values $touched]
}

# PLACEMENT
# Each new cell goes to the mean place of the cells that it shares nets with,
# found by relaxation over the new cells from the start points in place().
# Clock, scan enable and wide nets count by their driver alone. A cell with
# an x limit in limits is kept west of it.
proc eco_place {cells {limits {}}} {
  global place is_new change
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst $cells { set is_new($inst) 1 }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists is_new($inst)]} { set place($inst) [eco_centre $inst] }
  }
  for {set round 0} {$round < 50} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set others {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} { lappend others $other }
        }
        if {[llength $others] > 6} {
          set others [list [eco_driver $net]]
          if {[lindex $others 0] eq $iterm} continue
        }
        foreach other $others {
          lassign $place([$other getInst]) x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          set sum_x [expr {$sum_x + [$box xMin]}]
          set sum_y [expr {$sum_y + [$box yMin]}]
          incr count
        }
      }
      if {!$count} continue
      set x [expr {$sum_x / $count}]
      if {[dict exists $limits $inst]} { set x [expr {min($x, [dict get $limits $inst])}] }
      set place($inst) [list $x [expr {$sum_y / $count}]]
    }
  }
  foreach inst $cells {
    lassign $place($inst) x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  eco_legalize $cells

  set largest 0.0
  foreach inst $cells {
    lassign $place($inst) x y
    lassign [eco_centre $inst] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($unit)}]
    set largest [expr {max($largest, $distance)}]
    puts [format "%s: %-48s %-20s at %7.2f %6.2f, %5.2f um from its target" $change [$inst getName] \
      [[$inst getMaster] getName] [expr {$placed_x / double($unit)}] [expr {$placed_y / double($unit)}] $distance]
  }
  puts [format "%s: largest legalization move %.2f um" $change $largest]
}

# Every other placed cell is locked while the given cells are legalized.
proc eco_legalize {cells} {
  array set free {}
  foreach inst $cells { set free($inst) 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists free($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# SCAN CHAINS
# Nearest-neighbour order of the flops in group from the start flop
proc eco_chain_order {start group} {
  set order {}
  set current $start
  while {[llength $group]} {
    set nearest ""
    foreach inst $group {
      set distance [eco_distance $current $inst]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    lappend order $nearest
    set group [lsearch -all -inline -not -exact $group $nearest]
    set current $nearest
  }
  return $order
}

# The flops in order go into the link from flop to the SI pin next.
proc eco_splice {flop next order} {
  set scan_enable [[$flop findITerm SE] getNet]
  eco_touch $scan_enable
  set previous $flop
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [qn $previous]
    eco_touch [qn $previous]
    set previous $inst
  }
  eco_rewire $next [qn $previous]
}

# HOLD ON THE NEW PATHS
# Every D and SI pin of a new register and every rewired scan link with less
# than the late changes' hold margin (ACKEE_ECO_HOLD_MARGIN in the flow's
# configuration) at the fast corner after placement gets an RVT buffer in
# front of it, as the flow's hold repair does. The worst are buffered first,
# and only while the change's added and moved cells stay within cap, so that
# the buffers can never take it over its limit. An empty cap sets no limit.
# group, if given, returns the name prefix of a pin's buffer.
# With loaded_leaves set, the D and SI pins of the existing registers on every
# clock leaf that a new register joins are judged too: the new sinks lengthen
# and load the leaf, so its clock reaches the old sinks later and their hold
# shrinks (ECO 2 on flow-13: u_ahb.word_q[0], +9.3 ps at sign-off). Such a pin
# is buffered only where its setup slack at the slow corner is at least
# ACKEE_ECO_HOLD_SETUP_GUARD ps, so that a buffer never turns hold into setup.
proc eco_hold_margin {} {
  if {![info exists ::env(ACKEE_ECO_HOLD_MARGIN)] || ![string is double -strict $::env(ACKEE_ECO_HOLD_MARGIN)]} {
    utl::error FLW 952 "ACKEE_ECO_HOLD_MARGIN is not set to a number of ps"
  }
  return $::env(ACKEE_ECO_HOLD_MARGIN)
}

proc eco_hold_buffers {links cap {group {}} {loaded_leaves 0}} {
  global new_flops is_new change
  set margin [eco_hold_margin]
  if {$loaded_leaves && (![info exists ::env(ACKEE_ECO_HOLD_SETUP_GUARD)]
      || ![string is double -strict $::env(ACKEE_ECO_HOLD_SETUP_GUARD)])} {
    utl::error FLW 954 "ACKEE_ECO_HOLD_SETUP_GUARD is not set to a number of ps"
  }
  # The placement estimate read the base's own hold 30 ps worse than sign-off
  # did, so the base's wires are taken from sign-off's extraction of it. The
  # new and rewired nets have none, and are timed without wire.
  if {[info exists ::env(ECO_BASE_SPEF)]} {
    read_spef -corner slow $::env(ECO_BASE_SPEF)/SS.spef
    read_spef -corner fast $::env(ECO_BASE_SPEF)/FF.spef
    set ::clock_tree_built 1
    read_sdc $::env(ACKEE_FUNC_SDC)
    puts "$change: hold judged on sign-off's extraction of the base"
  } else {
    estimate_parasitics -placement
    puts "$change: no extraction of the base, so hold is judged on the placement estimate"
  }
  set candidates $links
  foreach inst $new_flops { lappend candidates [$inst findITerm D] [$inst findITerm SI] }
  set guarded {}
  if {$loaded_leaves} {
    array set leaves {}
    foreach inst $new_flops { set leaves([[$inst findITerm CLK] getNet]) 1 }
    foreach leaf [lsort [array names leaves]] {
      set sinks 0
      foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[info exists is_new($inst)] || [$inst findITerm D] eq "NULL"
            || [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach pin {D SI} {
          set other [$inst findITerm $pin]
          if {$other ne "NULL" && [$other getNet] ne "NULL" && $other ni $candidates} {
            lappend candidates $other
            lappend guarded $other
          }
        }
        incr sinks
      }
      puts "$change: clock leaf [$leaf getName] loaded by the change, $sinks existing registers judged"
    }
  }
  set short {}
  foreach iterm $candidates {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$slack >= $margin} continue
    if {$iterm in $guarded} {
      set late [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
      if {$late ne "" && [get_property $late slack] < $::env(ACKEE_ECO_HOLD_SETUP_GUARD)} {
        puts [format "%s: %-48s %5.1f ps of hold, left unbuffered: setup %.1f ps under the guard" \
          $change [get_full_name $pin] $slack [get_property $late slack]]
        continue
      }
    }
    lappend short [list $iterm $slack [get_full_name $pin]]
  }
  set short [lsort -real -index 1 $short]
  puts "$change: [llength $short] of [llength $candidates] new register pins, scan links and loaded leaves' pins under the $margin ps hold margin"

  lassign [eco_change_count] added moved
  set count [expr {$added + $moved}]
  set buffers {}
  set left 0
  foreach item $short {
    lassign $item iterm slack pin
    if {$cap ne "" && $count >= $cap} {
      puts [format "%s: %-48s %5.1f ps of hold, left unbuffered by the cap of %d cells" $change $pin $slack $cap]
      incr left
      continue
    }
    set inst [$iterm getInst]
    set prefix [expr {$group eq "" ? "" : [{*}$group $iterm]}]
    set name ${prefix}hold_[llength $buffers]
    set net [eco_net $name]
    set old [$iterm getNet]
    eco_rewire $iterm $net
    set buffer [eco_gate BUFx2_ASAP7_75t_R $name [list A $old Y $net]]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set is_new($buffer) 1
    lappend buffers $buffer
    incr count
    puts [format "%s: %-48s %5.1f ps of hold, buffered by %s" $change $pin $slack [$buffer getName]]
  }
  puts "$change: $left links under the margin left unbuffered by the cap"
  if {[llength $buffers]} { eco_legalize $buffers }
  return $buffers
}
