# LIBRARIES AND DATABASE
# All three corners are loaded, so that each reference pin is the register
# nearest the mean clock arrival at every corner at once.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEWS_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SOURCE_SDC)

# REFERENCE PINS
# at_mean_arrival keeps the pin that it returned for each clock, and those
# are the pins that the delivered SDC names.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set split [string first , $key]
  set clock [string range $key 0 [expr {$split - 1}]]
  set label [string range $key [expr {$split + 1}] end]
  set pin $::clock_arrival::chosen($key)
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set offsets {}
  foreach corner $corners {
    set offset [expr {1e12 * abs([dict get $arrivals $clock $corner] - [dict get $means $corner])}]
    lappend offsets [format %.1f $offset]
  }
  puts "reference $clock $label [join $offsets ,]"
}

# PORTS NEXT TO THE MACROS
# The register file has only a typical view, so a port arc that starts or
# ends at one of its pins is an estimate at the slow and fast corners.
if {[info exists ::env(VIEWS_MACRO_PORTS)]} {
  set macro_inputs {}
  set macro_outputs {}
  foreach instance [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] eq "input"} {
        lappend macro_inputs $pin
      } else {
        lappend macro_outputs $pin
      }
    }
  }
  if {![llength $macro_inputs] || ![llength $macro_outputs]} {
    puts "views: no register-file pins found"
    exit 1
  }
  set found {}
  foreach object [get_fanin -to $macro_inputs -startpoints_only -flat] {
    if {[$object is_top_level_port]} { lappend found "macro input [get_full_name $object]" }
  }
  foreach object [get_fanout -from $macro_outputs -endpoints_only -flat] {
    if {[$object is_top_level_port]} { lappend found "macro output [get_full_name $object]" }
  }
  foreach line [lsort -unique $found] { puts $line }
}
