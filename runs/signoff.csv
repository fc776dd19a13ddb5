name,figure,value
vmu_bank,bench_cycles,8353
vmu_bank,bench_segment_load_mbps,25600
vmu_bank,bench_segment_store_mbps,749
vmu_bank,bench_store_mbps_address_after_data,23271
vmu_bank,bench_sustained_load_mbps,25600
vmu_bank,bench_sustained_load_mbps_from_ns,3217
vmu_bank,bench_sustained_load_mbps_rt129,25600
vmu_bank,bench_sustained_load_mbps_rt129_from_ns,11419
vmu_bank,bench_sustained_load_mbps_rt129_to_ns,12378
vmu_bank,bench_sustained_load_mbps_rt130,25600
vmu_bank,bench_sustained_load_mbps_rt130_from_ns,12903
vmu_bank,bench_sustained_load_mbps_rt130_to_ns,13862
vmu_bank,bench_sustained_load_mbps_rt131,25600
vmu_bank,bench_sustained_load_mbps_rt131_from_ns,14388
vmu_bank,bench_sustained_load_mbps_rt131_to_ns,15347
vmu_bank,bench_sustained_load_mbps_to_ns,8337
vmu_bank,bench_sustained_store_mbps,25600
vmu_bank,cell_area_um2,3152.82
vmu_bank,core_area_um2,15919
vmu_bank,die_area_um2,16472.6
vmu_bank,excepted_endpoints,0
vmu_bank,exceptions,4
vmu_bank,hold_slack_ns,0.010017
vmu_bank,period_ns,1.25
vmu_bank,power_mw,47.7032
vmu_bank,setup_slack_ns,0.078279
vmu_bank,synth_cells,15356
vmu_bank,timed_endpoints,17660
vmu_bank,wire_length_um,207930
vmu_top,bench_cycles,8353
vmu_top,bench_segment_load_mbps,25600
vmu_top,bench_segment_store_mbps,749
vmu_top,bench_store_mbps_address_after_data,23271
vmu_top,bench_sustained_load_mbps,25600
vmu_top,bench_sustained_load_mbps_from_ns,3217
vmu_top,bench_sustained_load_mbps_rt129,25600
vmu_top,bench_sustained_load_mbps_rt129_from_ns,11419
vmu_top,bench_sustained_load_mbps_rt129_to_ns,12378
vmu_top,bench_sustained_load_mbps_rt130,25600
vmu_top,bench_sustained_load_mbps_rt130_from_ns,12903
vmu_top,bench_sustained_load_mbps_rt130_to_ns,13862
vmu_top,bench_sustained_load_mbps_rt131,25600
vmu_top,bench_sustained_load_mbps_rt131_from_ns,14388
vmu_top,bench_sustained_load_mbps_rt131_to_ns,15347
vmu_top,bench_sustained_load_mbps_to_ns,8337
vmu_top,bench_sustained_store_mbps,25600
vmu_top,cell_area_um2,16273.4
vmu_top,core_area_um2,121445
vmu_top,die_area_um2,193293
vmu_top,excepted_endpoints,106
vmu_top,exceptions,13
vmu_top,hold_slack_ns,0.009279
vmu_top,max_delays_ns,1.25
vmu_top,period_ns,1.25
vmu_top,power_mw,258.444
vmu_top,setup_slack_ns,0.030136
vmu_top,synth_cells,59200
vmu_top,timed_endpoints,107919
vmu_top,wire_length_um,1.42945e+06
