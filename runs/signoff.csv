name,figure,value
bipred_eval,bench_cycles_per_cu,1320
bipred_eval,cell_area_um2,7412.33
bipred_eval,core_area_um2,37332.9
bipred_eval,die_area_um2,39497
bipred_eval,excepted_endpoints,900
bipred_eval,exceptions,13
bipred_eval,hold_slack_ns,0.008806
bipred_eval,max_delays_ns,1.833
bipred_eval,period_ns,0.833
bipred_eval,power_mw,62.2849
bipred_eval,setup_slack_ns,0.050899
bipred_eval,synth_cells,42603
bipred_eval,timed_endpoints,46072
bipred_eval,wire_length_um,418174
bipred_eval_256x256,bench_cycles_per_cu,1320
bipred_eval_256x256,cell_area_um2,7364.23
bipred_eval_256x256,core_area_um2,37332.9
bipred_eval_256x256,die_area_um2,39497
bipred_eval_256x256,excepted_endpoints,900
bipred_eval_256x256,exceptions,13
bipred_eval_256x256,hold_slack_ns,0.007187
bipred_eval_256x256,max_delays_ns,1.833
bipred_eval_256x256,period_ns,0.833
bipred_eval_256x256,power_mw,65.8888
bipred_eval_256x256,setup_slack_ns,0.056832
bipred_eval_256x256,synth_cells,42733
bipred_eval_256x256,timed_endpoints,44944
bipred_eval_256x256,wire_length_um,402664
bipred_eval_3x1,bench_cycles_per_cu,1320
bipred_eval_3x1,cell_area_um2,7416.32
bipred_eval_3x1,core_area_um2,37532.5
bipred_eval_3x1,die_area_um2,39496.5
bipred_eval_3x1,excepted_endpoints,900
bipred_eval_3x1,exceptions,13
bipred_eval_3x1,hold_slack_ns,0.007091
bipred_eval_3x1,max_delays_ns,1.833
bipred_eval_3x1,period_ns,0.833
bipred_eval_3x1,power_mw,62.1052
bipred_eval_3x1,setup_slack_ns,0.044334
bipred_eval_3x1,synth_cells,42603
bipred_eval_3x1,timed_endpoints,46072
bipred_eval_3x1,wire_length_um,417251
