# SCAN FLOP REPLACEMENT
# scan_replace crashes on asap7, so every DFFHQN is replaced by the SDFH of the
# same drive through odb. SDFH also has only QN, so D and QN keep their nets.
# SE joins scan_en now, SI is connected when the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_en has no net in the netlist"
}

set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 912 "no scan twin for $name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $inst_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}

set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match ASYNC* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  utl::error FLW 913 "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}
puts "scan: $replaced flops replaced by SDFH"
