set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lib [lsort [glob $::env(ECO_LIB)/*.lib]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(ECO_NETLIST)
link_design ackee_mdp
write_db $::env(ECO_DB)
