name,figure,value
uwb_analyzer,bench_cir_cycles,53339
uwb_analyzer,bench_cir_passes,43
uwb_analyzer,cell_area_um2,16620.4
uwb_analyzer,cir_cycles_per_pass,1240.44
uwb_analyzer,core_area_um2,36834
uwb_analyzer,die_area_um2,38323.2
uwb_analyzer,excepted_endpoints,360
uwb_analyzer,exceptions,16
uwb_analyzer,hold_slack_ns,0.000746
uwb_analyzer,max_delays_ns,0.8
uwb_analyzer,period_ns,0.801282
uwb_analyzer,power_mw,106.709
uwb_analyzer,setup_slack_ns,0.019979
uwb_analyzer,synth_cells,96965
uwb_analyzer,timed_endpoints,76277
uwb_analyzer,wire_length_um,662305
