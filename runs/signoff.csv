name,figure,value
cibch_tx,bench_cycles,2300
cibch_tx,bench_parity_loop_rows,4
cibch_tx,bench_parity_loop_rows_checked,2192
cibch_tx,bench_payload_bits_per_cycle,706
cibch_tx,bench_payload_to_row_cycles,4
cibch_tx,bench_workload_end_ns,2168
cibch_tx,bench_workload_start_ns,167
cibch_tx,cell_area_um2,4649.15
cibch_tx,core_area_um2,22480.1
cibch_tx,die_area_um2,22480.1
cibch_tx,excepted_endpoints,208
cibch_tx,exceptions,14
cibch_tx,hold_slack_ns,0.008384
cibch_tx,max_delays_ns,1
cibch_tx,period_ns,1
cibch_tx,power_mw,161.767
cibch_tx,setup_slack_ns,0.093435
cibch_tx,synth_cells,20919
cibch_tx,timed_endpoints,29074
cibch_tx,wire_length_um,320979
cibch_tx_1200,bench_cycles,2320
cibch_tx_1200,bench_parity_loop_rows,4
cibch_tx_1200,bench_parity_loop_rows_checked,2192
cibch_tx_1200,bench_payload_bits_per_cycle,706
cibch_tx_1200,bench_payload_to_row_cycles,4
cibch_tx_1200,bench_workload_end_ns,1816
cibch_tx_1200,bench_workload_start_ns,150
cibch_tx_1200,cell_area_um2,4506.97
cibch_tx_1200,core_area_um2,22480.1
cibch_tx_1200,die_area_um2,22480.1
cibch_tx_1200,excepted_endpoints,216
cibch_tx_1200,exceptions,14
cibch_tx_1200,hold_slack_ns,0.002391
cibch_tx_1200,max_delays_ns,0.833
cibch_tx_1200,period_ns,0.833
cibch_tx_1200,power_mw,192.645
cibch_tx_1200,setup_slack_ns,0.039091
cibch_tx_1200,synth_cells,21357
cibch_tx_1200,timed_endpoints,29094
cibch_tx_1200,wire_length_um,324739
cibch_tx_1200_1_6,bench_cycles,2320
cibch_tx_1200_1_6,bench_parity_loop_rows,4
cibch_tx_1200_1_6,bench_parity_loop_rows_checked,2192
cibch_tx_1200_1_6,bench_payload_bits_per_cycle,706
cibch_tx_1200_1_6,bench_payload_to_row_cycles,4
cibch_tx_1200_1_6,bench_workload_end_ns,1816
cibch_tx_1200_1_6,bench_workload_start_ns,150
cibch_tx_1200_1_6,cell_area_um2,4513.25
cibch_tx_1200_1_6,core_area_um2,22480.1
cibch_tx_1200_1_6,die_area_um2,22480.1
cibch_tx_1200_1_6,excepted_endpoints,240
cibch_tx_1200_1_6,exceptions,14
cibch_tx_1200_1_6,fix_cells_changed_pct,0.432916
cibch_tx_1200_1_6,hold_slack_ns,0.008937
cibch_tx_1200_1_6,max_delays_ns,0.833
cibch_tx_1200_1_6,period_ns,0.833
cibch_tx_1200_1_6,power_mw,192.647
cibch_tx_1200_1_6,setup_slack_ns,0.038003
cibch_tx_1200_1_6,synth_cells,21343
cibch_tx_1200_1_6,timed_endpoints,29080
cibch_tx_1200_1_6,wire_length_um,325048
cibch_tx_1_2,bench_cycles,2314
cibch_tx_1_2,bench_parity_loop_rows,4
cibch_tx_1_2,bench_parity_loop_rows_checked,2192
cibch_tx_1_2,bench_payload_bits_per_cycle,706
cibch_tx_1_2,bench_payload_to_row_cycles,4
cibch_tx_1_2,bench_workload_end_ns,2177
cibch_tx_1_2,bench_workload_start_ns,176
cibch_tx_1_2,cell_area_um2,4402.9
cibch_tx_1_2,core_area_um2,22480.1
cibch_tx_1_2,die_area_um2,22480.1
cibch_tx_1_2,excepted_endpoints,216
cibch_tx_1_2,exceptions,14
cibch_tx_1_2,hold_slack_ns,0.002451
cibch_tx_1_2,max_delays_ns,1
cibch_tx_1_2,period_ns,1
cibch_tx_1_2,power_mw,160.058
cibch_tx_1_2,setup_slack_ns,0.069756
cibch_tx_1_2,synth_cells,20889
cibch_tx_1_2,timed_endpoints,29094
cibch_tx_1_2,wire_length_um,311438
cibch_tx_1_4,bench_cycles,2314
cibch_tx_1_4,bench_parity_loop_rows,4
cibch_tx_1_4,bench_parity_loop_rows_checked,2192
cibch_tx_1_4,bench_payload_bits_per_cycle,706
cibch_tx_1_4,bench_payload_to_row_cycles,4
cibch_tx_1_4,bench_workload_end_ns,2177
cibch_tx_1_4,bench_workload_start_ns,176
cibch_tx_1_4,cell_area_um2,4565.1
cibch_tx_1_4,core_area_um2,22480.1
cibch_tx_1_4,die_area_um2,22480.1
cibch_tx_1_4,excepted_endpoints,216
cibch_tx_1_4,exceptions,14
cibch_tx_1_4,hold_slack_ns,0.001729
cibch_tx_1_4,max_delays_ns,1
cibch_tx_1_4,period_ns,1
cibch_tx_1_4,placed_cells_without_spares,26244
cibch_tx_1_4,power_mw,160.478
cibch_tx_1_4,setup_slack_ns,0.055247
cibch_tx_1_4,synth_cells,20889
cibch_tx_1_4,timed_endpoints,29240
cibch_tx_1_4,wire_length_um,314219
cibch_tx_1_4_metal,bench_cycles,2314
cibch_tx_1_4_metal,bench_parity_loop_rows,4
cibch_tx_1_4_metal,bench_parity_loop_rows_checked,2192
cibch_tx_1_4_metal,bench_payload_bits_per_cycle,706
cibch_tx_1_4_metal,bench_payload_to_row_cycles,4
cibch_tx_1_4_metal,bench_workload_end_ns,2177
cibch_tx_1_4_metal,bench_workload_start_ns,176
cibch_tx_1_4_metal,cell_area_um2,4565.1
cibch_tx_1_4_metal,core_area_um2,22480.1
cibch_tx_1_4_metal,die_area_um2,22480.1
cibch_tx_1_4_metal,excepted_endpoints,216
cibch_tx_1_4_metal,exceptions,14
cibch_tx_1_4_metal,hold_slack_ns,0.001717
cibch_tx_1_4_metal,max_delays_ns,1
cibch_tx_1_4_metal,period_ns,1
cibch_tx_1_4_metal,placed_cells_without_spares,26244
cibch_tx_1_4_metal,power_mw,160.479
cibch_tx_1_4_metal,setup_slack_ns,0.055088
cibch_tx_1_4_metal,synth_cells,20924
cibch_tx_1_4_metal,timed_endpoints,29240
cibch_tx_1_4_metal,wire_length_um,314443
cibch_tx_1_6,bench_cycles,2314
cibch_tx_1_6,bench_parity_loop_rows,4
cibch_tx_1_6,bench_parity_loop_rows_checked,2192
cibch_tx_1_6,bench_payload_bits_per_cycle,706
cibch_tx_1_6,bench_payload_to_row_cycles,4
cibch_tx_1_6,bench_workload_end_ns,2177
cibch_tx_1_6,bench_workload_start_ns,176
cibch_tx_1_6,cell_area_um2,4409.62
cibch_tx_1_6,core_area_um2,22480.1
cibch_tx_1_6,die_area_um2,22480.1
cibch_tx_1_6,excepted_endpoints,240
cibch_tx_1_6,exceptions,14
cibch_tx_1_6,fix_cells_changed_pct,0.50675
cibch_tx_1_6,hold_slack_ns,0.002474
cibch_tx_1_6,max_delays_ns,1
cibch_tx_1_6,period_ns,1
cibch_tx_1_6,power_mw,160.058
cibch_tx_1_6,setup_slack_ns,0.069757
cibch_tx_1_6,synth_cells,20934
cibch_tx_1_6,timed_endpoints,29080
cibch_tx_1_6,wire_length_um,311802
cibch_tx_1_6_metal,bench_cycles,2314
cibch_tx_1_6_metal,bench_parity_loop_rows,4
cibch_tx_1_6_metal,bench_parity_loop_rows_checked,2192
cibch_tx_1_6_metal,bench_payload_bits_per_cycle,706
cibch_tx_1_6_metal,bench_payload_to_row_cycles,4
cibch_tx_1_6_metal,bench_workload_end_ns,2177
cibch_tx_1_6_metal,bench_workload_start_ns,176
cibch_tx_1_6_metal,cell_area_um2,4572.27
cibch_tx_1_6_metal,core_area_um2,22480.1
cibch_tx_1_6_metal,die_area_um2,22480.1
cibch_tx_1_6_metal,excepted_endpoints,240
cibch_tx_1_6_metal,exceptions,14
cibch_tx_1_6_metal,fix_cells_changed_pct,0.497458
cibch_tx_1_6_metal,hold_slack_ns,0.001719
cibch_tx_1_6_metal,max_delays_ns,1
cibch_tx_1_6_metal,period_ns,1
cibch_tx_1_6_metal,placed_cells_without_spares,26342
cibch_tx_1_6_metal,power_mw,160.48
cibch_tx_1_6_metal,setup_slack_ns,0.055038
cibch_tx_1_6_metal,synth_cells,20923
cibch_tx_1_6_metal,timed_endpoints,29226
cibch_tx_1_6_metal,wire_length_um,314733
cibch_tx_eco,bench_cycles,2300
cibch_tx_eco,bench_parity_loop_rows,4
cibch_tx_eco,bench_parity_loop_rows_checked,2192
cibch_tx_eco,bench_payload_bits_per_cycle,706
cibch_tx_eco,bench_payload_to_row_cycles,4
cibch_tx_eco,bench_workload_end_ns,2168
cibch_tx_eco,bench_workload_start_ns,167
cibch_tx_eco,cell_area_um2,4649.15
cibch_tx_eco,core_area_um2,22480.1
cibch_tx_eco,die_area_um2,22480.1
cibch_tx_eco,eco_cells_changed_pct,0
cibch_tx_eco,excepted_endpoints,208
cibch_tx_eco,exceptions,14
cibch_tx_eco,hold_slack_ns,0.008408
cibch_tx_eco,max_delays_ns,1
cibch_tx_eco,period_ns,1
cibch_tx_eco,power_mw,161.775
cibch_tx_eco,setup_slack_ns,0.100039
cibch_tx_eco,synth_cells,20919
cibch_tx_eco,timed_endpoints,29074
cibch_tx_eco,wire_length_um,311740
cibch_tx_eco_1200,bench_cycles,2320
cibch_tx_eco_1200,bench_parity_loop_rows,4
cibch_tx_eco_1200,bench_parity_loop_rows_checked,2192
cibch_tx_eco_1200,bench_payload_bits_per_cycle,706
cibch_tx_eco_1200,bench_payload_to_row_cycles,4
cibch_tx_eco_1200,bench_workload_end_ns,1816
cibch_tx_eco_1200,bench_workload_start_ns,150
cibch_tx_eco_1200,cell_area_um2,4506.97
cibch_tx_eco_1200,core_area_um2,22480.1
cibch_tx_eco_1200,die_area_um2,22480.1
cibch_tx_eco_1200,eco_cells_changed_pct,0
cibch_tx_eco_1200,excepted_endpoints,216
cibch_tx_eco_1200,exceptions,14
cibch_tx_eco_1200,hold_slack_ns,0.002391
cibch_tx_eco_1200,max_delays_ns,0.833
cibch_tx_eco_1200,period_ns,0.833
cibch_tx_eco_1200,power_mw,192.654
cibch_tx_eco_1200,setup_slack_ns,0.039091
cibch_tx_eco_1200,synth_cells,21357
cibch_tx_eco_1200,timed_endpoints,29094
cibch_tx_eco_1200,wire_length_um,315516
cibch_tx_eco_1200_1_6,bench_cycles,2320
cibch_tx_eco_1200_1_6,bench_parity_loop_rows,4
cibch_tx_eco_1200_1_6,bench_parity_loop_rows_checked,2192
cibch_tx_eco_1200_1_6,bench_payload_bits_per_cycle,706
cibch_tx_eco_1200_1_6,bench_payload_to_row_cycles,4
cibch_tx_eco_1200_1_6,bench_workload_end_ns,1816
cibch_tx_eco_1200_1_6,bench_workload_start_ns,150
cibch_tx_eco_1200_1_6,cell_area_um2,4513.25
cibch_tx_eco_1200_1_6,core_area_um2,22480.1
cibch_tx_eco_1200_1_6,die_area_um2,22480.1
cibch_tx_eco_1200_1_6,excepted_endpoints,240
cibch_tx_eco_1200_1_6,exceptions,14
cibch_tx_eco_1200_1_6,fix_cells_changed_pct,0.432916
cibch_tx_eco_1200_1_6,hold_slack_ns,0.008937
cibch_tx_eco_1200_1_6,max_delays_ns,0.833
cibch_tx_eco_1200_1_6,period_ns,0.833
cibch_tx_eco_1200_1_6,power_mw,192.656
cibch_tx_eco_1200_1_6,setup_slack_ns,0.03801
cibch_tx_eco_1200_1_6,synth_cells,21343
cibch_tx_eco_1200_1_6,timed_endpoints,29080
cibch_tx_eco_1200_1_6,wire_length_um,315823
cibch_tx_eco_1_2,bench_cycles,2314
cibch_tx_eco_1_2,bench_parity_loop_rows,4
cibch_tx_eco_1_2,bench_parity_loop_rows_checked,2192
cibch_tx_eco_1_2,bench_payload_bits_per_cycle,706
cibch_tx_eco_1_2,bench_payload_to_row_cycles,4
cibch_tx_eco_1_2,bench_workload_end_ns,2177
cibch_tx_eco_1_2,bench_workload_start_ns,176
cibch_tx_eco_1_2,cell_area_um2,4402.9
cibch_tx_eco_1_2,core_area_um2,22480.1
cibch_tx_eco_1_2,die_area_um2,22480.1
cibch_tx_eco_1_2,eco_cells_changed_pct,0
cibch_tx_eco_1_2,excepted_endpoints,216
cibch_tx_eco_1_2,exceptions,14
cibch_tx_eco_1_2,hold_slack_ns,0.002731
cibch_tx_eco_1_2,max_delays_ns,1
cibch_tx_eco_1_2,period_ns,1
cibch_tx_eco_1_2,power_mw,160.063
cibch_tx_eco_1_2,setup_slack_ns,0.055474
cibch_tx_eco_1_2,synth_cells,20889
cibch_tx_eco_1_2,timed_endpoints,29094
cibch_tx_eco_1_2,wire_length_um,302143
cibch_tx_eco_1_4,bench_cycles,2314
cibch_tx_eco_1_4,bench_parity_loop_rows,4
cibch_tx_eco_1_4,bench_parity_loop_rows_checked,2192
cibch_tx_eco_1_4,bench_payload_bits_per_cycle,706
cibch_tx_eco_1_4,bench_payload_to_row_cycles,4
cibch_tx_eco_1_4,bench_workload_end_ns,2177
cibch_tx_eco_1_4,bench_workload_start_ns,176
cibch_tx_eco_1_4,cell_area_um2,4565.1
cibch_tx_eco_1_4,core_area_um2,22480.1
cibch_tx_eco_1_4,die_area_um2,22480.1
cibch_tx_eco_1_4,eco_cells_changed_pct,0
cibch_tx_eco_1_4,excepted_endpoints,216
cibch_tx_eco_1_4,exceptions,14
cibch_tx_eco_1_4,hold_slack_ns,0.001726
cibch_tx_eco_1_4,max_delays_ns,1
cibch_tx_eco_1_4,period_ns,1
cibch_tx_eco_1_4,placed_cells_without_spares,26244
cibch_tx_eco_1_4,power_mw,160.479
cibch_tx_eco_1_4,setup_slack_ns,0.055247
cibch_tx_eco_1_4,synth_cells,20889
cibch_tx_eco_1_4,timed_endpoints,29240
cibch_tx_eco_1_4,wire_length_um,304892
cibch_tx_eco_1_4_metal,bench_cycles,2314
cibch_tx_eco_1_4_metal,bench_parity_loop_rows,4
cibch_tx_eco_1_4_metal,bench_parity_loop_rows_checked,2192
cibch_tx_eco_1_4_metal,bench_payload_bits_per_cycle,706
cibch_tx_eco_1_4_metal,bench_payload_to_row_cycles,4
cibch_tx_eco_1_4_metal,bench_workload_end_ns,2177
cibch_tx_eco_1_4_metal,bench_workload_start_ns,176
cibch_tx_eco_1_4_metal,cell_area_um2,4565.1
cibch_tx_eco_1_4_metal,core_area_um2,22480.1
cibch_tx_eco_1_4_metal,die_area_um2,22480.1
cibch_tx_eco_1_4_metal,excepted_endpoints,216
cibch_tx_eco_1_4_metal,exceptions,14
cibch_tx_eco_1_4_metal,hold_slack_ns,0.001714
cibch_tx_eco_1_4_metal,max_delays_ns,1
cibch_tx_eco_1_4_metal,period_ns,1
cibch_tx_eco_1_4_metal,placed_cells_without_spares,26244
cibch_tx_eco_1_4_metal,power_mw,160.48
cibch_tx_eco_1_4_metal,setup_slack_ns,0.055088
cibch_tx_eco_1_4_metal,synth_cells,20924
cibch_tx_eco_1_4_metal,timed_endpoints,29240
cibch_tx_eco_1_4_metal,wire_length_um,305121
cibch_tx_eco_1_6,bench_cycles,2314
cibch_tx_eco_1_6,bench_parity_loop_rows,4
cibch_tx_eco_1_6,bench_parity_loop_rows_checked,2192
cibch_tx_eco_1_6,bench_payload_bits_per_cycle,706
cibch_tx_eco_1_6,bench_payload_to_row_cycles,4
cibch_tx_eco_1_6,bench_workload_end_ns,2177
cibch_tx_eco_1_6,bench_workload_start_ns,176
cibch_tx_eco_1_6,cell_area_um2,4409.62
cibch_tx_eco_1_6,core_area_um2,22480.1
cibch_tx_eco_1_6,die_area_um2,22480.1
cibch_tx_eco_1_6,excepted_endpoints,240
cibch_tx_eco_1_6,exceptions,14
cibch_tx_eco_1_6,fix_cells_changed_pct,0.50675
cibch_tx_eco_1_6,hold_slack_ns,0.002759
cibch_tx_eco_1_6,max_delays_ns,1
cibch_tx_eco_1_6,period_ns,1
cibch_tx_eco_1_6,power_mw,160.063
cibch_tx_eco_1_6,setup_slack_ns,0.055474
cibch_tx_eco_1_6,synth_cells,20934
cibch_tx_eco_1_6,timed_endpoints,29080
cibch_tx_eco_1_6,wire_length_um,302507
cibch_tx_eco_1_6_metal,bench_cycles,2314
cibch_tx_eco_1_6_metal,bench_parity_loop_rows,4
cibch_tx_eco_1_6_metal,bench_parity_loop_rows_checked,2192
cibch_tx_eco_1_6_metal,bench_payload_bits_per_cycle,706
cibch_tx_eco_1_6_metal,bench_payload_to_row_cycles,4
cibch_tx_eco_1_6_metal,bench_workload_end_ns,2177
cibch_tx_eco_1_6_metal,bench_workload_start_ns,176
cibch_tx_eco_1_6_metal,cell_area_um2,4572.27
cibch_tx_eco_1_6_metal,core_area_um2,22480.1
cibch_tx_eco_1_6_metal,die_area_um2,22480.1
cibch_tx_eco_1_6_metal,excepted_endpoints,240
cibch_tx_eco_1_6_metal,exceptions,14
cibch_tx_eco_1_6_metal,fix_cells_changed_pct,0.497458
cibch_tx_eco_1_6_metal,hold_slack_ns,0.001715
cibch_tx_eco_1_6_metal,max_delays_ns,1
cibch_tx_eco_1_6_metal,period_ns,1
cibch_tx_eco_1_6_metal,placed_cells_without_spares,26342
cibch_tx_eco_1_6_metal,power_mw,160.481
cibch_tx_eco_1_6_metal,setup_slack_ns,0.055038
cibch_tx_eco_1_6_metal,synth_cells,20923
cibch_tx_eco_1_6_metal,timed_endpoints,29226
cibch_tx_eco_1_6_metal,wire_length_um,305412
cibch_tx_eco_handshake,bench_cycles,2314
cibch_tx_eco_handshake,bench_parity_loop_rows,4
cibch_tx_eco_handshake,bench_parity_loop_rows_checked,2192
cibch_tx_eco_handshake,bench_payload_bits_per_cycle,706
cibch_tx_eco_handshake,bench_payload_to_row_cycles,4
cibch_tx_eco_handshake,bench_workload_end_ns,2177
cibch_tx_eco_handshake,bench_workload_start_ns,176
cibch_tx_eco_handshake,cell_area_um2,4651.76
cibch_tx_eco_handshake,core_area_um2,22480.1
cibch_tx_eco_handshake,die_area_um2,22480.1
cibch_tx_eco_handshake,excepted_endpoints,216
cibch_tx_eco_handshake,exceptions,14
cibch_tx_eco_handshake,handshake_cells_changed_pct,0.179794
cibch_tx_eco_handshake,hold_slack_ns,0.008408
cibch_tx_eco_handshake,max_delays_ns,1
cibch_tx_eco_handshake,period_ns,1
cibch_tx_eco_handshake,power_mw,161.528
cibch_tx_eco_handshake,setup_slack_ns,0.100046
cibch_tx_eco_handshake,synth_cells,20889
cibch_tx_eco_handshake,timed_endpoints,29094
cibch_tx_eco_handshake,wire_length_um,311992
cibch_tx_handshake,bench_cycles,2314
cibch_tx_handshake,bench_parity_loop_rows,4
cibch_tx_handshake,bench_parity_loop_rows_checked,2192
cibch_tx_handshake,bench_payload_bits_per_cycle,706
cibch_tx_handshake,bench_payload_to_row_cycles,4
cibch_tx_handshake,bench_workload_end_ns,2177
cibch_tx_handshake,bench_workload_start_ns,176
cibch_tx_handshake,cell_area_um2,4651.76
cibch_tx_handshake,core_area_um2,22480.1
cibch_tx_handshake,die_area_um2,22480.1
cibch_tx_handshake,excepted_endpoints,216
cibch_tx_handshake,exceptions,14
cibch_tx_handshake,handshake_cells_changed_pct,0.179794
cibch_tx_handshake,hold_slack_ns,0.008384
cibch_tx_handshake,max_delays_ns,1
cibch_tx_handshake,period_ns,1
cibch_tx_handshake,power_mw,161.52
cibch_tx_handshake,setup_slack_ns,0.093526
cibch_tx_handshake,synth_cells,20889
cibch_tx_handshake,timed_endpoints,29094
cibch_tx_handshake,wire_length_um,321232
cibch_tx_rect,bench_cycles,2314
cibch_tx_rect,bench_parity_loop_rows,4
cibch_tx_rect,bench_parity_loop_rows_checked,2192
cibch_tx_rect,bench_payload_bits_per_cycle,706
cibch_tx_rect,bench_payload_to_row_cycles,4
cibch_tx_rect,bench_workload_end_ns,2177
cibch_tx_rect,bench_workload_start_ns,176
cibch_tx_rect,cell_area_um2,4614.15
cibch_tx_rect,core_area_um2,17584
cibch_tx_rect,die_area_um2,17584
cibch_tx_rect,excepted_endpoints,216
cibch_tx_rect,exceptions,14
cibch_tx_rect,hold_slack_ns,0.001565
cibch_tx_rect,max_delays_ns,1
cibch_tx_rect,period_ns,1
cibch_tx_rect,placed_cells_without_spares,26695
cibch_tx_rect,power_mw,161.309
cibch_tx_rect,setup_slack_ns,0.066877
cibch_tx_rect,synth_cells,20924
cibch_tx_rect,timed_endpoints,29240
cibch_tx_rect,wire_length_um,308759
cibch_tx_rect_1_6,bench_cycles,2314
cibch_tx_rect_1_6,bench_parity_loop_rows,4
cibch_tx_rect_1_6,bench_parity_loop_rows_checked,2192
cibch_tx_rect_1_6,bench_payload_bits_per_cycle,706
cibch_tx_rect_1_6,bench_payload_to_row_cycles,4
cibch_tx_rect_1_6,bench_workload_end_ns,2177
cibch_tx_rect_1_6,bench_workload_start_ns,176
cibch_tx_rect_1_6,cell_area_um2,4621.52
cibch_tx_rect_1_6,core_area_um2,17584
cibch_tx_rect_1_6,die_area_um2,17584
cibch_tx_rect_1_6,excepted_endpoints,240
cibch_tx_rect_1_6,exceptions,14
cibch_tx_rect_1_6,fix_cells_changed_pct,0.503778
cibch_tx_rect_1_6,hold_slack_ns,0.001739
cibch_tx_rect_1_6,max_delays_ns,1
cibch_tx_rect_1_6,period_ns,1
cibch_tx_rect_1_6,placed_cells_without_spares,26797
cibch_tx_rect_1_6,power_mw,161.311
cibch_tx_rect_1_6,setup_slack_ns,0.066876
cibch_tx_rect_1_6,synth_cells,20923
cibch_tx_rect_1_6,timed_endpoints,29226
cibch_tx_rect_1_6,wire_length_um,309190
