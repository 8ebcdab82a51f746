# DATABASE: DIE AND PIN LAYERS
if {$::env(CHECK_VIEWS_STEP) eq "database"} {
  read_db $::env(CHECK_VIEWS_DB)
  set block [ord::get_db_block]
  set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  puts [format "die %.4f %.4f %.4f %.4f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
    [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
  foreach bterm [$block getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    puts "pin [$bterm getName] [join [lsort -unique $layers] ,]"
  }
  exit
}

# CONSTRAINTS ON THE NETLIST
# Run in sta, which links a netlist without LEF.
foreach library $::env(CHECK_VIEWS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_VIEWS_NETLIST)
link_design ackee_mdp
set ::clock_tree_built 1
read_sdc $::env(CHECK_VIEWS_SDC)
foreach clock [all_clocks] {
  puts "clock [get_name $clock] [join [lmap source [get_property $clock sources] { get_full_name $source }] ,]"
}
