name,figure,value
ctb,bench_cycles,16182
ctb,bench_disable_during_send_swept_requests,52
ctb,bench_disable_first_beats_held,16
ctb,bench_disable_in_transit_requests,20
ctb,bench_disable_swept_requests,7
ctb,bench_flood_rx_beats_per_kcycle,999
ctb,bench_long_rtt_frames_in_flight,64
ctb,bench_long_rtt_tx_beats_per_kcycle,460
ctb,bench_lost_m2s_update_cycles,2144
ctb,bench_lost_s2m_update_cycles,2066
ctb,bench_nak_replay_cycles,16
ctb,bench_others_tx_beats_per_kcycle,999
ctb,bench_peer_reset_swept_requests,29
ctb,bench_pool_pages_held_at_disable,255
ctb,bench_quarantine_swept_tags,512
ctb,bench_replays_before_acknowledgment_peer0,2
ctb,bench_replays_before_acknowledgment_peer1,2
ctb,bench_reset_sweep_points,172
ctb,bench_response_latency_cycles,222
ctb,bench_ring_transfer_cycles,70
ctb,bench_rx_bad_in_end_beat,8
ctb,bench_rx_beats_per_kcycle,999
ctb,bench_rx_latency_max,10
ctb,bench_rx_no_space,92
ctb,bench_same_session_swept_requests,9
ctb,bench_stalls_rx_no_space,55
ctb,bench_timeout_replay_cycles,604
ctb,bench_tracker_peak,512
ctb,bench_tx_beats_per_kcycle,996
ctb,bench_untracked_requests,592
ctb,bench_withheld_peer_tx_beats_per_kcycle,0
ctb,cell_area_um2,18174.8
ctb,core_area_um2,61542.2
ctb,die_area_um2,63723.3
ctb,excepted_endpoints,320
ctb,exceptions,14
ctb,hold_slack_ns,-0.08583
ctb,max_delays_ns,1
ctb,period_ns,1
ctb,power_mw,214.772
ctb,setup_slack_ns,-0.706114
ctb,synth_cells,93427
ctb,timed_endpoints,95462
ctb,wire_length_um,1.99438e+06
