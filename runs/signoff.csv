name,figure,value
brx_chip,bench_cycles_per_sample,17
brx_chip,bench_decode_cycles,1443
brx_chip,cell_area_um2,1.25367e+06
brx_chip,core_area_um2,3.54742e+06
brx_chip,die_area_um2,6.99602e+06
brx_chip,excepted_endpoints,866
brx_chip,exceptions,22
brx_chip,hold_slack_ns,0.085775
brx_chip,max_delays_ns,94.4174
brx_chip,period_ns,7.2087
brx_chip,power_mw,104.853
brx_chip,setup_slack_ns,0.070891
brx_chip,synth_cells,44670
brx_chip,timed_endpoints,111066
brx_chip,wire_length_um,4.04242e+06
