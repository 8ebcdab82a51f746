yosys -import

set seq_lib [glob $::env(ECO_LIB)/*_SEQ_*.lib]
read_liberty -lib $seq_lib
read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_slang {*}$::env(ECO_FILES) --top ackee_mdp --keep-hierarchy

# The cell estimate keeps the hierarchy, which holds the noise of ABC's
# mapping to the changed modules. The netlist for the crossings is flat, with
# the registers named as the flow names them: a register that drives a port of
# its module takes the port's name, because each module is cleaned before the
# hierarchy is flattened.
set netlist [info exists ::env(ECO_NETLIST)]
if {$netlist} {
  hierarchy -check -top ackee_mdp
  opt_clean -purge
  synth -top ackee_mdp -flatten
  yosys rename -wire
} else {
  synth -top ackee_mdp
}

# Kit cells that the flow leaves out
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use

# ABC failed on this design with the files in the order that glob gave, so
# they are sorted.
set liberty {}
foreach lib [lsort [glob $::env(ECO_LIB)/*.lib]] {
  lappend liberty -liberty $lib
}
abc {*}$liberty {*}$dont_use
opt_clean

if {$netlist} {
  setundef -zero
  splitnets
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  insbuf -buf BUFx2_ASAP7_75t_L A Y
  opt_clean
  write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_NETLIST)
} else {
  tee -o $::env(ECO_STAT) stat
}
