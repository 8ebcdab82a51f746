proc fail {reason} {
  puts "clock-report: FAIL $reason"
  exit 1
}

foreach name {CLOCK_DB CLOCK_OUT CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} { fail "CORNER must be SS or FF, not $corner" }
set database $::env(CLOCK_DB)
if {![file isfile $database]} { fail "no database at $database" }
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef [file join $::env(CLOCK_SPEF) $corner.spef]
  if {![file isfile $spef]} { fail "no SPEF at $spef" }
  set other [file join $::env(CLOCK_SPEF) [expr {$corner eq "SS" ? "FF" : "SS"}].spef]
  if {![file isfile $other]} { fail "no SPEF at $other" }
}
set project [file normalize [file join [file dirname [info script]] ../..]]
set sdc [file join $project flow/constraints/func.sdc]
if {![file isfile $sdc]} { fail "no SDC at $sdc" }
file mkdir $::env(CLOCK_OUT)
set report_file [file join $::env(CLOCK_OUT) clock_$corner.txt]
file delete $report_file
set report [open $report_file.partial w]
set threads [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]
set_thread_count [expr {min($threads, 4)}]

proc say {text} {
  puts "clock-report: $text"
  puts $::report $text
}

# LIBRARIES, DATABASE, PARASITICS
# One corner a session, so that every latency comes from one set of tables.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach family {AO OA SIMPLE INVBUF SEQ} {
  foreach vt {LVT RVT SLVT} {
    # SIMPLE_RVT_FF has a later copy beside the one the flow reads, so the
    # oldest date is taken.
    set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} { fail "no $family $vt $corner liberty under $library_dir" }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $library_dir/fakeregfile_128x64.lib
suppress_message STA 1212
foreach library $libraries {
  if {![file isfile $library]} { fail "no liberty at $library" }
  read_liberty $library
}
if {[catch {read_db $database} message]} { fail "the database could not be read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $database" }

if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} { fail "the SPEF could not be read: $message" }
  set parasitics "sign-off extraction $spef"
} else {
  source [file join $project flow/scripts/rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate (CLOCK_SPEF is unset, no extraction read)"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "the SDC could not be read: $message" }

say "database $database"
say "corner $corner, parasitics from the $parasitics"
say "constraints $sdc (func mode)"
say "run [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"

# Each clock is named like the port it enters by.
set clocks [expr {[info exists ::env(CLOCK_NAMES)] ? $::env(CLOCK_NAMES) : {core_clk fabric_clk}}]
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} { fail "clock $clock is not defined by the SDC" }
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} { fail "no port $clock in the database" }
  if {[$port getNet] eq "NULL"} { fail "port $clock drives no net" }
}

# PIN ROLES
# A clock pin's role comes from the liberty arcs that start at it: clock to
# output of a register, or a combinational arc beside setup checks of a clock
# gate. Cached by master and pin.
set roles [dict create]
proc pin_role {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $::roles $key]} { return [dict get $::roles $key] }
  if {[$master isBlock]} {
    set role macro
  } else {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || $cell eq ""} { fail "no liberty cell for [$master getName]" }
    set pin [[$iterm getMTerm] getName]
    set arcs {}
    foreach set [$cell timing_arc_sets] {
      if {[[$set from] bus_name] eq $pin} { lappend arcs [$set role] }
    }
    if {[$cell is_buffer]} {
      set role buffer
    } elseif {[$cell is_inverter]} {
      set role inverter
    } elseif {"Reg Clk to Q" in $arcs || "Latch En to Q" in $arcs} {
      set role register
    } elseif {"combinational" in $arcs && "setup" in $arcs} {
      set role gate
    } elseif {"combinational" in $arcs} {
      set role logic
    } else {
      set role other
    }
  }
  dict set ::roles $key $role
  return $role
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc master_area {master} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[$master getWidth] * double([$master getHeight]) / ($unit * $unit)}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# TREE WALK
# Breadth first from the port through buffers, inverters, clock gates and any
# other combinational cell. The level of a cell counts the clock cells from
# the port down to it, itself included.
proc walk {clock} {
  set tree [dict create cells {} sinks {} drivers {} others {}]
  set queue [list [list [[[ord::get_db_block] findBTerm $clock] getNet] 0 ""]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level driver
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaves 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set role [pin_role $iterm]
      switch $role {
        buffer - inverter - gate - logic {
          set gates_macro 0
          set output [output_net $inst]
          if {$role eq "gate" && $output ne "NULL"} {
            foreach load [$output getITerms] {
              if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} { set gates_macro 1 }
            }
          }
          dict lappend tree cells [list $inst $role [expr {$level + 1}] $gates_macro $iterm]
          if {$output ne "NULL"} { lappend queue [list $output [expr {$level + 1}] $inst] }
        }
        register - macro {
          dict lappend tree sinks [list $iterm $role $level]
          incr leaves
        }
        default {
          dict lappend tree others [list $iterm $role $level]
        }
      }
    }
    if {$leaves > 0} { dict lappend tree drivers [list $driver $loads $leaves] }
  }
  return $tree
}

# INSERTION DELAY
# Midway between the early and the late rising arrival at the pin, as
# sign-off's clock arrival is defined.
proc latency {iterm} {
  set pin [sta_pin $iterm]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { return "" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc spread {title values} {
  if {[llength $values] == 0} {
    say [format "  %-34s none" $title]
    return
  }
  set sum [tcl::mathop::+ {*}$values]
  say [format "  %-34s %6d  least %6.1f  mean %6.1f  largest %6.1f ps" $title [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

sta::worst_slack_cmd max
set register_means [dict create]
set sink_clock [dict create]
foreach clock $clocks {
  set tree [walk $clock]
  say ""
  say "CLOCK $clock"

  # Cells by level
  set levels [dict create]
  set gate_levels [dict create]
  foreach cell [dict get $tree cells] {
    lassign $cell inst role level gates_macro
    set area [master_area [$inst getMaster]]
    set key [expr {$role eq "gate" ? "gate_levels" : "levels"}]
    set kind [expr {$role eq "gate" ? ($gates_macro ? "macro gates" : "register gates") : "${role}s"}]
    set table [set $key]
    if {![dict exists $table $level $kind]} { dict set table $level $kind {0 0.0} }
    lassign [dict get $table $level $kind] count total
    dict set table $level $kind [list [incr count] [expr {$total + $area}]]
    set $key $table
  }
  say "  level  kind              cells   area um2"
  set totals [dict create]
  foreach key {levels gate_levels} {
    set table [set $key]
    foreach level [lsort -integer [dict keys $table]] {
      foreach kind [lsort [dict keys [dict get $table $level]]] {
        lassign [dict get $table $level $kind] count area
        say [format "  %5d  %-16s %6d %10.3f" $level $kind $count $area]
        if {![dict exists $totals $kind]} { dict set totals $kind {0 0.0} }
        lassign [dict get $totals $kind] total_count total_area
        dict set totals $kind [list [expr {$total_count + $count}] [expr {$total_area + $area}]]
      }
    }
  }
  foreach kind [lsort [dict keys $totals]] {
    lassign [dict get $totals $kind] count area
    say [format "  total  %-16s %6d %10.3f" $kind $count $area]
  }
  foreach other [dict get $tree others] {
    lassign $other iterm role level
    say "  other load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($role) at level $level"
  }

  # Leaf fanout
  set fanouts {}
  set port_leaves 0
  foreach driver [dict get $tree drivers] {
    lassign $driver inst loads leaves
    if {$inst eq ""} { incr port_leaves $leaves; continue }
    lappend fanouts $loads
  }
  if {[llength $fanouts]} {
    say [format "  leaf drivers %d, fanout mean %.1f, largest %d" [llength $fanouts] \
      [expr {[tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}] [tcl::mathfunc::max {*}$fanouts]]
  }
  if {$port_leaves} { say "  $port_leaves sinks hang on the port net itself" }

  # Insertion delay
  set groups [dict create registers {} "macro clock pins" {} "register clock gates" {} "macro clock gates" {}]
  set missing 0
  foreach sink [dict get $tree sinks] {
    lassign $sink iterm role
    dict set ::sink_clock [[$iterm getInst] getName] $clock
    set value [latency $iterm]
    if {$value eq ""} { incr missing; continue }
    dict lappend groups [expr {$role eq "macro" ? "macro clock pins" : "registers"}] $value
  }
  foreach cell [dict get $tree cells] {
    lassign $cell inst role level gates_macro iterm
    if {$role ne "gate"} continue
    set value [latency $iterm]
    if {$value eq ""} { incr missing; continue }
    dict lappend groups [expr {$gates_macro ? "macro clock gates" : "register clock gates"}] $value
  }
  say "  insertion delay at $corner, mean of early and late rising arrival"
  dict for {group values} $groups { spread $group $values }
  if {$missing} { fail "$missing sinks of $clock have no clock arrival" }
  set values [dict get $groups registers]
  if {[llength $values]} {
    dict set register_means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# PORT REGISTERS
# Registers that an input port reaches, or that reach an output port, without
# passing another register. Each is compared with the mean of its clock's
# registers.
say ""
say "PORT REGISTERS at $corner"
set inputs [all_inputs -no_clocks]
set port_pins {}
foreach port $inputs { lappend port_pins [sta::find_pin [get_full_name $port]] }
set ends [sta::find_fanout_pins $port_pins 1 1 0 0 0 0]
set output_pins {}
foreach port [all_outputs] { lappend output_pins [sta::find_pin [get_full_name $port]] }
set starts [sta::find_fanin_pins $output_pins 1 1 0 0 0 0]
set offsets [dict create]
foreach pin [concat $ends $starts] {
  if {[$pin is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [$inst getName]
  if {![dict exists $sink_clock $name] || [dict exists $offsets $name]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [pin_role $iterm] ne "register"} continue
    set value [latency $iterm]
    if {$value ne ""} { dict set offsets $name [list [dict get $sink_clock $name] $value] }
  }
}
foreach clock $clocks {
  set entries {}
  dict for {name entry} $offsets {
    lassign $entry owner value
    if {$owner eq $clock} { lappend entries [list [expr {abs($value - [dict get $register_means $clock])}] $value $name] }
  }
  if {[llength $entries] == 0} continue
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries end] off value name
  say [format "  %-10s %5d port registers, farthest %s at %.1f ps, %.1f ps from the mean %.1f ps" \
    $clock [llength $entries] $name $value $off [dict get $register_means $clock]]
}

# LISTED OFFSETS
# The registers that the sign-off configurations list under [[timing.offset]]
# (the clock tree step's list of registers clocked early), against the mean of
# the core_clk registers and against the port registers that are not listed.
set config [file join $project signoff/ackee_mdp.offsets.toml]
if {![file isfile $config]} { fail "no offset list at $config" }
set handle [open $config]
set text [read $handle]
close $handle
if {![regexp {\[\[timing\.offset\]\]\s*\nname\s*=\s*\[\n(.*?)\n\]} $text -> listed]} {
  fail "no \[\[timing.offset\]\] name list in $config"
}
set listed_names [dict create]
foreach line [split $listed \n] {
  if {![regexp {^\s*"([^"]+)",?\s*$} $line -> listed_name]} { fail "unparsed line in $config: $line" }
  dict set listed_names $listed_name 1
}
if {![dict size $listed_names]} { fail "the \[\[timing.offset\]\] name list in $config is empty" }
set early {}
set others {}
dict for {name entry} $offsets {
  lassign $entry owner value
  if {$owner ne "core_clk"} continue
  set plain [string map {\\ {}} $name]
  if {[dict exists $listed_names $plain]} { lappend early $value } else { lappend others $value }
}
if {![llength $early]} { fail "no core_clk port register matches the listed offsets" }
set mean [dict get $register_means core_clk]
say ""
say "LISTED OFFSETS at $corner, core_clk port registers named under \[\[timing.offset\]\]"
say [format "  listed %5d, least %.1f mean %.1f largest %.1f ps, mean %.1f ps before the register mean %.1f ps" \
  [llength $early] [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
  [tcl::mathfunc::max {*}$early] [expr {$mean - [tcl::mathop::+ {*}$early] / [llength $early]}] $mean]
if {[llength $others]} {
  say [format "  others %5d, least %.1f mean %.1f largest %.1f ps" [llength $others] \
    [tcl::mathfunc::min {*}$others] [expr {[tcl::mathop::+ {*}$others] / [llength $others]}] [tcl::mathfunc::max {*}$others]]
}

# HOLD FROM INPUT PORTS
# At FF only. Each term is taken from the path with derating and the slack is
# found again with every derate set to 1, so the derate effect is the slack
# that derating takes away, the clock reconvergence credit included.
if {$corner eq "FF"} {
  say ""
  say "HOLD FROM INPUT PORTS at FF, 10 worst endpoints"
  set ends [find_timing_paths -path_delay min -from $inputs -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 9]
  if {[llength $ends] == 0} { fail "no hold path from an input port" }

  set rows {}
  foreach end $ends {
    set points [get_property $end points]
    set port [get_property [lindex $points 0] pin]
    set previous_arrival ""
    set previous_class port
    set parts [dict create port 0.0 hold 0.0 rest 0.0]
    set holds 0
    set through {}
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous_arrival eq ""} {
        set start $arrival
        set previous_arrival $arrival
        continue
      }
      lappend through $pin
      set class rest
      if {![$pin is_top_level_port]} {
        set name [sta::get_full_name [$pin instance]]
        if {[regexp {^hold\d+$} $name]} { set class hold }
        if {[regexp {^input\d+$} $name]} { set class port }
      }
      # Wire delay goes to the cell that drives the wire.
      set direction [sta::pin_direction $pin]
      set owner [expr {$direction eq "input" ? $previous_class : $class}]
      dict set parts $owner [expr {[dict get $parts $owner] + $arrival - $previous_arrival}]
      if {$direction eq "output" && $class eq "hold"} { incr holds }
      set previous_arrival $arrival
      set previous_class $class
    }
    set slack [sta::time_sta_ui [$end slack]]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set library [sta::time_sta_ui [$end margin]]
    # Uncertainty and reconvergence credit are read from the path report, as
    # the path object does not give them.
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
      fail "no clock uncertainty in the report of the path to [sta::get_full_name [$end pin]]"
    }
    set crpr 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
    lappend rows [list [sta::get_full_name $port] [sta::get_full_name [$end pin]] $slack $start $capture \
      $uncertainty $library [dict get $parts port] [dict get $parts hold] [dict get $parts rest] $holds $crpr $through]
  }

  unset_timing_derate
  set index 0
  foreach row $rows {
    lassign $row port endpoint slack start capture uncertainty library port_part hold_part rest holds crpr through
    set arguments {}
    foreach pin $through { lappend arguments -through $pin }
    set again [find_timing_paths -path_delay min -from [get_ports $port] {*}$arguments]
    if {[llength $again] == 0} { fail "the path from $port to $endpoint is not found without derating" }
    set nominal [sta::time_sta_ui [[lindex $again 0] slack]]
    lappend row [expr {$slack - $nominal}]
    lset rows $index $row
    incr index
  }

  say "  Times in ps with derating. Reference is the clock latency of the reference pin plus the"
  say "  min input delay, capture the clock latency at the endpoint. Derate is the slack that"
  say "  derating takes. Port is the port buffer with its wires, hold the hold buffers."
  say [format "  %-22s %-48s %7s %7s %7s %6s %6s %6s %6s %6s %6s %5s %6s" \
    port endpoint slack reference capture derate uncert library port hold rest holds crpr]
  foreach row $rows {
    lassign $row port endpoint slack start capture uncertainty library port_part hold_part rest holds crpr through derate
    say [format "  %-22s %-48s %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5d %6.1f" \
      $port $endpoint $slack $start $capture $derate $uncertainty $library $port_part $hold_part $rest $holds $crpr]
    set sum [expr {$start + $port_part + $hold_part + $rest - $capture - $uncertainty - $library + $crpr}]
    if {abs($sum - $slack) > 0.2} {
      fail [format "the terms of %s add up to %.1f ps, the slack is %.1f ps" $endpoint $sum $slack]
    }
  }
}

close $report
file rename -force $report_file.partial $report_file
puts "clock-report: written $report_file"
