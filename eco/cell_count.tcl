yosys -import

set seq_lib [glob $::env(ECO_COUNT_LIB)/*_SEQ_*.lib]
read_liberty -lib $seq_lib
read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_slang {*}$::env(ECO_COUNT_FILES) --top ackee_mdp --keep-hierarchy
synth -top ackee_mdp

# Kit cells that the flow leaves out
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use

# ABC failed on this design with the files in the order that glob gave, so
# they are sorted.
set liberty {}
foreach lib [lsort [glob $::env(ECO_COUNT_LIB)/*.lib]] {
  lappend liberty -liberty $lib
}
abc {*}$liberty {*}$dont_use
opt_clean
tee -o $::env(ECO_COUNT_OUT) stat
