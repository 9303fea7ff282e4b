name,figure,value
ctb,bench_cmperr_most_bursts_between,1
ctb,bench_cmperr_refused_requests,48
ctb,bench_cmperr_restore_most_bursts_between,1
ctb,bench_cycles,16642
ctb,bench_disable_during_send_swept_requests,53
ctb,bench_disable_first_beats_held,18
ctb,bench_disable_in_transit_requests,18
ctb,bench_disable_swept_requests,12
ctb,bench_flood_rx_beats_per_kcycle,999
ctb,bench_flush_meet_beats_held,995
ctb,bench_free_tag_completions,2038
ctb,bench_hold_m2s_wait_longest,2
ctb,bench_hold_swept_requests,600
ctb,bench_long_rtt_frames_in_flight,52
ctb,bench_long_rtt_tx_beats_per_kcycle,710
ctb,bench_lost_m2s_update_cycles,63
ctb,bench_lost_s2m_update_cycles,2074
ctb,bench_lowered_after_cycles,1280
ctb,bench_lowered_swept_requests,17
ctb,bench_nak_replay_cycles,18
ctb,bench_others_tx_beats_per_kcycle,999
ctb,bench_peer_reset_swept_requests,28
ctb,bench_pool_pages_held_at_disable,246
ctb,bench_quarantine_swept_tags,512
ctb,bench_replays_before_acknowledgment_peer0,2
ctb,bench_replays_before_acknowledgment_peer1,2
ctb,bench_reset_quiet_cycles,17933
ctb,bench_reset_sweep_points,172
ctb,bench_response_latency_cycles,223
ctb,bench_restart_old_session_frames,3
ctb,bench_restart_span_cycles,225
ctb,bench_restart_swept_requests,200
ctb,bench_ring_transfer_cycles,70
ctb,bench_rx_bad_in_end_beat,8
ctb,bench_rx_beats_per_kcycle,999
ctb,bench_rx_latency_max,10
ctb,bench_rx_no_space,104
ctb,bench_same_session_swept_requests,9
ctb,bench_slow_peer_credits,31
ctb,bench_slow_peer_m2s_wait,1
ctb,bench_slow_peer_other_beats,999
ctb,bench_spent_restart_cycles,7486
ctb,bench_spent_stalled_restart_cycles,3645
ctb,bench_spent_stalled_swept_requests,80
ctb,bench_spent_stalled_waiting_requests,2
ctb,bench_stalled_restart_cycles,2385
ctb,bench_stalled_swept_requests,109
ctb,bench_stalls_rx_no_space,100
ctb,bench_stream_gap_longest,1031
ctb,bench_stream_swept_requests,72
ctb,bench_timeout_replay_cycles,605
ctb,bench_tracker_peak,512
ctb,bench_tx_beats_per_kcycle,997
ctb,bench_untracked_requests,554
ctb,bench_withheld_peer_tx_beats_per_kcycle,0
ctb,cell_area_um2,17946.4
ctb,core_area_um2,54142.1
ctb,die_area_um2,56189.1
ctb,excepted_endpoints,320
ctb,exceptions,14
ctb,hold_slack_ns,-0.07144
ctb,max_delays_ns,1
ctb,period_ns,1
ctb,power_mw,216.055
ctb,setup_slack_ns,-0.208623
ctb,synth_cells,103721
ctb,timed_endpoints,109120
ctb,wire_length_um,1.64645e+06
ctb_eco,bench_cmperr_most_bursts_between,1
ctb_eco,bench_cmperr_refused_requests,48
ctb_eco,bench_cmperr_restore_most_bursts_between,1
ctb_eco,bench_cycles,16642
ctb_eco,bench_disable_during_send_swept_requests,53
ctb_eco,bench_disable_first_beats_held,18
ctb_eco,bench_disable_in_transit_requests,18
ctb_eco,bench_disable_swept_requests,12
ctb_eco,bench_flood_rx_beats_per_kcycle,999
ctb_eco,bench_flush_meet_beats_held,995
ctb_eco,bench_free_tag_completions,2038
ctb_eco,bench_hold_m2s_wait_longest,2
ctb_eco,bench_hold_swept_requests,600
ctb_eco,bench_long_rtt_frames_in_flight,52
ctb_eco,bench_long_rtt_tx_beats_per_kcycle,710
ctb_eco,bench_lost_m2s_update_cycles,63
ctb_eco,bench_lost_s2m_update_cycles,2074
ctb_eco,bench_lowered_after_cycles,1280
ctb_eco,bench_lowered_swept_requests,17
ctb_eco,bench_nak_replay_cycles,18
ctb_eco,bench_others_tx_beats_per_kcycle,999
ctb_eco,bench_peer_reset_swept_requests,28
ctb_eco,bench_pool_pages_held_at_disable,246
ctb_eco,bench_quarantine_swept_tags,512
ctb_eco,bench_replays_before_acknowledgment_peer0,2
ctb_eco,bench_replays_before_acknowledgment_peer1,2
ctb_eco,bench_reset_quiet_cycles,17933
ctb_eco,bench_reset_sweep_points,172
ctb_eco,bench_response_latency_cycles,223
ctb_eco,bench_restart_old_session_frames,3
ctb_eco,bench_restart_span_cycles,225
ctb_eco,bench_restart_swept_requests,200
ctb_eco,bench_ring_transfer_cycles,70
ctb_eco,bench_rx_bad_in_end_beat,8
ctb_eco,bench_rx_beats_per_kcycle,999
ctb_eco,bench_rx_latency_max,10
ctb_eco,bench_rx_no_space,104
ctb_eco,bench_same_session_swept_requests,9
ctb_eco,bench_slow_peer_credits,31
ctb_eco,bench_slow_peer_m2s_wait,1
ctb_eco,bench_slow_peer_other_beats,999
ctb_eco,bench_spent_restart_cycles,7486
ctb_eco,bench_spent_stalled_restart_cycles,3645
ctb_eco,bench_spent_stalled_swept_requests,80
ctb_eco,bench_spent_stalled_waiting_requests,2
ctb_eco,bench_stalled_restart_cycles,2385
ctb_eco,bench_stalled_swept_requests,109
ctb_eco,bench_stalls_rx_no_space,100
ctb_eco,bench_stream_gap_longest,1031
ctb_eco,bench_stream_swept_requests,72
ctb_eco,bench_timeout_replay_cycles,605
ctb_eco,bench_tracker_peak,512
ctb_eco,bench_tx_beats_per_kcycle,997
ctb_eco,bench_untracked_requests,554
ctb_eco,bench_withheld_peer_tx_beats_per_kcycle,0
ctb_eco,cell_area_um2,19306.5
ctb_eco,core_area_um2,54142.1
ctb_eco,die_area_um2,56189.1
ctb_eco,excepted_endpoints,320
ctb_eco,exceptions,14
ctb_eco,hold_slack_ns,-0.050987
ctb_eco,max_delays_ns,1
ctb_eco,period_ns,1
ctb_eco,power_mw,224.783
ctb_eco,setup_slack_ns,-1.10015
ctb_eco,synth_cells,103721
ctb_eco,timed_endpoints,109120
ctb_eco,wire_length_um,1.99755e+06
