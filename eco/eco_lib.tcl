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

# A leaf below one of the tree's port buffers, which clock the input-port
# registers early
proc eco_port_leaf {net} {
  set current $net
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[string match clock_port_* [$current getName]]} { return 1 }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set current [[$driver findITerm A] getNet]
  }
  return 0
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
set unloaded [dict create]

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

# Moves a pin to another net. The net that it leaves is kept as unloaded.
proc eco_rewire {iterm net} {
  global unloaded
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set unloaded [$old getName] $old }
  eco_touch $old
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
# configuration) at the fast corner is brought to the margin, worst pin first,
# for as long as the change's added and moved cells stay within cap. An empty
# cap sets no limit. group, if given, returns the name prefix of a pin's cells.
# With loaded_leaves set, the D and SI pins of the existing registers on every
# clock leaf that a new register joins are judged too, after the new pins.
# The new sinks lengthen and load the leaf, so its clock reaches the old sinks
# later and their hold shrinks (ECO 2 on flow-13, u_ahb.word_q[0] at +9.3 ps
# at sign-off).
#
# A pin first gets an RVT BUFx2. While it is still short, the cell in front
# of it is changed to the next slower master of hold_masters, and only when
# the slowest is not enough is another cell added, up to three a pin. A gate
# of the change's own with the pin as its only load is made slower first,
# since that costs no cell. A buffer climbs the same masters, and a logic gate
# moves to RVT. The HB delay cells are in the platform's DONT_USE list, which
# binds only the repair tools. The script places them itself, because an HB4
# gives about 40 ps at FF where a BUFx2 gives 15, and the cap is the limit.
#
# After each step the pin's setup slack at SS is timed again. A step that
# leaves it under ACKEE_ECO_HOLD_SETUP_GUARD ps is taken back, so that a
# buffer never turns hold into setup.
set hold_masters {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc eco_hold_margin {} {
  if {![info exists ::env(ACKEE_ECO_HOLD_MARGIN)] || ![string is double -strict $::env(ACKEE_ECO_HOLD_MARGIN)]} {
    utl::error FLW 952 "ACKEE_ECO_HOLD_MARGIN is not set to a number of ps"
  }
  return $::env(ACKEE_ECO_HOLD_MARGIN)
}

proc eco_hold_setup_guard {} {
  if {![info exists ::env(ACKEE_ECO_HOLD_SETUP_GUARD)] || ![string is double -strict $::env(ACKEE_ECO_HOLD_SETUP_GUARD)]} {
    utl::error FLW 954 "ACKEE_ECO_HOLD_SETUP_GUARD is not set to a number of ps"
  }
  return $::env(ACKEE_ECO_HOLD_SETUP_GUARD)
}

# The floor (ps) to which every short pin is raised first, worst first and of
# any kind, before any pin is raised to the margin: a cap that runs out on the
# margin must not leave a pin under the goal.
proc eco_hold_floor {} {
  if {![info exists ::env(ACKEE_ECO_HOLD_FLOOR)] || ![string is double -strict $::env(ACKEE_ECO_HOLD_FLOOR)]} {
    utl::error FLW 955 "ACKEE_ECO_HOLD_FLOOR is not set to a number of ps"
  }
  return $::env(ACKEE_ECO_HOLD_FLOOR)
}

proc eco_pin_slack {iterm delay corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

# Gate of the change that drives the pin alone
proc eco_hold_front {iterm} {
  global is_new
  set net [$iterm getNet]
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return "" }
  set inst [[eco_driver $net] getInst]
  if {![info exists is_new($inst)] || [regexp {^(SDF|DFF|TIE)} [[$inst getMaster] getName]]} { return "" }
  return $inst
}

# Buffers climb hold_masters, and a logic gate goes from LVT to RVT once.
proc eco_hold_next_master {inst} {
  global hold_masters
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    if {![regsub {_L$} $master {_R} slower] || [[ord::get_db] findMaster $slower] eq "NULL"} { return "" }
    return $slower
  }
  set index [lsearch -exact $hold_masters $master]
  if {$index < 0} { return [lindex $hold_masters 0] }
  return [lindex $hold_masters [expr {$index + 1}]]
}

proc eco_hold_buffers {links cap {group {}} {loaded_leaves 0}} {
  global new_flops new_gates is_new change touched hold_masters
  set margin [eco_hold_margin]
  set guard [eco_hold_setup_guard]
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

  # Candidate pins
  set candidates $links
  foreach inst $new_flops { lappend candidates [$inst findITerm D] [$inst findITerm SI] }
  set leaf_pins {}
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
            lappend leaf_pins $other
          }
        }
        incr sinks
      }
      puts "$change: clock leaf [$leaf getName] loaded by the change, $sinks existing registers judged"
    }
  }
  # Pins behind unloaded nets
  # A net that loses a load gets faster, and so does every path through it
  # (ECO 1 on flow-15: a load taken off u_slice_1.u_read_1.addr_p2[6]'s QN net
  # made its path to a register-file address pin 11.5 ps faster, to +4.9 ps at
  # FF). The existing endpoints up to three gates behind such a net are judged
  # with the loaded leaves' pins.
  global unloaded
  set behind 0
  dict for {name net} $unloaded {
    if {[[ord::get_db_block] findNet $name] eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [eco_endpoints_behind $net 3] {
      if {[info exists is_new([$iterm getInst])] || $iterm in $candidates} continue
      lappend candidates $iterm
      lappend leaf_pins $iterm
      incr behind
    }
  }
  puts "$change: [dict size $unloaded] nets lost a load, $behind existing endpoint pins behind them judged"

  lassign [eco_change_count] added moved
  set count [expr {$added + $moved}]
  set buffers {}
  set swapped {}
  set spent(new) 0
  set spent(leaf) 0
  set left(cap) 0
  set left(setup) 0
  set left(cells) 0
  array set given_up {}
  # Cells put in front of each pin, over both targets (at most three)
  array set added_on {}
  foreach iterm $candidates { set added_on($iterm) 0 }

  # Buffering, worst pin first. A cell in front of one pin changes the load on
  # its old net, which can take a sibling pin under the margin, so the pins are
  # timed again and buffered in up to three passes a target.
  # The first target is the floor, for every short pin worst first whatever
  # its kind; the second is the margin.
  set floor [eco_hold_floor]
  set round 0
  foreach target [list $floor $margin] {
  incr round
  for {set pass 0} {$pass < 3} {incr pass} {
    set short {}
    foreach iterm $candidates {
      set slack [eco_pin_slack $iterm min fast]
      if {$slack eq "" || $slack >= $target} continue
      if {[info exists given_up($iterm)]} continue
      set kind [expr {$iterm in $leaf_pins ? "leaf" : "new"}]
      lappend short [list $iterm $slack [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] $kind]
    }
    # Towards the margin, new pins go first, because their nets are timed
    # without wire and the margin allows for that. A loaded leaf's pins are
    # timed on the extraction.
    set short [lsort -real -index 1 $short]
    if {$round == 2} { set short [lsort -index 3 -decreasing $short] }
    if {![llength $short]} break
    puts "$change: target $target ps, pass [expr {$pass + 1}], [llength $short] of [llength $candidates] new register pins, scan links and loaded leaves' pins under it"

    foreach item $short {
      lassign $item iterm slack pin kind
      set inst [$iterm getInst]
      set prefix [expr {$group eq "" ? "" : [{*}$group $iterm]}]
      set hold $slack
      set setup [eco_pin_slack $iterm max slow]
      set setup_before $setup
      set steps {}
      set stop ""
      while {$hold < $target} {
        set front [eco_hold_front $iterm]
        set master [expr {$front eq "" ? "" : [eco_hold_next_master $front]}]
        if {$master ne ""} {
          set previous [[$front getMaster] getName]
          replace_cell [$front getName] $master
          set step [list swap $front $previous]
        } else {
          if {$cap ne "" && $count >= $cap} {
            set stop "the cap of $cap cells"
            set stop_kind cap
            break
          }
          if {[llength [lsearch -all $steps add]] + $added_on($iterm) >= 3} {
            set stop "three cells, the most for one pin"
            set stop_kind cells
            break
          }
          set name ${prefix}hold_[llength $buffers]
          set net [eco_net $name]
          set old [$iterm getNet]
          set old_touched [dict exists $touched [$old getName]]
          eco_rewire $iterm $net
          set front [eco_gate [lindex $hold_masters 0] $name [list A $old Y $net]]
          if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] ok x y
            $front setLocation $x $y
          } else {
            $front setLocation {*}[$inst getLocation]
          }
          $front setPlacementStatus PLACED
          set is_new($front) 1
          lappend buffers $front
          incr count
          incr spent($kind)
          set step [list add $front $old $old_touched]
        }
        set late [eco_pin_slack $iterm max slow]
        if {$late ne "" && $late < $guard} {
          eco_hold_undo $step $iterm
          if {[lindex $step 0] eq "add"} {
            set buffers [lrange $buffers 0 end-1]
            incr count -1
            incr spent($kind) -1
          }
          set stop [format "setup, %.1f ps at SS with the step, under the %s ps guard" $late $guard]
          set stop_kind setup
          break
        }
        lappend steps [lindex $step 0]
        if {[lindex $step 0] eq "swap" && [lindex $step 1] ni $swapped && [lindex $step 1] ni $buffers} {
          lappend swapped [lindex $step 1]
        }
        set hold [eco_pin_slack $iterm min fast]
        set setup $late
      }
      set cells [llength [lsearch -all $steps add]]
      incr added_on($iterm) $cells
      if {$stop ne ""} {
        set given_up($iterm) 1
        incr left($stop_kind)
        puts [format "%s: %-48s %5.1f ps of hold, %5.1f after %d cells and %d swaps, left short by %s" \
          $change $pin $slack $hold $cells [expr {[llength $steps] - $cells}] $stop]
      } else {
        puts [format "%s: %-48s %5.1f ps of hold, %5.1f after %d cells and %d swaps, setup %.1f ps at SS (%.1f before)" \
          $change $pin $slack $hold $cells [expr {[llength $steps] - $cells}] $setup $setup_before]
      }
    }
  }
  }
  puts "$change: hold cells on new pins and links $spent(new), on loaded leaves' pins $spent(leaf),\
    [llength $swapped] of the change's own gates made slower"
  puts "$change: $left(cap) pins left short by the cap, $left(setup) by the setup guard, $left(cells) at three cells"
  set placed [concat $buffers $swapped]
  if {[llength $placed]} { eco_legalize $placed }

  # Hold after buffering
  set under 0
  set worst ""
  foreach iterm $candidates {
    set slack [eco_pin_slack $iterm min fast]
    if {$slack eq ""} continue
    if {$slack < $margin} { incr under }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  puts [format "%s: after buffering %d of %d pins under the %s ps hold margin, worst %.1f ps" \
    $change $under [llength $candidates] $margin $worst]
  return $buffers
}

# Data pins of registers and macros up to depth gates behind a net. Clock
# pins and the scan enable are left out.
proc eco_endpoints_behind {net depth} {
  set found {}
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          if {[$iterm getSigType] ne "CLOCK" && ![string match -nocase *clk* $pin]} { lappend found $iterm }
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          if {$pin in {D SI}} { lappend found $iterm }
          continue
        }
        if {$level == $depth} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set name [[$output getNet] getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# A step of eco_hold_buffers taken back: a master changed back, or a cell
# taken out with its net
proc eco_hold_undo {step iterm} {
  global new_gates touched is_new
  lassign $step what inst previous old_touched
  if {$what eq "swap"} {
    replace_cell [$inst getName] $previous
    return
  }
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $previous
  dict unset touched [$net getName]
  if {!$old_touched} { dict unset touched [$previous getName] }
  set new_gates [lsearch -all -inline -not -exact $new_gates $inst]
  unset is_new($inst)
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Added and moved cells of each step so far
proc eco_step_cells {step} {
  global change step_total
  lassign [eco_change_count] added moved
  set total [expr {$added + $moved}]
  if {![info exists step_total]} { set step_total 0 }
  puts [format "%s: %-28s %3d cells added or moved, %3d in all" $change $step [expr {$total - $step_total}] $total]
  set step_total $total
}
