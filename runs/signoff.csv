name,figure,value
langen_ffs,bench_solve_cycles,84662
langen_ffs,cell_area_um2,24577.5
langen_ffs,core_area_um2,101506
langen_ffs,die_area_um2,103231
langen_ffs,excepted_endpoints,291
langen_ffs,exceptions,17
langen_ffs,hold_slack_ns,0.008967
langen_ffs,max_delays_ns,1
langen_ffs,period_ns,1
langen_ffs,power_mw,191.609
langen_ffs,setup_slack_ns,0.04568
langen_ffs,synth_cells,132789
langen_ffs,timed_endpoints,147382
langen_ffs,wire_length_um,1.0719e+06
langen_ffs_1g1,bench_solve_cycles,84655
langen_ffs_1g1,cell_area_um2,24646
langen_ffs_1g1,core_area_um2,101506
langen_ffs_1g1,die_area_um2,103231
langen_ffs_1g1,excepted_endpoints,355
langen_ffs_1g1,exceptions,17
langen_ffs_1g1,hold_slack_ns,0.007747
langen_ffs_1g1,max_delays_ns,0.909
langen_ffs_1g1,period_ns,0.909
langen_ffs_1g1,power_mw,204.16
langen_ffs_1g1,setup_slack_ns,0.031623
langen_ffs_1g1,synth_cells,133192
langen_ffs_1g1,timed_endpoints,147720
langen_ffs_1g1,wire_length_um,1.09502e+06
langen_ffs_1g1_eco2,bench_solve_cycles,84655
langen_ffs_1g1_eco2,cell_area_um2,24827.5
langen_ffs_1g1_eco2,core_area_um2,101506
langen_ffs_1g1_eco2,die_area_um2,103231
langen_ffs_1g1_eco2,excepted_endpoints,359
langen_ffs_1g1_eco2,exceptions,17
langen_ffs_1g1_eco2,hold_slack_ns,0.007188
langen_ffs_1g1_eco2,max_delays_ns,0.909
langen_ffs_1g1_eco2,period_ns,0.909
langen_ffs_1g1_eco2,power_mw,204.171
langen_ffs_1g1_eco2,setup_slack_ns,0.031623
langen_ffs_1g1_eco2,synth_cells,134266
langen_ffs_1g1_eco2,timed_endpoints,147732
langen_ffs_1g1_eco2,wire_length_um,1.0969e+06
langen_ffs_1g1_eco3,bench_solve_cycles,84655
langen_ffs_1g1_eco3,cell_area_um2,24827.5
langen_ffs_1g1_eco3,core_area_um2,101506
langen_ffs_1g1_eco3,die_area_um2,103231
langen_ffs_1g1_eco3,excepted_endpoints,359
langen_ffs_1g1_eco3,exceptions,17
langen_ffs_1g1_eco3,hold_slack_ns,0.006925
langen_ffs_1g1_eco3,max_delays_ns,0.909
langen_ffs_1g1_eco3,period_ns,0.909
langen_ffs_1g1_eco3,power_mw,204.174
langen_ffs_1g1_eco3,setup_slack_ns,0.031623
langen_ffs_1g1_eco3,synth_cells,133794
langen_ffs_1g1_eco3,timed_endpoints,147736
langen_ffs_1g1_eco3,wire_length_um,1.09707e+06
langen_ffs_1g1_spares,bench_solve_cycles,84655
langen_ffs_1g1_spares,cell_area_um2,24827.5
langen_ffs_1g1_spares,core_area_um2,101506
langen_ffs_1g1_spares,die_area_um2,103231
langen_ffs_1g1_spares,excepted_endpoints,355
langen_ffs_1g1_spares,exceptions,17
langen_ffs_1g1_spares,hold_slack_ns,0.006963
langen_ffs_1g1_spares,max_delays_ns,0.909
langen_ffs_1g1_spares,period_ns,0.909
langen_ffs_1g1_spares,power_mw,204.165
langen_ffs_1g1_spares,setup_slack_ns,0.031623
langen_ffs_1g1_spares,synth_cells,133192
langen_ffs_1g1_spares,timed_endpoints,147720
langen_ffs_1g1_spares,wire_length_um,1.09593e+06
langen_ffs_eco1,bench_solve_cycles,84662
langen_ffs_eco1,cell_area_um2,24652.4
langen_ffs_eco1,core_area_um2,101506
langen_ffs_eco1,die_area_um2,103231
langen_ffs_eco1,excepted_endpoints,355
langen_ffs_eco1,exceptions,17
langen_ffs_eco1,hold_slack_ns,0.008967
langen_ffs_eco1,kept_nets_rerouted,232
langen_ffs_eco1,max_delays_ns,1
langen_ffs_eco1,period_ns,1
langen_ffs_eco1,power_mw,191.648
langen_ffs_eco1,setup_slack_ns,0.030387
langen_ffs_eco1,synth_cells,132883
langen_ffs_eco1,timed_endpoints,147718
langen_ffs_eco1,wire_length_um,1.0853e+06
