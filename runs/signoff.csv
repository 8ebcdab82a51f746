name,figure,value
ackee_mdp,bench_message_latency_cycles,5
ackee_mdp,bench_messages_per_kcycle,977
ackee_mdp,bench_read_latency_cycles,4
ackee_mdp,cell_area_um2,6809.98
ackee_mdp,core_area_um2,23846.8
ackee_mdp,die_area_um2,25654.5
ackee_mdp,excepted_endpoints,556
ackee_mdp,exceptions,10
ackee_mdp,hold_slack_ns,0.011986
ackee_mdp,max_delays_ns,1.0667
ackee_mdp,period_ns,1.0667
ackee_mdp,power_mw,135.463
ackee_mdp,setup_slack_ns,0.060158
ackee_mdp,synth_cells,42330
ackee_mdp,timed_endpoints,44632
ackee_mdp,wire_length_um,386941
ackee_mdp_eco1,bench_message_latency_cycles,5
ackee_mdp_eco1,bench_messages_per_kcycle,1000
ackee_mdp_eco1,bench_read_latency_cycles,4
ackee_mdp_eco1,cell_area_um2,6850.98
ackee_mdp_eco1,core_area_um2,23846.8
ackee_mdp_eco1,die_area_um2,25654.5
ackee_mdp_eco1,eco_cells,300
ackee_mdp_eco1,excepted_endpoints,556
ackee_mdp_eco1,exceptions,10
ackee_mdp_eco1,hold_slack_ns,0.01155
ackee_mdp_eco1,max_delays_ns,1.0667
ackee_mdp_eco1,period_ns,1.0667
ackee_mdp_eco1,power_mw,135.326
ackee_mdp_eco1,setup_slack_ns,0.061212
ackee_mdp_eco1,synth_cells,43074
ackee_mdp_eco1,timed_endpoints,44776
ackee_mdp_eco1,wire_length_um,388961
ackee_mdp_eco2,bench_message_latency_cycles,5
ackee_mdp_eco2,bench_messages_per_kcycle,977
ackee_mdp_eco2,bench_read_latency_cycles,4
ackee_mdp_eco2,cell_area_um2,6822.68
ackee_mdp_eco2,core_area_um2,23846.8
ackee_mdp_eco2,die_area_um2,25654.5
ackee_mdp_eco2,eco_cells,125
ackee_mdp_eco2,excepted_endpoints,568
ackee_mdp_eco2,exceptions,10
ackee_mdp_eco2,hold_slack_ns,0.010871
ackee_mdp_eco2,max_delays_ns,1.0667
ackee_mdp_eco2,period_ns,1.0667
ackee_mdp_eco2,power_mw,135.507
ackee_mdp_eco2,setup_slack_ns,0.059572
ackee_mdp_eco2,synth_cells,42483
ackee_mdp_eco2,timed_endpoints,44672
ackee_mdp_eco2,wire_length_um,388069
