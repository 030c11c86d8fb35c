name,figure,value
ddc,bench_out_per_kcycle,500
ddc,cell_area_um2,1.33054e+06
ddc,core_area_um2,3.17628e+06
ddc,die_area_um2,3.26001e+06
ddc,excepted_endpoints,749
ddc,exceptions,24
ddc,hold_slack_ns,0.026975
ddc,max_delays_ns,79.126
ddc,period_ns,7.042
ddc,power_mw,183.503
ddc,setup_slack_ns,-0.230466
ddc,synth_cells,154801
ddc,timed_endpoints,32297
ddc,wire_length_um,3.6979e+06
