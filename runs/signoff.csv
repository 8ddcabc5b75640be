name,figure,value
sbc_port,bench_station_msps,1272
sbc_port,cell_area_um2,4520.05
sbc_port,core_area_um2,16628.2
sbc_port,die_area_um2,17192.7
sbc_port,excepted_endpoints,104
sbc_port,exceptions,10
sbc_port,hold_slack_ns,0.00967
sbc_port,max_delays_ns,10.25
sbc_port,period_ns,0.7407
sbc_port,power_mw,68.9035
sbc_port,setup_slack_ns,0.020667
sbc_port,synth_cells,25616
sbc_port,timed_endpoints,20420
sbc_port,wire_length_um,257971
sbc_top,bench_station_msps,1272
sbc_top,cell_area_um2,4649.71
sbc_top,core_area_um2,173859
sbc_top,die_area_um2,173859
sbc_top,excepted_endpoints,878
sbc_top,exceptions,26
sbc_top,hold_slack_ns,0.012086
sbc_top,max_delays_ns,15.7035
sbc_top,period_ns,0.7407
sbc_top,power_mw,664.018
sbc_top,setup_slack_ns,0.012218
sbc_top,synth_cells,17655
sbc_top,timed_endpoints,33982
sbc_top,wire_length_um,729254
