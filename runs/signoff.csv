name,figure,value
trigger_engine,bench_cycles,14400
trigger_engine,bench_header_rate_pct,100
trigger_engine,bench_trigger_latency_cycles,8
trigger_engine,cell_area_um2,577824
trigger_engine,core_area_um2,6.96553e+06
trigger_engine,die_area_um2,7.08565e+06
trigger_engine,excepted_endpoints,17732
trigger_engine,exceptions,10
trigger_engine,hold_slack_ns,0.054683
trigger_engine,max_delays_ns,12.5
trigger_engine,period_ns,12.5
trigger_engine,power_mw,119.785
trigger_engine,setup_slack_ns,0.334188
trigger_engine,synth_cells,36943
trigger_engine,timed_endpoints,40174
trigger_engine,trigger_latency_spread_cycles,0
trigger_engine,wire_length_um,3.36543e+06
trigger_engine_force,bench_cycles,14400
trigger_engine_force,bench_header_rate_pct,100
trigger_engine_force,bench_trigger_latency_cycles,8
trigger_engine_force,cell_area_um2,579037
trigger_engine_force,core_area_um2,6.96553e+06
trigger_engine_force,die_area_um2,7.08565e+06
trigger_engine_force,excepted_endpoints,17648
trigger_engine_force,exceptions,10
trigger_engine_force,hold_slack_ns,0.054678
trigger_engine_force,max_delays_ns,12.5
trigger_engine_force,period_ns,12.5
trigger_engine_force,power_mw,119.791
trigger_engine_force,setup_slack_ns,0.333929
trigger_engine_force,synth_cells,36981
trigger_engine_force,timed_endpoints,40175
trigger_engine_force,trigger_latency_spread_cycles,0
trigger_engine_force,wire_length_um,3.38066e+06
