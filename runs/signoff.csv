name,figure,value
brx_chip,bench_cycles_per_sample,17
brx_chip,bench_decode_cycles,1443
brx_chip,cell_area_um2,1.13607e+06
brx_chip,core_area_um2,3.54742e+06
brx_chip,core_power_mw,46.2354
brx_chip,die_area_um2,6.99602e+06
brx_chip,excepted_endpoints,842
brx_chip,exceptions,22
brx_chip,hold_slack_ns,0.07106
brx_chip,max_delays_ns,94.4174
brx_chip,period_ns,7.2087
brx_chip,power_mw,79.3105
brx_chip,setup_slack_ns,0.101196
brx_chip,synth_cells,45603
brx_chip,timed_endpoints,112382
brx_chip,wire_length_um,4.07633e+06
