name,figure,value
gemv_bank,bench_codes_per_cycle,256
gemv_bank,bench_cycles,4397
gemv_bank,bench_latency_cycles,21
gemv_bank,bench_stream_codes_per_cycle,227.2
gemv_bank,cell_area_um2,4680.35
gemv_bank,core_area_um2,22725.3
gemv_bank,die_area_um2,23435
gemv_bank,excepted_endpoints,0
gemv_bank,exceptions,2
gemv_bank,hold_slack_ns,0.014252
gemv_bank,period_ns,0.8888
gemv_bank,power_mw,78.4277
gemv_bank,setup_slack_ns,0.001456
gemv_bank,synth_cells,31236
gemv_bank,timed_endpoints,13682
gemv_bank,wire_length_um,312781
gemv_bank_final,bench_codes_per_cycle,256
gemv_bank_final,bench_cycles,4397
gemv_bank_final,bench_latency_cycles,23
gemv_bank_final,bench_stream_codes_per_cycle,227.2
gemv_bank_final,cell_area_um2,6704.48
gemv_bank_final,core_area_um2,22725.3
gemv_bank_final,die_area_um2,23435
gemv_bank_final,excepted_endpoints,0
gemv_bank_final,exceptions,2
gemv_bank_final,hold_slack_ns,0.011162
gemv_bank_final,period_ns,0.8888
gemv_bank_final,power_mw,81.3385
gemv_bank_final,setup_slack_ns,0.007028
gemv_bank_final,synth_cells,44844
gemv_bank_final,timed_endpoints,24404
gemv_bank_final,wire_length_um,347296
gemv_top,bench_codes_per_cycle,256
gemv_top,bench_cycles,4397
gemv_top,bench_latency_cycles,21
gemv_top,bench_stream_codes_per_cycle,227.2
gemv_top,cell_area_um2,4776.25
gemv_top,core_area_um2,129843
gemv_top,die_area_um2,131580
gemv_top,excepted_endpoints,120
gemv_top,exceptions,14
gemv_top,hold_slack_ns,0.00802
gemv_top,max_delays_ns,10.8888
gemv_top,period_ns,0.8888
gemv_top,power_mw,360.62
gemv_top,setup_slack_ns,0.006427
gemv_top,synth_cells,21912
gemv_top,timed_endpoints,21222
gemv_top,wire_length_um,617941
gemv_top_final,bench_codes_per_cycle,256
gemv_top_final,bench_cycles,4397
gemv_top_final,bench_latency_cycles,23
gemv_top_final,bench_stream_codes_per_cycle,227.2
gemv_top_final,cell_area_um2,4796.83
gemv_top_final,core_area_um2,129843
gemv_top_final,die_area_um2,131580
gemv_top_final,excepted_endpoints,120
gemv_top_final,exceptions,14
gemv_top_final,hold_slack_ns,0.001878
gemv_top_final,max_delays_ns,10.8888
gemv_top_final,period_ns,0.8888
gemv_top_final,power_mw,372.422
gemv_top_final,setup_slack_ns,0.004175
gemv_top_final,synth_cells,21912
gemv_top_final,timed_endpoints,21198
gemv_top_final,wire_length_um,617768
