# ROUTING LAYERS
# Resistance in kohm/um, capacitance in fF/um. The values are fitted to the
# sign-off extraction of flow-09's routed database, over every routed net.
# M2 and M3 come out near 30 ohm/um, where the platform's file has 46 and 36.
# Every resistance of M2 to M7 is then raised by 4.5%, because with the plain
# fit the global-route estimate still gave long nets 4% less resistance than
# sign-off.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.104E-02 -capacitance 1.746E-01
set_layer_rc -layer M3 -resistance 3.271E-02 -capacitance 1.438E-01
set_layer_rc -layer M4 -resistance 1.881E-02 -capacitance 1.796E-01
set_layer_rc -layer M5 -resistance 1.985E-02 -capacitance 1.419E-01
set_layer_rc -layer M6 -resistance 1.244E-02 -capacitance 1.603E-01
set_layer_rc -layer M7 -resistance 1.306E-02 -capacitance 1.576E-01

# The grid's drop analysis needs M8 and M9 resistance. These are the values of
# the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-10

# VIAS
# Per cut, in kohm. These are sign-off's cut values, 2% to 5% below the fit.
# set_layer_rc stores them in the database, and the final report's extraction
# takes the via resistance from there, so other values would part it from
# sign-off.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.2E-03
set_layer_rc -via V7 -resistance 8.2E-03
set_layer_rc -via V8 -resistance 6.3E-03

# PLACEMENT ESTIMATE
# Per um of the estimate's own Steiner tree. The signal value is that of nets
# over 50 um, which climb to M4 to M6. The average over every net (0.043
# kohm/um) is set by short M2 and M3 nets and makes long nets too slow.
set_wire_rc -signal -resistance 3.34E-02 -capacitance 1.692E-01
set_wire_rc -clock -resistance 5.00E-02 -capacitance 1.489E-01
