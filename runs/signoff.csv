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
