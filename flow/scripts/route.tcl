# BEFORE GLOBAL ROUTING
# Signal layers M2 to M7, clock M4 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
global_connect
