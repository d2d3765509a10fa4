name,figure,value
iriomote_mmu,bench_axi_reads_per_walk,1.004
iriomote_mmu,bench_cycles,139210
iriomote_mmu,bench_hit_latency_cycles,4
iriomote_mmu,bench_hit_translations_per_cycle,8
iriomote_mmu,bench_lookups_per_cycle_queue_full,1
iriomote_mmu,bench_lookups_per_cycle_replay_waiting,1
iriomote_mmu,cell_area_um2,9296.78
iriomote_mmu,core_area_um2,38066.1
iriomote_mmu,die_area_um2,38066.1
iriomote_mmu,excepted_endpoints,592
iriomote_mmu,exceptions,26
iriomote_mmu,hold_slack_ns,0.007523
iriomote_mmu,max_delays_ns,11
iriomote_mmu,period_ns,1.111
iriomote_mmu,power_mw,36.4861
iriomote_mmu,setup_slack_ns,0.081055
iriomote_mmu,synth_cells,45783
iriomote_mmu,timed_endpoints,54522
iriomote_mmu,wire_length_um,613507
iriomote_mmu_1ghz,bench_axi_reads_per_walk,1.004
iriomote_mmu_1ghz,bench_cycles,139210
iriomote_mmu_1ghz,bench_hit_latency_cycles,4
iriomote_mmu_1ghz,bench_hit_translations_per_cycle,8
iriomote_mmu_1ghz,bench_lookups_per_cycle_queue_full,1
iriomote_mmu_1ghz,bench_lookups_per_cycle_replay_waiting,1
iriomote_mmu_1ghz,cell_area_um2,9306.66
iriomote_mmu_1ghz,core_area_um2,38066.1
iriomote_mmu_1ghz,die_area_um2,38066.1
iriomote_mmu_1ghz,excepted_endpoints,592
iriomote_mmu_1ghz,exceptions,26
iriomote_mmu_1ghz,hold_slack_ns,0.006562
iriomote_mmu_1ghz,max_delays_ns,11
iriomote_mmu_1ghz,period_ns,1
iriomote_mmu_1ghz,power_mw,40.1024
iriomote_mmu_1ghz,setup_slack_ns,0.050283
iriomote_mmu_1ghz,synth_cells,45687
iriomote_mmu_1ghz,timed_endpoints,54522
iriomote_mmu_1ghz,wire_length_um,626406
iriomote_mmu_shrink,bench_axi_reads_per_walk,1.004
iriomote_mmu_shrink,bench_cycles,139210
iriomote_mmu_shrink,bench_hit_latency_cycles,4
iriomote_mmu_shrink,bench_hit_translations_per_cycle,8
iriomote_mmu_shrink,bench_lookups_per_cycle_queue_full,1
iriomote_mmu_shrink,bench_lookups_per_cycle_replay_waiting,1
iriomote_mmu_shrink,cell_area_um2,9299.75
iriomote_mmu_shrink,cells_changed_share,0.0060701
iriomote_mmu_shrink,core_area_um2,35394.2
iriomote_mmu_shrink,die_area_um2,35394.2
iriomote_mmu_shrink,excepted_endpoints,592
iriomote_mmu_shrink,exceptions,26
iriomote_mmu_shrink,hold_slack_ns,0.008411
iriomote_mmu_shrink,max_delays_ns,11
iriomote_mmu_shrink,period_ns,1.111
iriomote_mmu_shrink,power_mw,36.4838
iriomote_mmu_shrink,setup_slack_ns,0.080374
iriomote_mmu_shrink,synth_cells,45783
iriomote_mmu_shrink,timed_endpoints,54522
iriomote_mmu_shrink,wire_length_um,611376
