=================================
Duboisia-CTB verification plan
=================================

.. sectnum::
   :depth: 2

Bench
=====

Structure
---------

The self-checking testbench ``ctb_tb`` instantiates ``ctb`` once as ``dut`` with its default
``PEERS`` and plays every party around it. It is written from the Duboisia-CTB specification and
the Duboisia-CTB interface specification, and it reads nothing inside the design. It learns the
number of peers at power-up from the register map, because the register block of every peer that
exists holds its MAC address (``0x100 + p``) at reset. Its arrays and port connections are sized
for 8 peers, so it runs unchanged at every value of ``PEERS`` from 2 to 8. The files are listed
below.

============================ ===================================================================
File                         Contents
============================ ===================================================================
``model/ctb_model.sv``       Package ``ctb_model_pkg``, the reference model of the transfer
                             functions
``tb/ctb_tb_pkg.sv``         Package ``ctb_tb_pkg``, the models of the link layer, the MAC and the
                             remote peers, and the scoreboard
``tb/ctb_tb.sv``             Module ``ctb_tb``: clocks, resets, the ring master, the pass-through
                             check, the assertions and the runs
============================ ===================================================================

The bench runs on ``clk`` at the period given by ``+period_ns`` (1.0 ns) and on ``ring_clk`` at
10 ns, with a ring clock phase drawn from the seed. Every bench process samples the design's
outputs on the rising edge of its clock. It drives the design's inputs a tenth of the core period
after the edge (1 ns after the ring clock edge), so that a flip-flop behind a clock gate, which sees
the edge one simulation step later, still takes the value from before the edge. All random choices
come from the bench's own generator, seeded by ``+seed``, so a run repeats exactly.

Reference model
---------------

``ctb_model_pkg`` holds the transfer functions of the specification as pure functions. The
scoreboard builds every expected frame and burst from them.

============================ ===================================================================
Function                     Rule
============================ ===================================================================
Geometry                     Flit size, flits per frame, beats per west burst, data frame length
Opcode table                 ``is_tracked`` gives the class of every M2S channel and opcode
Remap                        A tracked request leaves with the local tag in bits 8:0 and zeros in
                             bits 15:9 of its tag field
Restore                      A completion gets its original tag back, or becomes a null flit
                             (``N`` at 1, ``H`` at 0) when its tag is not allocated or its entry
                             names another peer
Bursts and payloads          West beats to flit bytes and back, packed from byte 0
Frames                       Tunnel header to bytes and back, control frame fill, receive filter
                             (flit mode included), and the checks of a transmitted frame
============================ ===================================================================

Link layer
----------

The link layer model drives ``cxl_m2s_*``. It keeps a credit count per peer from the pulses on
``cxl_m2s_credit`` and starts a burst only when it holds a credit for every flit. A burst holds
flits of one peer in its flit mode, and its length is drawn between half the maximum and the
maximum unless a run asks otherwise. Each flit is a tracked request, an untracked or reserved
request, or a data-only flit (``H`` at 0). About a third of the data-only flits carry the bytes of
a tracked request header. Tracked requests carry unique original tags, so that every completion
and every CmpErr can be matched. The bytes after the last flit of the final beat are random. A
run can hold a burst before a chosen beat and release it later.

On ``cxl_s2m_*`` the link layer collects bursts, checks that the peer does not change inside a
burst and that a stalled beat holds, and returns one credit pulse on ``cxl_s2m_credit`` for every
flit that it takes, null flits and CmpErr messages included, at most one pulse per peer and cycle.
A core reset ends the bursts in progress. Beats and credit pulses of the cycles in which the reset
takes hold are not checked, and the port is then checked idle. After a core reset the link layer
grants its whole buffer again (512 flits per peer) and drops the M2S credits that it held. It
keeps them when a peer's bridge session restarts or the peer is disabled, as a link layer that
sees no restart does, and spends them on bursts to a peer that is not Up. It fails in any cycle
in which it holds more than 64 beats of replay space in credits of one peer.

MAC and peers
-------------

The MAC model takes ``mac_tx_*`` into frames. It checks that a frame starts in segment 0, that its
beats are contiguous while ``mac_tx_ready`` is high, that a stalled beat holds, and that ``eop``
is one-hot, and it derives the length from ``eop`` and ``empty``. Each frame is checked against
the format (addresses, Ethertype, reserved bits, flit count against length, flit mode of the peer,
zero fill of control frames) and handed to the peer that it names, after a delay when a run models
a long round trip.

On ``mac_rx_*`` the MAC model sends the frames of the peers in 8-byte segments. By default frames
follow back to back, so a frame starts in the segment after the end of the one before and the
start segments take every value. Runs can add idle segments and beats, draw the start segment,
place a frame in a given segment, or mark a frame bad at its end segment. A frame placed in a given
segment is never started in the end beat of the frame before it. It waits for the next beat that
opens with no frame, so that it starts in the segment asked for. A beat never holds more than one
start and one end. The model records for every frame the segments in which it started and ended,
and whether it started in the end beat of a good data frame.

Each remote peer runs its own side of the link protocol, as the specification gives it for the
bridge.

* It restarts its side on an initialization frame of a new bridge session, takes the sequence
  number, running credit count and balance as its origin, and answers with its own initialization
  frame. A repeated frame of the recorded session that echoes the peer means that the bridge is Up.
  While Up, such a frame is answered with an acknowledgment frame.
* It checks that the balance in the bridge's initialization frame leaves room for the flits that
  the link layer still holds and for those that the bridge acknowledged and has not forwarded.
* It accepts data and acknowledgment frames only with the recorded session and its own session
  echoed, takes acknowledgments and credits only from accepted frames, accepts a data frame only in
  sequence, and sends a NAK once for each expected value after a gap. It acknowledges through every
  frame it sends, through an acknowledgment frame after 16 idle cycles, and through one every retry
  timeout while idle.
* It keeps a copy of every frame it accepts and checks that each replay of that frame carries the
  same flit count, session and payload.
* It keeps its frames until they are acknowledged, replays them on a NAK or after its own retry
  timeout, and sends new frames only against the S2M credits that the bridge advertises.
* It grants M2S credits as a running count and returns each flit's credit as soon as it takes the
  flit. Its grant is 248 flits of 68 bytes or 64 flits of 256 bytes unless a run sets another,
  so that at rest the replay space reserved for the credits of two peers fits the pool.
* It answers each tracked request with one completion that carries the local tag: MemData and a
  data flit for MemRd and MemRdData, a Cmp for the others. Responses can be delayed, held or
  released by a run. A run can also make a peer withhold every frame, lose frames in either
  direction, lose its own next initialization frame, or reset with a new or the same session
  number. A peer that withholds every frame
  sends no replay either, so before a run waits for the responses of such a peer to reach the west
  port, it stops the peer's new frames and waits until the bridge has acknowledged all of them.

Checks
------

The checks below run in every run. Any mismatch prints a line ``BENCH FAIL: reason (cycle N)``
and ends the run with ``$fatal``. The two concurrent assertions print the same line before their
``$error``.

================================ =================================================================
Check                            Rule
================================ =================================================================
M2S frame contents               Each data frame accepted by a peer carries the next burst sent to
                                 that peer, flit for flit, with the tag rule of the model. A
                                 data-only flit passes unchanged
Replays                          A replayed frame equals its first transmission
Local tags                       A local tag is never given to a second request while the first
                                 is outstanding, and a tag swept by a flush is not given out again
                                 within the quiet time after the bench asked for the flush
S2M bursts                       Each west burst is the next frame of its peer, in order, with
                                 original tags restored and refused completions as null flits, or a
                                 one-flit CmpErr that the peer is owed
CmpErr                           Every request swept by a disable or a remote reset, and every
                                 tracked request in a refused burst, gets exactly one CmpErr
M2S credits                      The credits held by the link layer plus the flits in flight never
                                 exceed what the peer granted. At rest (``credits_at_rest``) the
                                 link layer holds every credit granted, or, where the replay space
                                 reserved for them runs out first, within three credits and the pool
                                 margin of the space that the specification allows
S2M credits                      The credits advertised to a peer plus its flits in flight never
                                 exceed the link layer's buffer, and no running count jumps by
                                 more than that buffer
Transmit framing                 Start segment, contiguity, hold, ``eop``, length and format
Reset                            While ``rst_n`` has been low for 4 cycles, and in the first cycle
                                 after it rises, the ports accept and offer nothing.
                                 ``ring_out_valid`` is low in a ring reset
Pass-through                     ``pt_out`` equals ``pt_in`` of exactly two cycles earlier, every
                                 cycle, in reset too
Watchdog                         Each run fails when it passes its own cycle limit
Named checks                     Every named check that a run plans must pass before the run
                                 prints ``BENCH PASS``; a skipped one fails the run
================================ =================================================================

The two concurrent assertions hold ``pt_out`` to ``$past(pt_in, 2)`` and the receive latency of a
probe frame, counted from the cycle in which its end beat is on ``mac_rx`` to the cycle in which
its first restored beat is valid on ``cxl_s2m_data``, to at most 10 cycles, the limit that the
specification gives at the ports. The specification's own limit of 7 cycles from the first frame
buffer read is measured by the probe of `Receive latency probe`_. Each run prints
``CHECK name passed (cycle N)`` for every named check, and at the end of most runs the bench
reads the event counters over the ring and compares them with its own counts.

Runs
====

Run list
--------

Each run is selected with ``+test=NAME`` and takes an optional ``+seed=N`` (default 1). The
sign-off command appends ``+period_ns=1.0``. The runs, their named checks and the design review
items they answer are listed below. Items DR-12 to DR-17 are the six cases of the second review,
DR-18 was found by the ``disable`` run, DR-19 to DR-25 are faults of the frozen RTL and
bench found later, DR-37 to DR-48 are faults found by a verification of the RTL against the
specification and the interface datasheet, and DR-49 is a case that the fix of DR-38 left open. The cycle counts are those of seed 1 at ``PEERS`` = 2
in the sign-off's bench group on commit ``18c6e8f``.

=================== ============================================= ================ =========
Run                 Named checks                                  Review items     Cycles
=================== ============================================= ================ =========
``workload``        m2s_data_only_flits, workload_throughput,     DR-1, DR-3,      16,642
                    untracked_in_workload, s2m_data_only_flits,   DR-13
                    credits_at_rest, workload_counters
``resets``          reset_values, quiet_time_at_reset,            DR-6, DR-19,     188,872
                    register_read_back, write_error_status,       DR-42
                    ring_pass_through, read_meets_core_reset,
                    core_reset_in_every_cycle,
                    ring_reset_in_every_cycle,
                    both_resets_in_every_cycle, ring_after_resets
``reset_traffic``   ports_idle_in_core_reset,                     DR-6, DR-7,      17,962
                    first_cycle_after_core_reset,                 DR-8, DR-12
                    ring_access_after_core_reset,
                    registers_after_core_reset,
                    old_session_frame_dropped,
                    late_completion_after_core_reset,
                    traffic_resumes_after_core_reset,
                    credit_jump_ignored, ring_reset_mid_traffic,
                    first_cycle_after_ring_reset,
                    registers_after_ring_reset,
                    both_resets_mid_traffic,
                    first_cycle_after_both_resets,
                    traffic_resumes_after_both_resets,
                    credits_at_rest, reset_traffic_counters
``disable``         disable_with_requests_outstanding,            DR-8, DR-12,     37,342
                    burst_to_disabled_peer,                       DR-14, DR-15,
                    cmperr_under_back_pressure,                   DR-16, DR-17,
                    old_session_after_enable,                     DR-23, DR-40
                    swept_tag_completion_dropped,
                    other_peer_tag_completion_dropped,
                    free_tag_completion_dropped,
                    disable_with_frames_in_transit,
                    disable_during_send_pool_low,
                    remote_peer_reset,
                    others_run_while_one_peer_withholds,
                    stale_burst_after_restart,
                    kept_credits_after_restart, credits_at_rest,
                    disable_counters
``rx_errors``       bad_frame_in_end_beat, foreign_frames,        DR-9             24,262
                    short_frame_in_every_end_segment,
                    no_fit_with_west_stalled, no_fit_in_end_beat,
                    receive_counters_balance, credits_at_rest
``replay``          sequence_wrap, nak_after_lost_frames,         DR-2, DR-37      28,372
                    timeout_with_acknowledgments_withheld,
                    timeout_replay, nak_replay,
                    nak_and_timeout_together,
                    acknowledgment_during_replay,
                    acknowledgment_at_replay_start,
                    replayed_frames_identical, credits_at_rest,
                    replay_counters
``tracker``         untracked_sustained, tracker_full,            DR-3, DR-20,     116,832
                    tracker_release, swept_tags_quarantined,      DR-38, DR-39,
                    credits_at_rest, latency_register,            DR-49
                    sweep_meets_allocation, flush_in_mid_burst,
                    quiet_time_lowered_after_sweep,
                    restarts_within_walk,
                    restarts_with_walk_stalled,
                    requests_after_spent_epochs,
                    sweeps_closer_than_quiet_time,
                    stream_while_spent
``long_rtt``        long_round_trip,                              DR-2, DR-17,     29,767
                    others_run_while_one_peer_withholds,          DR-23, DR-24
                    slow_peer_credits_in_hand, credits_at_rest
``rx_flood``        back_to_back_maximum_frames, flood_counters,  DR-4, DR-22,     34,550
                    cmperr_between_bursts,                        DR-44
                    cmperr_between_restores
``latency``         initialization_frame_interval,                DR-5             9,332
                    rx_latency_every_segment,
                    response_latency_register
``stalls``          ready_patterns, random_stalls,                DR-13, DR-30     23,712
                    counters_read_in_traffic, credits_at_rest
``protocol``        flush_meets_disable, repeated_init_ignored,   DR-14, DR-16,    40,723
                    reset_same_session, lost_credit_update_m2s,   DR-21, DR-25,
                    lost_credit_update_s2m,                       DR-41, DR-43,
                    balance_of_pending_flits,                     DR-45, DR-46,
                    acknowledged_frame_read,                      DR-47, DR-48,
                    flush_before_frame_end, up_on_data_frame,     protocol model
                    one_accept_decision,                          cases
                    nak_once_per_expected_value,
                    flit_mode_change_in_frame,
                    peer_mac_change_in_frame,
                    local_mac_change_in_frame,
                    restart_during_stream,
                    restart_frame_not_origin, large_init_balance,
                    credits_at_rest
=================== ============================================= ================ =========

Every run also passes ``passthrough_two_cycles``. DR-10 and DR-11 concern the floorplan and are
covered by the flow, not the bench.

Run contents
------------

Every run but ``resets`` writes ``QUIET_TIME`` with 1 (256 cycles), then sets and clears the
enables once before it writes the other registers and sets the enables for good. The quiet
timer of the power-up reset runs from the reset value of 17,920 cycles, and a write of
``QUIET_TIME`` applies only at a timer's next start, which the disable gives.

``workload`` sustains traffic to and from every peer, the lower half of the peers in 68-byte
mode and the upper half in 256-byte mode, with frames from half the maximum to the maximum, the
link layer offering every cycle, the MAC and the west port always ready and back-to-back receive
frames. It first sends four 64-byte writes in 68-byte flits, each header flit followed by a
data-only flit that looks like a tracked request, and checks that they arrive unchanged. It
measures both throughput figures over 10,000 cycles, then drains and checks credits, counters and
status registers.

``resets`` checks the reset values, then writes every read-write register except ``ENABLE`` with
all ones, with zeros, and with 0x5555_5555 and 0xAAAA_AAAA in turn, neighbouring registers taking
opposite patterns. Each pattern goes to every register before any is read back, and each read must
return the pattern within the register's fields and zeros elsewhere. ``ENABLE`` is left out because
setting it starts a session with the peers, and every other run sets and clears it. The run then
checks the error status of writes to read-only and unused addresses and a packet for another node
passing unchanged. It then applies resets of the minimum length
(40 ns) in every cycle of a register write between the clocks: core alone in each of 81 core
cycles, ring alone in each of 10 ring cycles and both together in each of 81 core cycles, each
followed by an access in the first cycle after it that the ring protocol allows. After each reset
the written register holds its reset value, the old value or the new one as the specification
requires, a write response that reports done carries the written data, and no access is
repeated. A response packet that a ring reset cuts short is lost.

Before the write sweeps, ``read_meets_core_reset`` sends 31 reads of ``ID``, each met by a core
reset of 40 to 50 ns whose start moves one ``clk`` cycle at a time from about 5 ns before to
25 ns after the core raises its acknowledge. The offset is taken at the ports from the last
request byte. Every response must be an error, or done with 0x43544201, and both outcomes must
occur.

Between the reset values and the read-back, ``quiet_time_at_reset`` reads ``QUIET_TIME`` and
``RETRY_TIMEOUT`` at their reset values, makes every peer deaf and mute, and sets every enable.
The first initialization frame to any peer must come no earlier than 8 retry timeouts plus the
longest round trip of 1,300 cycles after the power-up reset ended, and the enables are then
cleared again.

``reset_traffic`` starts each reset at a random cycle of full traffic. A core reset alone comes
while the peers keep their state, with an M2S burst and an old frame in the first cycle after it
and a ring read as soon as the ring allows. Frames of the old session are sent during the quiet
time and after the link is up (one with a plausible credit count, so that credits taken from it
would show), a completion with a pre-reset tag must become a null flit, and an acknowledgment
frame carries a credit count that jumps by 3,000. A ring reset alone and then both resets
together follow in mid-traffic, each with an access in the first ring cycle after it.

``disable`` disables a peer with requests outstanding (CmpErr for each) while ``cxl_s2m_ready``
is high in only 40% of the cycles, so that the first beat of at least four west bursts is held. It
sends a burst to the disabled peer, an old-session frame and a swept tag after the enable, and a completion that names
another peer's tag. Peer 0 then sends a completion for every local tag that it does not hold,
as described below. It disables the last peer while frames to it are on their way. It then fills
the replay pool: every peer withholds acknowledgments, the other peers' page cap is raised to
256, and the bridge must hold back their credits with at least 224 pages held, while the M2S
stream never waits more than 64 cycles for the replay buffer. The MAC is held in the
middle of a data frame of peer 0 while peer 0 is disabled, and the frame must finish with its own
bytes. A remote peer reset alone follows, then one peer withholding acknowledgments while the
others go on, and the S2M and M2S credit check.

The check ``free_tag_completion_dropped`` covers the four prefetched tags, which are taken from the
free list but not yet allocated. The other peers are drained first. Peer 0 then takes all 512 tags
with its completions held, and the completions are released, so that every tracker entry holds an
old entry of peer 0. A completion that read such an entry would pass the peer rule and leave with
that entry's original tag. The tags swept at the disable of peer 1 fall in the quarantine interval
that began at the power-up reset, which lasts the reset ``QUIET_TIME`` of 17,920 cycles, so the
fill waits until that interval and the next one of 256 cycles have ended. Four rounds follow. In
each, peer 0 sends one more tracked request and holds its completion, so that the head of the
prefetch queue moves through its four places, and then sends one completion for every local tag
that it does not hold. Each of these 2,038 completions (511, 510, 509 and 508 in the four rounds)
must reach the west port as a null flit, and DROPS bits 15:0 must count exactly 2,038. The four
held requests are then answered and must get their original tags back, and 64 more tracked requests
of peer 0 must complete normally, with no further null flit or drop counted. The scoreboard's local
tag check fails any tag given to a second request while the first is outstanding. The bench cannot
see which tags are prefetched. No request is allocated while the completions of a round arrive, so
the queue holds four tags throughout, and each round sends a completion to every one of them.
The check fails at seeds 1 to 3 on two copies of the RTL, one whose allocation lookup in the remap
ignores the prefetch match and one that takes a queue slot's distance from the head in three bits
(the RTL of commit ``85472a0``). In both a completion for a prefetched tag leaves the west port as
a completion of the stale entry, and the bench stops on the west burst of peer 0 that differs from
its expected frame (cycle 20,032 at seed 1).

In ``restart_with_bursts_waiting`` peer 1 holds all 512 tags while the first beat of a one-flit
tracked request of peer 0 waits in the remap and a 3-flit burst of peer 0 waits at the port.
Peer 0 restarts and is Up again, and then tags free. The check ``stale_burst_after_restart``
requires the waiting request to get exactly one CmpErr and its burst never to reach the peer.
The check ``kept_credits_after_restart`` requires the 3-flit burst to arrive as a frame of the
new session, with the link layer, which keeps its credits, never above 64 beats of a peer's
credits.

``rx_errors`` marks 8 frames bad at their end, each starting in the end beat of a good frame, and
sends seven kinds of foreign frame (address, Ethertype, peer number, frame type, flit count, length
and flit mode). Every tunnel frame leaves an even number of unused bytes in its end segment, so
only the frame one byte short (empty count 7) exercises bit 0 of an end segment's ``mac_rx_empty``
field. The run therefore sends that frame eight more times, placed so that it ends once in each
segment from 0 to 7. The check ``short_frame_in_every_end_segment`` requires each of the eight to
start and end in the planned segments and RX_FOREIGN, read over the ring after each one, to have
counted exactly that frame. RX_FOREIGN must total 15 at the end. The run then stalls the west port
for 400 cycles three times so that frames do not fit. It then sends eight maximum frames of one
peer back to back with the west port stalled: the eighth starts in the end beat of the seventh and
cannot fit the 128-beat buffer, and a short frame of another peer follows that fits. The seven and
the short frame must arrive from their first transmission, the eighth only from its replay, and
RX_NO_SPACE must rise by exactly one.

``replay`` starts peer 0's sequence and two running credit counts near their wrap, loses one
frame to every peer (NAK recovery), lets a peer withhold acknowledgments (timeout), measures the
timeout and NAK replays of a lone frame, and places a NAK in each of nine cycles around the cycle
in which the timeout fires. Last, the lone peer withholds every frame while the bridge sends it
ten frames of 16 flits, and sends an acknowledgment of the first eight as soon as the timeout
replay reaches it, which passes the frame on the line. That frame may finish, but no acknowledged
frame may start on ``mac_tx`` more than 12 cycles after the acknowledgment frame ends on
``mac_rx`` (3 cycles to the descriptor register of the receive path and 9 for the acknowledgment
to reach the framer's next choice), and fewer than eight replays may have arrived by then. This
runs for every peer, because each peer has its own replay state. That the replay then goes on
with the ninth frame is not checked, because the peer acknowledges the last two frames before the
bridge is due to send them again.

Then ``acknowledgment_at_replay_start`` sets the lone peer's retry timeout to 150 cycles, and the
bridge sends it eight frames of half the maximum length while every peer is silent. An
acknowledgment of the first frame reloads the retry timer, and a second one, which releases the
next four frames, is placed in each of nine cycles from 3 before to 5 after the cycle in which
the timer fires, so that one of them lands in the cycle in which the timeout replay loads its
start. No released frame may start on ``mac_tx`` more than 12 cycles after the releasing
acknowledgment ends on ``mac_rx``, the replay must go on in order from the acknowledged value,
and every replay is compared with the peer's accepted copy.

``tracker`` sends 3,000 untracked requests in sustained traffic, then holds every completion and
sends bursts of tracked requests only, sized so that the last takes the 512th tag. One more tracked
request must then wait, and go on after the completions are released. Peer 0 then takes all 512
tags with its completions held and is disabled while peer 1 asks for tags, so that every tag is
swept. No swept tag may reach peer 1 within the quiet time (256 cycles as the runs set it), and
after the enable peer 0 must again hold all 512 tags at once.

The run ends with eight rounds in which a new tracker entry is written in the cycle that the sweep
reads its tag. In each round peer 1 takes 32 tags and frees them, so that the low tags hold its
entries, and is then disabled. Peer 0 sends 64 tracked requests with its completions held,
starting 70 to 84 cycles after the disable's ring write begins, and takes the low tags from the
bottom up at about the pace of the walk. The old entry under each new tag belongs to the flushed
peer and an older epoch, so a sweep that read it would complete peer 0's new request as a CmpErr of
peer 1. The scoreboard fails on any CmpErr that no request is owed, and peer 0's 64 completions
must come back with their own tags. Peer 1 is enabled again and must be Up before the next round.

Last, ``flush_in_mid_burst`` holds a burst of 16 tracked requests of peer 0 after 8 of its 17
beats and disables peer 0. The burst is released once while the peer is disabled and, in a
second round, after the peer is Up again in a new session. Every request of the burst is owed
exactly one CmpErr from the disable on, whether its tag was allocated before the flush or
after it.

``quiet_time_lowered_after_sweep`` holds 16 tracked requests of peer 1, writes ``QUIET_TIME``
with 8 (2,048 cycles) and restarts peer 1 600 cycles later, so that they are swept under the
higher value. As soon as their CmpErr messages have left it writes ``QUIET_TIME`` with 1, and one
more request of peer 1 is swept under the lower value. Peer 0 then asks for every tag. The
scoreboard fails any swept tag given out within the quiet time in force when the bench asked for
its flush.

``restarts_within_walk`` leaves 200 tracked requests of peer 0 unanswered and restarts the peer
four times within about 260 cycles at a retry timeout of 16 cycles, each time coming Up again.
Every request must get exactly one CmpErr and every tag must come back. ``restarts_with_walk_stalled``
holds ``cxl_s2m_ready`` low, so that the walk stops at its first claim, and restarts peer 0 70
times, more often than the flush epoch has values, with a few new requests between some
restarts. Every request must get exactly one CmpErr once the port takes beats again.

``requests_after_spent_epochs`` runs in two rounds. In the first, peer 0 leaves 64 tracked
requests unanswered and restarts 72 times, each time 75 cycles after it is Up again. Every restart falls within the walk that the first one started, and the
flushes outnumber the 64 values of the flush epoch. No request is taken between the restarts.
As soon as the peer is Up after the last restart, it takes 16 more tracked requests and holds
their answers for 2,000 cycles, longer than the walk. Each of the first 64 requests must get
exactly one CmpErr, and each of the 16 must be completed by its answer, so the scoreboard fails
the run on any CmpErr of a later request.

The second round holds ``cxl_s2m_ready`` low, so that the walk stops at its first claim, and
restarts peer 0 70 times after 16 requests. Between every two restarts the link layer offers one
new tracked request, so that every flush needs an epoch of its own. A request whose first beat
was taken before a restart is owed exactly one CmpErr, whether it reached the peer or still waits
in the remap. Once the peer's epochs are spent, its request waits at the tag allocation, which
the stalled walk keeps spent, and the port takes no further beat of the peer. A request still offered at the port
belongs to the session in which it is taken. After the last restart 16 more requests are offered
and ``cxl_s2m_ready`` is released. Every request taken before the last restart must get exactly
one CmpErr, and the later ones must reach the peer once the walk has ended and be completed by
their answers. The bench cannot see the epochs, so the figure ``spent_stalled_waiting_requests``,
the requests not delivered within 300 cycles, shows whether the round reached the spent epochs.

``sweeps_closer_than_quiet_time`` sets a quiet time of 16 units (4,096 cycles). Peer 1 answers
nothing and restarts every 800 to 900 cycles with about 40 requests outstanding, 15 times, while
peer 0 sends tracked requests and answers them within 60 cycles. No offered M2S beat may wait
more than 100 cycles, and after the last sweep every tag must be allocated again within two
quiet times.

``stream_while_spent`` sets a quiet time of 16 units. Peer 0 streams bursts of 1 to 4 flits in
which 30% of the flits are tracked requests and answers each within 20 to 60 cycles, so the
tracker keeps most tags free. Peer 1 answers nothing and restarts every 300 cycles, 76 times,
and offers one tracked request each time it is Up again. Its epochs are spent after 64 such
restarts, and its next request then waits at the tag allocation and stops the M2S input. While
no CmpErr waits, the walk reads an entry at least once every four cycles, so the 513 reads that
clear the mark take at most 2,052 cycles. The M2S input must take a beat within 2,200 cycles of
the one before (figure ``stream_gap_longest``), while peer 1 goes on restarting. A request of peer 1 taken before a
restart is owed exactly one CmpErr, and peer 0's requests must be completed by their answers.

``long_rtt`` gives peer 0 a round trip of about 1.3 us (its frames reach it 1,250 cycles after
they leave) with 256 pages allowed, in bursts of 16 flits as in the specification's replay
coverage, and requires at least 665 beats per 1,000 cycles, the figure derived there. Peer 1
then withholds every acknowledgment while the others must keep at least 900 beats per 1,000
cycles. Last, peer 1 runs within a page cap of 24, then idles while its link layer gathers
every credit that the bridge releases, and then withholds every frame while both peers send.
Peer 0 must keep at least 900 beats per 1,000 cycles over 3,000 cycles, and the M2S stream
must never wait more than 64 cycles, so no burst of peer 1 may wait for replay space.

``rx_flood`` sends back-to-back frames of 16 flits of 68 bytes from every peer for 20,000 cycles
and requires at least 990 receive beats per 1,000 cycles with no drop of any kind. It then
disables the last peer and sends it three refused bursts of 16 tracked requests while the other
peers keep sending maximum frames back to back and ``cxl_s2m_ready`` is high in 40% of the
cycles. The check ``cmperr_between_bursts`` allows at most one burst of another peer to end
between two of the 48 CmpErr messages. ``cmperr_between_restores`` then disables peer 0 and
sends it refused bursts of 9 tracked requests while frames of 1 to 6 flits of peer 1, full of
completions of its own requests, stream west with ``cxl_s2m_ready`` high, so that the restores
take the tag return in most cycles. Again at most one other burst may end between two CmpErr
messages of a refused burst.

``latency`` first keeps every peer deaf while it is Initializing, with a retry timeout of
300 + 121p cycles for peer p, and requires six initialization frames to each peer, exactly one
retry timeout apart at the MAC. An interval that ends within one cycle of another peer's
initialization frame is not measured, because the framer sends one of the two a cycle later, and
at least three must be measured for each peer. The bridge refuses a write of ``RETRY_TIMEOUT`` to an
enabled peer, so these timeouts stay for the rest of the run. It then sends isolated frames of 1
and 16 flits of 68 bytes and of 1 and 5 flits of 256 bytes
in each of the eight start segments and checks the receive latency of each at the ports, then the
response latency register. The probe of `Receive latency probe`_ times the same frames from their
first frame buffer read.

``stalls`` runs random ``mac_tx_ready``, ``cxl_s2m_ready``, idle cycles on the west and gaps with
random start segments on ``mac_rx``, bursts from 1 flit, and reads the counters while traffic runs
so that clear-on-read is exercised. The west port is slower than ``mac_rx`` here, so frames that
do not fit are expected and recovered.

``protocol`` first runs ``flush_meets_disable``. With every peer idle, five 13-flit frames of
peer 0 are queued behind one that the MAC holds, and peer 0 restarts, so the restart's flush waits
for the framer. The bench then disables peer 0 and releases the MAC 81 to 87 cycles after the
start of the ``ENABLE`` write, one offset per round. At the bench's ring and MAC timing one of
these offsets brings the disable's flush request into the cycle in which the pending flush is
done. Every peer then falls silent with a page cap of 256 until the bridge holds back its
credits, and the frame beats held by the peers must not exceed the pool's 256 pages of 4 beats.
The offsets are fixed, so a change of the ring or flush latency can move the meeting out of the
window, and the check would then pass without reaching the case.

The run then holds the cases found by the protocol models. A peer sends a repeated
initialization frame of the current sessions, which must be answered by an acknowledgment frame
without a new session. A peer resets keeping its session number but forgetting the bridge's, which
must start a new session. An M2S credit update and then an S2M credit update are lost, and each
must be repeated within one retry timeout plus the round trip. Flits wait for the west port across
a disable and enable, and the new balance must leave room for them. The MAC is then held in the
middle of a frame of peer 0 with the pool nearly empty while peer 0 acknowledges that frame, and
again while peer 0 is disabled.

The check ``up_on_data_frame`` disables and enables the last peer while it is mute. After the
bridge's initialization frame of the new session has reached the peer, the bench sends an
initialization frame of the peer that echoes session 0, as one sent before the peer saw the new
session, so the bridge records the peer's session and stays Initializing (read back from
``PEER_STATUS``). The peer's answer to the bridge is then lost, and the peer goes Up on the
bridge's next initialization frame. Its first data frame moves the bridge to Up and must reach
the west port from its first transmission.

Last, ``one_accept_decision`` disables and enables the last peer again while its model hears
nothing, so that the bridge stays Initializing. An initialization frame of the peer that echoes
the bridge's earlier session records the peer's session without a move to Up, and an
acknowledgment frame of that session that echoes the local one follows. The check requires one
outcome of the two units: the peer Up and no sequence drop counted, or the peer still
Initializing and one sequence drop. Under the rule of ``up_on_data_frame`` the frame is
accepted, and the run prints which outcome it saw.

``nak_once_per_expected_value`` mutes peer 0 after frame E-1 is accepted, holds the MAC in a
16-flit frame to the peer, and sends a copy of E-1 and then frame E back to back. After the MAC
is released no NAK may carry E+1. A copy of E while E+1 is expected must give exactly one NAK for
E+1, and no value may get two.

``flit_mode_change_in_frame`` holds the MAC three cycles after the first beat of a 13-flit frame
of 68-byte flits to peer 0, disables peer 0 and writes its flit mode to 256-byte flits. The
frame must end at 914 bytes. ``peer_mac_change_in_frame`` and ``local_mac_change_in_frame`` hold
frames of three flits with the MAC so that a frame is taken and waits with its first beat, then
disable peer 0 (or every peer) and write ``PEER_MAC`` (or ``LOCAL_MAC``). Every frame must carry
the addresses of its take, and at least one must be built after the write.

``restart_during_stream`` queues twenty or more one-flit frames for peer 0 with the MAC held,
releases the MAC, and restarts peer 0 four cycles later with a sequence origin 0x4000 from the
expected value. Every frame delivered up to the peer's answer must carry the old sessions, every
later one the new sessions, and TX_FRAMES over the check must equal the first transmissions that
the peers counted. ``restart_frame_not_origin`` requires every frame up to the peer's answer to
carry the old expected value as its acknowledgment.

Last, ``large_init_balance`` disables peer 0, spends the link layer's credits on discarded
bursts, and restarts the peer with an initialization balance of 1,025 and then 2,000 and no later
credit return. The link layer must reach the 64-beat limit within 2,000 cycles, and DROPS bits
23:16 must stay 0.

Figures
-------

The figures below are printed as ``FIGURE name value``. The sign-off command reads ``cycles``
from every run and the two throughput figures of ``workload``.

====================================== ============== ==========================================================
Figure                                 Run            Meaning
====================================== ============== ==========================================================
``tx_beats_per_kcycle``                workload       MAC transmit beats per 1,000 cycles over the window
``rx_beats_per_kcycle``                workload       MAC receive beats per 1,000 cycles whose frames all reached
                                                      the west port in full from their only transmission
``cycles``                             every run      Core cycles of the run
``flood_rx_beats_per_kcycle``          rx_flood       As ``rx_beats_per_kcycle``, for maximum frames
``cmperr_refused_requests``            rx_flood       CmpErr messages owed for the refused bursts
``cmperr_most_bursts_between``         rx_flood       Most bursts of other peers that end between two of them
``reset_quiet_cycles``                 resets         Cycles from the end of the power-up reset to the first
                                                      initialization frame at the reset values
``long_rtt_tx_beats_per_kcycle``       long_rtt       Transmit beats of the distant peer per 1,000 cycles
``long_rtt_frames_in_flight``          long_rtt       Most frames to the distant peer not yet acknowledged
``slow_peer_credits``                  long_rtt       M2S credits of peer 1 in the link layer before it withholds
``slow_peer_m2s_wait``                 long_rtt       Longest wait of the M2S stream while peer 1 withholds
``slow_peer_other_beats``              long_rtt       Transmit beats of peer 0 per 1,000 cycles meanwhile
``others_tx_beats_per_kcycle``         long_rtt       Transmit beats of the other peers while one withholds
``tracker_peak``                       tracker        Most tracked requests outstanding
``rx_latency_max``                     latency        Worst receive latency at the ports, in cycles
``rx_read_latency_max``                latency        Worst receive latency from the first frame buffer read, in
                                                      cycles, printed by ``make latency-probe``
``ring_transfer_cycles``               resets         Core cycles from the last request byte to the response
``pool_pages_held_at_disable``         disable        Replay pages held, as the bench counts them, when the
                                                      stream stops for lack of credits
``free_tag_completions``               disable        Completions sent for the local tags that peer 0 does not
                                                      hold, over the four rounds
``stalls_rx_no_space``                 stalls         Frames dropped for lack of space in the stalls run
``cmperr_restore_most_bursts_between`` rx_flood       Most bursts of peer 1 between two CmpErr messages while
                                                      restores return tags
``restart_swept_requests``             tracker        Requests swept over four restarts within one walk
``restart_span_cycles``                tracker        Cycles from the first to the fourth restart
``stalled_swept_requests``             tracker        Requests swept over 70 restarts with the walk stalled
``stalled_restart_cycles``             tracker        Cycles over which those restarts were made
``spent_restart_cycles``               tracker        Cycles over the 72 restarts of the first round of
                                                      ``requests_after_spent_epochs``
``spent_stalled_swept_requests``       tracker        Requests owed a CmpErr over the 70 restarts of its
                                                      second round
``spent_stalled_waiting_requests``     tracker        Requests of that round not delivered within 300 cycles
``spent_stalled_restart_cycles``       tracker        Cycles over which those restarts were made
``hold_swept_requests``                tracker        Requests swept by the 15 restarts of peer 1
``hold_m2s_wait_longest``              tracker        Longest wait of an offered M2S beat meanwhile
``stream_swept_requests``              tracker        Requests of peer 1 owed a CmpErr over the 76 restarts of
                                                      ``stream_while_spent``
``stream_gap_longest``                 tracker        Longest run of cycles without a taken M2S beat meanwhile
``lowered_after_cycles``               tracker        Cycles from the write of ``QUIET_TIME`` 8 to the write of 1
``lowered_swept_requests``             tracker        Requests swept in the two sweeps of that check
``flush_meet_beats_held``              protocol       Frame beats held by the peers when the pool is full
``lost_m2s_update_cycles``             protocol       Cycles until a lost M2S credit update is repeated
``lost_s2m_update_cycles``             protocol       Cycles until a lost S2M credit update is repeated
====================================== ============== ==========================================================

Results
-------

The sign-off's design, bench, coverage and mutants groups passed in ``make ci`` on a clean
clone of commit ``18c6e8f`` with an empty HOME, at ``PEERS`` = 2 and seed 1. The table below
gives the twelve runs of that bench group, whose cycle counts are those of the table in Runs.

=================== ========== ============ ==========================================
Run                 Result     Cycles       Figures
=================== ========== ============ ==========================================
``workload``        Pass       16,642       tx 997, rx 999 beats per 1,000 cycles
``resets``          Pass       188,872      172 reset sweep points
``reset_traffic``   Pass       17,962
``disable``         Pass       37,342       246 pages held when the stream stops
``rx_errors``       Pass       24,262
``replay``          Pass       28,372
``tracker``         Pass       116,832      600 requests swept by 15 restarts, longest
                                            M2S wait 2 cycles, at most 1,031 cycles
                                            without an M2S beat while peer 1 is spent
``long_rtt``        Pass       29,767       tx 710 beats per 1,000 cycles with 52
                                            frames in flight, slow peer: 31 credits
                                            in hand, longest M2S wait 1 cycle
``rx_flood``        Pass       34,550       rx 999 beats per 1,000 cycles, at most 1
                                            burst between two CmpErr messages in both
                                            checks
``latency``         Pass       9,332        worst receive latency 10 cycles
``stalls``          Pass       23,712
``protocol``        Pass       40,723       995 frame beats held at the pool fill of
                                            ``flush_meets_disable``
=================== ========== ============ ==========================================

Its coverage and mutants groups gave 99.4% of lines, 97.4% of branches, all 30 mutants and
19 of 20 control mutants caught, as `Mutants`_ gives for commit ``4a8690d``. The twelve runs took
49 s of simulation together by Verilator's wall times, with three layout runs on the same
machine, which is over the bench's limit of 40 s. Run one after another with two layout runs
beside them, the same binary took 42.5 s, 9.6 s of it in ``tracker``. The check
``stream_while_spent`` added 23,660 cycles to ``tracker``, and no run was shortened for it.
The runs of ``f4a9029`` below are kept for the seeds and the history they record.

The runs below were made by the sign-off's bench group on commit ``f4a9029`` with ``PEERS`` = 2
and seed 1, in the sign-off run given under `Mutants`_. That commit holds both changes to the
frozen RTL and the credit reservation moved into the replay unit (DR-23). The twelve runs took
13.7 s of simulation together, against the limit of 40 s, with three runs at a time on a shared
machine.
All twelve runs also passed at seeds 2 and 3 on the same commit, run by hand from the
sign-off's Verilator build of the bench with ``+test=NAME +seed=N +period_ns=1``, and the
``disable`` run passed at every seed from 1 to 23, among them seeds 6, 17, 21 and 22, at which
it had failed before the merge (see `Fault cases`_).

=================== ========== ============ ==========================================
Run                 Result     Cycles       Figures
=================== ========== ============ ==========================================
``workload``        Pass       16,692       tx 996, rx 999 beats per 1,000 cycles
``resets``          Pass       182,352      first initialization frame 17,931 cycles
                                            after the reset
``reset_traffic``   Pass       17,872
``disable``         Pass       15,472       247 pages held when the stream stops
``rx_errors``       Pass       23,502
``replay``          Pass       25,082
``tracker``         Pass       36,837
``long_rtt``        Pass       29,749       tx 709 beats per 1,000 cycles (at least 665)
                                            with 52 frames in flight, slow peer: 32
                                            credits in hand, longest M2S wait 1 cycle,
                                            peer 0 at 999
``rx_flood``        Pass       29,406       rx 999 beats per 1,000 cycles, at most 1
                                            burst between two CmpErr messages
``latency``         Pass       9,332        worst receive latency 10 cycles
``stalls``          Pass       20,552
``protocol``        Pass       21,151       ``one_accept_decision``: peer Up, no
                                            sequence drop
=================== ========== ============ ==========================================

At seeds 2 and 3 the table's figures of ``workload``, ``resets``, ``rx_flood`` and ``protocol``
were the same as at seed 1, and ``disable`` held 251 and 254 pages when the stream stopped.
``long_rtt`` gave 708 beats per 1,000 cycles at both seeds with 52 frames in flight, and the
slow peer held 31 and 32 credits, with the same other figures as at seed 1. The merge commit
``6210f61``, before the reservation moved, gave the same results at seeds 1 to 3 and in
``disable`` at seeds 1 to 23, with ``long_rtt`` at 711, 712 and 711 beats per 1,000 cycles.

The cycle counts differ from those of ``1a8f19e`` because every run now sets and clears the
enables once more in its configuration (about 410 cycles in ``workload``, see Run contents),
``resets``, ``tracker``, ``long_rtt``, ``rx_flood`` and ``protocol`` run new checks, and
released credits now reserve replay space. How much each of these adds to each run was not
traced.

Mutants
-------

The sign-off command's coverage and mutants checks were run as below on commit ``1a8f19e``
together with the design, bench and lock groups. Coverage reached 99.2% of lines and 96.9% of
branches. The mutants check passed: 27 of the 30 mutants drawn over all modules and all 20 in
control logic were caught, against the sign-off's 26 and 14. One control mutant was replaced as
proved to change no output.

::

   signoff run signoff/ctb.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

The survivors of that run are listed below.

======================================= ==================================================================
Mutant                                  Reason it survives
======================================= ==================================================================
``ctb_tx_packer`` line 107,             The phase code 3 that this match covers is never reached, so the
``phase[1]`` stuck at 0 in the          mutant changes no output. An earlier draw proved it equivalent;
``PHASE_PAD`` match                     in this draw the proof did not finish, so it counts as a survivor.
``ctb_rx_restore`` line 221,            The compare guards a sweep read against a tracker write of the
``sweep_index[5]`` inverted in          same tag in the same cycle. No run of that draw made a sweep read
``tracker_write_tag == sweep_index``    a tag in the cycle in which its entry is written. The check
                                        ``sweep_meets_allocation`` of ``tracker`` was added for it and
                                        catches it (see below).
======================================= ==================================================================

The draw follows the RTL text, so the timing changes of the RTL moved it. The earlier draw left
six survivors, and the checks ``register_read_back``, ``initialization_frame_interval``,
``cmperr_under_back_pressure`` and ``swept_tags_quarantined`` were added for them. Each was run
against its mutant on a bench built from that draw: the flit-mode bit of ``PEER_CONFIG`` stuck at 1,
the initialization interval counter's bit 7 stuck at 0, the west output's skid take stuck at 1 and
bit 505 of the tag quarantine stuck at 0 are all caught. The acknowledgment that passes the frame
being replayed (``ack_distance[6:0] > send_distance`` stuck at 0) still survives
``acknowledgment_during_replay``. In that case the replays reach the peer in the same cycles with
and without the mutant, and where its effect shows at the ports has not been found.

The check ``sweep_meets_allocation`` was run on a bench built with Verilator against a copy of the
RTL in which ``sweep_index[5]`` is inverted in the compare of line 221. ``tracker`` fails at seeds 1
to 3, each time on a CmpErr of peer 1 that no request is owed. A copy of the RTL that displays each
such cycle showed the sweep reading a tag in the cycle of its write 14, 10 and 10 times in the runs
at seeds 1, 2 and 3. On the unmodified RTL all twelve runs pass at seeds 1 to 3, and ``tracker``
now takes about 34,600 cycles. The sign-off command above, run again with these checks on commit
``7db0377``, passed the lock, design, bench, coverage and mutants groups: 17.2 s of simulation for
the twelve runs, 99.2% of lines and 96.9% of branches, and 29 of the 30 mutants drawn over all
modules (one set aside by the sign-off) and all 20 in control logic caught. The
``ctb_rx_restore`` mutant is caught by ``tracker``.

A third survivor of the run on ``1a8f19e``, in ``ctb_rx_writer`` at line 186, held bit 0 of the
``empty`` field of end segment 4 at 0. Every tunnel frame leaves an even number of unused bytes in
its end segment, so only a foreign frame one byte short shows the mutant, and only when it ends in
segment 4. There the short frame reads one byte longer, passes the length check and is not counted
by RX_FOREIGN. ``rx_errors`` asked for the short frame in every start segment, but the MAC model
then took a frame's start segment only when the frame opened an empty beat. A frame that followed
another in that frame's end beat started in the next segment instead. A scratch copy of the RTL
that printed every end segment with an odd ``empty`` count, with the mutant in segment 4, confirmed
this. The bench passed on it at seeds 1 to 3, and the nine short frames of the run ended in
segments 7, 0, 3, 5, 6, 3, 0, 5, 0, then 5, 7, 3, 2, 7, 3, 1, 1, 7, then 5, 0, 5, 6, 7, 1, 2, 3, 0,
and never in segment 4. A frame of 97 bytes ends four segments after its start, so it reaches
segment 4 only from segment 0, which needs a beat that opens with no frame.

The MAC model now keeps a frame that asks for a start segment for the next empty beat, and
``rx_errors`` gained the check ``short_frame_in_every_end_segment``. It was run on a bench built
with Verilator against scratch copies of the RTL with bit 0 stuck at 0 in one end segment at a
time, segments 0 to 7, at seeds 1 to 3. All 24 runs fail, each on the RX_FOREIGN reading of the
short frame that ends in the mutant's segment, and the same bench passes on the unmodified RTL.
On the unmodified RTL all twelve runs pass at seeds 1 to 3. The logs of the other eleven runs at
those seeds are the same as with the bench before the change, and ``rx_errors`` now takes 22,982
cycles at seed 1.

The sign-off command above was then run again on the RTL of commit ``2ef8cd3`` with this bench.
It passed the design, bench, coverage and mutants groups. The lock group had nothing to compare in
that checkout and was not judged. The twelve runs took 17.4 s of simulation, and coverage reached
99.2% of lines and 96.9% of branches. All 30 mutants drawn over all modules were caught, one of
them ``ctb_rx_writer`` line 186, which ``rx_errors`` catches on the short frame ending in segment 4.
The ``ctb_tx_packer`` mutant at line 107 was set aside by the sign-off and redrawn. All 20 mutants
in control logic were caught, after one more was replaced as proved to change no output.

Before the merge, the same command was run on each of the two changes to the frozen RTL. On
commit ``218759e`` (DR-19 to DR-22, with ``-j 2``) coverage reached 99.5% of lines and 97.3% of
branches, and 30 of 30 mutants over all modules and 19 of 20 in control logic were caught. On
commit ``585aa05`` (DR-23 to DR-25) coverage reached 99.2% and 96.8%, and 28 of 30 and 19 of 20
were caught. Both runs passed the lock, design, bench, coverage and mutants groups.

The command was then run on the merge commit ``6210f61`` and again on ``f4a9029``, which moves
the credit reservation into the replay unit, as below. Both runs passed the lock, design,
bench, coverage and mutants groups.

::

   signoff run signoff/ctb.toml --only lock,design,bench,coverage,mutants --out build/signoff_fn -j 3

The second run wrote to ``build/signoff_fn_head``. The table below gives both runs.

=============================== ======================== ========================
Item                            ``6210f61``              ``f4a9029``
=============================== ======================== ========================
Simulation of the twelve runs   20.1 s                   13.7 s
Lines covered                   99.5% (2,424 of 2,437)   99.5% (2,426 of 2,439)
Branches covered                97.2% (881 of 906)       97.1% (882 of 908)
Mutants caught, all modules     30 of 30                 29 of 30
Mutants caught, control logic   19 of 20                 19 of 20
=============================== ======================== ========================

Among the branches not reached are two saturations of the credit reservation, the pool space
clamped at zero in ``ctb_replay`` and a reservation return larger than the reservation in the
cycle of a release. In both runs one control mutant in ``ctb_tx_packer`` was replaced as proved
to change no output. The ``ctb_tx_packer`` line 107 mutant (``phase[1]`` stuck at 0) was proved
to change no output on ``6210f61`` and replaced, while on ``f4a9029`` its proof did not finish
and it counts as a survivor. The ``ctb_replay`` line 851 mutant (``issue_after_row[5]``
inverted), which survived on ``585aa05``, was drawn on ``6210f61`` and caught by
``reset_traffic``, and was not drawn on ``f4a9029``. The survivors are listed below.

======================================= ==================================================================
Mutant                                  Effect and status
======================================= ==================================================================
``ctb_rx_restore`` line 432,            With the mutant, a sweep step or an error request that waited one
``completion_read`` stuck at 1 in       cycle behind a completion read also takes the cycle after its own
``aux_wants && completion_read``        read, which holds the restore pipeline for that cycle. Completions
(both runs)                             then leave later while a sweep runs. The sign-off's mutant bench of
                                        ``f4a9029`` with this mutant switched on passed all twelve runs at
                                        seed 1, and five of them took other cycle counts: ``disable``
                                        20,752 against 15,472, ``protocol`` 22,171 against 21,151,
                                        ``stalls`` 26,062 against 20,552, ``reset_traffic`` 17,892
                                        against 17,872 and ``rx_errors`` 23,442 against 23,502. The
                                        mutant therefore changes outputs, and the reason given on
                                        ``218759e``, that no run reaches the case, does not hold. No
                                        check bounds the rate of completions while a sweep runs, and no
                                        better test has been written yet (see Limits of the bench).
``ctb_tx_packer`` line 107,             The phase code 3 that this match covers is never reached, so the
``phase[1]`` stuck at 0 in the          mutant changes no output. The proofs of the ``218759e`` and
``PHASE_PAD`` match (``f4a9029``)       ``6210f61`` runs showed this, and in this run the proof did not
                                        finish.
======================================= ==================================================================

The RTL changes for DR-26 to DR-29 were run through the bench, coverage and mutants groups of
the same command, pinned to three cores, on the base commit ``49d7304``, on the first issue
stage with four bank slots (``2af1805``), on one slot (``b811a17``) and on the bench check
that followed (``e275bd8``). The table below gives the four runs.

=============================== ============ ============ ============ ============
Item                            ``49d7304``  ``2af1805``  ``b811a17``  ``e275bd8``
=============================== ============ ============ ============ ============
Simulation of the twelve runs   26.9 s       25.9 s       31.2 s       31.6 s
Lines covered                   99.5%        99.5%        99.5%        99.5%
Branches covered                97.1%        97.2%        97.3%        97.3%
Mutants caught, all modules     29 of 30     30 of 30     29 of 30     30 of 30
Mutants caught, control logic   19 of 20     19 of 20     19 of 20     19 of 20
=============================== ============ ============ ============ ============

On ``49d7304`` the ``ctb_tx_packer`` line 107 mutant was again a survivor whose proof did not
finish, and on the three later runs it was proved to change no output. On ``b811a17`` the mutant
``ctb_scheduler`` line 231 (``peer_enable[p] && hit`` stuck at 1 in ``take_init``) survived.
It lets peer 1 take any initialization frame as its origin while it is Initializing, and the
traffic of ``stalls`` had reached that case only by chance before the write slot changed.
``up_on_data_frame`` (run ``protocol``) now injects a repeated initialization frame of the
other peer, which is Up, while the bridge holds the peer Initializing with its session
recorded, and reads ``PEER_STATUS`` again. With the mutant switched on in a scratch copy the
run fails (``PEER_STATUS 009d0402 of peer 1 after an initialization frame of peer 0``, cycle
17,112), and on ``e275bd8`` the mutant is caught. The ``ctb_rx_restore`` line 432 mutant
above survives in all four runs. The twelve runs shared the three cores with other builds,
so their simulation times are not comparable with the table above.

Fault cases
-----------

The checks ``quiet_time_at_reset``, ``flush_in_mid_burst``, ``up_on_data_frame`` and
``cmperr_between_bursts`` were written for DR-19 to DR-22 of the design review before the RTL
was changed. Each was run on a bench built with Verilator from the frozen RTL of commit
``8ae1c7b`` and the bench of commit ``5c01321``, at seed 1. For the quiet-time check the bench's
expected reset value of ``QUIET_TIME`` was set back to 4 in a scratch copy, because
``reset_values``, which comes first in ``resets``, otherwise stops on the new value. The checks
``slow_peer_credits_in_hand`` (DR-23) and ``one_accept_decision`` (DR-25) were run the same way
against the RTL before their own fixes, the first on the frozen RTL of ``8ae1c7b`` and the second
on ``5cb861f``, which holds the fix of DR-23. The failures are listed below.

=============================== ============ ======================================================
Check                           Run          Failure before the fix
=============================== ============ ======================================================
``quiet_time_at_reset``         ``resets``   First initialization frame 4,835 cycles after the
                                             core reset against 17,684 (cycle 4,983)
``flush_in_mid_burst``          ``tracker``  8 of 16 CmpErr completions missing 4,000 cycles after
                                             the burst was released while the peer was disabled:
                                             the requests allocated after the flush (cycle 39,153)
``up_on_data_frame``            ``protocol`` First data frame of peer 1 delivered from its second
                                             transmission (cycle 21,023)
``cmperr_between_bursts``       ``rx_flood`` 4 bursts of peer 0 ended between two CmpErr messages
                                             (cycle 26,327)
``slow_peer_credits_in_hand``   ``long_rtt`` Peer 1's link layer held 248 credits within a cap of
                                             24 pages, and the M2S stream waited for all 3,000
                                             cycles of the window (cycle 28,934)
``one_accept_decision``         ``protocol`` Peer moved Up while one sequence drop was counted, at
                                             seeds 1 to 3 (cycles 17,022, 17,117 and 17,102)
=============================== ============ ======================================================

The frozen RTL loses a burst boundary only when a stall falls on the last beat of a burst while
the next burst's first beat waits behind it, so ``cmperr_between_bursts`` depends on the draw.
On the frozen RTL it failed at 9 of the seeds 1 to 10 and passed at seed 4. An earlier form with
two refused bursts and ``cxl_s2m_ready`` high in 60% of the cycles failed at 6 of those seeds.

DR-24 is not an RTL fault. Before ``long_rtt`` sent bursts of 16 flits, a copy of the bench that
printed each frame of peer 0 on ``mac_tx`` and each acknowledgment on ``mac_rx`` showed
acknowledgments reaching the bridge a median of 1,254 cycles after their frames, and 122 of the
140 frames of the measured window holding 8 flits. On ``8ae1c7b`` the same run in bursts of 16
flits reached 766 beats per 1,000 cycles with 56 frames in flight.

The ``disable`` run failed at seeds 6, 17 and 21 on commit ``218759e``, which holds the fixes of
DR-19 to DR-22 but not that of DR-23: the M2S stream waited in a burst of the peer that withholds
acknowledgments, with ``cxl_m2s_ready`` low, and the other peer's traffic did not resume within
3,000 cycles (``others_run_while_one_peer_withholds``). Before ``218759e`` it had also failed at
seed 22, on the frozen RTL as well, on a CmpErr that the link layer model did not yet owe. That
was a fault of the bench, which ``218759e`` fixed. On the merge commit ``6210f61`` and on
``f4a9029`` the run passes at every seed from 1 to 23.

The RTL changes for DR-26 to DR-29 move long paths and a fan-out into separate cycles. DR-27
adds a check to ``timeout_replay`` (run ``replay``): the replay of a lone lost frame must end
on ``mac_tx`` exactly ``RETRY_TIMEOUT`` + 5 cycles after its first transmission ended, the
figure that the specification gives. The other three changes are covered by the runs' frame
checks. Each change was run against a plausible fault of its own new structure, built with
Verilator from a scratch copy of the changed RTL with the fault and the bench of the same
commit, at seed 1. The copies for DR-27 to DR-29 held the four bank slots of commit
``2af1805``, and the copy for DR-26 the one slot of commit ``b811a17``. The failures are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Fault
     - Run
     - Failure
   * - DR-26: the slot's write decision registered into the issue entry, with no read-wins
       check in the write cycle
     - ``workload`` and eight more runs
     - ``peer 0: frame 0001 flit 0 byte 0 is 12, expected f0`` (cycle 2,958). A write moved to
       the next cycle met a read of its bank and took the read's row.
   * - DR-27: a reload applied one cycle late without correcting the timer that the fire sees
     - ``replay``
     - ``timeout replay ended 606 cycles after the lost frame, RETRY_TIMEOUT 600 plus 5
       expected`` (cycle 9,002). Every other run passes.
   * - DR-28: the lookup's sequence registered with the read, one cycle ahead of its count
     - ``stalls``, ``replay``, ``disable``, ``protocol``
     - ``peer 1: data frame 0040 of 1 flits for a burst of 7 flits`` (cycle 4,276). A frame
       start used the previous frame's count.
   * - DR-29: the reset copy's kit flip-flop without its inverted input
     - every run
     - ``port active during a core reset: m2s_ready 1`` (cycle 5). Every unit is held in
       reset while ``rst_n`` is high and leaves it while ``rst_n`` is low.

A remap unit that takes the synchronized reset one cycle before the other units passes every
run, so the bench does not see a skew of one cycle between units and cannot check that every
unit leaves reset in the same cycle.

The read stage of DR-30 adds the check ``ready_patterns`` to ``stalls``. Once traffic runs,
``mac_tx_ready`` is held high for 1 to 4 cycles and low for 1 to 4 cycles, each of the 16
patterns for 300 cycles, while the replay buffer holds a backlog, so that a stall meets every
fill of the framer's output entries while beats are still on their way from the macros. The
check was run against two plausible faults of the new structure, each a scratch copy of the RTL
of commit ``dae302b`` with the fault and the bench of commit ``cca42a3``, built with Verilator,
at seed 1. Both fail ``stalls`` in ``ready_patterns``, before ``random_stalls`` begins. The
failures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Fault
     - Run
     - Failure
   * - DR-30: the read stage with the framer's two skid entries and its old hold
     - ``stalls``, ``disable``, ``protocol``
     - ``transmit frame: data frame of 734 bytes for 4 flits`` (cycle 3,532). A beat arrived
       with every entry full and overwrote the last one.
   * - DR-30: the third skid entry with a hold that leaves out the beat presented in the cycle
       before
     - ``stalls``, ``disable``, ``protocol``
     - ``transmit frame: data frame of 990 bytes for 4 flits`` (cycle 3,508)

``disable`` and ``protocol`` stall the MAC at random and fail too, at cycles 13,457 and 11,970
for the first fault and 13,468 and 11,975 for the second. ``workload``, in which the MAC is
always ready, passes with both. The bench with ``ready_patterns`` passes all twelve runs on the
RTL before the stage (commit ``cca42a3``).

The bench, coverage and mutants groups were run on commit ``dae302b``, pinned to three cores.
The table below compares them with the figures of ``e275bd8``, whose RTL and bench are those
before the stage.

=============================== ============ ============
Item                            ``e275bd8``  ``dae302b``
=============================== ============ ============
Lines covered                   99.5%        99.5%
Branches covered                97.3%        97.2%
Mutants caught, all modules     30 of 30     30 of 30
Mutants caught, control logic   19 of 20     19 of 20
=============================== ============ ============

The ``ctb_rx_restore`` line 432 mutant survives again. Branch coverage falls by one branch, 893
of 919 against 894. The ``else`` of ``if (pack_ready)`` in the packer's padding phase
(``ctb_tx_packer`` line 150), a padding beat that waits for the replay write, was reached only
in ``protocol``, for 30 cycles, and the stage moves that run's timing so that no run reaches it.
With the bench of ``cca42a3`` on the RTL before the stage, coverage is 97.3% with the same
branches missed as on ``e275bd8``.

The check ``flush_in_mid_burst`` covers a burst cut by a disable. A flush by a retry limit or a
remote reset takes the same path in the tag remap but is not run in the middle of a burst.
``tracker`` and ``protocol`` were also run at seeds 4 to 10 on ``218759e`` and passed, and
``cmperr_between_bursts`` saw at most one burst between two CmpErr messages at seeds 1 to 10
there. These seeds were not run on the merged commit.

The RTL changes for DR-31 to DR-34 keep every cycle at the ports. On each of their commits the
logs of the twelve runs at seed 1 equal those of the base commit ``5a28a9f`` line for line,
apart from Verilator's own timing lines, so every frame, figure and cycle count is unchanged.
Each change was also run against plausible faults of its new structure, each a scratch copy of
the RTL of the commit named with the fault and the bench of that commit, through the bench
group of the sign-off command at seed 1. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Fault
     - Runs failed
     - First failure
   * - DR-31: ``withheld_any`` loaded from the present count when it counts down, so that it
       stays set one cycle after the count reaches zero (``54246b5``)
     - ``disable``, ``protocol``, ``tracker``
     - ``peer 1 sent no data frame 3449 cycles after its lost answer`` (``protocol``, cycle
       20,361). The other two runs end with credits missing and traffic not drained.
   * - DR-31: the nibble flags loaded from the present count instead of its next state
       (``cf9bd9b``)
     - 11 of 12 (not ``resets``)
     - ``peer 0: S2M running count moved by 65532, above the link layer capacity 512``
       (``workload``, cycle 3,045)
   * - DR-32: the framer's header and data lane copies loaded from the read stage's kind and
       first-beat flag instead of their next state (``a911639``)
     - all 12
     - ``transmit frame: source address 000000000000`` (``workload``, cycle 2,776)
   * - DR-32: the header lane copies without the first-beat term (``a911639``)
     - 10 of 12 (not ``resets``, ``rx_flood``)
     - ``transmit frame: source address 000000000000`` (``workload``, cycle 2,920)
   * - DR-33: the flag compares the next send sequence with the present one, a lookup of one
       cycle instead of two (``2a54ca1``)
     - ``disable``, ``protocol``, ``replay``, ``stalls``
     - ``peer 1: data frame 0139 of 1 flits for a burst of 5 flits`` (``stalls``, cycle
       10,864). A frame start used the previous frame's count.
   * - DR-33: the flag ignores a take (``2a54ca1``)
     - none
     - Every run passes (see below).
   * - DR-33: the flag ignores a flush and a replay start (``2a54ca1``)
     - none
     - Every run passes (see below).
   * - DR-34: the pair select copies loaded from ``d_bank[0]`` itself, one cycle late
       (``131d138``)
     - 10 of 12 (not ``resets``, ``rx_flood``)
     - ``peer 0: frame 0000 flit 0 byte 34 is 00, expected 6f`` (``workload``, cycle 2,920)

The two faults of DR-33 that pass cannot change an output. A peer just taken is not chosen by
the framer in the next cycle, and the framer's choice is one cycle behind ``frame_ready``,
which is low in the cycle of a flush or a replay start of the peer. The flag is therefore read
only in cycles in which it equals the comparison without those two cases. The flag is kept
equal to the comparison in every cycle, so that it does not rest on those rules of the framer.
A mutant drawn in those two cases cannot be caught by any run.

The bench, coverage and mutants groups were run on commit ``9c17e51``, which holds the changes
for DR-31 to DR-34, pinned to three cores as below. All three passed. Lines covered were 99.5%
(2,503 of 2,516) and branches 97.2% (910 of 936), with no line or branch of the changes among
those missed. All 30 mutants drawn over all modules and 19 of 20 in control logic were caught,
three of them in the new structures (a lane copy of the framer, a nibble of the S2M running
count and the pop's condition). The survivor is again the ``ctb_rx_restore`` line 432 mutant.

::

   signoff run signoff/ctb.toml --only bench,coverage,mutants --out build/signoff -j 3

The design, bench, coverage and mutants groups were run on commit ``4a8690d``, which holds the
fixes of DR-37 to DR-48, with the sign-off's default job count on a machine shared with a
layout run. The twelve runs printed ``BENCH PASS`` with the cycle counts of the Results table. The bench group itself ended in error, since the tracker run then printed the figure
``lowered_swept_requests`` with two numbers, which the sign-off does not read. The next commit
prints one number, and the bench group of commit ``6825818`` is given in Results. Lines covered were 99.4% and
branches 97.4%. All 30 mutants drawn over all modules and 19 of 20 in control logic were
caught, one mutant of each draw being proved to change no output. The survivor is the
``ctb_rx_restore`` mutant that holds ``completion_read`` at 1 in the sweep's blocking term, at
line 511 of the present RTL.

A regrouping of the write slot's bank check for DR-35 was run the same way on commit
``131d138`` and later taken back (see the design review). With the accept made without the
check, 9 of the 12 runs fail (``peer 1: frame 0007 flit 0 byte 0 is 00, expected 28`` in
``workload``, cycle 3,152). With the pop made without it, every run passes. That pop takes a
page from the pool while the beat that needed it waits, so the page is lost. The runs change
(``disable`` holds three pages fewer at its pool fill and ends 50 cycles earlier), but no check
counts the pages, and the fill's limit of 224 pages is far below the 248 held.

DR-37 to DR-48 were each written as a bench check before the RTL was changed and run on a bench
built with Verilator from the RTL before the fix and the bench of the fix, at seed 1 unless the
table says otherwise. For DR-37 to DR-47 that RTL is the one of commit ``390cd55``, for the
``QUIET_TIME`` case of DR-39 and for DR-48 the one of commit ``7410a5b``, where a run stopped on
an earlier new check, that check's call was left out of a scratch copy of the bench.
``requests_after_spent_epochs`` was run the same way on the RTL of commit ``f75023b``, in which
every flush advances the epoch, at seeds 1 to 3. ``stream_while_spent`` was run the same way on
the RTL of commit ``f73281d``, whose spent mark clears only when a walk ends. The failures are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check (review item)
     - Run
     - Failure before the fix
   * - ``acknowledgment_at_replay_start`` (DR-37)
     - ``replay``
     - A released frame was sent again after the acknowledgment placed one cycle after the
       timer fired, at seeds 1 to 3
   * - ``restarts_within_walk`` (DR-38)
     - ``tracker``
     - ``4 restarts of peer 0 within one walk: 200 CmpErr completions missing after 6000
       cycles``
   * - ``restarts_with_walk_stalled`` (DR-38)
     - ``tracker``
     - ``70 restarts of peer 0 with the walk stalled: 6 CmpErr completions missing after 4000
       cycles``
   * - ``requests_after_spent_epochs`` (DR-49)
     - ``tracker``
     - ``CmpErr for tag b539 of peer 0 that is owed no error completion`` (cycle 62,298), one of
       the 16 requests taken after the 72nd restart. At seeds 2 and 3 the check's first requests
       failed the same way (cycles 53,875 and 54,098). They were taken after the last restart of
       ``restarts_with_walk_stalled`` while its walk still ran.
   * - ``sweeps_closer_than_quiet_time`` (DR-39)
     - ``tracker``
     - ``an M2S beat waited 101 cycles while requests of peer 1 were sent`` (cycle 47,899)
   * - ``stream_while_spent`` (DR-49)
     - ``tracker``
     - ``the M2S input took no beat for 3562 cycles while peer 1 restarted`` (cycle 116,182).
       The stop began at peer 1's mark and lasted through its further restarts.
   * - ``quiet_time_lowered_after_sweep`` (DR-39)
     - ``tracker``
     - ``swept local tag 0 given to request b084 of peer 0 245 cycles before the quiet time
       ends`` (cycle 39,695), at seeds 2 and 3 255 and 245 cycles. On commit ``e7ed557``,
       whose intervals took their length from ``QUIET_TIME`` alone, 201, 232 and 201 cycles.
   * - ``stale_burst_after_restart`` and ``kept_credits_after_restart`` (DR-40)
     - ``disable``
     - The waiting one-flit burst became frame 0x32 of the new session, and the link layer
       held 33 credits of 68 bytes
   * - ``large_init_balance`` (DR-41)
     - ``protocol``
     - The link layer got no credit within 2,000 cycles
   * - ``read_meets_core_reset`` (DR-42)
     - ``resets``
     - ``ID read met a core reset 26 cycles after its last request byte and ended with status
       0, data 00000000``
   * - ``restart_during_stream`` and ``restart_frame_not_origin`` (DR-43)
     - ``protocol``
     - A frame carried sessions 04 and 00 instead of 03 and 9d, and with the session fix alone
       acknowledgment d5b1 instead of 95b1
   * - ``cmperr_between_restores`` (DR-44)
     - ``rx_flood``
     - ``2 bursts of peer 1 ended between two CmpErr messages of peer 0 while restores
       returned tags`` (cycle 31,622)
   * - ``nak_once_per_expected_value`` (DR-45)
     - ``protocol``
     - ``NAK with acknowledgment 95b1 sent to peer 0 before any frame arrived out of sequence
       while 95b1 was expected``
   * - ``flit_mode_change_in_frame`` (DR-46)
     - ``protocol``
     - ``transmit frame: data frame of 926 bytes for 13 flits``
   * - ``peer_mac_change_in_frame`` and ``local_mac_change_in_frame`` (DR-47)
     - ``protocol``
     - The waiting frame left with destination (source) address byte 0 0a instead of 02, at
       seeds 1 to 3
   * - ``flush_meets_disable`` (DR-48)
     - ``protocol``
     - ``replay pool holds 1089 beats of frames, more than its 256 pages of 4 beats`` (cycle
       11,371), at seeds 2 and 3 1,074 and 1,068 beats. After the fix 995, 990 and 1,004.

The replay model has a case of its own for DR-37, ``replay_acknowledgment_at_replay_start``
(see the specification's protocol model section), which fails in 573 states with ``released
frame selected for transmission``.

Commands
========

The bench is built and run from the project's root as below. The sign-off command builds it the
same way from ``design.json``.

::

   verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module ctb_tb \
       -Mdir build/bench/obj -Irtl rtl/*.sv model/macros/*.sv model/ctb_model.sv \
       tb/ctb_tb_pkg.sv tb/ctb_tb.sv
   build/bench/obj/Vctb_tb +test=workload +period_ns=1.0

A local simulation also needs a model of the clock gate cell, ICGx1_ASAP7_75t_L, which the kit
ships only with the RVT suffix.

Limits of the bench
===================

The items below are not covered, or only in part.

* The case of the protocol models in which a late frame of the peer meets a bridge that restarted
  at the same session number after a core reset is not run. It needs the retry limit of 8 in the
  peer model and a quiet time of at least 8 retry timeouts plus the round trip, and the runs
  configure a quiet time of 256 cycles with a retry timeout of 2,048 cycles. Only the reset
  values are held to the rule (``quiet_time_at_reset``).
* The peer model does not give up a session after 8 retry timeouts.
* Only ``PEERS`` = 2 has been simulated. The bench takes any value from 2 to 8 from the register
  map, because it may not override the parameter.
* The bridge's own transmit sequence numbers do not wrap, because that takes 65,536 frames to a
  peer. The receive sequence and both running credit counts do wrap.
* Whether a NAK and a timeout in the same cycle give exactly one replay is not decided, because
  the bench cannot see the cycle in which the timer fires. The run places the NAK over nine cycles
  around the measured firing time and accepts one or two replays.
* The two cases in which a burst can still wait for the replay buffer (a ``PAGE_CAP`` lowered
  below what a peer holds and has reserved, and a peer that fills its 64-frame window with short
  bursts) are not run.
* ``long_rtt`` measures the distant peer in bursts of 16 flits only. With bursts of 8 to 16
  flits the window binds first (460 beats per 1,000 cycles before this was analysed, see the
  specification's replay coverage), and no run sets a limit for that case.
* The MAC model takes one beat per cycle (512 Gb/s), not the 400 Gb/s of the line, so the
  round trip of ``long_rtt`` is judged against the buffer at the bench's rate.
* The control mutant of ``ctb_rx_restore`` line 511 survives (see `Mutants`_). It needs a check
  of the completion rate while a sweep runs, and such a limit needs a rule in the
  specification for how the tracker read port is shared between completions, the sweep and
  error requests, which the specification does not give. By reading the RTL, a sweep or an
  error request that has waited two cycles takes the port for one cycle and holds the restore
  pipeline for it. A scratch copy of the bench, not kept, measured the cost on ``6210f61`` at
  seed 1. Peer 0 held 512 tracked requests of 68-byte flits and released their completions,
  once alone and once together with a disable of peer 1, which holds no request but starts a
  walk of all 512 entries. Alone, the completions reached the west port at about 975 beats per
  1,000 cycles. With the walk they reached it at about 490 beats per 1,000 cycles over the first
  800 cycles and dropped no frame. In an earlier form of the copy, which read no counters
  between the two phases and so started the second one sooner, the frame buffer dropped 5
  frames for lack of space during the walk. The specification sets no receive rate during a
  sweep, so this is listed as a weakness and not as a fault.
* Scan shift and ``scan_out`` are not exercised.
* No run counts the replay pages once traffic has drained, so a leak of a few pages passes (the
  pop without the write slot's bank check under Fault cases). The pool fill of ``disable``
  requires 224 of the 256 pages and holds 248.
* The bridge refuses a write of ``PEER_CONFIG``, ``PEER_MAC_LOW``, ``PEER_MAC_HIGH`` or
  ``RETRY_TIMEOUT`` while the peer is enabled, and of ``LOCAL_MAC_LOW`` or ``LOCAL_MAC_HIGH`` while
  any peer is enabled, with the error status. The interface specification does not state this
  rule, and no run checks it. The runs write those registers only while the peers are disabled.
* The order between CmpErr messages and frames is checked for the error completions of refused
  bursts (``cmperr_between_bursts``). For CmpErr messages of a sweep the bench cannot see when
  each becomes ready, because the walk's position is inside the design, so only their count and
  tags are checked.
* The modelled link layer and peers follow the protocol. Malformed traffic from the link layer
  (bursts of the wrong length, flits beyond the credits) is not sent.
* The bench's ``RETRY_TIMEOUT`` write disables the peer, writes the register and enables the
  peer again, and then waits for the peer model to run. The peer model does not see the
  disable, so the wait ends at once, and the steps that follow can start while the peer still
  initializes. No check is known to depend on it, but none waits for the peer to be Up there.

Receive latency probe
=====================

Method
------

The specification's receive latency counts from the cycle in which the frame buffer read
address of a validated frame is registered to the cycle in which its first restored beat is
valid on ``cxl_s2m_data``, with a limit of 7 cycles. The bench sees only the ports, so it checks
the corresponding limit of 10 cycles from the end beat on ``mac_rx``. ``make latency-probe``
measures the specification's own interval. ``scripts/latency_probe`` builds the bench of
``design.json`` in Verilator, as the sign-off's bench group does, with ``tb/ctb_latency_probe.sv``
added, runs ``+test=latency`` with ``+period_ns=1.0`` and judges what the probe prints. The probe
is bound into ``ctb`` and reads nets of ``ctb`` between its units, so it runs on the RTL only and
is not part of the bench that the sign-off simulates on the netlists.

The probe takes a data frame as validated when ``rx_data_accepted`` follows its commit on
``rx_header_valid``, and records its peer, flit mode, flit count and start segment
(``frame_start_segment``). A read request on the frame buffer after at least 16 cycles with no
read request and no valid beat on ``cxl_s2m_valid`` opens a measurement for the oldest validated
frame not yet read, since the read sequencer takes frames in order. A beat read from the frame
buffer reaches ``cxl_s2m_valid`` within 6 cycles unless the west port holds the path, and a held
beat keeps ``cxl_s2m_valid`` high, so after 16 such cycles the receive path is empty and nothing
contends with the frame. Its first read is the first cycle with ``frame_read_request`` and
``frame_read_taken`` high and ``frame_read_cancel`` low, and the latency runs from there to the
first cycle with ``cxl_s2m_valid`` high. The probe prints one line per measured frame with the
cycles between request and grant, and reports an error when that beat names another peer, when a
beat comes before the first read, or when a request finds no validated frame.

The script prints the frames of each start segment and flit mode with their worst request wait
and their smallest and largest latency, and the figure ``rx_read_latency_max``. It fails when a
row is above 7 cycles, and also when a row has no frame, when the bench run does not end with
``BENCH PASS``, when the probe reports an error or leaves a frame open, when a probe line does not
parse, or when the build or the run fails or times out. The bench is built with ``-O0`` on two
threads, and the build is skipped when the command and the content of every source are
unchanged.

Fault case
----------

With ``--test`` the script runs with the limit of a case file and must fail every row.
``tests/cases/latency_probe_bad.toml`` gives a limit of 5 cycles, one below the depth of the
receive path. ``make latency-probe-bad`` exits 1 only when all 16 rows fail, as the other
``-bad`` targets do, and both targets run in ``make ci``.

The probe was also run once on a scratch copy of the RTL in which the merge and tag registers
reach ``ctb_rx_restore`` through two more registers, with the bench's limit at the ports raised
from 10 to 20 cycles in that copy alone so that the run could finish. Every row then failed at
8 cycles.

Results
-------

``make latency-probe`` was run on the RTL and bench of commit ``82dadfe`` with the probe of this
section and ``PEERS`` = 2. The build took 45 s on two threads and the run 3 s. The probe measured the 32 isolated frames of
the ``latency`` run and the response frame that follows them, each 6 cycles from its first read
to its first west beat with no wait for the read grant. The rows are given below.

============= ============== ======== ============== ==============
Start segment Flit size      Frames   Request wait   Latency
============= ============== ======== ============== ==============
0             68 bytes       3        0              6
0             256 bytes      2        0              6
1 to 7        68 bytes       2 each   0              6
1 to 7        256 bytes      2 each   0              6
============= ============== ======== ============== ==============

The figure ``rx_read_latency_max`` is 6 cycles against the limit of 7. The fault case failed all
16 rows at its limit of 5 cycles.

Limits of the probe
-------------------

The items below are not covered by the probe.

* Only frames that reach an empty receive path are measured, because the specification's limit
  holds without contention. Frames that follow another frame closely, as in ``workload`` and
  ``rx_flood``, are not timed, and only the ``latency`` run is probed.
* Every measured frame is assumed to give a west beat. A frame that gave none would be matched
  with the next frame's first beat and show a long latency. The probe reports this as an error
  when the two frames belong to different peers, but not within one peer.
* No isolated frame of the run starts in the frame buffer beat in which the frame before it ended,
  so the case in which the first beat is not read again is not measured.
* The probe reads nets inside ``ctb`` and runs only on the RTL. The netlists are held to the limit
  at the ports by the bench.

Reset check of the netlist
==========================

Method
------

``scripts/x_check`` simulates a gate netlist of ``ctb`` in four-state logic in Icarus Verilog 13
and checks that no control output is unknown after the reset. It reads the netlist that OpenROAD
writes (``--netlist``, the placed netlist by default) and writes its bench, models and logs to
``--work``. Icarus 12 is refused, because it leaves the delayed clock and data nets of the kit's
flip-flop models undriven.

The kit's standard-cell models exist only with the RVT suffix. The check copies them into the
work folder once for each threshold flavor in the netlist, with the suffix changed, and takes the
macros from ``model/macros``. Every cell master of the netlist must have a model, and every
statement of the netlist must be a declaration, an assignment or an instance. A compiler message
other than the known note on the kit's set-reset flip-flop, which the netlist does not use, fails
the check.

The bench runs ``clk`` at 1.0 ns and ``ring_clk`` at 10 ns with no edge of one clock on an edge of
the other. Every input except the clocks is unknown for the first 20 core cycles. Both resets
then go low together for the minimum length of 40 ns, and every other input takes the idle value
given below. The resets rise together, and the bench runs 400 core cycles idle after them.

=========================================================== ===========
Inputs                                                      Value
=========================================================== ===========
``cxl_m2s_valid``, ``cxl_m2s_last``, ``cxl_m2s_peer``,      0
``cxl_m2s_data``, ``cxl_s2m_credit``
``cxl_s2m_ready``, ``mac_tx_ready``                         1
``mac_rx_valid``, ``mac_rx_data``, ``mac_rx_sop``,          0
``mac_rx_eop``, ``mac_rx_empty``, ``mac_rx_error``
``pt_in``, ``ring_in_valid``, ``ring_in_data``              0
``scan_en``, ``scan_in``                                    0
=========================================================== ===========

The outputs are sampled in the middle of every core cycle. The control outputs below have a
meaning in every cycle, and a bit that is unknown or floating in any cycle fails the check. Those
of the core are checked from the sample after the third ``clk`` edge of the reset, when the
synchronized reset has cleared the core registers, and ``ring_out_valid`` from the sample after
the third ``ring_clk`` edge. ``pt_out`` is a control output here, because it follows ``pt_in`` in
every cycle. The data outputs ``cxl_s2m_data``, ``cxl_s2m_peer``, ``mac_tx_data``,
``mac_tx_empty`` and ``ring_out_data`` are qualified by a valid, and ``scan_out`` has a meaning only
in shift. Their unknown bits at the end are printed as information. Both port tables are kept in
the script, and a port of the netlist that matches no line fails the check.

=================================================================== ============
Control outputs                                                     Clock
=================================================================== ============
``cxl_m2s_ready``, ``cxl_m2s_credit``                               ``clk``
``cxl_s2m_valid``, ``cxl_s2m_last``                                 ``clk``
``mac_tx_valid``, ``mac_tx_sop``, ``mac_tx_eop``                    ``clk``
``pt_out``                                                          ``clk``
``ring_out_valid``                                                  ``ring_clk``
=================================================================== ============

The check also fails when no control output is unknown before the reset, since the simulation
then did not start from an unknown state, and when the number of samples differs from the plan.

Fault case
----------

With ``--test`` the check applies the fault of a case file to a copy of the netlist and must find
the named port unknown. ``tests/cases/x_check_bad.toml`` makes the register behind
``cxl_s2m_valid`` take its own output, so that it keeps its power-up value as a valid register
without reset would. The script also offers a floating input on a port's output buffer.

Results
-------

The check was run on the placed netlist of commit ``2eb424f`` with ``PEERS`` = 2, and then with
the fault case. The results are given below. Each run took 38 s to 58 s of wall time on one
thread, with up to three runs sharing the machine.

=================================== ===================================================================
Item                                Result
=================================== ===================================================================
Cells                               120,163 instances of 195 masters, all modelled
Cycles simulated                    460 core cycles, resets low in cycles 21 to 60
First sample checked                Cycle 23 on ``clk``, cycle 46 on ``ring_clk``
Outputs checked                     599 bits of 9 control ports, 262,339 bit samples
Control bits unknown before reset   592
First unknown control bit           None, so the check passes
Data bits unknown at the end        ``cxl_s2m_data`` 512 of 512, ``mac_tx_data`` 512 of 512,
                                    ``scan_out`` 14 of 16, the others none
Fault case                          ``cxl_s2m_valid`` unknown from cycle 23, in all 438 samples, and
                                    no other control output
=================================== ===================================================================

Limits of the reset check
-------------------------

The items below are not covered by the reset check.

* The simulation has no delays. A register behind a clock gate sees its edge a few simulation
  steps after the other registers, so a race between them can show a value one cycle early.
* Only both resets together at the minimum length are applied. A reset of one domain alone, a
  reset in mid-traffic and a reset longer than the minimum are not simulated on the netlist.
* The inputs stay idle after the reset, so no transfer runs and data inputs are never unknown
  after it.
* The macro models drop a write whose enable is unknown instead of spoiling the memory.
* The data outputs are counted, not judged. ``scan_out`` is not checked in functional mode.
* Only the placed netlist, before the clock tree, has been simulated.
