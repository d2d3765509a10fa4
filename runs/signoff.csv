name,figure,value
iriomote_mmu,bench_axi_reads_per_walk,1.004
iriomote_mmu,bench_cycles,139210
iriomote_mmu,bench_hit_latency_cycles,4
iriomote_mmu,bench_hit_translations_per_cycle,8
iriomote_mmu,bench_lookups_per_cycle_queue_full,1
iriomote_mmu,bench_lookups_per_cycle_replay_waiting,1
iriomote_mmu,cell_area_um2,9024.83
iriomote_mmu,core_area_um2,38066.1
iriomote_mmu,die_area_um2,38066.1
iriomote_mmu,excepted_endpoints,592
iriomote_mmu,exceptions,26
iriomote_mmu,hold_slack_ns,0.006674
iriomote_mmu,max_delays_ns,11
iriomote_mmu,period_ns,1.111
iriomote_mmu,power_mw,35.9532
iriomote_mmu,setup_slack_ns,0.085507
iriomote_mmu,synth_cells,45783
iriomote_mmu,timed_endpoints,54154
iriomote_mmu,wire_length_um,582353
iriomote_mmu_shrink,bench_axi_reads_per_walk,1.004
iriomote_mmu_shrink,bench_cycles,139210
iriomote_mmu_shrink,bench_hit_latency_cycles,4
iriomote_mmu_shrink,bench_hit_translations_per_cycle,8
iriomote_mmu_shrink,bench_lookups_per_cycle_queue_full,1
iriomote_mmu_shrink,bench_lookups_per_cycle_replay_waiting,1
iriomote_mmu_shrink,cell_area_um2,9025.59
iriomote_mmu_shrink,cells_changed_share,0.000797197
iriomote_mmu_shrink,core_area_um2,35394.2
iriomote_mmu_shrink,die_area_um2,35394.2
iriomote_mmu_shrink,excepted_endpoints,592
iriomote_mmu_shrink,exceptions,26
iriomote_mmu_shrink,hold_slack_ns,0.006799
iriomote_mmu_shrink,max_delays_ns,11
iriomote_mmu_shrink,period_ns,1.111
iriomote_mmu_shrink,power_mw,35.9534
iriomote_mmu_shrink,setup_slack_ns,0.085862
iriomote_mmu_shrink,synth_cells,45783
iriomote_mmu_shrink,timed_endpoints,54154
iriomote_mmu_shrink,wire_length_um,580923
