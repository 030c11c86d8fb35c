name,figure,value
ddc,bench_out_per_kcycle,500
ddc,cell_area_um2,1.37918e+06
ddc,core_area_um2,3.17628e+06
ddc,die_area_um2,3.26001e+06
ddc,excepted_endpoints,725
ddc,exceptions,24
ddc,hold_slack_ns,0.022422
ddc,max_delays_ns,79.126
ddc,period_ns,7.042
ddc,power_mw,190.241
ddc,setup_slack_ns,0.055568
ddc,synth_cells,83090
ddc,timed_endpoints,33357
ddc,wire_length_um,3.89479e+06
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
ddc-eco,cell_area_um2,1.38807e+06
ddc-eco,core_area_um2,3.17628e+06
ddc-eco,die_area_um2,3.26001e+06
ddc-eco,excepted_endpoints,757
ddc-eco,exceptions,24
ddc-eco,hold_slack_ns,0.025624
ddc-eco,max_delays_ns,79.126
ddc-eco,period_ns,7.042
ddc-eco,power_mw,190.647
ddc-eco,setup_slack_ns,0.055565
ddc-eco,synth_cells,83393
ddc-eco,timed_endpoints,33596
ddc-eco,wire_length_um,3.94473e+06
