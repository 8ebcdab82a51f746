read_db $::env(VIEWS_DB)

# ABSTRACT
# Every layer that holds a shape is obstructed over the extent of the block's shapes.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# NETLISTS
# Fill, decap and tap cells have no function and are left out of both netlists.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(VIEWS_POWER_NETLIST)
