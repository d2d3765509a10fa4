name,figure,value
iriomote_mmu,bench_axi_reads_per_walk,1.004
iriomote_mmu,bench_cycles,139073
iriomote_mmu,bench_hit_latency_cycles,4
iriomote_mmu,bench_hit_translations_per_cycle,8
iriomote_mmu,bench_lookups_per_cycle_queue_full,1
iriomote_mmu,bench_lookups_per_cycle_replay_waiting,1
iriomote_mmu,cell_area_um2,9422.16
iriomote_mmu,core_area_um2,38066.1
iriomote_mmu,die_area_um2,38066.1
iriomote_mmu,excepted_endpoints,592
iriomote_mmu,exceptions,26
iriomote_mmu,hold_slack_ns,0.007884
iriomote_mmu,max_delays_ns,11
iriomote_mmu,period_ns,1.111
iriomote_mmu,power_mw,36.5299
iriomote_mmu,setup_slack_ns,0.054232
iriomote_mmu,synth_cells,46369
iriomote_mmu,timed_endpoints,54846
iriomote_mmu,wire_length_um,609976
iriomote_mmu_1ghz,bench_axi_reads_per_walk,1.004
iriomote_mmu_1ghz,bench_cycles,139073
iriomote_mmu_1ghz,bench_hit_latency_cycles,4
iriomote_mmu_1ghz,bench_hit_translations_per_cycle,8
iriomote_mmu_1ghz,bench_lookups_per_cycle_queue_full,1
iriomote_mmu_1ghz,bench_lookups_per_cycle_replay_waiting,1
iriomote_mmu_1ghz,cell_area_um2,9419.85
iriomote_mmu_1ghz,core_area_um2,38066.1
iriomote_mmu_1ghz,die_area_um2,38066.1
iriomote_mmu_1ghz,excepted_endpoints,592
iriomote_mmu_1ghz,exceptions,26
iriomote_mmu_1ghz,hold_slack_ns,0.00797
iriomote_mmu_1ghz,max_delays_ns,11
iriomote_mmu_1ghz,period_ns,1
iriomote_mmu_1ghz,power_mw,40.2733
iriomote_mmu_1ghz,setup_slack_ns,0.036988
iriomote_mmu_1ghz,synth_cells,46432
iriomote_mmu_1ghz,timed_endpoints,54842
iriomote_mmu_1ghz,wire_length_um,637860
iriomote_mmu_shrink,bench_axi_reads_per_walk,1.004
iriomote_mmu_shrink,bench_cycles,139073
iriomote_mmu_shrink,bench_hit_latency_cycles,4
iriomote_mmu_shrink,bench_hit_translations_per_cycle,8
iriomote_mmu_shrink,bench_lookups_per_cycle_queue_full,1
iriomote_mmu_shrink,bench_lookups_per_cycle_replay_waiting,1
iriomote_mmu_shrink,cell_area_um2,9424.75
iriomote_mmu_shrink,cells_changed_share,0.00580678
iriomote_mmu_shrink,core_area_um2,35527.4
iriomote_mmu_shrink,die_area_um2,35527.4
iriomote_mmu_shrink,excepted_endpoints,592
iriomote_mmu_shrink,exceptions,26
iriomote_mmu_shrink,hold_slack_ns,0.00727
iriomote_mmu_shrink,max_delays_ns,11
iriomote_mmu_shrink,period_ns,1.111
iriomote_mmu_shrink,power_mw,36.5261
iriomote_mmu_shrink,setup_slack_ns,0.060804
iriomote_mmu_shrink,synth_cells,46369
iriomote_mmu_shrink,timed_endpoints,54846
iriomote_mmu_shrink,wire_length_um,607905
