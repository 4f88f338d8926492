name,figure,value
henan_rx,bench_cycles,27297
henan_rx,bench_full_load_cycles,19318
henan_rx,bench_full_load_from_ns,1.23401e+07
henan_rx,bench_full_load_to_ns,1.25287e+07
henan_rx,bench_idle_from_ns,86742
henan_rx,bench_idle_to_ns,646763
henan_rx,bench_one_satellite_cycles,8160
henan_rx,bench_one_satellite_from_ns,1.23028e+07
henan_rx,bench_one_satellite_to_ns,1.23825e+07
henan_rx,cell_area_um2,582636
henan_rx,core_area_um2,6.41558e+06
henan_rx,die_area_um2,6.41558e+06
henan_rx,excepted_endpoints,5320
henan_rx,exceptions,17
henan_rx,hold_slack_ns,0.076593
henan_rx,max_delays_ns,79.7656
henan_rx,period_ns,9.76562
henan_rx,power_mw,244.602
henan_rx,setup_slack_ns,0.809871
henan_rx,synth_cells,17708
henan_rx,timed_endpoints,47717
henan_rx,wire_length_um,1.66708e+06
ldpc_dec,bench_busy_cycles,5038
ldpc_dec,bench_busy_from_ns,195242
ldpc_dec,bench_busy_to_ns,244443
ldpc_dec,bench_codeword_cycles,8160
ldpc_dec,bench_idle_from_ns,332
ldpc_dec,bench_idle_to_ns,29542
ldpc_dec,bench_run_from_ns,0
ldpc_dec,bench_run_to_ns,803087
ldpc_dec,cell_area_um2,332255
ldpc_dec,core_area_um2,1.22022e+06
ldpc_dec,die_area_um2,1.23083e+06
ldpc_dec,excepted_endpoints,364
ldpc_dec,exceptions,7
ldpc_dec,hold_slack_ns,0.085862
ldpc_dec,max_delays_ns,59.7656
ldpc_dec,period_ns,9.76562
ldpc_dec,power_mw,57.8629
ldpc_dec,setup_slack_ns,0.436098
ldpc_dec,synth_cells,9748
ldpc_dec,timed_endpoints,23627
ldpc_dec,wire_length_um,1.30546e+06
