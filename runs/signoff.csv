name,figure,value
lra_tile,bench_tile_interval_cycles,144
lra_tile,cell_area_um2,7366.87
lra_tile,core_area_um2,14743.3
lra_tile,die_area_um2,15305.5
lra_tile,excepted_endpoints,0
lra_tile,exceptions,4
lra_tile,hold_slack_ns,0.013581
lra_tile,period_ns,1
lra_tile,power_mw,13.8158
lra_tile,setup_slack_ns,0.044143
lra_tile,synth_cells,44465
lra_tile,timed_endpoints,27604
lra_tile,wire_length_um,293302
