name,figure,value
render_engine,bench_steady_from_ns,70425
render_engine,bench_steady_to_ns,124776
render_engine,bench_tile_cycles,10871
render_engine,cell_area_um2,9799.68
render_engine,core_area_um2,33293.6
render_engine,die_area_um2,35693.6
render_engine,die_aspect_ratio,1.02841
render_engine,excepted_endpoints,972
render_engine,exceptions,16
render_engine,hold_slack_ns,0.004383
render_engine,max_delays_ns,1
render_engine,period_ns,1
render_engine,power_mw,23.6909
render_engine,setup_slack_ns,0.056127
render_engine,synth_cells,47775
render_engine,timed_endpoints,63900
render_engine,wire_length_um,394538
