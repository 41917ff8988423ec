name,figure,value
ddb_tile,cell_area_um2,3024.37
ddb_tile,core_area_um2,4344.72
ddb_tile,die_area_um2,4480.38
ddb_tile,excepted_endpoints,0
ddb_tile,exceptions,2
ddb_tile,hold_slack_ns,0.003484
ddb_tile,period_ns,0.714
ddb_tile,power_mw,10.9305
ddb_tile,setup_slack_ns,0.026598
ddb_tile,synth_cells,13953
ddb_tile,timed_endpoints,21390
ddb_tile,wire_length_um,119223
