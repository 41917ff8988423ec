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
ddb_tile_1500,cell_area_um2,2926.69
ddb_tile_1500,core_area_um2,4344.72
ddb_tile_1500,die_area_um2,4480.38
ddb_tile_1500,excepted_endpoints,0
ddb_tile_1500,exceptions,2
ddb_tile_1500,hold_slack_ns,0.004589
ddb_tile_1500,period_ns,0.666
ddb_tile_1500,power_mw,11.6415
ddb_tile_1500,setup_slack_ns,0.026756
ddb_tile_1500,synth_cells,14093
ddb_tile_1500,timed_endpoints,21390
ddb_tile_1500,wire_length_um,118230
ddb_tile_r13,cell_area_um2,2919.5
ddb_tile_r13,core_area_um2,4344.72
ddb_tile_r13,die_area_um2,4480.38
ddb_tile_r13,excepted_endpoints,0
ddb_tile_r13,exceptions,2
ddb_tile_r13,hold_slack_ns,0.004613
ddb_tile_r13,period_ns,0.714
ddb_tile_r13,power_mw,10.9067
ddb_tile_r13,setup_slack_ns,0.032747
ddb_tile_r13,synth_cells,13953
ddb_tile_r13,timed_endpoints,21390
ddb_tile_r13,wire_length_um,119402
ddb_tile_r15,cell_area_um2,2911.76
ddb_tile_r15,core_area_um2,4344.72
ddb_tile_r15,die_area_um2,4480.38
ddb_tile_r15,excepted_endpoints,0
ddb_tile_r15,exceptions,2
ddb_tile_r15,hold_slack_ns,0.005793
ddb_tile_r15,period_ns,0.714
ddb_tile_r15,power_clock_mw,2.07871
ddb_tile_r15,power_combinational_mw,2.74548
ddb_tile_r15,power_internal_mw,6.38672
ddb_tile_r15,power_leakage_mw,0.0176446
ddb_tile_r15,power_macro_mw,0
ddb_tile_r15,power_mw,10.3708
ddb_tile_r15,power_sequential_mw,5.54664
ddb_tile_r15,power_switching_mw,3.96647
ddb_tile_r15,setup_slack_ns,0.013822
ddb_tile_r15,synth_cells,13954
ddb_tile_r15,timed_endpoints,21402
ddb_tile_r15,wire_length_um,119758
ddb_top,bench_line_cycles,134
ddb_top,cell_area_um2,8096.93
ddb_top,core_area_um2,253723
ddb_top,die_area_um2,255325
ddb_top,excepted_endpoints,1420
ddb_top,exceptions,18
ddb_top,hold_slack_ns,0.003206
ddb_top,max_delays_ns,13.714
ddb_top,period_ns,0.714
ddb_top,power_mw,289.294
ddb_top,setup_slack_ns,0.012221
ddb_top,synth_cells,35183
ddb_top,timed_endpoints,88336
ddb_top,wire_length_um,819998
ddb_top_1500,bench_line_cycles,134
ddb_top_1500,bench_record_run_cycles,128
ddb_top_1500,bench_records_held,26
ddb_top_1500,bench_records_lost,102
ddb_top_1500,cell_area_um2,8142.17
ddb_top_1500,core_area_um2,253723
ddb_top_1500,die_area_um2,255325
ddb_top_1500,excepted_endpoints,1420
ddb_top_1500,exceptions,18
ddb_top_1500,hold_slack_ns,0.002067
ddb_top_1500,max_delays_ns,13.666
ddb_top_1500,period_ns,0.666
ddb_top_1500,power_mw,308.88
ddb_top_1500,setup_slack_ns,0.013565
ddb_top_1500,synth_cells,35175
ddb_top_1500,timed_endpoints,88610
ddb_top_1500,wire_length_um,824932
ddb_top_eco,bench_line_cycles,134
ddb_top_eco,cell_area_um2,8096.93
ddb_top_eco,core_area_um2,253723
ddb_top_eco,die_area_um2,255325
ddb_top_eco,excepted_endpoints,1420
ddb_top_eco,exceptions,18
ddb_top_eco,hold_slack_ns,0.002067
ddb_top_eco,max_delays_ns,13.714
ddb_top_eco,period_ns,0.714
ddb_top_eco,power_mw,289.333
ddb_top_eco,setup_slack_ns,0.014557
ddb_top_eco,synth_cells,35183
ddb_top_eco,timed_endpoints,88336
ddb_top_eco,wire_length_um,820035
ddb_top_g16,bench_line_cycles,134
ddb_top_g16,bench_record_run_cycles,128
ddb_top_g16,bench_records_held,26
ddb_top_g16,bench_records_lost,102
ddb_top_g16,cell_area_um2,8151.87
ddb_top_g16,core_area_um2,253723
ddb_top_g16,die_area_um2,255325
ddb_top_g16,excepted_endpoints,1420
ddb_top_g16,exceptions,18
ddb_top_g16,hold_slack_ns,0.002067
ddb_top_g16,max_delays_ns,13.666
ddb_top_g16,period_ns,0.666
ddb_top_g16,power_mw,308.892
ddb_top_g16,setup_slack_ns,0.01265
ddb_top_g16,synth_cells,35156
ddb_top_g16,timed_endpoints,88646
ddb_top_g16,wire_length_um,827548
ddb_top_g17,bench_line_cycles,134
ddb_top_g17,bench_record_run_cycles,128
ddb_top_g17,bench_records_held,26
ddb_top_g17,bench_records_lost,102
ddb_top_g17,cell_area_um2,8152.52
ddb_top_g17,core_area_um2,253723
ddb_top_g17,die_area_um2,255325
ddb_top_g17,excepted_endpoints,1420
ddb_top_g17,exceptions,18
ddb_top_g17,hold_slack_ns,0.002067
ddb_top_g17,max_delays_ns,13.666
ddb_top_g17,period_ns,0.666
ddb_top_g17,power_mw,308.893
ddb_top_g17,setup_slack_ns,0.012648
ddb_top_g17,synth_cells,35142
ddb_top_g17,timed_endpoints,88650
ddb_top_g17,wire_length_um,827583
ddb_top_r13,bench_line_cycles,134
ddb_top_r13,bench_record_run_cycles,128
ddb_top_r13,bench_records_held,26
ddb_top_r13,bench_records_lost,102
ddb_top_r13,cell_area_um2,8137.2
ddb_top_r13,core_area_um2,253723
ddb_top_r13,die_area_um2,255325
ddb_top_r13,excepted_endpoints,1420
ddb_top_r13,exceptions,18
ddb_top_r13,hold_slack_ns,0.002067
ddb_top_r13,max_delays_ns,13.714
ddb_top_r13,period_ns,0.714
ddb_top_r13,power_mw,289.027
ddb_top_r13,setup_slack_ns,0.033779
ddb_top_r13,synth_cells,35175
ddb_top_r13,timed_endpoints,88610
ddb_top_r13,wire_length_um,824494
ddb_top_r15,bench_line_cycles,134
ddb_top_r15,bench_record_run_cycles,128
ddb_top_r15,bench_records_held,26
ddb_top_r15,bench_records_lost,102
ddb_top_r15,cell_area_um2,8146.01
ddb_top_r15,core_area_um2,253723
ddb_top_r15,die_area_um2,255325
ddb_top_r15,excepted_endpoints,1420
ddb_top_r15,exceptions,18
ddb_top_r15,hold_slack_ns,0.00266
ddb_top_r15,max_delays_ns,13.714
ddb_top_r15,period_ns,0.714
ddb_top_r15,power_clock_mw,11.3389
ddb_top_r15,power_combinational_mw,9.47259
ddb_top_r15,power_internal_mw,63.147
ddb_top_r15,power_leakage_mw,2.25034
ddb_top_r15,power_macro_mw,231.232
ddb_top_r15,power_mw,263.215
ddb_top_r15,power_sequential_mw,11.1717
ddb_top_r15,power_switching_mw,12.6843
ddb_top_r15,setup_slack_ns,0.014521
ddb_top_r15,synth_cells,35284
ddb_top_r15,timed_endpoints,88642
ddb_top_r15,wire_length_um,825440
ddb_top_r16,bench_line_cycles,134
ddb_top_r16,bench_record_run_cycles,128
ddb_top_r16,bench_records_held,26
ddb_top_r16,bench_records_lost,102
ddb_top_r16,cell_area_um2,8155.73
ddb_top_r16,core_area_um2,253723
ddb_top_r16,die_area_um2,255325
ddb_top_r16,excepted_endpoints,1420
ddb_top_r16,exceptions,18
ddb_top_r16,hold_slack_ns,0.00266
ddb_top_r16,max_delays_ns,13.714
ddb_top_r16,period_ns,0.714
ddb_top_r16,power_clock_mw,11.3448
ddb_top_r16,power_combinational_mw,9.47259
ddb_top_r16,power_internal_mw,63.1526
ddb_top_r16,power_leakage_mw,2.25031
ddb_top_r16,power_macro_mw,231.232
ddb_top_r16,power_mw,263.227
ddb_top_r16,power_sequential_mw,11.1773
ddb_top_r16,power_switching_mw,12.6902
ddb_top_r16,setup_slack_ns,0.014521
ddb_top_r16,synth_cells,35355
ddb_top_r16,timed_endpoints,88678
ddb_top_r16,wire_length_um,828256
ddb_top_r17,bench_line_cycles,134
ddb_top_r17,bench_record_run_cycles,128
ddb_top_r17,bench_records_held,26
ddb_top_r17,bench_records_lost,102
ddb_top_r17,cell_area_um2,8156.4
ddb_top_r17,core_area_um2,253723
ddb_top_r17,die_area_um2,255325
ddb_top_r17,excepted_endpoints,1420
ddb_top_r17,exceptions,18
ddb_top_r17,hold_slack_ns,0.00266
ddb_top_r17,max_delays_ns,13.714
ddb_top_r17,period_ns,0.714
ddb_top_r17,power_clock_mw,11.3449
ddb_top_r17,power_combinational_mw,9.47259
ddb_top_r17,power_internal_mw,63.1532
ddb_top_r17,power_leakage_mw,2.25032
ddb_top_r17,power_macro_mw,231.232
ddb_top_r17,power_mw,263.227
ddb_top_r17,power_sequential_mw,11.1779
ddb_top_r17,power_switching_mw,12.6903
ddb_top_r17,setup_slack_ns,0.014521
ddb_top_r17,synth_cells,35263
ddb_top_r17,timed_endpoints,88682
ddb_top_r17,wire_length_um,828290
ddb_top_rec,bench_line_cycles,134
ddb_top_rec,bench_record_run_cycles,128
ddb_top_rec,bench_records_held,26
ddb_top_rec,bench_records_lost,102
ddb_top_rec,cell_area_um2,8137.2
ddb_top_rec,core_area_um2,253723
ddb_top_rec,die_area_um2,255325
ddb_top_rec,excepted_endpoints,1420
ddb_top_rec,exceptions,18
ddb_top_rec,hold_slack_ns,0.002067
ddb_top_rec,max_delays_ns,13.714
ddb_top_rec,period_ns,0.714
ddb_top_rec,power_mw,289.408
ddb_top_rec,setup_slack_ns,0.033779
ddb_top_rec,synth_cells,35175
ddb_top_rec,timed_endpoints,88610
ddb_top_rec,wire_length_um,824494
