name,figure,value
lympstone_wmr,bench_aligned_2_beat_beats_per_kcycle,999
lympstone_wmr,bench_contiguous_10_beat_beats_per_kcycle,1000
lympstone_wmr,bench_contiguous_11_beat_beats_per_kcycle,999
lympstone_wmr,bench_contiguous_12_beat_beats_per_kcycle,1000
lympstone_wmr,bench_contiguous_13_beat_beats_per_kcycle,1001
lympstone_wmr,bench_contiguous_14_beat_beats_per_kcycle,1001
lympstone_wmr,bench_contiguous_2_beat_beats_per_kcycle,1001
lympstone_wmr,bench_contiguous_3_beat_beats_per_kcycle,1000
lympstone_wmr,bench_contiguous_4_beat_beats_per_kcycle,1001
lympstone_wmr,bench_contiguous_5_beat_beats_per_kcycle,1000
lympstone_wmr,bench_contiguous_6_beat_beats_per_kcycle,999
lympstone_wmr,bench_contiguous_7_beat_beats_per_kcycle,999
lympstone_wmr,bench_contiguous_8_beat_beats_per_kcycle,1001
lympstone_wmr,bench_contiguous_9_beat_beats_per_kcycle,1001
lympstone_wmr,bench_local_beats_per_kcycle,1000
lympstone_wmr,bench_mirror_beats_per_kcycle,1000
lympstone_wmr,bench_mirror_latency_cycles,9
lympstone_wmr,bench_one_read_2_beat_100g_beats_per_kcycle,1000
lympstone_wmr,bench_one_read_2_beat_100g_mirror_beats_per_kcycle,1000
lympstone_wmr,bench_one_read_2_beat_beats_per_kcycle,1000
lympstone_wmr,bench_one_read_2_beat_mirror_beats_per_kcycle,1000
lympstone_wmr,bench_one_read_unaligned_2_beat_100g_beats_per_kcycle,1000
lympstone_wmr,bench_one_read_unaligned_2_beat_100g_mirror_beats_per_kcycle,1000
lympstone_wmr,bench_staging_absorbed_four_kilobyte_beats,519
lympstone_wmr,bench_staging_absorbed_one_beat_beats,262
lympstone_wmr,bench_staging_absorbed_sixteen_beat_beats,518
lympstone_wmr,bench_staging_absorbed_two_beat_beats,519
lympstone_wmr,bench_unaligned_10_beat_beats_per_kcycle,968
lympstone_wmr,bench_unaligned_11_beat_beats_per_kcycle,978
lympstone_wmr,bench_unaligned_12_beat_beats_per_kcycle,983
lympstone_wmr,bench_unaligned_13_beat_beats_per_kcycle,990
lympstone_wmr,bench_unaligned_14_beat_beats_per_kcycle,995
lympstone_wmr,bench_unaligned_15_beat_beats_per_kcycle,1000
lympstone_wmr,bench_unaligned_2_beat_beats_per_kcycle,710
lympstone_wmr,bench_unaligned_3_beat_beats_per_kcycle,799
lympstone_wmr,bench_unaligned_4_beat_beats_per_kcycle,853
lympstone_wmr,bench_unaligned_5_beat_beats_per_kcycle,889
lympstone_wmr,bench_unaligned_6_beat_beats_per_kcycle,914
lympstone_wmr,bench_unaligned_7_beat_beats_per_kcycle,933
lympstone_wmr,bench_unaligned_8_beat_beats_per_kcycle,948
lympstone_wmr,bench_unaligned_9_beat_beats_per_kcycle,960
lympstone_wmr,cell_area_um2,21166.2
lympstone_wmr,core_area_um2,52047.6
lympstone_wmr,die_area_um2,54570.7
lympstone_wmr,die_aspect,1.6
lympstone_wmr,excepted_endpoints,5379
lympstone_wmr,exceptions,45
lympstone_wmr,hold_slack_ns,0.008474
lympstone_wmr,max_delays_ns,4.45
lympstone_wmr,period_ns,1.06667
lympstone_wmr,power_mw,91.6507
lympstone_wmr,setup_slack_ns,0.01851
lympstone_wmr,synth_cells,95493
lympstone_wmr,timed_endpoints,206971
lympstone_wmr,wire_length_um,1.10827e+06
