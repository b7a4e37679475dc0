name,figure,value
render_engine,bench_steady_from_ns,70425
render_engine,bench_steady_to_ns,124776
render_engine,bench_tile_cycles,10871
render_engine,cell_area_um2,9954.45
render_engine,core_area_um2,33293.6
render_engine,die_area_um2,35693.6
render_engine,die_aspect_ratio,1.02841
render_engine,excepted_endpoints,972
render_engine,exceptions,16
render_engine,hold_slack_ns,0.004541
render_engine,max_delays_ns,1
render_engine,period_ns,1
render_engine,power_mw,24.0801
render_engine,setup_slack_ns,0.049144
render_engine,synth_cells,48182
render_engine,tile_fill_cycles,631
render_engine,timed_endpoints,63904
render_engine,wire_length_um,398324
render_engine_1100,bench_steady_from_ns,69118
render_engine_1100,bench_steady_to_ns,118523
render_engine_1100,bench_tile_cycles,10871
render_engine_1100,cell_area_um2,10236
render_engine_1100,core_area_um2,33293.6
render_engine_1100,die_area_um2,35693.6
render_engine_1100,die_aspect_ratio,1.02841
render_engine_1100,energy_per_tile_nj,274.763
render_engine_1100,excepted_endpoints,972
render_engine_1100,exceptions,16
render_engine_1100,hold_slack_ns,0.004108
render_engine_1100,max_delays_ns,0.909
render_engine_1100,period_ns,0.909
render_engine_1100,power_mw,27.8051
render_engine_1100,setup_slack_ns,0.045263
render_engine_1100,synth_cells,48230
render_engine_1100,tile_fill_cycles,631
render_engine_1100,timed_endpoints,64162
render_engine_1100,wire_length_um,420086
render_engine_compact,bench_steady_from_ns,70425
render_engine_compact,bench_steady_to_ns,124776
render_engine_compact,bench_tile_cycles,10871
render_engine_compact,cell_area_um2,9928.94
render_engine_compact,core_area_um2,27495.7
render_engine_compact,die_area_um2,29758.1
render_engine_compact,die_aspect_ratio,1.16633
render_engine_compact,excepted_endpoints,972
render_engine_compact,exceptions,16
render_engine_compact,hold_slack_ns,0.002874
render_engine_compact,max_delays_ns,1
render_engine_compact,period_ns,1
render_engine_compact,power_mw,23.8595
render_engine_compact,setup_slack_ns,0.049394
render_engine_compact,synth_cells,47830
render_engine_compact,tile_fill_cycles,631
render_engine_compact,timed_endpoints,63904
render_engine_compact,wire_length_um,383285
render_engine_id,bench_steady_from_ns,70425
render_engine_id,bench_steady_to_ns,124776
render_engine_id,bench_tile_cycles,10871
render_engine_id,cell_area_um2,9882.78
render_engine_id,core_area_um2,33293.6
render_engine_id,die_area_um2,35693.6
render_engine_id,die_aspect_ratio,1.02841
render_engine_id,excepted_endpoints,972
render_engine_id,exceptions,16
render_engine_id,hold_slack_ns,0.004383
render_engine_id,max_delays_ns,1
render_engine_id,period_ns,1
render_engine_id,power_mw,23.6928
render_engine_id,setup_slack_ns,0.056124
render_engine_id,synth_cells,47789
render_engine_id,timed_endpoints,63900
render_engine_id,wire_length_um,395559
render_engine_l3,bench_steady_from_ns,68251
render_engine_l3,bench_steady_to_ns,111732
render_engine_l3,bench_tile_cycles,8697
render_engine_l3,cell_area_um2,14237.2
render_engine_l3,core_area_um2,45312.8
render_engine_l3,die_area_um2,48108.4
render_engine_l3,die_aspect_ratio,1.0209
render_engine_l3,energy_per_tile_nj,271.076
render_engine_l3,excepted_endpoints,980
render_engine_l3,exceptions,16
render_engine_l3,hold_slack_ns,0.005952
render_engine_l3,max_delays_ns,1
render_engine_l3,period_ns,1
render_engine_l3,power_mw,31.169
render_engine_l3,setup_slack_ns,0.048738
render_engine_l3,synth_cells,68281
render_engine_l3,tile_fill_cycles,505
render_engine_l3,timed_endpoints,90466
render_engine_l3,wire_length_um,572182
render_engine_l3_id,bench_steady_from_ns,68251
render_engine_l3_id,bench_steady_to_ns,111732
render_engine_l3_id,bench_tile_cycles,8697
render_engine_l3_id,cell_area_um2,14170
render_engine_l3_id,core_area_um2,45312.8
render_engine_l3_id,die_area_um2,48108.4
render_engine_l3_id,die_aspect_ratio,1.0209
render_engine_l3_id,energy_per_tile_nj,268.227
render_engine_l3_id,excepted_endpoints,980
render_engine_l3_id,exceptions,16
render_engine_l3_id,hold_slack_ns,0.005428
render_engine_l3_id,max_delays_ns,1
render_engine_l3_id,period_ns,1
render_engine_l3_id,power_mw,30.8413
render_engine_l3_id,setup_slack_ns,0.049562
render_engine_l3_id,synth_cells,68208
render_engine_l3_id,timed_endpoints,90462
render_engine_l3_id,wire_length_um,578937
render_engine_l3_spares,bench_steady_from_ns,68251
render_engine_l3_spares,bench_steady_to_ns,111732
render_engine_l3_spares,bench_tile_cycles,8697
render_engine_l3_spares,cell_area_um2,14170
render_engine_l3_spares,core_area_um2,45312.8
render_engine_l3_spares,die_area_um2,48108.4
render_engine_l3_spares,die_aspect_ratio,1.0209
render_engine_l3_spares,energy_per_tile_nj,268.226
render_engine_l3_spares,excepted_endpoints,980
render_engine_l3_spares,exceptions,16
render_engine_l3_spares,hold_slack_ns,0.005428
render_engine_l3_spares,max_delays_ns,1
render_engine_l3_spares,period_ns,1
render_engine_l3_spares,power_mw,30.8412
render_engine_l3_spares,setup_slack_ns,0.049562
render_engine_l3_spares,synth_cells,68192
render_engine_l3_spares,timed_endpoints,90462
render_engine_l3_spares,wire_length_um,578645
render_engine_spares,bench_steady_from_ns,70425
render_engine_spares,bench_steady_to_ns,124776
render_engine_spares,bench_tile_cycles,10871
render_engine_spares,cell_area_um2,9882.78
render_engine_spares,core_area_um2,33293.6
render_engine_spares,die_area_um2,35693.6
render_engine_spares,die_aspect_ratio,1.02841
render_engine_spares,excepted_endpoints,972
render_engine_spares,exceptions,16
render_engine_spares,hold_slack_ns,0.004383
render_engine_spares,max_delays_ns,1
render_engine_spares,period_ns,1
render_engine_spares,power_mw,23.6926
render_engine_spares,setup_slack_ns,0.056124
render_engine_spares,synth_cells,47775
render_engine_spares,timed_endpoints,63900
render_engine_spares,wire_length_um,395273
