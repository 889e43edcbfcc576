name,figure,value
anemone_lra,bench_matrix_interval_cycles,19
anemone_lra,cell_area_um2,13600
anemone_lra,core_area_um2,266643
anemone_lra,die_area_um2,269325
anemone_lra,excepted_endpoints,1919
anemone_lra,exceptions,14
anemone_lra,hold_slack_ns,0.01345
anemone_lra,max_delays_ns,1
anemone_lra,period_ns,1
anemone_lra,power_mw,175.758
anemone_lra,setup_slack_ns,0.026029
anemone_lra,synth_cells,54502
anemone_lra,timed_endpoints,49707
anemone_lra,wire_length_um,1.95975e+06
lra_tile,bench_tile_interval_cycles,144
lra_tile,cell_area_um2,7363.12
lra_tile,core_area_um2,14192.2
lra_tile,die_area_um2,14743.9
lra_tile,excepted_endpoints,0
lra_tile,exceptions,4
lra_tile,hold_slack_ns,0.012491
lra_tile,period_ns,1
lra_tile,power_mw,13.8103
lra_tile,setup_slack_ns,0.044424
lra_tile,synth_cells,44465
lra_tile,timed_endpoints,27604
lra_tile,wire_length_um,288532
