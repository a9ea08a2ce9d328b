name,figure,value
fseq,bench_column_cycles,4352
fseq,bench_sustained_end_ns,940248
fseq,bench_sustained_start_ns,592088
fseq,cell_area_um2,2.37221e+06
fseq,core_area_um2,5.69078e+06
fseq,die_area_um2,5.82364e+06
fseq,excepted_endpoints,484
fseq,exceptions,11
fseq,hold_slack_ns,0.024073
fseq,max_delays_ns,8
fseq,period_ns,8
fseq,power_mw,151.145
fseq,setup_slack_ns,0.286214
fseq,synth_cells,109893
fseq,timed_endpoints,164708
fseq,wire_length_um,1.05808e+07
fseq-eco,bench_column_cycles,4352
fseq-eco,bench_sustained_end_ns,905432
fseq-eco,bench_sustained_start_ns,557272
fseq-eco,cell_area_um2,2.37821e+06
fseq-eco,core_area_um2,5.69078e+06
fseq-eco,die_area_um2,5.82364e+06
fseq-eco,excepted_endpoints,484
fseq-eco,exceptions,11
fseq-eco,hold_slack_ns,0.070062
fseq-eco,max_delays_ns,8
fseq-eco,period_ns,8
fseq-eco,power_mw,152.303
fseq-eco,setup_slack_ns,0.139482
fseq-eco,synth_cells,109161
fseq-eco,timed_endpoints,163780
fseq-eco,wire_length_um,1.07441e+07
