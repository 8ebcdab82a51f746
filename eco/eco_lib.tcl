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
