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
``PEERS`` of 4 and plays every party around it. It is written from the Duboisia-CTB
specification and the Duboisia-CTB interface specification, and it reads nothing inside the
design. The files are listed below.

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
outputs on the rising edge and drives its inputs with non-blocking assignments on the same edge,
so the bench behaves like a synchronous neighbour and needs no delays. All random choices come
from the bench's own generator, seeded by ``+seed``, so a run repeats exactly on any simulator.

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
Frames                       Tunnel header to bytes and back, control frame fill, receive filter,
                             and the checks of a transmitted frame
============================ ===================================================================

Link layer
----------

The link layer model drives ``cxl_m2s_*``. It keeps a credit count per peer from the pulses on
``cxl_m2s_credit`` and starts a burst only when it holds a credit for every flit. A burst holds
flits of one peer in its flit mode, and its length is drawn between half the maximum and the
maximum unless a run asks otherwise. Each flit is a tracked request, an untracked or reserved
request, or a data-only flit (``H`` at 0). About a third of the data-only flits carry the bytes of
a tracked request header. Tracked requests carry unique original tags, so that every completion
and every CmpErr can be matched. The bytes after the last flit of the final beat are random.

On ``cxl_s2m_*`` the link layer collects bursts, checks that the peer does not change inside a
burst and that a stalled beat holds, and returns one credit pulse on ``cxl_s2m_credit`` for every
flit that it takes, null flits and CmpErr messages included, at most one pulse per peer and cycle.
After a core reset it grants its whole buffer again (512 flits per peer) and drops the M2S credits
that it held.

MAC and peers
-------------

The MAC model takes ``mac_tx_*`` into frames. It checks that a frame starts in segment 0, that its
beats are contiguous while ``mac_tx_ready`` is high, that a stalled beat holds, and that ``eop``
is one-hot, and it derives the length from ``eop`` and ``empty``. Each frame is checked against
the format (addresses, Ethertype, reserved bits, flit count against length, zero fill of control
frames) and handed to the peer that it names, after a delay when a run models a long round trip.

On ``mac_rx_*`` the MAC model sends the frames of the peers in 8-byte segments. By default frames
follow back to back, so a frame starts in the segment after the end of the one before and the
start segments take every value. Runs can add idle segments and beats, draw the start segment,
place a frame in a given segment, or mark a frame bad at its end segment. A beat never holds more
than one start and one end.

Each remote peer runs its own side of the link protocol, as the specification gives it for the
bridge.

* It restarts its side on every initialization frame from the bridge, takes the sequence number,
  running credit count and balance as its origin, and answers with its own initialization frame
  that echoes the bridge's session.
* It accepts data and acknowledgment frames only with the recorded session and its own session
  echoed. It accepts a data frame only in sequence, sends a NAK once for each expected value after
  a gap, and acknowledges through every frame it sends or, after 16 idle cycles, through an
  acknowledgment frame.
* It keeps its frames until they are acknowledged, replays them on a NAK or after its own retry
  timeout, and sends new frames only against the S2M credits that the bridge advertises.
* It grants M2S credits as a running count and returns each flit's credit as soon as it takes the
  flit.
* It answers each tracked request with one completion that carries the local tag: MemData and a
  data flit for MemRd and MemRdData, a Cmp for the others. Responses can be delayed, held or
  released by a run.

Checks
------

The checks below run in every run. Any mismatch prints ``BENCH FAIL`` with the reason and the
cycle and ends the run with ``$fatal``.

================================ =================================================================
Check                            Rule
================================ =================================================================
M2S frame contents               Each data frame accepted by a peer carries the next burst sent to
                                 that peer, flit for flit, with the tag rule of the model
Local tags                       A local tag is never given to a second request while the first
                                 is outstanding
S2M bursts                       Each west burst is the next frame of its peer, in order, with
                                 original tags restored and refused completions as null flits, or a
                                 one-flit CmpErr that the peer is owed
CmpErr                           Every request swept by a disable or a remote reset, and every
                                 tracked request in a refused burst, gets exactly one CmpErr
M2S credits                      The credits held by the link layer plus the flits in flight never
                                 exceed what the peer granted
S2M credits                      The credits advertised to a peer plus its flits in flight never
                                 exceed the link layer's buffer, and no running count jumps by
                                 more than that buffer
Credits at rest                  After traffic settles, the link layer holds exactly the M2S
                                 credits that each peer granted and each peer exactly the S2M
                                 credits that the link layer granted
Transmit framing                 Start segment, contiguity, hold, ``eop`` and length
Reset                            While ``rst_n`` is low, and in the first cycle after, the ports
                                 accept and offer nothing; ``ring_out_valid`` is low in a ring reset
Pass-through                     ``pt_out`` equals ``pt_in`` of exactly two cycles earlier, every
                                 cycle
Watchdog                         Each run ends within its own cycle limit
================================ =================================================================

At the end of most runs the bench reads the event counters over the ring and compares them with
its own counts.

Assertions
----------

The bench carries two concurrent assertions. The first holds ``pt_out`` to ``$past(pt_in, 2)`` in
every cycle after the first two. The second holds the receive latency of a probe frame, counted
from the cycle in which its end beat is on ``mac_rx`` to the cycle in which its first restored
beat is valid on ``cxl_s2m_data``, to at most 10 cycles, the limit that the specification gives at
the ports. The same two rules are also checked procedurally, with the cycle and the frame
reported.

Runs
====

Run list
--------

Each run is selected with ``+test=NAME`` and takes an optional ``+seed=N`` (default 1). The
sign-off command appends ``+period_ns=1.0``. The runs and what they cover are listed below,
with the design review faults they answer.

=================== ======================================================================== ==============
Run                 Content                                                                  Review faults
=================== ======================================================================== ==============
``workload``        Sustained traffic to and from all four peers (two with 68-byte and two   DR-1, DR-3,
                    with 256-byte flits), frames from half the maximum to the maximum, link  DR-13
                    layer offering every cycle, MAC and west always ready, back-to-back
                    receive frames. Measures both throughput figures over 10,000 cycles,
                    then drains and checks credits, counters and status registers
``resets``          Reset values, error status of writes to read-only and unused addresses,  DR-6
                    a packet for another node passing unchanged. Then minimum-length resets
                    (40 ns) in every cycle of a register write between the clocks: core
                    alone, ring alone and both together, each followed by an access in the
                    first cycle after it where the ring protocol allows. After each reset
                    the written register holds its reset value, the old value or the new
                    one as the specification requires, and no access is repeated
``reset_traffic``   Core reset alone in mid-traffic while the peers keep their state, an M2S DR-6, DR-7,
                    burst and an old frame in the first cycle after it, old-session frames   DR-8, DR-12
                    during the quiet time and after the link is up, a completion with a
                    pre-reset tag, a credit count that jumps by 3,000, and a ring reset alone
                    in mid-traffic with an access in its first cycle after
``disable``         Peer disabled with requests outstanding (CmpErr for each), a burst to    DR-8, DR-12,
                    the disabled peer, an old-session frame and a swept tag after the        DR-14, DR-15,
                    enable, a completion that names another peer's tag, a disable while      DR-16
                    frames to the peer are on their way, and a remote peer reset alone.
                    Ends with the S2M and M2S credit check
``rx_errors``       Bad frames, each starting in the end beat of a good frame, six kinds of  DR-9
                    foreign frame, and frames that do not fit while the west port stalls
                    for 400 cycles, three times, with go-back-N recovery and the receive
                    counters balanced
``replay``          Sequence numbers and credit counts that wrap, lost frames recovered by   DR-2
                    NAK, acknowledgments withheld so that the bridge times out, and a NAK
                    placed around the cycle in which the retry timeout fires
``tracker``         3,000 untracked requests in sustained traffic, then 512 tracked          DR-3
                    requests outstanding with the tracker full and the input stalled, then
                    release and the latency register
``long_rtt``        One peer alone at a round trip of about 1.3 us with 256 pages allowed,   DR-2, DR-17
                    reporting its rate and frames in flight, then one peer withholding every
                    acknowledgment while the other three must keep at least 900 beats per
                    1,000 cycles
``rx_flood``        Back-to-back frames of 16 flits of 68 bytes from all peers for 20,000    DR-4
                    cycles, with no drop of any kind counted
``latency``         Isolated frames of 1 and 16 flits of 68 bytes and 1 and 5 flits of 256   DR-5
                    bytes in each of the eight start segments, receive latency of each, and
                    the response latency register
``stalls``          Random ``mac_tx_ready``, ``cxl_s2m_ready``, idle cycles on the west and  DR-13
                    gaps with random start segments on ``mac_rx``, bursts from 1 flit, and
                    counters read while traffic runs so that clear-on-read is exercised
=================== ======================================================================== ==============

DR-10 and DR-11 concern the floorplan and are covered by the flow, not the bench.

Figures
-------

The figures below are printed as ``FIGURE name value``. The sign-off command reads
``cycles`` from every run and the two throughput figures of ``workload``.

================================== ============== ==========================================================
Figure                             Run            Meaning
================================== ============== ==========================================================
``tx_beats_per_kcycle``            workload       MAC transmit beats per 1,000 cycles over the window
``rx_beats_per_kcycle``            workload       MAC receive beats per 1,000 cycles whose frames all reached
                                                  the west port in full from their only transmission
``cycles``                         every run      Core cycles of the run
``flood_rx_beats_per_kcycle``      rx_flood       As ``rx_beats_per_kcycle``, for maximum frames
``long_rtt_tx_beats_per_kcycle``   long_rtt       Transmit beats of the distant peer per 1,000 cycles
``long_rtt_frames_in_flight``      long_rtt       Most frames to the distant peer not yet acknowledged
``others_tx_beats_per_kcycle``     long_rtt       Transmit beats of the other three peers while one withholds
``tracker_peak``                   tracker        Most tracked requests outstanding
``rx_latency_max``                 latency        Worst receive latency at the ports, in cycles
``ring_transfer_cycles``           resets         Core cycles from the last request byte to the response
================================== ============== ==========================================================

Results
-------

The results of the last runs on the integrated RTL are given in the table below.

=================== ========== ============ =======================================================
Run                 Result     Time (s)     Figures
=================== ========== ============ =======================================================
(not yet run on the integrated RTL)
=================== ========== ============ =======================================================

Commands
========

The bench is built and run from the project's root as below. The sign-off command builds it the
same way from ``design.json``.

::

   verilator --binary --timing -j 4 --top-module ctb_tb -Mdir build/bench/obj \
       model/ctb_model.sv tb/ctb_tb_pkg.sv tb/ctb_tb.sv rtl/*.sv model/macros/*.sv
   build/bench/obj/Vctb_tb +test=workload +period_ns=1.0

Limits of the bench
===================

The items below are not covered, or only in part.

* Only ``PEERS`` = 4 is simulated, because the bench may not override the parameter.
* The bridge's own transmit sequence numbers do not wrap, because that takes 65,536 frames to a
  peer. The receive sequence and both running credit counts do wrap.
* Whether a NAK and a timeout in the same cycle give exactly one replay is not decided, because
  the bench cannot see the cycle in which the timer fires. The run places the NAK over nine cycles
  around the measured firing time and accepts one or two replays.
* The first frame that does not fit while the west port stalls is not forced to start in the end
  beat of a good frame. The run arranges back-to-back frames so that most do.
* The part of DR-17 that the design review leaves open (credits released before a slow peer ran
  out of replay space) is not exercised, because each modelled peer grants fewer credits than
  its page cap holds.
* Scan shift and ``scan_out`` are not exercised.
* The modelled link layer and peers follow the protocol. Malformed traffic from the link layer
  (bursts of the wrong length, flits beyond the credits) is not sent.
