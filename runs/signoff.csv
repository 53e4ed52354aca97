name,figure,value
csirx_port,bench_port_samples_per_kcycle,500
csirx_port,cell_area_um2,493584
csirx_port,core_area_um2,916682
csirx_port,die_area_um2,927971
csirx_port,excepted_endpoints,8896
csirx_port,exceptions,13
csirx_port,hold_slack_ns,0.092609
csirx_port,max_delays_ns,3
csirx_port,period_ns,6.666
csirx_port,power_mw,32.1137
csirx_port,setup_slack_ns,0.420307
csirx_port,synth_cells,22386
csirx_port,timed_endpoints,19244
csirx_port,wire_length_um,1.1516e+06
evreux_csirx,bench_port_samples_per_kcycle,500
evreux_csirx,cell_area_um2,546267
evreux_csirx,core_area_um2,6.75085e+06
evreux_csirx,die_area_um2,6.78637e+06
evreux_csirx,excepted_endpoints,9572
evreux_csirx,exceptions,8
evreux_csirx,hold_slack_ns,0.066779
evreux_csirx,max_delays_ns,3
evreux_csirx,period_ns,6.666
evreux_csirx,power_mw,150.042
evreux_csirx,setup_slack_ns,0.334258
evreux_csirx,synth_cells,12225
evreux_csirx,timed_endpoints,32442
evreux_csirx,wire_length_um,3.8454e+06
evreux_csirx_eco,bench_port_samples_per_kcycle,500
evreux_csirx_eco,cell_area_um2,541736
evreux_csirx_eco,core_area_um2,6.75085e+06
evreux_csirx_eco,die_area_um2,6.78637e+06
evreux_csirx_eco,excepted_endpoints,9568
evreux_csirx_eco,exceptions,8
evreux_csirx_eco,hold_slack_ns,0.065061
evreux_csirx_eco,max_delays_ns,3
evreux_csirx_eco,period_ns,6.666
evreux_csirx_eco,power_mw,148.694
evreux_csirx_eco,setup_slack_ns,0.367439
evreux_csirx_eco,synth_cells,12222
evreux_csirx_eco,timed_endpoints,32442
evreux_csirx_eco,wire_length_um,3.70415e+06
