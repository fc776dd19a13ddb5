name,figure,value
vmu_bank,bench_cycles,8354
vmu_bank,bench_segment_load_mbps,25600
vmu_bank,bench_segment_store_mbps,749
vmu_bank,bench_sustained_load_mbps,25600
vmu_bank,bench_sustained_load_mbps_from_ns,3218
vmu_bank,bench_sustained_load_mbps_rt129,25600
vmu_bank,bench_sustained_load_mbps_rt129_from_ns,11422
vmu_bank,bench_sustained_load_mbps_rt129_to_ns,12381
vmu_bank,bench_sustained_load_mbps_rt130,25600
vmu_bank,bench_sustained_load_mbps_rt130_from_ns,12907
vmu_bank,bench_sustained_load_mbps_rt130_to_ns,13866
vmu_bank,bench_sustained_load_mbps_rt131,25600
vmu_bank,bench_sustained_load_mbps_rt131_from_ns,14393
vmu_bank,bench_sustained_load_mbps_rt131_to_ns,15352
vmu_bank,bench_sustained_load_mbps_to_ns,8338
vmu_bank,bench_sustained_store_mbps,25600
vmu_bank,cell_area_um2,3122.77
vmu_bank,core_area_um2,15919
vmu_bank,die_area_um2,16472.6
vmu_bank,excepted_endpoints,0
vmu_bank,exceptions,4
vmu_bank,hold_slack_ns,0.009552
vmu_bank,period_ns,1.25
vmu_bank,power_mw,47.682
vmu_bank,setup_slack_ns,0.050619
vmu_bank,synth_cells,14613
vmu_bank,timed_endpoints,17620
vmu_bank,wire_length_um,205267
vmu_top,bench_cycles,8354
vmu_top,bench_segment_load_mbps,25600
vmu_top,bench_segment_store_mbps,749
vmu_top,bench_sustained_load_mbps,25600
vmu_top,bench_sustained_load_mbps_from_ns,3218
vmu_top,bench_sustained_load_mbps_rt129,25600
vmu_top,bench_sustained_load_mbps_rt129_from_ns,11422
vmu_top,bench_sustained_load_mbps_rt129_to_ns,12381
vmu_top,bench_sustained_load_mbps_rt130,25600
vmu_top,bench_sustained_load_mbps_rt130_from_ns,12907
vmu_top,bench_sustained_load_mbps_rt130_to_ns,13866
vmu_top,bench_sustained_load_mbps_rt131,25600
vmu_top,bench_sustained_load_mbps_rt131_from_ns,14393
vmu_top,bench_sustained_load_mbps_rt131_to_ns,15352
vmu_top,bench_sustained_load_mbps_to_ns,8338
vmu_top,bench_sustained_store_mbps,25600
vmu_top,cell_area_um2,13891.3
vmu_top,core_area_um2,121445
vmu_top,die_area_um2,193293
vmu_top,excepted_endpoints,106
vmu_top,exceptions,13
vmu_top,hold_slack_ns,0.009849
vmu_top,max_delays_ns,1.25
vmu_top,period_ns,1.25
vmu_top,power_mw,257.819
vmu_top,setup_slack_ns,0.040974
vmu_top,synth_cells,51072
vmu_top,timed_endpoints,88883
vmu_top,wire_length_um,1.31621e+06
