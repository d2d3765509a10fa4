name,figure,value
iriomote_mmu,bench_axi_reads_per_walk,1.004
iriomote_mmu,bench_cycles,138820
iriomote_mmu,bench_hit_latency_cycles,4
iriomote_mmu,bench_hit_translations_per_cycle,8
iriomote_mmu,bench_lookups_per_cycle_queue_full,1
iriomote_mmu,bench_lookups_per_cycle_replay_waiting,1
iriomote_mmu,cell_area_um2,9872.05
iriomote_mmu,core_area_um2,38066.1
iriomote_mmu,die_area_um2,38066.1
iriomote_mmu,excepted_endpoints,592
iriomote_mmu,exceptions,26
iriomote_mmu,hold_slack_ns,0.018198
iriomote_mmu,max_delays_ns,11
iriomote_mmu,period_ns,1.111
iriomote_mmu,power_mw,35.9217
iriomote_mmu,setup_slack_ns,0.079209
iriomote_mmu,synth_cells,45904
iriomote_mmu,timed_endpoints,54154
iriomote_mmu,wire_length_um,576684
