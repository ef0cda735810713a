name,figure,value
dseq,bench_cycles_per_symbol,3
dseq,cell_area_um2,2.29925e+06
dseq,core_area_um2,4.45669e+06
dseq,die_area_um2,4.54977e+06
dseq,excepted_endpoints,1217
dseq,exceptions,8
dseq,hold_slack_ns,0.110191
dseq,max_delays_ns,46.666
dseq,period_ns,6.666
dseq,power_mw,213.895
dseq,setup_slack_ns,0.234099
dseq,synth_cells,125887
dseq,timed_endpoints,81766
dseq,wire_length_um,7.37186e+06
dseq_1_1,bench_cycles_per_symbol,3
dseq_1_1,cell_area_um2,2.29946e+06
dseq_1_1,core_area_um2,4.45669e+06
dseq_1_1,die_area_um2,4.54977e+06
dseq_1_1,excepted_endpoints,1219
dseq_1_1,exceptions,8
dseq_1_1,hold_slack_ns,0.110192
dseq_1_1,max_delays_ns,46.666
dseq_1_1,period_ns,6.666
dseq_1_1,power_mw,213.903
dseq_1_1,setup_slack_ns,0.234098
dseq_1_1,synth_cells,125841
dseq_1_1,timed_endpoints,81767
dseq_1_1,wire_length_um,7.39313e+06
dseq_1_2,bench_cycles_per_symbol,3
dseq_1_2,cell_area_um2,2.27515e+06
dseq_1_2,core_area_um2,4.45669e+06
dseq_1_2,die_area_um2,4.54977e+06
dseq_1_2,excepted_endpoints,1241
dseq_1_2,exceptions,8
dseq_1_2,hold_slack_ns,0.111047
dseq_1_2,max_delays_ns,46.666
dseq_1_2,period_ns,6.666
dseq_1_2,power_mw,190.403
dseq_1_2,setup_slack_ns,0.199163
dseq_1_2,synth_cells,124705
dseq_1_2,timed_endpoints,82095
dseq_1_2,wire_length_um,7.28996e+06
