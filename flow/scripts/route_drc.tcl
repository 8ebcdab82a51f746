# ROUTER REPORT
# A line that is not the router's marker format fails the check as well, so
# that a report of another shape is never counted as clean.
set report [lindex $argv 0]
if {[catch {open $report} handle] || [catch {read $handle} text]} {
  puts "route_drc: no readable report at '$report'"
  exit 1
}
close $handle

set violations 0
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  } elseif {![regexp {^\s*(srcs:|comment:|bbox = |$)} $line]} {
    puts "route_drc: line $number of $report is not a router marker: $line"
    exit 1
  }
}

if {$violations} {
  puts "route_drc: $violations violations left by the detailed router in $report"
  exit 1
}
puts "route_drc: no violations in $report"
