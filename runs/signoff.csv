name,figure,value
acq_decimator,bench_bin_rate_pct,100
acq_decimator,bench_ring_rate_pct,100
acq_decimator,cell_area_um2,295418
acq_decimator,core_area_um2,4.04398e+06
acq_decimator,die_area_um2,4.08903e+06
acq_decimator,excepted_endpoints,2104
acq_decimator,exceptions,10
acq_decimator,hold_slack_ns,0.097073
acq_decimator,max_delays_ns,13.3
acq_decimator,period_ns,13.333
acq_decimator,power_mw,81.6073
acq_decimator,setup_slack_ns,3.93177
acq_decimator,synth_cells,16748
acq_decimator,timed_endpoints,25980
acq_decimator,wire_length_um,1.6662e+06
acq_decimator-100,bench_bin_rate_pct,100
acq_decimator-100,bench_ring_rate_pct,100
acq_decimator-100,cell_area_um2,295418
acq_decimator-100,core_area_um2,4.04398e+06
acq_decimator-100,die_area_um2,4.08903e+06
acq_decimator-100,excepted_endpoints,2104
acq_decimator-100,exceptions,10
acq_decimator-100,hold_slack_ns,0.097073
acq_decimator-100,max_delays_ns,10
acq_decimator-100,period_ns,10
acq_decimator-100,power_mw,95.1357
acq_decimator-100,setup_slack_ns,0.777798
acq_decimator-100,synth_cells,16748
acq_decimator-100,timed_endpoints,25980
acq_decimator-100,wire_length_um,1.6662e+06
acq_decimator-compact,bench_bin_rate_pct,100
acq_decimator-compact,bench_ring_rate_pct,100
acq_decimator-compact,cell_area_um2,287781
acq_decimator-compact,core_area_um2,3.00849e+06
acq_decimator-compact,die_area_um2,3.04736e+06
acq_decimator-compact,excepted_endpoints,2100
acq_decimator-compact,exceptions,10
acq_decimator-compact,hold_slack_ns,0.096842
acq_decimator-compact,max_delays_ns,13.3
acq_decimator-compact,period_ns,13.333
acq_decimator-compact,power_mw,80.7773
acq_decimator-compact,setup_slack_ns,3.22477
acq_decimator-compact,synth_cells,16748
acq_decimator-compact,timed_endpoints,25978
acq_decimator-compact,wire_length_um,1.49834e+06
