Unit connections
----------------

Conventions
~~~~~~~~~~~

Every unit runs on ``clk`` and takes ``reset_n``, its own registered copy of the synchronized
core reset, which every register uses synchronously. Only ``ctb_ring_node`` and its side of the
handshake run on ``ring_clk`` with ``ring_reset_n``. Per-peer values are packed, so a field of
``W`` bits for peer ``p`` is bits ``W*p+W-1`` to ``W*p`` of a ``PEERS*W``-bit bus. A signal
named as a pulse is high for one cycle for each event. Units that gate a clock use
``ctb_clock_gate`` with ``scan_en`` on its test enable.

The units fall into three groups. The transmit group is ``ctb_tx_remap``, ``ctb_tx_packer``,
``ctb_replay`` and ``ctb_tx_framer``. The receive group is ``ctb_rx_writer``,
``ctb_rx_unpacker`` and ``ctb_rx_restore``. The control group is ``ctb_scheduler``,
``ctb_csr``, ``ctb_ring_node`` and ``ctb_passthrough``. The signals between the groups are
listed below. Signals inside a group are the group's own.

Configuration from the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ctb_csr`` drives the configuration below from its registers.

======================= ============ ====================================================
Signal                  Width        Use
======================= ============ ====================================================
``peer_enable``         PEERS        Enable bit of each peer (scheduler)
``peer_flit_mode``      PEERS        0 for 68-byte flits, 1 for 256-byte flits
``local_mac``           48           Source address of sent frames, destination of received ones
``peer_mac``            PEERS*48     Destination address of frames to each peer
``bucket_rate``         PEERS*8      Tokens per cycle in sixteenths
``bucket_size``         PEERS*8      Token bucket depth in credits
``retry_timeout``       PEERS*16     Retry timeout in cycles, also the initialization frame interval
``page_cap``            PEERS*9      Most replay pages one peer may hold
``quiet_time``          16           Quiet time in units of 256 cycles
``ack_delay``           8            Acknowledgment delay in cycles
======================= ============ ====================================================

Link control from the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ctb_scheduler`` drives the signals below.

======================= ============ ====================================================
Signal                  Width        Use
======================= ============ ====================================================
``peer_active``         PEERS        Peer is Up
``peer_flush``          PEERS        Pulse, flush the peer (replay pages, tracker sweep, burst in the remap)
``init_send``           PEERS        Pulse, send one initialization frame to the peer
``ack_send``            PEERS        Pulse, send one acknowledgment frame to the peer
``local_session``       PEERS*8      Local session number of each peer
``remote_session``      PEERS*8      Peer's session number as last recorded
``s2m_credit_count``    PEERS*16     S2M running credit count for frame headers
``s2m_credit_balance``  PEERS*16     S2M free credit balance for initialization frames
``link_state``          PEERS*2      0 Disabled, 1 Quiet, 2 Initializing, 3 Up (status)
``cxl_m2s_credit``      PEERS        The port, also the replay unit's count of reserved space
``reservation_return``  PEERS        Pulse, a flit of a discarded burst spent a held credit, so the
                                     replay unit returns that credit's reservation
======================= ============ ====================================================

Receive group outputs
~~~~~~~~~~~~~~~~~~~~~

The receive group reports each good tunnel frame once, when its end is committed, on the
``rx_header`` signals below. The fields are loaded at the end of every received frame, good
or not, so they are valid only in the cycle in which ``rx_header_valid`` is high. It reports
acknowledgments only from frames that pass the session check of the link protocol, on the
``rx_ack`` signals.

``ctb_rx_unpacker`` alone decides whether a data frame is accepted. It checks the frame in the
cycle in which ``rx_header_valid`` is high, against the sessions and the expected sequence
number as they are in that cycle, and it raises ``rx_data_accepted`` in the next cycle for a
frame that it accepts. The sessions must match while the peer is Up, or while a peer session
other than 0 is recorded, which is the Initializing state after the peer's first
initialization frame. A NAK is requested only for a peer that is Up, and the request is held
until the peer's expected sequence number moves on. The framer puts it into the first frame to
the peer that it takes while the request is held. ``ctb_scheduler`` subtracts the frame's flits from the
peer's S2M free credit balance on that pulse, whatever the link state is by then, so that the
balance counts exactly the frames that leave on the west port.

========================= ============ ====================================================
Signal                    Width        Use
========================= ============ ====================================================
``rx_header_valid``       1            Pulse, a good tunnel frame was committed
``rx_header_peer``        3            Its peer number
``rx_header_type``        4            Its frame type
``rx_header_sequence``    16           Its sequence number
``rx_header_ack``         16           Its acknowledgment
``rx_header_nak``         1            Its NAK flag
``rx_header_credit``      16           Its running credit count
``rx_header_balance``     16           Its free credit balance
``rx_header_session``     8            Its session number
``rx_header_echo``        8            Its echoed session number
``rx_ack_valid``          1            Pulse, an acknowledgment from an accepted frame
``rx_ack_peer``           3            Its peer number
``rx_ack_sequence``       16           Its acknowledgment value
``rx_ack_nak``            1            Its NAK flag
``rx_expected_sequence``  PEERS*16     Next sequence number expected from each peer
``rx_nak_request``        PEERS        A NAK is due for the expected sequence number
``rx_data_accepted``      1            Pulse, the previous cycle's data frame was accepted
``rx_flow_accepted``      1            Pulse, the previous cycle's data or acknowledgment frame was
                                       accepted, so its credits count
``rx_flit_forwarded``     PEERS        Pulse, one flit of the peer left on the west port
``sweep_response``        PEERS        Pulse, one CmpErr message of the peer left on the west port
========================= ============ ====================================================

Transmit group outputs
~~~~~~~~~~~~~~~~~~~~~~

======================= ============ ====================================================
Signal                  Width        Use
======================= ============ ====================================================
``replay_room``         PEERS        The peer's replay space and window allow one more M2S credit
``m2s_flit``            PEERS        Pulse, one flit of the peer was taken at the M2S port
``m2s_flit_discarded``  1            That flit's burst was discarded, its peer not being Up
``m2s_flit_stale``      1            That flit's burst is dropped, its first beat having come
                                     before a flush of its peer
``flush_busy``          PEERS        The peer's replay flush is in progress
``retry_limit``         PEERS        Pulse, eighth retry timeout in a row without a released frame
``tx_next_sequence``    PEERS*16     Next sequence number of each peer (status)
======================= ============ ====================================================

Tracker and tags
~~~~~~~~~~~~~~~~

``ctb_tx_remap`` owns the free list and ``ctb_rx_restore`` owns the four tracker macros. The
signals between them are given below.

========================== ====== ========= =================================================
Signal                     Width  From      Use
========================== ====== ========= =================================================
``tracker_write_valid``    1      remap     Write one tracker entry
``tracker_write_tag``      9      remap     Local tag written
``tracker_write_entry``    64     remap     Entry written
``tag_taken``              512    remap     Taken state of every local tag, prefetched or allocated
``prefetch_valid``         4      remap     Slots of the prefetch queue in use
``prefetch_tags``          36     remap     Tags in the four prefetch slots
``allocation_hold``        PEERS  restore   Hold the peer's tracked requests at the allocation
``timestamp``              16     remap     Free-running cycle count for latency
``tag_return_valid``       1      restore   Return one tag to the free list
``tag_return_tag``         9      restore   Tag returned
``tag_quarantine_valid``   1      restore   Hold one swept tag in quarantine
``tag_quarantine_tag``     9      restore   Tag held
``error_request_valid``    1      remap     Complete one allocated tag with CmpErr
``error_request_tag``      9      remap     Tag to complete
``error_request_ready``    1      restore   The error request is taken this cycle
========================== ====== ========= =================================================

A tag returned and a tag allocated in the same cycle are both handled, and the returned tag
may be the next one allocated. A tracked request in a burst for a peer that is not Up gets a
local tag and a tracker entry as usual, and then an error request, so the link layer always
sees its completion. So does a tracked request that reaches the allocation while its peer is
not Up, and every tracked request of a burst that reaches the allocation at or after a
``peer_flush`` pulse of its peer that came after the burst's first beat was taken at the port.
A tracked request waits at the allocation while the error request queue of four entries is
full.

Events and status
~~~~~~~~~~~~~~~~~

Each unit reports events to ``ctb_csr`` as pulses, which the register file counts.

========================== ========= ====================================================
Signal                     From      Event
========================== ========= ====================================================
``event_tx_frame``         framer    A data frame was sent for the first time
``event_tx_replay``        framer    A data frame was sent again
``event_rx_good``          writer    A good tunnel frame was committed
``event_rx_bad``           writer    A frame was dropped for its error flag
``event_rx_no_space``      writer    A frame was dropped because it did not fit
``event_rx_foreign``       writer    A frame was dropped as not a tunnel frame
``event_rx_sequence``      unpacker  A frame was dropped by the sequence or session check
``event_response_drop``    restore   A completion was replaced by a null flit
``event_credit_error``     scheduler A credit difference was out of range
``event_m2s_drop``         remap     A burst for a peer that is not Up was discarded
========================== ========= ====================================================

``ctb_rx_restore`` also reports the latency of each completion on ``latency_valid``,
``latency_peer`` (3 bits) and ``latency_cycles`` (16 bits), the cycles from the allocation of
its tag to its restore.

Receive latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive latency limit of 7 cycles counts from the cycle in which the frame buffer read
address of a validated frame is registered to the cycle in which its first restored beat is
valid on ``cxl_s2m_data``, and the receive path takes 6 of them. At the ports three registers
come first. If the frame's end beat is on ``mac_rx`` in cycle 0, it is in the MAC input
register in cycle 1, the write register of the frame buffer holds it with the commit in cycle
2, and the descriptor register holds the checked frame in cycle 3. The first read address is
registered in cycle 4. With the frame buffer otherwise empty and ``cxl_s2m_ready`` high, the
first beat of a data frame is therefore valid on the west port 10 cycles after the cycle in
which the frame's end beat is on ``mac_rx``, in every start segment and flit mode. The limit at
the ports is 10 cycles.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are each synchronized in their own domain and must each be held
low for at least 4 ``ring_clk`` cycles (40 ns). A core reset alone clears every core register,
including the register file, and every peer returns to Disabled. Accesses from the ring during
a core reset end with an error status. A ring reset alone clears the ring node, which then
holds its side of the handshake idle. The core ends an access in progress without changing
any register if the ring reset arrives before the write is done, and the register file keeps
its values. While a domain is in reset, its ports accept no transfer: ``cxl_m2s_ready`` is low,
``cxl_m2s_credit`` and ``mac_tx_valid`` and ``cxl_s2m_valid`` are low, received MAC beats are
ignored, and ``ring_out_valid`` is low during a ring reset.

The units leave a core reset on the fourth rising ``clk`` edge after ``rst_n`` rises, two for the
synchronizer, one for the unit's copy and one for its registers. ``cxl_m2s_ready`` rises after that
edge, so the M2S port takes its first beat at the fifth edge, while ``mac_rx_*`` and
``cxl_s2m_credit`` are taken from the fourth edge on. Each count is one edge more when ``rst_n``
rises within a setup time of an edge. A ring packet that starts in the first two ``ring_clk``
cycles after ``ring_rst_n`` rises, or the first three when ``ring_rst_n`` rises within a setup
time of an edge, is ignored whole.
