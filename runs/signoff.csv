name,figure,value
filter_bank,bench_accepted_per_kcycle,1000
filter_bank,bench_burst_cycles,64
filter_bank,bench_comp_latency_cycles,7
filter_bank,bench_eviction_accepted_per_kcycle,304
filter_bank,bench_eviction_retries_per_krequest,789
filter_bank,bench_grant_ack_to_replay_cycles,17
filter_bank,bench_grant_latency_cycles,8
filter_bank,bench_install_wait_cycles,365
filter_bank,bench_request_latency_cycles,7
filter_bank,bench_retries_per_krequest,0
filter_bank,bench_retry_wait_cycles,2700
filter_bank,cell_area_um2,4222.59
filter_bank,core_area_um2,18321.8
filter_bank,die_area_um2,18891.9
filter_bank,excepted_endpoints,0
filter_bank,exceptions,2
filter_bank,hold_slack_ns,0.011109
filter_bank,period_ns,1
filter_bank,power_mw,46.4169
filter_bank,setup_slack_ns,0.091431
filter_bank,synth_cells,23219
filter_bank,timed_endpoints,23236
filter_bank,wire_length_um,252015
home_agent,bench_accepted_per_kcycle,1000
home_agent,bench_burst_cycles,64
home_agent,bench_comp_latency_cycles,7
home_agent,bench_eviction_accepted_per_kcycle,304
home_agent,bench_eviction_retries_per_krequest,789
home_agent,bench_grant_ack_to_replay_cycles,17
home_agent,bench_grant_latency_cycles,8
home_agent,bench_install_wait_cycles,365
home_agent,bench_request_latency_cycles,7
home_agent,bench_retries_per_krequest,0
home_agent,bench_retry_wait_cycles,2700
home_agent,cell_area_um2,5102.53
home_agent,core_area_um2,22745.4
home_agent,die_area_um2,106424
home_agent,excepted_endpoints,140
home_agent,exceptions,6
home_agent,hold_slack_ns,0.011561
home_agent,max_delays_ns,13
home_agent,period_ns,1
home_agent,power_mw,201.327
home_agent,setup_slack_ns,0.083773
home_agent,synth_cells,21820
home_agent,timed_endpoints,35892
home_agent,wire_length_um,296886
home_agent_eco,bench_accepted_per_kcycle,1000
home_agent_eco,bench_burst_cycles,64
home_agent_eco,bench_comp_latency_cycles,7
home_agent_eco,bench_eviction_accepted_per_kcycle,327
home_agent_eco,bench_eviction_retries_per_krequest,803
home_agent_eco,bench_grant_latency_cycles,8
home_agent_eco,bench_request_latency_cycles,7
home_agent_eco,bench_retries_per_krequest,0
home_agent_eco,cell_area_um2,5035.35
home_agent_eco,core_area_um2,22745.4
home_agent_eco,die_area_um2,106424
home_agent_eco,excepted_endpoints,140
home_agent_eco,exceptions,6
home_agent_eco,hold_slack_ns,0.009279
home_agent_eco,max_delays_ns,13.333
home_agent_eco,period_ns,1.111
home_agent_eco,power_mw,187.925
home_agent_eco,setup_slack_ns,0.10613
home_agent_eco,synth_cells,21079
home_agent_eco,timed_endpoints,35892
home_agent_eco,wire_length_um,295450
