============================
Duboisia-CTB design review
============================

1 Faults and fixes
==================

The architecture of Duboisia-CTB was reviewed against the requirements by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each fault below was
shown with a failing case, and its fix is part of the Duboisia-CTB specification. A fault is
High when it breaks function or a stated target, and Medium when it removes the margin on a
target or needs a limit case to appear.

DR-1 to DR-11 come from the first review of the plan. DR-12 to DR-17 come from a second
reading of the plan against the requirements, in which each case was worked on paper. Each of
those cases now has a directed bench check, and each check was run on the design as it stands
(all pass on commit ``7c3c3b1``). DR-18 was found by the bench's ``disable`` run at seeds other
than the sign-off's, and its check is that run. DR-19 to DR-22 are faults of the frozen RTL,
found by reading it against the specification and the protocol models. DR-23 is the part of
DR-17 that its first fix left open, DR-24 the cause of the distant peer's low rate in
``long_rtt``, and DR-25 a second decision on received frames that DR-18 left in the
scheduler. Each fault except DR-24 was written as a bench check that failed on the RTL before
its fix, and the verification plan gives the failing output. With the changes for DR-19 to
DR-25 merged and the reservation of DR-23 moved into the replay unit (commit ``f4a9029``), the
twelve bench runs pass at seeds 1 to 3 and ``disable`` at seeds 1 to 23. DR-26 to DR-29 are
long paths and a fan-out of the placed and routed closure design that the RTL must remove for
the staggered arrangement of macro rows, and DR-30 is a long path of the placed staggered
rows. Each change was shown failing first, either on a check that it adds or on a plausible
fault of its new structure, as the verification plan gives. DR-31 to DR-35 are long paths of
the placed staggered rows of run M5 (commit ``3e52eb5``). DR-31 to DR-34 are fixed in the RTL.
None of their changes moves a cycle at the ports, and each was run against plausible faults of
its new structure. DR-35 is left to placement repair. DR-36 is a crossing of the north row
in the global route of run F7 (commit ``843e840``). The copies of the write path tried for it
moved the crossing and were not kept, so it is open. DR-37 to DR-47 are faults of the RTL
found by a verification of the RTL against the specification and the interface datasheet,
each shown at the ports. DR-47 has the cause of DR-43 and DR-46 in two more header fields.
Each was written as a bench check that failed on the RTL of commit ``390cd55`` and passes after
its fix, and the verification plan gives the failing output. DR-39 also covers a
``QUIET_TIME`` write that lowered the value after a sweep, whose check fails on the RTL of
commit ``7410a5b``. DR-48 was found by a probe of the flush paths of ``ctb_replay`` and its
check fails on the RTL of commit ``7410a5b``. DR-49 is a case that the fix of DR-38 left open,
and its check fails on the RTL of commit ``f75023b``.

The table below gives each fault with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Fixed replay slots of 24 beats start every frame in bank 0. Because the read wins a bank
       conflict and the write has one port, each frame loses a write cycle that is never made
       up, and a cycle model gives 955 to 958 transmit beats per 1,000 cycles against 990.
     - High
     - A write queue of four beats issues any queued beat whose bank is free, so at most one
       beat waits and no write cycle is lost. A frame is ready once all its beats are written.
     - Bench run ``workload`` (figure ``tx_beats_per_kcycle``)
   * - DR-2
     - 42 fixed slots, less one open slot per peer, hold 38 frames, which cover 1.0 to 1.13 us
       at 400 Gb/s against 1.3 us. A single distant peer can also take every slot and stall the
       shared west input.
     - High
     - 256 pages of 4 beats in per-peer chains, frames stored at beat granularity, and a
       per-peer page cap and reserve. The specification derives the coverage (1.19 us for four
       peers), so a shortfall of 0.11 us remains and is stated there.
     - Bench runs ``long_rtt`` (frames in flight, one peer withholding acknowledgments) and
       ``replay``
   * - DR-3
     - A request that gets no completion (a speculative read) holds a local tag for ever, so
       after 512 of them the free list is empty and every peer stops.
     - High
     - Each M2S opcode is classed tracked or untracked in the specification. An untracked
       request keeps its own tag and takes no tracker entry.
     - Bench runs ``tracker`` and ``workload``
   * - DR-4
     - Back-to-back frames of 21 flits of 68 bytes need 23 west beats for 22.9 MAC beats, so
       the frame buffer overflows after about 15,000 cycles and go-back-N discards the frames
       behind each drop.
     - Medium
     - A frame holds at most 16 flits of 68 bytes (17 west beats for 17.5 MAC beats), and the
       reader reads a beat shared by two frames once.
     - Bench run ``rx_flood`` (20,000 cycles of back-to-back maximum frames, no drop), and
       ``workload`` (figure ``rx_beats_per_kcycle``)
   * - DR-5
     - The payload never starts at byte 0, so the first west beat needs two frame buffer
       beats. With a skid register on the normal path the receive latency is 7 cycles, with no
       margin.
     - Medium
     - The tag rewrite register drives the west port, and the skid register holds a beat only
       while ``cxl_s2m_ready`` is low. The worst case is 6 cycles.
     - Bench run ``latency`` (every start segment, at the ports) and ``make latency-probe``
       (6 cycles from the first frame buffer read)
   * - DR-6
     - With a toggle handshake, a reset of one domain returns its toggle to 0, which the other
       domain takes as a new request or response. A ring reset during a write makes the core
       write the reset value, and a core reset after an odd number of accesses repeats the
       last one.
     - High
     - A four-phase handshake whose idle state is its reset state. Each domain's reset status
       crosses into the other, and a pending access ends with an error response. Each reset is
       held for at least 4 ``ring_clk`` cycles.
     - Bench runs ``resets`` and ``reset_traffic``
   * - DR-7
     - After a core reset alone the bridge restarts at sequence 0 while the peer expects its
       old sequence, so neither side accepts a frame again. The first header after the reset
       also releases tens of thousands of credits.
     - High
     - Initialization frames after a reset or an enable carry the next sequence number and the
       running credit counts, which the receiver takes as its origin. A credit difference
       larger than a peer can have outstanding is ignored and counted.
     - Bench run ``reset_traffic``
   * - DR-8
     - A peer disabled with frames unacknowledged and reads outstanding never returns its
       replay space or tags. After a core reset, late responses read entries already given to
       new requests.
     - High
     - Disabling a peer returns its pages and sweeps the tracker, completing each outstanding
       request with CmpErr. Swept tags stay off the free list for the quiet time, and after a
       core reset every peer stays disabled for that time. A completion whose tag is free or
       whose entry names another peer is dropped and counted.
     - Bench runs ``disable`` and ``reset_traffic``
   * - DR-9
     - A bad frame that starts in the end beat of a good frame rewinds the write pointer to
       that beat, and the next frame overwrites the good frame's tail before it is read.
     - High
     - The write pointer rewinds to the commit pointer, so a beat shared with a committed end
       is kept. A frame that does not fit is dropped in the same way.
     - Bench run ``rx_errors``
   * - DR-10
     - The sketched floorplan needs about 274 um of width against 242 um, because the frame
       buffer columns and the replay block leave 12.5 um for the logic beside them.
     - High
     - The floorplan is built from a table of area per region with no region above 60% before
       the clock tree, and the frame buffer is one column of four where the height allows. A
       conflict with 52% at 1.3 to 1 is shown with the table before RTL freeze.
     - The floorplan run record with its region table (``runs/floorplan.rst``), and the
       floorplan check in CI
   * - DR-11
     - Utilization was taken before the scan flip-flop swap, which adds about 1,140 um2, so the
       placed design would sit near 59% and channel A near 57% before clock and hold buffers.
     - Medium
     - Utilization is measured after the scan swap, and each channel's contents are budgeted
       on their own.
     - The same floorplan run and check
   * - DR-12
     - A late response to a request made before a disable or a reset arrives after the peer
       is up again and completes a new request that holds the same tag, with the wrong data.
     - High
     - Initialization frames carry session numbers. Data frames from a peer are accepted only
       after the peer echoes the local session, so frames of an earlier session are dropped.
     - Checks ``old_session_frame_dropped`` and ``late_completion_after_core_reset`` (run
       ``reset_traffic``) and ``old_session_after_enable`` (run ``disable``)
   * - DR-13
     - A flit that carries only data (the data slots of a message that runs past its own flit)
       is decoded as a header, so its bytes are taken for a tag and rewritten.
     - High
     - The ``H`` bit of the flit header word marks a message header. A flit with ``H`` at 0
       passes unchanged in both directions and is never decoded.
     - Checks ``m2s_data_only_flits`` and ``s2m_data_only_flits`` (run ``workload``)
   * - DR-14
     - Disabling a peer frees replay pages that the framer is still sending, so another peer's
       frame can overwrite a frame on the wire.
     - High
     - A flushed peer's pages return only after the framer has finished that peer's frame and
       no beat of the peer remains in the packer or the write queue.
     - Checks ``disable_during_send_pool_low`` (run ``disable``) and ``flush_before_frame_end``
       (run ``protocol``)
   * - DR-15
     - S2M credits are lost when a peer is enabled again and whenever a response is dropped,
       so the peer's credit runs down until it stops.
     - High
     - Initialization frames carry the free credit balance. A dropped response becomes a null
       flit, which the link layer still credits. The credits that the link layer returns for
       the bridge's own CmpErr messages are withheld from the peer.
     - Checks ``credits_at_rest`` (every run), ``balance_of_pending_flits`` (run ``protocol``)
       and ``swept_tag_completion_dropped`` (run ``disable``)
   * - DR-16
     - A reset of the remote peer alone leaves the requests that it acknowledged outstanding,
       and their tags are never returned.
     - High
     - A new remote session while the peer is Up flushes the peer (pages freed, tracker swept
       with CmpErr, tags held for the quiet time) and initializes the link again.
     - Checks ``remote_peer_reset`` (run ``disable``) and ``reset_same_session`` (run
       ``protocol``)
   * - DR-17
     - A failed peer stops taking frames, and its bursts block the M2S stream that all peers
       share.
     - High
     - A burst for a peer that is not Up is accepted and discarded, and its tracked requests
       are completed with CmpErr. The case of a slow peer that is Up is DR-23.
     - Bench runs ``long_rtt`` and ``disable``
   * - DR-18
     - A peer disabled in the cycle in which a data frame's header arrives lets the receive
       unpacker forward the frame while the scheduler does not count its flits, so the S2M
       credit balance rises above the link layer's 512.
     - High
     - The unpacker alone decides whether a frame is accepted, and the scheduler subtracts the
       frame's flits on its registered decision whatever the peer state is by then.
     - Bench run ``disable`` at seeds 9, 16 and 18 (failed before the fix), run by hand with
       seeds 1 to 23
   * - DR-19
     - The reset values break the quiet-time rule of the link protocol. ``QUIET_TIME`` resets to
       4 units (1,024 cycles), while 8 retry timeouts at the reset value of 2,048 cycles plus the
       round trip of 1,300 cycles take 17,684 cycles. A peer enabled after a core reset is sent
       an initialization frame of session 1 while a late frame of the peer's old session 1 can
       still arrive and be taken as its answer.
     - High
     - ``QUIET_TIME`` resets to 70 units (17,920 cycles). The interface specification states
       that the timer is loaded when it starts, so a later write applies at the next start.
     - Check ``quiet_time_at_reset`` (run ``resets``)
   * - DR-20
     - A peer flushed while one of its M2S bursts is in progress loses the tags of the burst's
       later tracked requests. They are allocated after the flush with the new flush epoch, so
       the sweep leaves them, and the replay buffer drops their beats, so no completion ever
       comes. The burst's first beat had classed it as a burst of a peer that is Up.
     - High
     - The tag remap completes with CmpErr every tracked request that it allocates while the
       peer is not Up, and every one of a burst from the peer's flush to the burst's last beat,
       also when the peer is Up again before the burst ends.
     - Check ``flush_in_mid_burst`` (run ``tracker``)
   * - DR-21
     - A data frame of the recorded session that echoes the local one moves an Initializing
       peer to Up, but the receive unpacker drops it because the peer is not Up in the cycle of
       its check. The frame is counted as a sequence drop and reaches the west port only from
       the peer's replay after a NAK or a retry timeout, against the link protocol section.
     - Medium
     - The unpacker accepts data and acknowledgment frames of the recorded session while a peer
       session other than 0 is recorded, which covers the Initializing state after the peer's
       first initialization frame. NAKs and the origin taken from initialization frames still
       depend on the Up state.
     - Check ``up_on_data_frame`` (run ``protocol``)
   * - DR-22
     - A CmpErr message waits at a burst boundary whenever the first beat of the next burst
       is in the west output's skid register, which a stall of ``cxl_s2m_ready`` in the cycle of
       a burst's last beat puts there. A link layer that stalls on the last beat of every burst
       holds CmpErr messages back for as long as other peers' frames keep coming, and with them
       the tracker sweep and the error completions of refused bursts. The interface gave no
       order between CmpErr messages and frames.
     - Medium
     - A ready CmpErr message goes at the next burst boundary ahead of a first beat held in the
       skid register. The interface specification states the order.
     - Check ``cmperr_between_bursts`` (run ``rx_flood``)
   * - DR-23
     - Credits were released while the peer had replay room for one maximum frame, so a link
       layer could gather hundreds of them while the peer was idle. When that peer then stops
       acknowledging, its bursts fill its replay space and the next one holds the M2S stream
       that every peer shares. In ``long_rtt`` at seed 1 (check ``slow_peer_credits_in_hand``,
       cycle 28,934), peer 1 used 248 credits in hand within a cap of 24 pages, and the stream
       waited for all 3,000 cycles of the window.
     - High
     - Each released credit reserves the most beats that its flit can take (2 for 68-byte and 5
       for 256-byte flits), within the peer's cap and the pool, and a written frame returns its
       share. At most 64 beats are reserved for one peer, and its other owed credits wait in
       the bridge. The reservation costs up to 7 frames of replay coverage (1.07 us instead of
       1.23 us). A ``PAGE_CAP`` lowered below what a peer holds and a window filled by short
       bursts can still make a burst wait, and both are stated in the specification. The replay
       unit keeps the reservation beside the space that it checks and gives the scheduler one
       room bit per peer, with a margin of three credits. With the reservation in the scheduler,
       62 bits of space state crossed to it and the replay's table control moved across two
       bank columns, so that placed setup at SS fell to -127.5 ps. It is -6.2 ps with the
       reservation in the replay unit (placed design run record, section 5).
     - Check ``slow_peer_credits_in_hand`` (run ``long_rtt``), and the pool fill of run
       ``disable``, in which the stream may never wait
   * - DR-24
     - The distant peer of ``long_rtt`` reached 460 beats per 1,000 cycles against the 95% of
       line rate that the replay coverage derived. Its acknowledgments returned 1,254 cycles
       after each frame, as the run intends, but its frames held 8 flits: while its 64-frame
       window was full the bridge released no credits, so the link layer model started each
       burst as soon as it held its minimum of 8. 64 frames of 9.3 beats cover far less than
       the buffer, and the coverage had assumed that the window never binds.
     - Medium
     - The specification derives where the window binds (frames under 12 flits of 68 bytes)
       and the rate that ``long_rtt`` must reach in frames of 16 flits at the bench's own round
       trip and MAC rate (665 beats per 1,000 cycles). The run now sends bursts of 16 flits
       and requires that rate. The window, and the stop of credits while it is full, are
       unchanged.
     - Check ``long_round_trip`` (run ``long_rtt``)
   * - DR-25
     - The scheduler judged a data or acknowledgment frame for its M2S credits and the move to
       Up on its own, two cycles after the receive unpacker, from the link state and sessions
       of that later cycle. An acknowledgment frame of the recorded session that echoes the
       local one, from a peer that is Initializing, moved the peer to Up and gave its credits,
       while the unpacker dropped it and counted it as a sequence drop (run ``protocol``, check
       ``one_accept_decision``, cycles 17,022, 17,117 and 17,102 at seeds 1 to 3).
     - Medium
     - The unpacker's registered decision (``rx_flow_accepted``) alone moves credits and the
       link state. The scheduler keeps only its guard against a flush in between, which clears
       both anyway. Whether such a frame is accepted at all is the rule of the link protocol.
       With the rule of DR-21 it is accepted, and the peer goes Up with no sequence drop.
     - Check ``one_accept_decision`` (run ``protocol``)
   * - DR-26
     - In the staggered rows each macro row holds one half of all four replay banks, and its pin
       channels lie 80 to 190 um from the replay control. The four write slots' 512 data bits,
       rows and enables reached the macro pins from the control region in the cycle after the
       write decision, and the enables waited for the read-wins decision of that cycle.
     - Medium
     - An issue entry for each bank in front of its macros, in two copies (``issue_low_*`` and
       ``issue_high_*``), each with the write enables, the rows and its half of the data, placed
       at its own row. The read-wins rule compares the read with the write in the cycle in which
       the macro is written, a blocked entry is written in the next cycle, and a frame is
       committed only once its last beat is in its macros. The entries hold a beat per bank, so
       one write slot in front of them replaces the four bank slots. The stage is before the
       replay write and adds nothing to the round trip covered.
     - Bench run ``workload`` (figure ``tx_beats_per_kcycle``), every run's frame check
   * - DR-27
     - The path from ``oldest`` to ``retry_timer_zero`` in the replay unit had 38 logic levels
       and -173.3 ps of placed setup slack at SS. The acknowledgment range check chose the
       timer's reload for all 17 timer registers in its own cycle.
     - Medium
     - The reload is registered and applied one cycle later, from the timeout kept from its
       own cycle, and the timer that the fire sees is corrected for it. The timer fires in the
       same cycle as before.
     - Check ``timeout_replay`` (run ``replay``), which requires the replay exactly
       ``RETRY_TIMEOUT`` + 5 cycles after the lost frame
   * - DR-28
     - The flit count of each peer's next frame to send went through the 128-way descriptor
       read and the beat count into ``send_left`` in one cycle, -460.1 ps of routed setup slack
       at SS.
     - Medium
     - The read and the count are registered in two cycles, and the lookup's sequence moves
       with the count. A frame start waits two cycles after its peer's next frame moved, which
       costs one cycle between back-to-back frames of two beats of one peer and starts every
       replay one cycle later. No stage lies between the replay read and the processing of an
       acknowledgment, so the round trip covered is unchanged.
     - Frame checks of runs ``stalls`` (frames of 1 flit upward under MAC stalls), ``replay``,
       ``disable`` and ``protocol``
   * - DR-29
     - The synchronized core reset drove about 20,000 registers from one flip-flop, -109.4 ps
       of setup slack at SS.
     - Medium
     - Each core unit takes its reset from its own registered copy, one cycle behind the
       synchronizer, so every unit enters and leaves reset in the same cycle. The minimum
       reset length of 40 ns is unchanged, and a register is now cleared on the fourth
       ``clk`` edge with ``rst_n`` low instead of the third.
     - Bench runs ``resets`` and ``reset_traffic``, four-state reset simulation with its core
       start one ``clk`` edge later
   * - DR-30
     - On the staggered rows, with the placement estimate's wire capacitance scaled to what
       extraction shows, placed setup at SS was -314 ps after repair on the transmit output
       path. The read data of the north row crossed about 200 um to the framer in the cycle of
       the macro read, and the beat's kind and first-beat flag fanned out to 512 multiplexer
       bits over the same distance. Before repair the worst path was -559.8 ps, from
       ``out_kind`` through select buffers across the die and a chain of ten wire buffers to
       ``o_data``. The review of the staggered macro rows (section 3) had timed the read
       data's wire alone and not the select's fan-out.
     - Medium
     - A read stage in the replay unit (``read_stage_*``) registers the bank multiplexer's
       output and the beat's fields, so that the data and the select travel to the framer in
       a cycle of their own. The framer gets a third skid entry for the beat in the stage,
       and its hold counts the beats presented in the last two cycles. The stage lies between
       the replay read and the processing of an acknowledgment, so it costs 1 ns of the round
       trip covered (1,072.5 ns for two peers). Throughput and the timeout replay's
       ``RETRY_TIMEOUT`` + 5 cycles are unchanged.
     - Check ``ready_patterns`` (run ``stalls``), bench run ``workload`` (figure
       ``tx_beats_per_kcycle``), check ``timeout_replay`` (run ``replay``)
   * - DR-31
     - In run M5 the S2M running count of peer 1 took -263.2 ps of placed setup slack at SS
       over 22 levels, from ``withheld[0]`` to ``s2m_credit_count[30]``. The credit bit came
       from a ten-bit compare of the withheld count and entered the count's increment as its
       carry, which synthesis maps for area as a ripple of 16 stages. The balance took
       -19.5 ps from ``accepted_flits``.
     - Medium
     - ``withheld_any`` holds the compare as a register, and each lower nibble of the count
       has a registered all-ones flag, so the credit's carry into a nibble is an AND of flags.
       The accepted flits are registered already gated by the accept. The count and the
       balance move in the same cycles as before.
     - Bench runs with logs equal to the base commit's, and the fault runs of the
       verification plan (section Fault cases)
   * - DR-32
     - In run M5 one flip-flop of the read stage (``read_stage_fields[41]``, the beat's kind)
       selected the header or the read data in all 512 bits of the framer's beat multiplexer,
       100 to 150 um away, and ``read_stage_upper`` chose between the bank pairs over the same
       bits. Placed setup at SS was -163.2 ps into ``s1_entry``, -157.1 ps into ``o_data``,
       -144.3 ps into ``s2_entry`` and -109.3 ps into ``s3_entry``, over 24 to 29 levels and
       about 700 endpoints.
     - Medium
     - Each select is held in a registered copy for every 64-bit lane that it reaches
       (``u_upper_lane``, ``u_header_lane`` and ``u_data_lane``), loaded from the read stage's
       next state. The copies stand in the framer, which makes the choice between the pair
       words itself. The copies change no function.
     - Bench runs with logs equal to the base commit's, and the fault runs of the
       verification plan (section Fault cases)
   * - DR-33
     - In run M5 the framer's per-peer request state (``ack_sent``, ``credit_sent``,
       ``nak_pending``, ``quiet_timer``) took -96.6 to -62.6 ps of placed setup slack at SS
       over 24 levels from ``send_sequence[18]``. The take compared each peer's lookup
       sequence with its send sequence and multiplexed the result over the peers before the
       take that loads that state.
     - Medium
     - ``send_lookup_ok`` holds the comparison as a register, loaded against the send
       sequence of the next cycle, so the late take selects between two comparisons only.
       Frames start in the same cycles as before.
     - Bench runs with logs equal to the base commit's, and the fault runs of the
       verification plan (section Fault cases)
   * - DR-34
     - In run M5 ``d_bank[0]`` chose between the two banks of each pair for all 1,024 bits of
       the read stage in four pin channels, -61.2 ps of placed setup slack at SS through six
       select buffers.
     - Low
     - ``u_pair_select`` holds a copy of ``d_bank[0]`` for every 64-bit lane of each pair, 16
       in all, loaded with its next state. The copies change no function.
     - Bench runs with logs equal to the base commit's, and the fault runs of the
       verification plan (section Fault cases)
   * - DR-35
     - In run M5 the write slot's bank check (``slot_busy``) entered each peer's accept term
       and passed the selection by peer before it reached the free list's head,
       -56.5 ps of placed setup slack at SS over 22 levels from ``slot_bank[0]`` to
       ``list_head_low[3]``.
     - Low
     - None. Regrouped so that the check gates the accept and the pop last, the synthesized
       path grew from 15 cells and +442.5 ps to 21 cells and +343.1 ps unplaced at SS, because
       synthesis restructures the accept and the pop for area either way. The RTL is
       unchanged and the path is left to placement repair.
     - Placed setup of the next placement run
   * - DR-36
     - In run F7 each bit of the write slot's low half loaded the issue entries of all four
       banks. Global placement put 190 of its 256 registers in channel 1, and their nets to
       the issue entries of banks 2 and 3 in channel 2 crossed banks 1 and 2 on M6, 5,950 um
       of the global route's M6 guides over bank 1's low half after the tree.
     - Medium
     - None. A write path of their own for banks 2 and 3 from the packer on (trials Y1 to
       Y4, ``runs/write_path.rst``) took at most 520 tracks off bank 1 in the placed route,
       moved the crossing to the stage before the copies and, with their own clock gates,
       doubled the hold repair. The RTL is unchanged.
     - Global route after the tree of the next full run
   * - DR-37
     - A timeout replay loads its start (``send_sequence``, ``send_page``) from ``oldest`` in
       the cycle in which the replay request ends (``resync_clear``). An acknowledgment
       processed in that cycle moves ``oldest`` past the loaded start, and its check against
       the send point uses the send sequence from before the load, so it sets no new
       request. The walker then releases the frames between the two and returns their pages,
       its page release moves the send page onto the next page, and the framer resends the
       released frames, and the frames after them, with payload read from the wrong place.
       A peer that lost the first copy accepts a corrupted frame in sequence.
     - High
     - An acknowledgment that releases frames in a ``resync_clear`` cycle sets the replay
       request again (one AND term into ``resync_set``), so the start is loaded once more
       after the walker has released those frames and the replay goes on with the first
       frame still unacknowledged. While no request is pending the send point is never
       before ``oldest``, so the framer reads no released frame. The replay model's timeout
       now carries an acknowledgment of its load cycle.
     - Check ``acknowledgment_at_replay_start`` (run ``replay``), ``make model`` case
       ``replay_acknowledgment_at_replay_start``
   * - DR-38
     - Peer 0 holds about 200 tracked requests unanswered and restarts four times within 260
       cycles, coming Up again each time. The flush epoch had 2 bits and wrapped after four
       flushes, so entries written before the first flush carried the peer's current epoch
       and the walk skipped them. 157 requests never completed and their tags stayed
       allocated.
     - High
     - The epoch has 6 bits (tracker entry bits 45:40). Each peer keeps the epoch that it had
       when the last walk ended (``walk_epoch``). A flush that would advance the epoch onto it
       leaves the epoch unchanged and sets ``epoch_spent``, and the walk then completes every
       entry of that peer. The specification's Link protocol text states the rule.
     - Run ``tracker``, checks ``restarts_within_walk`` and ``restarts_with_walk_stalled``
   * - DR-39
     - Peer 1 answers nothing and restarts every 800 to 900 cycles under a quiet time of 4,096
       cycles while peer 0 streams tracked requests. One quarantine timer, reloaded by every
       quarantined tag, released all held tags together, so no tag returned while sweeps came
       less than a quiet time apart, every tag ended up held and ``cxl_m2s_ready`` stayed low
       for thousands of cycles. A reload with a lower ``QUIET_TIME`` also returned tags swept
       under a higher one too soon.
     - High
     - The remap counts quarantine intervals. An interval lasts the ``QUIET_TIME`` at its
       start, or the largest ``QUIET_TIME`` in force at a sweep during the interval before where
       that is larger. A swept tag is marked at the first interval end after its sweep
       (``tag_older``, 512 flops) and returned at the next, so it is held for at least the
       quiet time in force at its sweep and returns whatever sweeps follow.
     - Run ``tracker``, checks ``sweeps_closer_than_quiet_time`` and
       ``quiet_time_lowered_after_sweep``
   * - DR-40
     - All tags are out and the first beat of a one-flit tracked request of peer 0 waits in the
       remap for a tag, while the next 3-flit burst waits at the port. Peer 0 restarts and is Up
       again, then tags free. The waiting burst was written as a frame of the new session and its
       request got no CmpErr. The burst taken after the restart returned 6 beats of reservation
       that the new session never made, and the link layer reached 33 credits of 68 bytes (66
       beats). Cause: the remap marked a burst lost only after its first beat passed the allocate
       stage, the replay unit dropped only a burst open in its write register, and no port tells
       the link layer of a restart, so it keeps its credits while the flush returned their
       reservation.
     - High
     - Top-level ports unchanged. ``ctb_scheduler`` counts the M2S credits that the link layer
       holds (credits released less flits taken at the port, never below zero). A new session
       owes its initialization balance less that count, with a debt if it is larger. A flit of a
       discarded burst or of a burst whose first beat came before a flush gives its credit back
       once the balance is loaded. A flush no longer returns the reservation: ``ctb_replay`` keeps
       the share of held credits, returns a dropped frame's share at its last beat, and the
       scheduler returns each discarded flit's share. Each beat carries a stale mark, set by a
       flush of its peer after the burst's first beat was taken, from the port through the remap
       entries, the allocate stage, the packer and the replay write registers, which drop stale
       beats. Tracked requests of stale beats get CmpErr.
     - disable run, checks ``stale_burst_after_restart`` and ``kept_credits_after_restart`` (task
       ``restart_with_bursts_waiting``), the link layer model's check that it never holds more
       than 64 beats of a peer's credits, and ``credits_at_rest`` of every run
   * - DR-41
     - Peer 0 answers with an initialization balance of 1,025 or 2,000 and returns no credit
       later. The link layer got no credit, and DROPS bits 23:16 counted a credit error. Cause:
       the scheduler treated a balance above 1,024 as an error and loaded zero owed credits.
     - Medium
     - The balance loads the owed count at its full 16 bits and is never a credit error. Only a
       difference of two running counts is limited to 1,024. Owed credits saturate at 65,535.
     - protocol run, check ``large_init_balance`` (balances 1,025 and 2,000)
   * - DR-42
     - A read of ``ID`` on the ring meets a core reset that starts 3 to 21 ns after the core
       raised its acknowledge level. The register file cleared its response word with its
       copy of the core reset, one ``clk`` cycle after the synchronized reset, while the ring
       node's status synchronizer still showed the core up for two ``ring_clk`` edges and the
       node loaded the word on the acknowledge. The response was status 0 (done) with data
       0x00000000. A write met the same way was answered done with data 0.
     - High
     - The response word (``response_data``, ``response_error``) has no reset. It changes only
       on a commit, which comes while the acknowledge is low, and the node loads it only after
       an acknowledge, so its start value never reaches the ring. An access whose acknowledge
       the node sees before the core reset ends done with its data, and any other with the
       error status. The request word keeps its reset, because the core takes it within four
       ``clk`` cycles of the request and a ring reset clears it one ``ring_clk`` edge after
       the core has seen that reset.
     - Bench run ``resets`` (``read_meets_core_reset``, and the response data of
       ``core_reset_in_every_cycle`` and ``both_resets_in_every_cycle``)
   * - DR-43
     - Peer 0 restarts (an initialization frame with a new session while Up) while the bridge
       streams frames to it. The framer read ``local_session`` and ``remote_session`` at the
       header insertion, two to three cycles after the take, so a frame taken just before the
       flush left with the incremented local session and echo 0. The unpacker took the
       restart frame as the origin of the expected sequence, so frames sent before the peer's
       next initialization frame carried the restart frame's sequence number as their
       acknowledgment.
     - High
     - The framer takes both sessions, the running credit count, the free credit balance and
       the flit mode at the take and carries them in three registers that stand for the
       replay's issue register, read and read stage. The take checks the same
       ``peer_active`` that falls with the session change, so no frame is taken after the
       flush. The unpacker sets the origin only from an initialization frame of a peer that
       is not Up.
     - Run ``protocol``, checks ``restart_during_stream`` and ``restart_frame_not_origin``
   * - DR-44
     - The link layer spends stale credits on a 9-flit burst of tracked requests to a disabled
       peer while another peer's frames stream to the west port. The sent CmpErr stayed in the
       pending register until its tag returned, which waited while restores took the tag
       return, and the next error request was read only after that, so two other bursts
       ended between two CmpErr messages of the burst.
     - Medium
     - The tag of a sent CmpErr moves to a register of its own (``error_return_valid``,
       ``error_return_tag``), where it waits for the tag return while the next error request
       is read. The tag in that register counts as freed for every check of the unit.
     - Run ``rx_flood``, check ``cmperr_between_restores``
   * - DR-45
     - A copy of the accepted frame E-1 asks for a NAK for E, and frame E right behind it is
       accepted while the framer is busy with a long frame to the peer. The framer kept the
       request until its next frame to the peer and sent it with acknowledgment E+1, and the
       unpacker had cleared its once-flag, so a later copy while E+1 was expected gave a
       second NAK for E+1.
     - Medium
     - ``rx_nak_request`` is the unpacker's once-flag, a level that falls when the expected
       value moves on. The framer puts it into the first frame that it takes for the Up peer
       and marks it sent (``nak_done``) until the level falls. A request whose value moved on
       before a take is dropped.
     - Run ``protocol``, check ``nak_once_per_expected_value``
   * - DR-46
     - A 13-flit frame of 68-byte flits to peer 0 is held by ``mac_tx_ready`` in mid-frame,
       peer 0 is disabled and set to 256-byte flits, and ``mac_tx_ready`` rises. The framer
       read the peer's flit mode for the end-of-frame and empty fields of every beat, so the
       frame, whose header says 914 bytes, ended after 926 bytes.
     - High
     - The flit mode is one of the fields taken at the take (DR-43), so the frame ends as it
       was built. The README's known-issue entry is removed.
     - Run ``protocol``, check ``flit_mode_change_in_frame``
   * - DR-47
     - Frames of three flits to peer 0 queue with ``mac_tx_ready`` held low, and the framer has
       taken one whose header is not yet built. Peer 0 is disabled and ``PEER_MAC_LOW`` and
       ``PEER_MAC_HIGH`` written (or every peer disabled and ``LOCAL_MAC_LOW`` and
       ``LOCAL_MAC_HIGH`` written), then ``mac_tx_ready`` rises. The framer read ``peer_mac`` and
       ``local_mac`` at the header insertion, so the frame left with the address written after
       the disable. Same cause as DR-43 and DR-46.
     - Medium
     - The framer takes both addresses at the take and carries them in three registers that
       stand for the replay's issue register, read and read stage (``issue_addresses``,
       ``read_addresses``, ``out_addresses``). The header takes them from ``out_addresses``.
     - Run ``protocol``, checks ``peer_mac_change_in_frame`` and ``local_mac_change_in_frame``
   * - DR-48
     - Peer 0 restarts while a frame of it is held on the MAC, so the restart's flush waits
       for the framer, and the peer is then disabled. When the disable's flush request came in
       the cycle in which the pending flush was done, the replay unit freed the peer's pages
       twice, and the pool later held more frame beats than its 256 pages of 4 beats.
     - High
     - A peer's pending flush is done only in a cycle without a new flush request of the same
       peer (``flush_ready`` gated by ``peer_flush``), so the second request is taken into the
       pending flush and the pages are freed once.
     - Run ``protocol``, check ``flush_meets_disable``
   * - DR-49
     - Peer 0 leaves 64 tracked requests unanswered and restarts 72 times within one walk, and
       takes 16 new tracked requests once it is Up after the last restart. Every flush advanced
       the epoch until it reached ``walk_epoch`` and set ``epoch_spent``, so the requests taken
       after the last flush carried an epoch that the walk sweeps. One of them got a CmpErr
       although the peer answered it.
     - High
     - A flush advances the epoch only if an entry was written with the current one, the
       flush cycle's own write included (``epoch_used``, ``epoch_written``), so flushes with
       no request between them share an epoch. A flush that would still reach ``walk_epoch``
       sets ``epoch_spent``, and ``allocation_hold`` then keeps the peer's tracked requests
       at the tag allocation, so no entry of the new session is written with a swept epoch.
       The mark clears when the walk ends or once the walk has read 513 entries after it
       (``spent_reads``), whatever flushes restart the walk meanwhile, and the peer's
       ``walk_epoch`` then takes its current epoch. The hold, which stops the M2S input of
       every peer, thus lasts no longer than one walk after the mark. The specification's Link
       protocol text states the rule.
     - Run ``tracker``, checks ``requests_after_spent_epochs`` and ``stream_while_spent``

2 Closure review of floorplan, power grid and clock tree
========================================================

The closure changes to the floorplan, the power grid and the clock tree were reviewed against
the requirements and the Duboisia-CTB specification at commit ``aea9c48``. The flow scripts,
the RTL and the run records were not read. The changes are the outline at 52% with its region
table and cut budget, the replay columns that hold bank halves, the power grid sized against
the 3% static drop, and the clock tree plan. Each case was worked by hand from the
specification's own figures, and no tool was run. Track counts use the pitches that the
specification's track figures imply (36 nm on M3, 48 nm on M4 and M5, 64 nm on M6 and M7).
Figures at FF that the specification does not give (insertion delay, clock-to-output and hold
times) are estimates and are marked so.

The arrangement of bank halves is not yet in the specification (CR-1). Its cases were worked
from its description, in which channel A holds the low halves (bytes 0 to 31) of all four banks
and channel B the high halves. Severity follows section 1. Low marks a statement that is stale
or unproven while no target is at risk, and None marks a case that worked out as the
specification states.

The table below gives each case with the change asked for and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - The specification does not describe the bank halves. Its section Arrangement still
       makes each replay column one bank with bytes 0 to 31 in the upper macro, its region
       rules give channel A the write slots and pin logic of banks 0 and 1, its macro branch
       groups are banks 0 and 1 and banks 2 and 3, and the Cut budget counts 512 bits of
       replay write data to channel B and 512 bits of read data from channel A. The floorplan
       check compares the placed design with these rules, so the plan and the arrangement
       under review disagree.
     - High
     - Rewrite the Arrangement, the region rules (low halves of every slot and the pin logic
       of the low-half macros in channel A, high halves in channel B, each bank's address and
       enables in both), the macro branch groups by channel, the Cut budget paragraph and the
       cut labels (by column, not by bank), and recount the region and cut-line tables on the
       new arrangement.
     - None yet. ``make cut-budget`` and the floorplan check after the rewrite
   * - CR-2
     - A read of bank r and a write of bank w (w not r) in one cycle use the low halves of r
       and w in channel A and their high halves in channel B, which are four different
       single-port macros with one access each. Because a bank's two halves are always
       accessed together, the rule that the read wins and the write queue issues to a free
       bank is unchanged. This holds only if both halves of a queued beat issue in the same
       cycle from one decision. That decision sits with the issue logic in channel B, so about
       40 address and enable nets cross the double column, with 865 - 78 = 787 ps for a path
       into a macro.
     - None
     - Consistent. State in the Replay buffer section that both halves of a beat take one issue
       decision and one address.
     - Equivalence of the placed netlist in the sign-off run, since the RTL is unchanged
   * - CR-3
     - Cut v3 (bank 1 column) with bank halves. The buses across the double column become 256
       bits of write data to channel B, 256 bits of channel A's read data and the 512-bit MAC
       receive bus, so 512 fewer nets cross. Over the block this gives 1,958 - 512 = 1,446 of
       2,454 tracks (58.9%), within 70%. The whole cut gives 3,614 - 512 = 3,102 of 3,701
       (83.8%), 511 nets over 70%, and v4 gives 3,241 of 3,701 (87.6%), 650 over. The 1,656 and
       1,795 nets that have a pin outside the block's span face 1,247 open tracks in the
       margins. The table also gives the three buses 1,536 of the 1,958 nets over the block,
       which cannot hold while the MAC receive bus passes through the write staging in the
       south margin, outside the block's span.
     - High
     - Count by owner the nets that cross v3 and v4 with a pin in a margin (page table reads
       from the north margin, MAC receive staging in the south margin, register settings) and
       move their owners so that each crosses once or stays on one side. Recount the bus split
       from the netlist. Until the whole cut is within 70%, keep it in the open items with
       this arithmetic.
     - None yet. ``make cut-budget``
   * - CR-4
     - Horizontal cuts against the new grid. The Cut-line table's tracks reproduce only with
       the second pass's M7 straps at 21.6 um. M5 across the core gives 4,894 open tracks (8
       of 45 lost over every macro at the cut) and M7 gives 3,909, together 8,803 against the
       table's 8,804. With M7 straps at 10.8 um M7 gives 3,663, so a horizontal cut has 8,557
       open tracks, and 5,293 over the block instead of 5,451. h1 then reads 44.5% and 26.1%,
       and h2 31.9% and 20.0%. The Cost in routing tracks table also omits M5 over the macros
       (17.8%) and the M4 and M5 pads of the doubled M3 to M6 via stacks.
     - Low
     - Recount the cut-line table on the grid of the specification and name the grid in its
       introduction. Add rows for M5 over the macros and for the M4 and M5 pads to the cost
       table. The cuts stay within 70% either way.
     - None yet. ``make cut-budget``
   * - CR-5
     - Cells added after synthesis. The region table holds the 12,743 um2 of synthesized cells
       at 54% to 60% of the free area (58.1% over its 21,916 um2, channel B at 60.0%). The
       specification expects about 122,500 cells after the clock tree and repair against
       93,427 at synthesis. If the 29,000 added cells average 0.09 um2 (a small buffer, an
       estimate), they add about 2,600 um2, which takes the regions to about 70% on average
       and channel B to about 72%. The specification has no hold repair plan and gives no
       region for the hold cells, which CR-9 places mostly at the port registers in the strips
       and margins.
     - Medium
     - Add a hold repair section (paths repaired, cell types, expected count and region) and
       a column of placed cells after the clock tree and repair to the region table, held to a
       stated limit in every region.
     - None yet. Floorplan check on the repaired placement
   * - CR-6
     - Current density for the grid. The specification scales the peak of the second pass by
       the core area (12% less), but the cells' current spreads over the area that the macros
       leave free, which falls from 31,850 to 24,450 um2. Their mean density then rises from
       3.16 to 4.11 uA/um2 (30%), and the channel A peak scaled in the same way is 18.4 uA/um2,
       8% above the 17 uA/um2 that sizes the grid. By the strap rule M3, M6 and M7 then drop
       11.2 mV instead of 10.4 mV. The 5.3 mV left after the tree is a figure of the second
       pass's outline at 40%, and no database of the outline at 52% after the tree has been
       analysed.
     - Low
     - Correct the ratio and the sizing density. Report the drop of the outline at 52% after
       the tree and on the routed database at its own workload power.
     - None yet. Static IR drop of the sign-off run
   * - CR-7
     - Grid drop estimate. The rule j p s\ :sup:`2` R / (8 w) at 17 uA/um2 gives 4.9 and 9.7 mV
       on M3, 3.5 and 14.1 mV on M6 and 2.0 and 15.8 mV on M7, as stated. 214.8 mW at 0.7 V is
       307 mA per rail, the requirements' macro powers add 88 mW, and the drop along a supply
       pin is 2.7 mV. M3, M6 and M7 with the 5.8 mV of rails and vias sum to about 16 mV, in
       line with the 15.1 mV measured on the placed outline at 52%. Adding the requirements'
       macro power to the macros' own is more than the requirements ask and errs safe.
     - None
     - Consistent.
     - Static IR drop of the sign-off run
   * - CR-8
     - Port setup with the stated spread. A capture register 50 ps early, 5% off a clock path
       of about 400 ps (20 ps) and a setup of 30 ps leave 470, 370 and 420 ps for the pin path
       of the west, east and pass-through inputs. A launch register 50 ps late, 25 ps of
       derate and 60 ps of clock-to-output leave 435, 335 and 385 ps for the outputs.
     - None
     - Consistent.
     - Port budgets and skew of the sign-off run
   * - CR-9
     - Port hold at a minimum delay of 0 ns referred to the mean. An input register late by d
       needs a pin path of at least d + 8 ps + its hold time + 5% of its clock path at FF. At
       the clock stage's 20 ps and an FF insertion of about 250 ps (an estimate) that is about
       41 ps plus the hold time, against 10 to 20 ps of BUFx2 drive and wire for a register
       at its pin. An output register early by d needs the same of its clock-to-output and
       wire, and its clock-to-output is about 20 to 25 ps at FF (an estimate). The balance to
       the mean permits late inputs and early outputs, and the specification gives no hold
       budget at the ports.
     - Medium
     - Add a hold column to the Port budgets table with the minimum pin path at FF, and
       balance input groups between the mean and 50 ps early and output groups between the
       mean and 50 ps late, which costs no setup (CR-8). Count the delay cells that remain in
       the region table (CR-5).
     - None yet. Hold of the sign-off run at FF
   * - CR-10
     - Macro branch lead. The hold slack at a macro input is the lead plus the path's
       clock-to-output and wire less its variation, less the 50 ps hold and the 8 ps
       uncertainty. A lead of 50 ps therefore covers the hold only where the path gives 8 ps.
       In the first branch's figures a write pin clocked 61 ps after its register missed by
       75 ps at FF, so that path gave 44 ps and needs a lead of 14 ps. At the stated 72.8 ps
       lead at FF it holds 59 ps. Paths into the macros keep 865 - 78 = 787 ps and read paths
       about 728 ps. A read path's hold keeps about 80 ps at a derated access of 196 ps. With
       bank halves the two groups are still the four macros of each channel.
     - Low
     - Consistent in the figures. State the derivation with the 8 ps uncertainty and the
       variation, as a lead of at least 58 ps minus the least path margin.
     - Hold and setup of the sign-off run at SS and FF
   * - CR-11
     - Clock gate enables. The 20 gates of 240 to 545 registers lead the mean by 123 to 154 ps,
       and their least enable slack is 7.8 ps on placement parasitics. Routing and the kit
       update (15% more capacitance on M2 to M5) add wire delay to those paths. Cloning one
       gate per leaf cluster of at most 16 registers makes 300 to 680 gates, and each enable
       then needs a buffer tree that takes back part of the gain. The same gate depth accounts
       for much of the 449 ps insertion against the 350 ps target.
     - Medium
     - Clone the gates or register their enables one cycle earlier before the next routed
       run, and state the clone count and the enable tree's delay against the lead that it
       removes. Keep the enable paths in the open items until then.
     - None yet. Setup of the sign-off run
   * - CR-12
     - Insertion target and the floorplan of the clock figures. The trunk estimate holds on the
       outline at 52% (135 + 208 = 343 um from the middle of the south edge). The 449 ps
       insertion, the 78.1 and 72.8 ps lead, the gate leads and the 42 ps late port groups are
       given for the frozen placement, which the specification does not tie to the outline at
       52% with bank halves. At 449 ps a register pair that parts at the root loses 45 ps of
       hold against the 35 ps planned.
     - Low
     - Name the outline of every clock figure and measure them again on the outline at 52%
       with bank halves. State how the 350 ps target is to be reached or replace it with the
       measured figure and its hold cost.
     - None yet. Clock stage figures at SS and FF
   * - CR-13
     - Scan restitching. 15 chains of 1,401 or 1,402 registers hold 21,016 to 21,029
       ``clk`` registers, balanced within one, and the ``ring_clk`` chain of 109 is short
       because no chain mixes clocks. A load takes 1,402 shifts (14.0 us at 100 MHz). With
       each chain started at the end nearer its ``scan_in`` pin, the last register of a chain
       can lie across the core from ``scan_out``, and in functional mode that path has about
       440 ps of the west budget against about 160 ps of wire across the die.
     - None
     - Consistent.
     - Scan shift check through every chain
   * - CR-14
     - Chain ends on a synchronizer. Each domain has three first stages (request level, ring
       reset status and the ``rst_n`` reset synchronizer on ``clk``, and acknowledge level,
       core reset status and the ``ring_rst_n`` reset synchronizer on ``ring_clk``). Moving a
       cut of chains 0 to 14 by one register to avoid one makes a chain of 1,400 or 1,403,
       and the end of chain 15 is fixed by the rule that each chain starts nearer its
       ``scan_in`` pin. The specification states the rule but not how it is kept.
     - Low
     - State the method, such as swapping the stage with a neighbour of the same leaf cluster,
       which keeps the lengths and the leaf order. Have the chain check fail on a first stage
       at a chain end.
     - None yet. Scan shift check
   * - CR-15
     - Outline at 52%. The core of 265.950 x 203.580 um is 54,142 um2 against 54,198 um2
       derived, so utilization is 52.1%, and the next row up (771 rows) gives 51.9%. The ratio
       is 1.300, the strip, column and channel widths add up to the core width, the frame
       buffer column (187.2 um) fits, the channels are 16.43 and 17.73 um wide, and every
       region's utilization recomputes as stated. The specification calls the outline fixed
       and also lets later RTL changes keep only its height within 56,300 um2, which allows a
       width of 270.80 um and a ratio of 1.303.
     - Low
     - State one outline. Either fix the width, so that later RTL fits the outline at some
       other utilization, or give the range of width that the sign-off limits accept.
     - Floorplan check

The review's items stand as follows on the closure run. CR-1 is closed: the specification's
Arrangement and Cut budget sections describe the bank halves (commit ``ff61e3a``), although the
region and cut-line tables were not recounted by column. CR-3 is confirmed by the cut budget of
the placed closure design, whose whole cut at the double column is 97.8% against 70%
(``runs/floorplan.rst``, section 10), and it stays open with ``design:cut_budget``. A third
arrangement with an east-west channel through the inner columns was tried for CR-3 and routed
worse (``runs/floorplan.rst``, sections 11 to 14). CR-2 is closed by the same rewrite, which
states that both halves of a beat take one issue decision. CR-7, CR-8 and CR-13 worked out and
need no change. CR-4 to CR-6, CR-9 to CR-12, CR-14 and CR-15 have no change yet and stay open as
the table states.

On the staggered macro rows the open items stand as follows. CR-4 is closed: the cut-line
table of the rows is written by the cut budget from the grid as built (specification, Cut-line
table, run M1). CR-5 stays open with new figures: placed area is 28.1% over the scan netlist in
run M1 and 27.3% in run M3, and the closure run grew 39.0% up to the tree (``runs/growth.rst``),
so the corners' planned fill after repair is optimistic (FR-4). CR-6 stays open: no drop was
analysed on the rows, and FR-8 scales the peak density to 19.6 to 21.1 uA/um2 against the
grid's 17. CR-9 stays open: no hold budget at the ports was tried. CR-10 stays open: on candidate
A's placement the macro branch leads the register mean by 62.4 ps at SS and 52.4 ps at FF on
average, but two low-row macros only by about 18 and 21 ps (``runs/cts_rows.rst``). CR-11 is
answered by cloning every gate into groups of at most 16 registers within 20 um (408 gates
became 1,196), since trial N3 in the repair stage before the first legalization, and stays
open on its figure: the least enable slack after the clock stage was -53.9 ps against
-61.7 ps before, and in trial N3 the unpacker's capture gate clones miss by 313.6 ps at
global route (``runs/gate_clones.rst``). CR-12 stays open: insertion at the 52% outline on the
rows is 390.0 ps at SS against the 350 ps target. CR-14 has no change. CR-15 is restated: the
outline is fixed, and the RTL changes of the macro rows and the read stage took utilization to
56.7%, which the floorplan check's 52% +- 1% fails.

Run F2 (commit ``4ac66f9``, ``runs/route_rows.rst``) adds figures to three of them. CR-5: with
early sizing at a load ratio of 8 the placed area is 18.0% over the scan netlist, and 28.8%
after the clock stage, whose cells fill 81% of the sites that global placement counts as free.
CR-9: hold repair after the tree inserted 308 buffers, which could not be legalized within 30
um, and legalizing them without a bound lengthened the wiring by 10%. CR-12: the clock stage's
skew report gives 455.2 ps of latency at a register of the restore unit and 263.1 ps at a
tracker macro, against the 350 ps target.

The hold run record (``runs/tree_hold.rst``) adds to CR-9. Before hold repair, every input port
buffer whose paths miss hold now takes an HB delay cell in its place, which gives the input
registers clocked after the mean their pin path without hold buffers in the edge rows. On run
F2's placement the clean run F4 (commit ``39beff2``) took the clock stage's hold buffers from
4,824 to 3,486 and the route after the tree from 267,807 to 52,756 tracks over capacity. CR-9
stays open, because the Port budgets table still has no hold column and the port registers
still lie up to 85.3 ps after the mean at SS. Trials G2 and G3 of that record put every clock
gate on the free site nearest its registers, which brought the port registers within -32.3 to
+34.4 ps of the mean at SS on placement parasitics, but raised the route after the tree to
79,846 tracks over capacity, and were reverted. In the full run F5 (commit ``b1e3c25``) the
sign-off reads the port registers up to 222.3 ps after the mean at SS on routed parasitics.

3 Review of the staggered macro rows
====================================

The floorplan of staggered macro rows was reviewed against the requirements and the
Duboisia-CTB specification at commit ``00ccc16``. The review covers the Floorplan sections
Arrangement, Regions, Crossing plan, Cut budget, Pins, Routing layers and power grid, and the
Clock tree section. The plan, the run records, the flow scripts, the RTL and the interface
document were not read, and the earlier sections of this review only for their format.

Each case was worked from the specification's own figures and the kit's data. Macro pin
positions come from the kit's macro views, in which every replay pin faces the channel and keeps
its height in R0 and MY. Track counts use pitches of 36 nm on M3, 48 nm on M4 and M5 and 64 nm on
M6 and M7, less the power straps of the specification's track cost table, and ports stand at
least two tracks apart on M4 (west and east) and M5 (north and south). Free areas were
recomputed from the table of macro sites with 1.08 um keep-outs. Wire cases were timed with
OpenSTA at SS on the kit's LVT cells and hand-written RC networks, with the kit's layer
resistance (20.3, 19.3 and 11.9 ohm/um on M4, M5 and M6) and 0.2 fF/um scaled by 1.15 for the
kit update. Those timings have no coupling and no placed load, so they are estimates. Port
widths that the specification does not give were counted from the MAC segment format
(``mac_rx_*`` 561 pins, ``mac_tx_*`` 554).

Severity follows sections 1 and 2. The table below gives each case with the change asked for
and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FR-1
     - East-west corridor. The south-west corner meets the east of the block through standard
       cells only across the gap between the rows (y 84.0 to 118.8 um). Its north side is the
       low row with the mouth of channel 1, and east of it below the gap stands R0H, over which a
       net reaches only channel 3. The gap has 725 M4 and 543 M6 tracks (1,268), or 888 at the
       70% plan. The groups that the crossing plan sends through the gap cross x = 108 um with
       about 1,850 nets (256 low write data to channel 2, 256 high write data, about 30 rows and
       enables, 256 low read data from channel 1, 560 receive beat, 40 tag, 200 replay control
       and 250 settings), 146% of the tracks and 208% of the plan. The least that the data flow
       needs, 512 transmit and 560 receive bits crossing once each, is 1,072 nets, 121% of the
       plan. The crossing plan compares the groups with the 3,689 tracks of the whole cut (51%),
       which include about 2,300 M6 tracks over the rows. A net from the south-west corner
       reaches those only through a pin channel mouth (FR-2) and over 33 to 67 um of macro
       without a repeater. The cut budget's cuts span both rows, so none of them
       shows the gap alone.
     - High
     - Count the gap as a cut of its own against the 70% plan. Give each east-west group its
       route (the gap, or M6 over a row with the channel that it enters and its spans without a
       repeater), and change the arrangement so that about 1,000 nets cross outside the gap,
       for example with a second standard-cell corridor between the CXL and MAC sides, or with
       one 512-bit bus routed over a row between channels whose mouths are widened for it.
     - None yet. Cut budget with a cut over the gap alone, placed global route overflow
   * - FR-2
     - Pin channel mouths. Each replay pin channel opens at one end and carries about 534 nets
       through its mouth: 256 write data to the issue entries, 256 read data after the 2:1 bank
       mux, and 22 address, enable and clock nets. At 12.11 um (channels 1 and 3) the mouth has
       300 M3, 252 M5 and 167 M7 open tracks, so it is at 74% of 719, and at 127% of the 419 on
       M5 and M7 that the cut budget counts. Channels 2 and 4 (12.54 um) give 72% and 123%. If
       the bank mux stands outside the channel, 790 nets give 110% and 106%. The read pins (0.05
       to 36.77 um up each macro) lie at the far end of channels 3 and 4, so the read data runs
       47 to 84 um along the channel past the write data pins, and the address, enable and clock
       pins of channels 1 and 2 (79.4 to 83.7 um up) lie 80 um from their mouth.
     - Medium
     - Place the bank mux at the read pins inside each channel and say so. Widen every replay
       channel to at least 12.9 um, where 534 nets are 70% of the open tracks on M3, M5 and M7,
       and count M3 at the mouths. Count each mouth as a cut.
     - None yet. Cut budget with a cut at each channel mouth
   * - FR-3
     - Frame buffer channel. Each frame macro has 521 pins facing the 16.0 um channel, 256 read
       outputs on every M4 track from 0.05 to 12.29 um up the macro and 256 write inputs from
       19.54 to 31.78 um (20.9 pins per um). The channel opens only to the south (y 106.92 um).
       The specification places neither the even and odd bank mux nor the capture register, and
       the crossing plan gives the frame buffer no route. If every net leaves by the mouth, 512
       read nets after the mux, 512 write nets and about 20 address, enable and clock nets meet
       397 M3, 333 M5 and 220 M7 open tracks, 110% of 950 (189% of the 553 on M5 and M7), and
       164% without the mux in the channel.
     - Medium
     - State the routes of the frame channel. The bank mux and the capture register stand at
       the read pins inside the channel, and the write data comes from the frame writer over the
       odd column on M6 (33.25 um without a repeater, 1,369 open M6 tracks over the block). The
       mouth then carries about 532 nets, 56% of 950.
     - None yet. Cut budget with a cut at the frame channel mouth
   * - FR-4
     - Fill after growth. The region table gives the south-west corner 82.0% after repair and
       88.4% after the ECO. The ceilings, 5 points over the average outside the pin channels, are
       80.1% and 85.9% there, so the corner is over by 2.0 and 2.5 points, besides the 1.0 point
       at synthesis that the specification states. The 15% repair growth has no derivation in the
       specification, whose own counts grow 31.1% from synthesis to the clock tree and repair
       (93,427 to about 122,500 cells). If the area grows as the count does, the corner reaches
       93.5% after repair and 100.8% after the ECO, and 88.2% and 95.0% with the CSR moved to
       the overlap.
     - High
     - Derive each unit's growth from the closure run's cell area by stage and apply it by
       region. Move about 600 um2 (the CSR and about 150 um2 of replay control) into the
       overlap, which brings the corner to 66.0% and the overlap to 65.3% at synthesis. Give
       each region an absolute ceiling after the ECO as well as the relative one.
     - Floorplan check, placed density after repair and after the ECO
   * - FR-5
     - Macro clock branch. The branch has one group for replay banks 0 and 1 and one for banks
       2 and 3, each with a group buffer at its centre. In the rows the clock pins of banks 0 and
       1 stand at the far end of channel 1 (y 202.5 um) and at the mouth of channel 3 (y
       83.7 um), 227 um apart, and the group's centre (93.3, 143.1) lies on R2L. The centre of
       banks 2 and 3 (172.1, 143.1) lies on the even frame buffer macro. Neither group buffer
       can be placed there, and the leaves into channels 1 and 2 run 84 um along the channel.
     - Medium
     - Make one group for each channel (channels 1 to 4, the frame channel and the tracker
       channels), with its group buffer at that channel's clock pins, and keep the same number of
       repeaters in every chain.
     - Macro branch lead at SS and FF in the clock stage, hold at the macro pins in sign-off
   * - FR-6
     - Transmit hold into the replay enables. The framer's hold while ``mac_tx_ready`` is low
       reaches the macro enables, and the specification does not say whether the hold is a
       register. If it follows the pin, the path from the east edge (y 143.84 um and above) to
       the enables of banks 0 and 1 at the far end of channel 1 (y 202.3 um) has 1,000 - 500 -
       30 - 55 - 78 = 337 ps before variation. Through the gap it runs about 370 um, which takes
       about 390 ps with BUFx4 every 60 um on M4 and about 180 ps with BUFx12f every 80 um on
       M6. The shorter way on M6 over the frame buffer and the low row (about 230 um) has two
       spans of 66.5 um without a repeater, and the crossing plan lists neither way.
     - Low
     - State that the hold is a register, as the receive hold is, or list the path in the
       crossing plan with its route and its budget.
     - Setup at SS in sign-off from ``mac_tx_ready`` to the replay macro enables
   * - FR-7
     - Clock insertion estimate. The 350 ps target allows 120 ps at SS for a 350 um trunk,
       34 ps per 100 um. A repeated line timed at SS gives 59 ps per 100 um on M5 with BUFx12f
       every 80 um (slew 54 ps) and 49 ps on M6, so the trunk takes 171 to 207 ps and the
       estimate is 371 to 407 ps. In the rows the trunk from the ``clk`` pin (core x 89.8 to
       105.8 um on the south edge) to the north-east corner runs about 370 um through the gap.
     - Low
     - Set the insertion estimate from the timed line, about 380 to 410 ps, and the hold
       allowance for variation at 10% of it (38 to 41 ps).
     - Clock stage and final layout, insertion at SS
   * - FR-8
     - Power grid density. The grid is sized for 17 uA/um2, a fifth above the second pass's
       peak of 14.1 uA/um2 in channel A, which the outline at 52% raises to 16.0 uA/um2. At 52%
       the column floorplan planned channel A at 58.3%, and the rows plan the south-west corner
       at 71.3%, 1.22 times as full. At the same power per cell area the peak becomes
       19.6 uA/um2, and 21.1 uA/um2 after the ECO's 7.7%. The sizing table's drops at 17 uA/um2
       (4.9, 3.5 and 2.0 mV) and the 5.8 mV of the rails, V2 and the via stacks make 16.2 mV,
       which scales to 18.7 mV and, after the ECO, 20.1 mV (96% of 21 mV). The closure run's
       routed 13.7 mV, scaled the same way, gives 18.0 mV after the ECO.
     - Medium
     - Size the grid from the peak of the rows' placed design, and run the static analysis on
       the ECO database as well.
     - Sign-off ``ir`` on the frozen and the ECO databases
   * - FR-9
     - Pass-through output over the trackers. The crossing plan says that ``pt_out`` crosses
       nothing, but its segment (core x 1.84 to 87.84 um) lies along the trackers (core x 34.56
       to 88.71 um, y 0 to 33.6 um). About 220 of the 576 pins lie under tracker macros and about
       130 under the two tracker channels, which face 420 tracker pins each. Those bits run 37 to
       45 um over the trackers from stage 2 placed north of them. Timed at SS from DFFHQNx1,
       38 and 45 um on M5 arrive 128 and 137 ps after the clock with a slew of 178 and 199 ps,
       within the 520 ps left inside and the 320 ps slew limit, so only the plan is wrong.
     - Low
     - List ``pt_out`` over the trackers in the crossing plan, and place stage 2 of those bits
       north of the trackers.
     - Crossing check of the placed design
   * - FR-10
     - Region table against the sites. From the macro sites and keep-outs the overlap and the
       four pin channels recompute within 1.2 um2, but the north-east corner has 6,112.5 um2
       free against 5,918.4 um2 in the table. The 194.1 um2 is 2.01 um over the 96.48 um height
       of the frame buffer block, as if its channel were 14 um wide. The south-west corner gives
       11,208 to 11,266 um2 against 11,171.0 um2, depending on the tracker sites, of which only
       the first and the last are given. Channels of 10.0 um put the inner two trackers off the
       0.432 um macro grid.
     - Low
     - Give all four tracker sites and the frame channel width as placed, and write the region
       table from the same sites.
     - Floorplan check
   * - FR-11
     - Stale sections. The specification keeps the column floorplan in its Region area table and
       Cut-line table sections (strips, channels A and B, cuts v1 to v6 over banks), in the clock
       tree's Structure (a trunk across the replay columns) and Port registers (the pass-through's
       first stage in the north margin), in Static IR drop (channel A and the east strip) and in
       Cost in routing tracks (M6 over the replay columns). The grid table puts M5 straps over
       each macro, and the text says that no strap is added over the replay macros. The
       specification therefore holds two region tables, and it gives no cut-line table for the
       rows.
     - Low
     - Remove the column tables and text, state the M5 straps once, and give the cut budget of
       the placed rows.
     - Floorplan check, cut budget

The cases below were worked and found consistent with the specification.

* Macro and core areas. The macros cover 29,692 um2 of a 54,142.1 um2 core, and
  13,120.4 um2 of cells over the 24,450.1 um2 left give 53.7%. The region table's cells add up
  to 13,120.4 um2, its fills recompute at synthesis, after 15% and after 7.7%, the average
  outside the pin channels is 65.3%, and moving the CSR gives 67.3%.
* Macro sites. Every x stands on the 0.432 um grid and every y on the 2.16 um grid, the
  channels are 12.11, 12.54 and 16.0 um wide, the rows overlap over 49.68 um, the gap is
  34.80 um, and the frame buffer block ends 1.26 um below the north edge of the core.
* Pin segments at two tracks. ``cxl_m2s_*`` and ``cxl_s2m_*`` each have 618 places on M4 in
  59.4 um, so each holds the 512-bit stream with up to 106 other pins. ``mac_tx_*`` has 554
  pins on 622 places (89%), ``mac_rx_*`` 561 on 623 (90%), ``pt_in[287:0]`` 288 on 312 places
  on M5 (92%) and ``pt_in[575:288]`` 288 on 328 (88%). ``pt_out`` has 576 pins on 895 places
  (64%), and the ring, clock, reset and scan ports have 55 pins on 166 places (33%).
* ``pt_in`` over the low row. Each 30 um segment has 514 open M5 tracks (the macro straps take
  8 of 45) and 413 open M7 tracks for 288 nets (31%). From a BUFx2 at the pin, 88, 95 and
  110 um of M5 to stage 1 arrive 65, 70 and 82 ps after the input delay, with a slew of 146,
  159 and 187 ps at SS, against the 520 ps left inside and the 320 ps slew limit.
* Pass-through latency. Both stages stand in the south-west corner, stage 1 under the low row
  and stage 2 at the south edge, 75 to 115 um apart in standard cells, so two registers and no
  more give the two cycles.
* Replay read to the framer. The longest read, from the top of the read pins of channel 1 to
  the framer in the north-east corner, is about 260 um. It takes 130 to 270 ps with repeaters
  (49 to 105 ps per 100 um at SS) against about 650 ps for the bank mux and the wire, so no
  stage follows the replay read. A stage there would cost 1 ns of the 1,073.5 ns covered
  (0.1%).
* Replay control and the issue entries. The third copy of the write enables stays with the
  commit logic in the south-west corner, so the decision to move the slot needs no state from
  the channels. The read's row, bank and enable reach the farthest issue entry (channel 4)
  over about 210 um, against 787 ps into a macro after the variation, the derated setup and a
  78 ps branch lead.
* Hold at the macros. An issue entry drives its macro from the same channel, so with the
  branch leading by at least 50 ps the hold slack is the clock-to-output time less 8 ps.
* Receive latency. The tag path of cycle 2, from the capture register at the frame channel to
  the register at the trackers, runs about 224 um through the gap and takes about 390 to
  515 ps with the narrow rotator, so the receive path keeps its 6 cycles against the limit
  of 7.
* Straps over the replay macros. M7 at 10.8 um crosses each 33.25 um macro at least three
  times per net, and the M5 straps take 8 of 45 M5 tracks over the macros, which the ``pt_in``
  case above already counts.
