set database $::env(RC_DB)
set source $::env(RC_SOURCE)
set out $::env(RC_OUT)
set_thread_count $::env(RC_THREADS)

# LAYOUT ONLY
# The routed wires go to DEF, from which rc_correlation.py takes each net's length
# by layer and its vias.
if {$source eq "layout"} {
  read_db $database
  write_def $out/layout.def
  exit
}

# LIBRARIES AND CONSTRAINTS
foreach library $::env(RC_LIBERTY) {
  read_liberty $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set name $::env(RC_NAME)
switch $source {
  signoff {
    read_spef $::env(RC_SPEF)
  }
  extract {
    source $::env(RC_SETTINGS)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $out/$name.spef
    read_spef $out/$name.spef
  }
  placement - global_routing {
    source $::env(RC_SETTINGS)
    estimate_parasitics -$source -spef_file $out/$name.spef
  }
  default {
    error "unknown parasitics source $source"
  }
}

# ANNOTATION
# A SPEF of another database leaves routed nets bare. Drivers of nets with no
# load (unused inputs, the tree builder's dummy loads) have no wires and are
# not counted.
set report [open $out/$name.sinks w]
if {$source in {signoff extract}} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no count of unannotated drivers in the annotation report"
  }
  set bare 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      puts "bare: $driver"
      incr bare
    }
  }
  puts $report "bare $bare"
  if {$bare > 0} {
    error "$bare routed nets have no parasitics in $::env(RC_SPEF)"
  }
}

# SUMMARY
report_worst_slack -max -digits 1
puts $report "worst_slack [format %.1f [sta::worst_slack -max]]"
puts $report "slew_misses [sta::max_slew_violation_count]"
puts $report "cap_misses [sta::max_capacitance_violation_count]"

# SINKS OF THE SAMPLE
# Wire delay is the net edge's delay in the timing graph, before derating.
set list [open $::env(RC_NETS)]
set sample [string trim [read $list]]
close $list
foreach net_name [split $sample \n] {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    puts $report "missing $net_name"
    continue
  }
  set drivers {}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { lappend drivers $pin } else { lappend loads $pin }
  }
  foreach driver $drivers {
    set driver_slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
    foreach load $loads {
      set delay 0.0
      foreach edge [get_timing_edges -from $driver -to $load] {
        set delay [expr {max($delay, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      }
      set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      puts $report [format "sink %s %s %s %.3f %.3f %.3f" $net_name \
        [get_full_name $driver] [get_full_name $load] $delay $slew $driver_slew]
    }
  }
}
close $report
