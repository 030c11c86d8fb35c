name,figure,value
ddc,bench_out_per_kcycle,500
ddc,cell_area_um2,1.37224e+06
ddc,core_area_um2,3.17628e+06
ddc,die_area_um2,3.26001e+06
ddc,excepted_endpoints,749
ddc,exceptions,24
ddc,hold_slack_ns,0.01729
ddc,max_delays_ns,79.126
ddc,period_ns,7.042
ddc,power_mw,190.628
ddc,setup_slack_ns,0.090948
ddc,synth_cells,83218
ddc,timed_endpoints,33326
ddc,wire_length_um,4.04494e+06
ddc-150,bench_out_per_kcycle,500
ddc-150,cell_area_um2,1.51039e+06
ddc-150,core_area_um2,3.46314e+06
ddc-150,die_area_um2,3.55054e+06
ddc-150,excepted_endpoints,757
ddc-150,exceptions,24
ddc-150,hold_slack_ns,0.030447
ddc-150,max_delays_ns,78.001
ddc-150,period_ns,6.667
ddc-150,power_mw,222.245
ddc-150,setup_slack_ns,0.034135
ddc-150,synth_cells,87241
ddc-150,timed_endpoints,39268
ddc-150,wire_length_um,4.19805e+06
ddc-eco,bench_out_per_kcycle,500
ddc-eco,cell_area_um2,1.38124e+06
ddc-eco,core_area_um2,3.17628e+06
ddc-eco,die_area_um2,3.26001e+06
ddc-eco,excepted_endpoints,781
ddc-eco,exceptions,24
ddc-eco,hold_slack_ns,0.02257
ddc-eco,max_delays_ns,79.126
ddc-eco,period_ns,7.042
ddc-eco,power_mw,191.027
ddc-eco,setup_slack_ns,0.090682
ddc-eco,synth_cells,83534
ddc-eco,timed_endpoints,33565
ddc-eco,wire_length_um,4.08711e+06
