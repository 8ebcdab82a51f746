source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_BASE)

set ::clock_tree_built 1
read_sdc $::env(ACKEE_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/scripts/rc.tcl

set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set change eco1
source $::env(PROJECT_DIR)/eco/eco_lib.tcl

array set start [eco_start_state]

remove_fillers
source $::env(PROJECT_DIR)/flow/scripts/route.tcl
global_route -start_incremental

array set registers [eco_registers]

# LOGIC SIMULATION
# Each core's logic was mapped to different gates, so the nets that the change
# taps are found by their function. Register, macro and port outputs are words
# of random patterns, and a gate's value follows from its master's name.
set patterns 512
set mask [expr {(1 << $patterns) - 1}]
array set leaf {}
array set value {}
array set functions {}
expr {srand(7)}

proc eco_random {} {
  global patterns mask
  set word 0
  for {set bit 0} {$bit < $patterns} {incr bit 30} {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$word & $mask}]
}

# Bits set with a probability of 1/8
proc eco_sparse {} {
  return [expr {[eco_random] & [eco_random] & [eco_random]}]
}

# Expression over the array in(PIN). Pin names of the one-input groups of
# AO and OA cells differ between masters (OA31 has B1, OA211 has B).
proc eco_function {master} {
  global functions
  set name [$master getName]
  if {[info exists functions($name)]} { return $functions($name) }
  if {![regexp {^(AOI|OAI|AO|OA|NAND|AND|NOR|OR|XNOR|XOR|INV|BUF|CKINVDC|MAJ)(\d*)x} $name -> family digits]} {
    utl::error FLW 960 "no function for $name"
  }
  set letters {A B C D E}
  switch $family {
    INV - CKINVDC { set function {~$in(A)} }
    BUF { set function {$in(A)} }
    MAJ { set function {($in(A) & $in(B)) | ($in(A) & $in(C)) | ($in(B) & $in(C))} }
    XOR { set function {$in(A) ^ $in(B)} }
    XNOR { set function {~($in(A) ^ $in(B))} }
    AND - NAND - OR - NOR {
      set operator [expr {$family in {AND NAND} ? "&" : "|"}]
      set terms [lmap letter [lrange $letters 0 [expr {$digits - 1}]] {string cat {$in(} $letter {)}}]
      set function "([join $terms " $operator "])"
      if {$family in {NAND NOR}} { set function "~$function" }
    }
    default {
      set inner [expr {[string match AO* $family] ? "&" : "|"}]
      set outer [expr {$inner eq "&" ? "|" : "&"}]
      set groups {}
      foreach size [split $digits ""] letter $letters {
        if {$size eq ""} break
        if {$size == 1} {
          set pin [expr {[$master findMTerm $letter] ne "NULL" ? $letter : "${letter}1"}]
          lappend groups [string cat {$in(} $pin {)}]
        } else {
          set terms {}
          for {set index 1} {$index <= $size} {incr index} { lappend terms [string cat {$in(} $letter $index {)}] }
          lappend groups "([join $terms " $inner "])"
        }
      }
      set function "([join $groups " $outer "])"
      if {[string match *I $family]} { set function "~$function" }
    }
  }
  set functions($name) $function
  return $function
}

proc eco_leaf {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc eco_value {net} {
  global leaf value mask
  set name [$net getName]
  if {[info exists value($name)]} { return $value($name) }
  if {[info exists leaf($name)]} { return [set value($name) $leaf($name)] }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set master [expr {$driver eq "" ? "" : [[$driver getInst] getMaster]}]
  if {$master eq "" || [eco_leaf $master]} {
    set leaf($name) [eco_random]
    return [set value($name) $leaf($name)]
  }
  switch -glob [$master getName] {
    TIEHI* { set result $mask }
    TIELO* { set result 0 }
    default {
      set function [eco_function $master]
      array set in {}
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set in([[$iterm getMTerm] getName]) [eco_value [$iterm getNet]]
        }
      }
      set result [expr "($function) & \$mask"]
    }
  }
  return [set value($name) $result]
}

# Register value, the complement of its QN
proc eco_bits {register} {
  global mask
  return [expr {~[eco_value [eco_qn $register]] & $mask}]
}

# Nets reached from the given nets through at most depth gates
proc eco_fanout_nets {nets depth} {
  set found [dict create]
  set frontier $nets
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [eco_leaf [[$iterm getInst] getMaster]]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          set name [[$out getNet] getName]
          if {![dict exists $found $name]} {
            dict set found $name [$out getNet]
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# Input pins of the gates behind a net, at most depth gates deep
proc eco_fanin_pins {net depth} {
  set pins {}
  set seen [dict create]
  set frontier [list $net]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || [eco_leaf [[$driver getInst] getMaster]]} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend pins $iterm
        set name [[$iterm getNet] getName]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Register and macro pins that a gate's output reaches
proc eco_endpoints {inst} {
  set ends [dict create]
  set seen [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[eco_leaf [$load getMaster]]} {
          dict set ends "[$load getName]/[[$iterm getMTerm] getName]" 1
          continue
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
            dict set seen [[$out getNet] getName] 1
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $ends]
}

# The net with the target function (polarity 1) or its complement (0) that
# has the fewest loads
proc eco_find {target polarity candidates} {
  global mask
  set word [expr {$polarity ? $target : ~$target & $mask}]
  set best ""
  foreach net $candidates {
    if {[eco_value $net] != $word} continue
    if {$best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]]} { set best $net }
  }
  return $best
}

# Last net of the buffer chain behind an input port
proc eco_input_tail {name} {
  set net [eco_port_net $name]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# NEW CELLS
# Each core's cells and nets carry its number in their names.
array set synthesized [eco_synthesized $::env(ECO1_SYNTH)]
array set core_of {}

proc eco_core_flop {core register} {
  global core_of
  set inst [eco_flop u_slice_$core.$register]
  set core_of($inst) $core
  return $inst
}

proc eco_core_gate {core master name pins} {
  global core_of
  set inst [eco_gate $master core${core}_$name $pins]
  set core_of($inst) $core
  return $inst
}

proc eco_core_net {core name} {
  return [eco_net core${core}_$name]
}

# A gate put in front of a register's D pin, with the old D net on pin A
proc eco_gate_d {core register master name pins} {
  global registers
  set pin [$registers(u_slice_$core.$register) findITerm D]
  set old [$pin getNet]
  set new [eco_core_net $core ${name}_d]
  eco_rewire $pin $new
  eco_core_gate $core $master $name [concat [list A $old] $pins [list Y $new]]
  return $old
}

# STIMULUS
# Equal addresses and threads must be frequent for the compares to be found,
# so the read addresses follow the writeback number and the registered wait
# thread follows the pair's thread, each bit differing with a probability of
# 1/8. A QN holds the complement of the register's value.
for {set core 0} {$core < 8} {incr core} {
  set slice u_slice_$core
  for {set bit 0} {$bit < 8} {incr bit} {
    set word [eco_random]
    set leaf([[eco_qn "$slice.u_arbiter.writeback_addr\[$bit\]"] getName]) $word
    foreach port {0 1} {
      set leaf([[eco_qn "$slice.u_read_$port.addr_p1\[$bit\]"] getName]) [expr {$word ^ [eco_sparse]}]
    }
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    set word [eco_random]
    set leaf([[eco_qn "$slice.u_picker.pair_thread\[$bit\]"] getName]) $word
    set leaf([[eco_qn "$slice.u_full_empty.wait_take_thread\[$bit\]"] getName]) [expr {$word ^ [eco_sparse]}]
    set leaf([[eco_port_net "core${core}_wait_thread\[$bit\]"] getName]) [expr {~$word ^ [eco_sparse] & $mask}]
  }
}

# WRITEBACK HOLD, ONE CORE AT A TIME
# Expected functions are kept per core for the check after the edits.
array set expected {}
array set before {}
set read_bits {0 1 2 5 6 7}

for {set core 0} {$core < 8} {incr core} {
  set slice u_slice_$core

  # Nets of the base
  set writeback_valid_qn [eco_qn $slice.u_arbiter.writeback_valid]
  set any 0
  for {set bit 0} {$bit < 5} {incr bit} {
    set any [expr {$any | [eco_bits "$slice.u_arbiter.writeback_addr\[$bit\]"]}]
  }
  set busy [expr {[eco_bits $slice.u_arbiter.writeback_valid] & $any}]
  set candidates [eco_fanout_nets [list $writeback_valid_qn] 4]
  set busy_n [eco_find $busy 0 $candidates]
  set busy_p [eco_find $busy 1 $candidates]
  if {$busy_n eq "" || $busy_p eq ""} { utl::error FLW 962 "core $core: no port busy net of each polarity" }

  set thread_equal $mask
  for {set bit 0} {$bit < 3} {incr bit} {
    set thread_equal [expr {$thread_equal & ~([eco_bits "$slice.u_full_empty.wait_take_thread\[$bit\]"] ^ \
      [eco_bits "$slice.u_picker.pair_thread\[$bit\]"])}]
  }
  set current_valid_qn [eco_qn $slice.u_picker.current_valid_q]
  set not_dropped [expr {~[eco_bits $slice.u_picker.current_dropped_q] & \
    ~([eco_bits $slice.u_full_empty.wait_take] & $thread_equal) & $mask}]
  set waiting [expr {[eco_bits $slice.u_picker.current_valid_q] & $not_dropped}]
  set candidates [eco_fanout_nets [list $current_valid_qn [eco_qn $slice.u_picker.current_dropped_q]] 4]
  set pair_waiting [eco_find $waiting 1 $candidates]
  set pair_kept ""
  if {$pair_waiting eq ""} {
    set pair_kept [eco_find $not_dropped 1 $candidates]
    if {$pair_kept eq ""} { utl::error FLW 963 "core $core: no pair waiting net" }
  }

  # The core reset is taken from the net nearest the register's gate, a leaf
  # of the reset tree. Nets further up are branch and trunk nets of the tree,
  # and the trunk nets are dont-touch.
  set old_valid_d [[$registers($slice.u_arbiter.writeback_valid) findITerm D] getNet]
  set reset_n ""
  foreach iterm [eco_fanin_pins $old_valid_d 3] {
    set net [$iterm getNet]
    if {[eco_value $net] == [eco_value [eco_port_net core_rst_n]] && ![$net isDoNotTouch]} {
      set reset_n $net
      break
    }
  }
  if {$reset_n eq ""} { utl::error FLW 964 "core $core: no core reset net beside the writeback valid" }

  set wb_valid [eco_input_tail core${core}_wb_valid]
  set wait_valid [eco_input_tail core${core}_wait_valid]
  foreach name {wb_valid wait_valid} {
    set loads($name) {}
    foreach iterm [[set $name] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads($name) $iterm }
    }
  }
  set wb_addr {}
  for {set bit 0} {$bit < 5} {incr bit} { lappend wb_addr [eco_input_tail "core${core}_wb_addr\[$bit\]"] }
  set wait_thread {}
  for {set bit 0} {$bit < 3} {incr bit} { lappend wait_thread [eco_input_tail "core${core}_wait_thread\[$bit\]"] }

  # The lookup's wait clears, one gate of each read port that only its
  # full bit register sees
  set wait_take [eco_value [eco_qn $slice.u_full_empty.wait_take]]
  set clears {}
  foreach port {0 1} {
    set register $slice.u_read_$port.full_p2
    set full [[$registers($register) findITerm D] getNet]
    set before($core,$port,full) [eco_value $full]
    set before($core,$port,argument) [eco_value [[$registers($slice.u_read_$port.argument_p2) findITerm D] getNet]]
    set found 0
    foreach iterm [eco_fanin_pins $full 12] {
      if {[eco_value [$iterm getNet]] != $wait_take || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      if {[eco_endpoints [$iterm getInst]] ne [list "[$registers($register) getName]/D"]} continue
      lappend clears $iterm
      incr found
    }
    if {!$found} { utl::error FLW 965 "core $core: no wait clear of its own in read port $port" }
  }

  # Writeback number compares of each read port: nets that are the AND of
  # some of the bit compares, or a single bit's difference
  array unset cover
  foreach port {0 1} {
    set equal {}
    foreach bit $read_bits {
      lappend equal [expr {~([eco_bits "$slice.u_arbiter.writeback_addr\[$bit\]"] ^ \
        [eco_bits "$slice.u_read_$port.addr_p1\[$bit\]"]) & $mask}]
    }
    set products [dict create]
    for {set subset 1} {$subset < 64} {incr subset} {
      set word $mask
      set members {}
      for {set index 0} {$index < 6} {incr index} {
        if {$subset & (1 << $index)} {
          set word [expr {$word & [lindex $equal $index]}]
          lappend members [lindex $read_bits $index]
        }
      }
      dict set products $word $members
    }
    set positive {}
    set negative [dict create]
    set leaves [lmap bit $read_bits {eco_qn "$slice.u_read_$port.addr_p1\[$bit\]"}]
    foreach net [eco_fanout_nets $leaves 4] {
      set word [eco_value $net]
      if {[dict exists $products $word]} {
        lappend positive [list $net [dict get $products $word]]
      } else {
        foreach bit $read_bits word_equal $equal {
          if {$word == (~$word_equal & $mask)} { dict set negative $bit $net }
        }
      }
    }
    # Largest products first, then differences, then compares of our own
    set positive [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $positive]
    set left $read_bits
    set and_terms {}
    set or_terms {}
    foreach item $positive {
      lassign $item net members
      if {[llength $and_terms] == 3} break
      set new 0
      foreach bit $members {
        if {$bit in $left} { incr new }
      }
      if {!$new} continue
      lappend and_terms $net
      set left [lmap bit $left {if {$bit in $members} continue else {set bit}}]
    }
    foreach bit $left {
      if {[dict exists $negative $bit]} {
        lappend or_terms [dict get $negative $bit]
      } else {
        lappend or_terms [list own $bit]
      }
    }
    set cover($port) [list $and_terms $or_terms]
  }

  # Arbiter registers
  set loss_q [eco_core_flop $core u_arbiter.loss_q]
  set hold_q [eco_core_flop $core u_arbiter.wb_hold]
  set held_q [eco_core_flop $core u_arbiter.held_writeback]
  set seen_q [eco_core_flop $core u_full_empty.wait_seen_p1]

  # A writeback not to x0 at the pins
  set address_any [eco_core_net $core wb_address_any]
  set writes_n [eco_core_net $core wb_writes_n]
  eco_core_gate $core OR5x1 wb_address_any [list A [lindex $wb_addr 0] B [lindex $wb_addr 1] C [lindex $wb_addr 2] \
    D [lindex $wb_addr 3] E [lindex $wb_addr 4] Y $address_any]
  eco_core_gate $core NAND2x1 wb_writes_n [list A $wb_valid B $address_any Y $writes_n]
  eco_core_gate $core NOR2x1 held_writeback_d [list A [qn $hold_q] B $writes_n Y [d $held_q]]

  # The pair lost the port
  set loss [d $loss_q]
  if {$pair_waiting ne ""} {
    eco_core_gate $core AND2x2 loss [list A $pair_waiting B $busy_p Y $loss]
  } else {
    set kept_busy_n [eco_core_net $core kept_busy_n]
    eco_core_gate $core NAND2x1 kept_busy_n [list A $pair_kept B $busy_p Y $kept_busy_n]
    eco_core_gate $core NOR2x1 loss [list A $current_valid_qn B $kept_busy_n Y $loss]
  }

  # A wait of the pair's thread at the pins
  set thread_equal {}
  foreach bit {0 1 2} {
    set net [eco_core_net $core wait_thread_equal_$bit]
    eco_core_gate $core XOR2x2 wait_thread_equal_$bit [list A [lindex $wait_thread $bit] \
      B [eco_qn "$slice.u_picker.pair_thread\[$bit\]"] Y $net]
    lappend thread_equal $net
  }
  set pair_wait [eco_core_net $core pair_wait]
  eco_core_gate $core AND4x1 pair_wait [list A $wait_valid B [lindex $thread_equal 0] C [lindex $thread_equal 1] \
    D [lindex $thread_equal 2] Y $pair_wait]

  # Hold
  set loss_kept_n [eco_core_net $core loss_kept_n]
  set repeat_n [eco_core_net $core repeat_n]
  eco_core_gate $core NAND3x1 loss_kept_n [list A $reset_n B $loss C [qn $hold_q] Y $loss_kept_n]
  eco_core_gate $core OR2x2 repeat_n [list A [qn $loss_q] B $writes_n Y $repeat_n]
  eco_core_gate $core NOR3x1 hold_d [list A $pair_wait B $loss_kept_n C $repeat_n Y [d $hold_q]]

  # The hold leaves by the tie cell's port net, and the tie cell stays
  # unconnected in its place.
  set hold_port [eco_port_net core${core}_wb_hold]
  set tie [eco_driver $hold_port]
  if {![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    utl::error FLW 966 "core${core}_wb_hold is not tied low in the base"
  }
  $tie disconnect
  eco_core_gate $core INVx2 wb_hold [list A [qn $hold_q] Y $hold_port]

  # Pin registers of the writeback and the wait. The valids are gated where
  # they leave their port buffers, because the core reset meets them later
  # and has the least slack of the pin registers' paths.
  foreach name {wb_valid wait_valid} {
    set gated [eco_core_net $core ${name}_gated]
    eco_core_gate $core AND2x2 ${name}_gate [list A [set $name] B [qn $hold_q] Y $gated]
    foreach iterm $loads($name) { eco_rewire $iterm $gated }
  }

  # The copy of the wait valid has no gate in front of its register, unlike
  # the wait register beside it, so it is given a hold buffer.
  set seen_d [d $seen_q]
  eco_core_gate $core BUFx2 wait_seen_hold [list A $wait_valid Y $seen_d]
  foreach iterm $clears { eco_rewire $iterm [qn $seen_q] }

  # Held writeback's register in each read port
  foreach port {0 1} {
    lassign $cover($port) and_terms or_terms
    set terms [list [qn $held_q]]
    foreach bit {3 4} {
      set net [eco_core_net $core read${port}_differ_$bit]
      eco_core_gate $core XOR2x2 read${port}_differ_$bit [list A [eco_qn "$slice.u_arbiter.writeback_addr\[$bit\]"] \
        B [eco_qn "$slice.u_read_$port.addr_p1\[$bit\]"] Y $net]
      lappend terms $net
    }
    foreach term $or_terms {
      if {[lindex $term 0] eq "own"} {
        set bit [lindex $term 1]
        set net [eco_core_net $core read${port}_differ_$bit]
        eco_core_gate $core XOR2x2 read${port}_differ_$bit [list A [eco_qn "$slice.u_arbiter.writeback_addr\[$bit\]"] \
          B [eco_qn "$slice.u_read_$port.addr_p1\[$bit\]"] Y $net]
        lappend terms $net
      } else {
        lappend terms $term
      }
    }
    if {[llength $and_terms] == 1} {
      set unequal [eco_core_net $core read${port}_unequal]
      eco_core_gate $core INVx1 read${port}_unequal [list A [lindex $and_terms 0] Y $unequal]
      lappend terms $unequal
    } elseif {[llength $and_terms]} {
      set unequal [eco_core_net $core read${port}_unequal]
      set pins {}
      foreach term $and_terms letter {A B C} {
        if {$term ne ""} { lappend pins $letter $term }
      }
      eco_core_gate $core NAND[llength $and_terms]x1 read${port}_unequal [concat $pins [list Y $unequal]]
      lappend terms $unequal
    }
    # Terms beyond the widest OR gate are merged four at a time. flow-17's
    # base left core 6's read port 0 with one product in its compares, so its
    # held compare had seven terms.
    set merged 0
    while {[llength $terms] > 5} {
      set merge [lrange $terms end-3 end]
      set terms [lrange $terms 0 end-4]
      set net [eco_core_net $core read${port}_differ_any_$merged]
      set pins {}
      foreach term $merge letter {A B C D} { lappend pins $letter $term }
      eco_core_gate $core OR4x1 read${port}_differ_any_$merged [concat $pins [list Y $net]]
      lappend terms $net
      incr merged
    }
    set held_n [eco_core_net $core read${port}_held_n]
    set held [eco_core_net $core read${port}_held]
    set pins {}
    foreach term $terms letter {A B C D E} {
      if {$term ne ""} { lappend pins $letter $term }
    }
    eco_core_gate $core OR[llength $terms]x[expr {[llength $terms] == 2 ? 2 : 1}] read${port}_held_n [concat $pins [list Y $held_n]]
    eco_core_gate $core INVx1 read${port}_held [list A $held_n Y $held]
    set expected($core,$port,old_full) [eco_gate_d $core u_read_$port.full_p2 AND2x2 read${port}_full [list B $held_n]]
    set expected($core,$port,old_argument) [eco_gate_d $core u_read_$port.argument_p2 OR2x2 read${port}_argument [list B $held]]
    puts "eco1: core $core read port $port, compares [join [lmap net $and_terms {$net getName}] { }] and\
      [join [lmap term $or_terms {expr {[lindex $term 0] eq "own" ? "own bit [lindex $term 1]" : [$term getName]}}] { }]"
  }
  puts "eco1: core $core taps [expr {$pair_waiting ne "" ? [$pair_waiting getName] : "[$pair_kept getName] and valid"}],\
    [$busy_p getName], reset [$reset_n getName] and [llength $clears] wait clears"
}

if {[llength [array names synthesized]] != [llength [array names registers]] + [llength $new_flops]} {
  utl::error FLW 948 "[llength [array names synthesized]] registers in the synthesis of the change,\
    [llength [array names registers]] in the base and [llength $new_flops] added"
}
set new_cells [concat $new_flops $new_gates]
puts "eco1: [llength $new_flops] flops and [llength $new_gates] gates added"
eco_step_cells "functional patch"

# CHECK BY SIMULATION
# Every changed register's next state is compared with the changed RTL over
# the same patterns. With the new wait copy equal to the registered wait, the
# lookup must give its old value, and with a copy of its own it must differ.
proc eco_expect {what word target} {
  if {$word != $target} { utl::error FLW 968 "$what differs from the changed RTL" }
}
array unset value
array set registers [eco_registers]
for {set core 0} {$core < 8} {incr core} {
  set slice u_slice_$core
  set leaf([[eco_qn $slice.u_full_empty.wait_seen_p1] getName]) $leaf([[eco_qn $slice.u_full_empty.wait_take] getName])
}
for {set core 0} {$core < 8} {incr core} {
  set slice u_slice_$core
  set hold [eco_bits $slice.u_arbiter.wb_hold]
  set held [eco_bits $slice.u_arbiter.held_writeback]
  set any 0
  for {set bit 0} {$bit < 5} {incr bit} { set any [expr {$any | [eco_value [eco_input_tail "core${core}_wb_addr\[$bit\]"]]}] }
  set writes [expr {[eco_value [eco_input_tail core${core}_wb_valid]] & $any}]
  set busy [expr {[eco_bits $slice.u_arbiter.writeback_valid] & ([eco_bits "$slice.u_arbiter.writeback_addr\[0\]"] | \
    [eco_bits "$slice.u_arbiter.writeback_addr\[1\]"] | [eco_bits "$slice.u_arbiter.writeback_addr\[2\]"] | \
    [eco_bits "$slice.u_arbiter.writeback_addr\[3\]"] | [eco_bits "$slice.u_arbiter.writeback_addr\[4\]"])}]
  set take_equal $mask
  set pin_equal $mask
  for {set bit 0} {$bit < 3} {incr bit} {
    set pair [eco_bits "$slice.u_picker.pair_thread\[$bit\]"]
    set take_equal [expr {$take_equal & ~([eco_bits "$slice.u_full_empty.wait_take_thread\[$bit\]"] ^ $pair)}]
    set pin_equal [expr {$pin_equal & ~([eco_value [eco_input_tail "core${core}_wait_thread\[$bit\]"]] ^ $pair)}]
  }
  set waiting [expr {[eco_bits $slice.u_picker.current_valid_q] & ~[eco_bits $slice.u_picker.current_dropped_q] & \
    ~([eco_bits $slice.u_full_empty.wait_take] & $take_equal) & $mask}]
  set loss [expr {$waiting & $busy}]
  set wait_valid [eco_value [eco_input_tail core${core}_wait_valid]]
  set reset_n [eco_value [eco_port_net core_rst_n]]
  set d_of {apply {{register} {eco_value [[$::registers($register) findITerm D] getNet]}}}

  eco_expect "core $core loss_q" [{*}$d_of $slice.u_arbiter.loss_q] $loss
  eco_expect "core $core wb_hold" [{*}$d_of $slice.u_arbiter.wb_hold] \
    [expr {$reset_n & $loss & [eco_bits $slice.u_arbiter.loss_q] & ~$hold & $writes & ~($wait_valid & $pin_equal) & $mask}]
  eco_expect "core $core held_writeback" [{*}$d_of $slice.u_arbiter.held_writeback] [expr {$hold & $writes}]
  eco_expect "core $core wait_seen_p1" [{*}$d_of $slice.u_full_empty.wait_seen_p1] $wait_valid
  eco_expect "core $core writeback_valid" [{*}$d_of $slice.u_arbiter.writeback_valid] \
    [expr {$reset_n & [eco_value [eco_input_tail core${core}_wb_valid]] & ~$hold & $mask}]
  eco_expect "core $core wait_take" [{*}$d_of $slice.u_full_empty.wait_take] [expr {$reset_n & $wait_valid & ~$hold & $mask}]
  eco_expect "core $core port wb_hold" [eco_value [eco_port_net core${core}_wb_hold]] $hold
  foreach port {0 1} {
    set equal $held
    for {set bit 0} {$bit < 8} {incr bit} {
      set equal [expr {$equal & ~([eco_bits "$slice.u_arbiter.writeback_addr\[$bit\]"] ^ \
        [eco_bits "$slice.u_read_$port.addr_p1\[$bit\]"])}]
    }
    eco_expect "core $core read $port lookup" [eco_value $expected($core,$port,old_full)] $before($core,$port,full)
    eco_expect "core $core read $port full_p2" [{*}$d_of $slice.u_read_$port.full_p2] \
      [expr {$before($core,$port,full) & ~$equal & $mask}]
    eco_expect "core $core read $port argument_p2" [{*}$d_of $slice.u_read_$port.argument_p2] \
      [expr {$before($core,$port,argument) | $equal}]
  }
}
array unset value
for {set core 0} {$core < 8} {incr core} {
  set leaf([[eco_qn u_slice_$core.u_full_empty.wait_seen_p1] getName]) [eco_random]
}
for {set core 0} {$core < 8} {incr core} {
  foreach port {0 1} {
    if {[eco_value $expected($core,$port,old_full)] == $before($core,$port,full)} {
      utl::error FLW 969 "core $core read $port: the lookup does not see the new wait copy"
    }
  }
}
puts "eco1: the next state of every changed register matches the changed RTL over $patterns patterns"

# PLACEMENT
# New cells start from their core's writeback valid register.
foreach inst $new_cells {
  set place($inst) [eco_centre $registers(u_slice_$core_of($inst).u_arbiter.writeback_valid)]
}
eco_place $new_cells

# CLOCK LEAVES
# A new flop joins the leaf of the nearest flop of its own unit on an
# ungated branch of its clock. The port buffers' leaves are left out: they
# clock the input-port registers early, and on flow-15 three new sinks on one
# of them took an existing register there from +14.4 to +9.0 ps of hold.
foreach inst $new_flops {
  set name [eco_register_name [$inst getName]]
  set unit_prefix [join [lrange [split $name .] 0 1] .].
  set best ""
  foreach {register flop} [array get registers] {
    if {[string first $unit_prefix $register] != 0 || [info exists is_new($flop)]} continue
    if {[eco_clock_port [[$flop findITerm CLK] getNet]] ne $domain($inst)} continue
    if {[eco_port_leaf [[$flop findITerm CLK] getNet]]} continue
    set distance [eco_distance $inst $flop]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 949 "no ungated $domain($inst) leaf in $unit_prefix for $name" }
  set leaf_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf_net
  eco_touch $leaf_net
  puts [format "eco1: %-40s on %-24s beside %s, %.2f um" $name [$leaf_net getName] [$best getName] \
    [expr {$best_distance / double($unit)}]]
}

# SCAN CHAINS
# Each core's new flops go into the link of a core_clk chain that starts
# nearest to them, in nearest-neighbour order. Chain ends do not change, so
# none ends on a synchronizer's first stage.
set rewired_links {}
for {set core 0} {$core < 8} {incr core} {
  set group {}
  foreach inst $new_flops {
    if {$core_of($inst) == $core} { lappend group $inst }
  }
  set clock $domain([lindex $group 0])
  set best ""
  foreach {register flop} [array get registers] {
    if {[info exists is_new($flop)]} continue
    if {[eco_clock_port [[$flop findITerm CLK] getNet]] ne $clock} continue
    set next ""
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
    }
    if {$next eq "" || [info exists is_new([$next getInst])]} continue
    if {[eco_clock_port [[[$next getInst] findITerm CLK] getNet]] ne $clock} continue
    set distance [eco_distance $flop [lindex $group 0]]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_next $next
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 950 "no $clock chain link for core $core" }
  set order [eco_chain_order $best $group]
  eco_splice $best $best_next $order
  lappend rewired_links $best_next
  puts "eco1: core $core chain [$best getName] -> [join [lmap inst $order {$inst getName}] { -> }] -> [[$best_next getInst] getName]"
}

eco_step_cells "scan splice"

# HOLD ON THE NEW PATHS
# A rewired link takes the core of the new flop that drives it, and a pin of
# a loaded leaf the core of the slice that holds it. The existing registers on
# the leaves that the new flops join are judged as in ECO 2.
proc eco_hold_core {iterm} {
  global core_of
  set inst [$iterm getInst]
  if {[info exists core_of($inst)]} { return core$core_of($inst)_ }
  set driver [[eco_driver [$iterm getNet]] getInst]
  if {[info exists core_of($driver)]} { return core$core_of($driver)_ }
  if {[regexp {^u_slice_(\d+)\.} [$inst getName] -> core]} { return core${core}_ }
  return ""
}
set cell_limit 300
set new_cells [concat $new_cells [eco_hold_buffers $rewired_links $cell_limit eco_hold_core 1]]
eco_step_cells "hold buffers"

# TIMING BEFORE ROUTING
# The hold register's paths start at the writeback and wait ports.
estimate_parasitics -placement
foreach inst $new_flops {
  report_checks -corner slow -path_delay max -to [get_pins "[$inst getName]/D"] -format end -digits 1
  report_checks -corner fast -path_delay min -to [get_pins "[$inst getName]/D"] -format end -digits 1
}
for {set core 0} {$core < 8} {incr core} {
  foreach register [list u_arbiter.writeback_valid u_full_empty.wait_take u_read_0.full_p2 u_read_0.argument_p2 \
    u_read_1.full_p2 u_read_1.argument_p2] {
    set pin [get_pins "[$registers(u_slice_$core.$register) getName]/D"]
    report_checks -corner slow -path_delay max -to $pin -format end -digits 1
    report_checks -corner fast -path_delay min -to $pin -format end -digits 1
  }
  report_checks -corner slow -path_delay max -to [get_ports core${core}_wb_hold] -format end -digits 1
  report_checks -corner fast -path_delay min -to [get_ports core${core}_wb_hold] -format end -digits 1
}
report_checks -corner slow -path_delay max -to [get_pins "[[lindex $new_flops 1] getName]/D"] \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHANGE COUNT
lassign [eco_change_count] added moved resized removed
puts "eco1: $added cells added, $moved moved, $resized resized, $removed removed"
if {$added + $moved > $cell_limit} {
  utl::error FLW 951 "[expr {$added + $moved}] cells added or moved, over the limit of $cell_limit"
}

# NETS TO ROUTE
set nets [eco_touched_nets $new_cells]
write_db $::env(ECO1_PLACED)
if {[info exists ::env(ECO1_PLACED_ONLY)]} { exit }

# ROUTING
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
eco_route $nets $::env(REPORTS_DIR)/eco1_drc.rpt $new_cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/6_1_fill.odb
