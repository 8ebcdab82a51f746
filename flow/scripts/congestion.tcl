# GLOBAL-ROUTE CONGESTION
# Routes the placed database globally, with the flow's layers and adjustment,
# and prints the congestion table.
read_db $::env(FLOW_CHECK_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_CONGESTION_REPORT)
