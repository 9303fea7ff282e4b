Protocol models
---------------

The link protocol and the replay pipeline are checked by two Murphi models in
``model/murphi/``, written from this specification before ``ctb_replay``. ``make model`` runs
them outside CI. It needs ``rumur`` (Debian package rumur), compiles each generated verifier
with ``cc -O2 -mcx16``, runs it on two threads and writes its products to ``build/model/``.
Fields that a state does not use are left undefined, so that a read of one is an error. Each
model is sized at the smallest modulus and depth at which requests collide.

Results
~~~~~~~

The table below gives the result of ``make model`` on the project's build machine at commit
``4a8690d``, with the wall-clock seconds of each verifier run on two threads, in a make run of 15
minutes that shared the machine with a layout run and a bench build. A model passes when the
verifier reports no error, which covers every assertion, every invariant, the deadlock check and
the liveness property. ``replay.m`` includes the acknowledgment that a timeout may carry.

============== ================================ ============= ===========
Model          Result                           States        Seconds
============== ================================ ============= ===========
``gbn.m``      No error found                   6,723,728     217.9
``replay.m``   No error found                   557,298       359.7
============== ================================ ============= ===========

Each rule that a model found necessary has a switch (a constant) in the model. ``make model``
also runs one copy of a model per file in ``tests/cases/murphi/``, with that switch turned
off, and passes only when the copy fails with the error that the file names. The copies are
listed in `Findings`_, and in the same make run all eight failed with their errors. The copies
of ``gbn.m`` also take the origin from the restart frame, because the open finding otherwise
comes first in three of them.

The runs below changed constants of ``gbn.m`` in a copy and used the same rumur options,
compiler flags and two threads. They were made while ``REPLAY_FIRST_CREDIT`` was true and
``RESTART_FORGETS_SESSION`` false, and they checked the candidate rules of the findings. The
state count at an error depends on the order of the two threads.

============================================= ================================ ============ =======
Constants changed                             Result                           States       Seconds
============================================= ================================ ============ =======
``RESTART_TAKES_ORIGIN`` true                 No error found                   6,632,019    191
``RESTART_FORGETS_SESSION`` true              No error found                   6,723,728    198
``DATA_BOTH_WAYS`` true, ``EVENT_LIMIT`` 0    Credit difference out of range   15,701       0.1
Same, ``REPLAY_FIRST_CREDIT`` false           Stopped at 600 s, undecided      40,060,000   600
============================================= ================================ ============ =======

Link protocol model
~~~~~~~~~~~~~~~~~~~

``gbn.m`` has two ends, the bridge and one peer, that run the same link protocol rules over
two lossy channels that keep their order. It contains the four link states, session and echoed
session numbers, initialization, data and acknowledgment frames, the NAK flag, retry
timeouts, go-back-N with its sequence wrap, running credit counts with the free credit
balance, the acknowledgment of a changed acknowledgment or credit count, and the idle
refresh. Each end has a consumer that takes accepted flits in two steps (forwarded, then
credited back), as the west port and the link layer do. The environment may lose any frame,
time out at any time, and clear an enable bit or reset one end's core within the event limit.

An end takes acknowledgments, NAKs and running credit counts only from accepted frames, as the
Credits subsection defines them. These are the acknowledgment frames of the session and the
data frames of the session that pass the sequence check. A data frame of the session out of
sequence only makes the receiver send a NAK. A data frame that is sent again carries the
running count of its first transmission. After a restart the model follows the RTL. It
records the session and the sequence number of the restart frame and takes the credit origin
and the balance from the next initialization frame. The constants below select the other
rules.

=========================== ======= ==========================================================
Constant                    Value   Meaning when true
=========================== ======= ==========================================================
``REPLAY_FIRST_CREDIT``     false   A replay carries the running count of its first
                                    transmission
``RESTART_TAKES_ORIGIN``    false   The restart frame is the new origin, as the Link states
                                    subsection gives it
``RESTART_FORGETS_SESSION`` true    A restart records session 0 and takes the session and
                                    the origin from the next initialization frame
``DATA_BOTH_WAYS``          false   The peer sends new data frames as well
=========================== ======= ==========================================================

The model's parameters are given below.

==================== ======= ==============================================================
Parameter            Value   Meaning
==================== ======= ==============================================================
``WINDOW``           2       Unacknowledged frames per end (64 in the design)
``SEQUENCE_MODULUS`` 3       Sequence numbers, the smallest above the window (2^16)
``CREDIT_LIMIT``     2       Flit buffers at the receiver, one flit per data frame
``CREDIT_MODULUS``   4       Running credit count modulus (2^16)
``CHANNEL_DEPTH``    2       Frames in flight in each direction
``EVENT_LIMIT``      1       Enable bit clears and core resets in one run
``SESSION_MODULUS``  8       Session numbers, never wrapped in a run (256)
==================== ======= ==============================================================

The checks are the following. A data frame accepted must be the next one of the sender's
current session, with the same sequence number before the wrap (data and order). A flit must
never arrive at a receiver whose buffers are all taken, and owed credits must never exceed the
capacity (ownership of credits). An acknowledgment of an accepted frame must lie in the
unacknowledged range, and a credit difference must not exceed the capacity (a message that
the state does not expect). Frames released by a sender must have been accepted. No state may
be without a rule to fire, and from every state both ends must be able to reach Up with every
frame acknowledged and every credit returned (deadlock and livelock).

The model leaves out the following:

* New data frames come from the bridge only. The rules are the same at both ends, and data
  from the peer would add only its own acknowledgments and credit counts. The bridge's running
  count then never changes, so the count that a replayed data frame carries is checked only
  with ``DATA_BOTH_WAYS`` set. Data in both directions took more than five minutes and was
  cut from ``make model``.
* The duration of a flush. The RTL keeps a flushed peer out of Up until the replay buffer and
  the tracker sweep are done with it. Its first initialization frame of the new session waits
  for the same end, and acknowledgment frames are sent only while Up, so no frame can echo the
  new session during the flush and the other end cannot see the wait. The model flushes in
  one step.
* One enable bit clear or core reset per run. Two events took more than five minutes and
  were cut, so a reset during the recovery from another reset or disable is not checked.
* Time. The quiet time, the retry limit and the retry timeout are rules that may fire in any
  order allowed by the timing rules above. The retry limit is modelled only while the other
  end is silent, which is the case that the quiet time relies on.
* Session number wrap, token buckets, the CmpErr credits withheld from the running count,
  the tracker and frame contents.

Replay pipeline model
~~~~~~~~~~~~~~~~~~~~~

``replay.m`` steps the replay buffer one clock cycle per rule, with every combination of
inputs in that cycle: a packer beat for either peer (with its last flag), an acknowledgment,
NAK, timeout, disable or enable from the receive side, and the MAC ready level. It holds the
page pool as a free list, the per-peer page chains linked by the next-page table, the write
position, the frame table from the oldest unacknowledged frame to the open one, the next
frame to send and the highest frame sent, the write queue and the framer. A NAK or a timeout
loads the next frame to send in its own cycle. A timeout may come with an acknowledgment in
that cycle, which stands for an acknowledgment that meets the load of the replay start in the
RTL, where the load follows the request by a cycle or more. The only stalls and bypasses are
those that this specification states: the read wins a bank conflict, the write
queue issues its oldest beat whose bank is free, a frame is ready once all its beats are
written, a frame is started only with room for a maximum frame, the packer stalls at the frame
limit, at the page cap and when the pool is down to the other peers' reserve, and a flushed
peer's pages wait for the framer and the write queue. The waits of the read-aheads are
modelled as stated in the replay buffer section. A pop waits two cycles after the free list
head moved, a page release waits two cycles after the peer's oldest page moved, and a frame
start waits one cycle after the peer's next frame moved. Returned pages join the tail of the
free list, so the head moves only on a pop or when the list was empty. The model reads the
next-page table directly, which is what a read-ahead with its write bypass returns once its
wait is over. The wait of a frame start for the page after its send page is covered by the
MAC ready level, which already lets the model hold any frame start for any number of cycles.
The model has no counter of pages never used since reset, so its first pops wait as well.
The model's parameters are given below.

==================== ======= ==============================================================
Parameter            Value   Meaning
==================== ======= ==============================================================
``PEERS``            2       Peers
``PAGES``            3       Pages in the pool (256)
``PAGE_BEATS``       2       Beats per page, one per bank (4)
``BANKS``            2       Banks (4)
``FRAME_BEATS``      3       Beats of a maximum frame, more than a page (18)
``FRAME_LIMIT``      2       Frames per peer from the oldest unacknowledged to the open one
``PAGE_CAP``         2       Pages one peer may hold
``RESERVE``          1       Pages kept for each enabled peer
``QUEUE_DEPTH``      2       Write queue entries (4)
==================== ======= ==============================================================

Pages are a scalarset, so the verifier treats states that differ only in page numbers as one.
The checks are the following. Every page is on the free list or in one chain, exactly once,
and no chain exceeds the page cap (ownership). Each beat that the framer reads must lie in a
page that its peer holds and must be the beat written there for that peer, frame and position
(ownership, data and order). A frame must not be selected after its release or before all its
beats are written, and an acknowledgment must not name a frame whose first transmission has
not ended. No state may be without a rule to fire, and from every state all pages must be able
to return to the pool with the write queue empty and the framer idle.

The model leaves out the bank-conflict timing of the read latency (a beat is read in the
cycle its address is issued), the header insertion and MAC segments, retry timers and
sequence numbers (frames are counted modulo 3), and the tracker sweep of a flush. It also
leaves out the cycles between a replay request and the load of its start, in which the
peer's frames are held back, because a state for them made the model run past five minutes.

Findings
~~~~~~~~

The models found the faults below in the link protocol and the replay rules as they stood.
Each is fixed by the rule given, which this specification now states, and each is a bench
case of the same name. The file in ``tests/cases/murphi/`` turns the rule off again, and the
error named is the one that ``make model`` requires of it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Failing case and error
     - Rule now stated
   * - ``reset_session_collision``
     - The bridge sends a data frame in session 1 and is reset. The peer, still
       Initializing, sends an initialization frame echoing session 1, which the reset bridge
       takes as the answer to its new session 1. The peer then accepts the old data frame and
       acknowledges it, and the bridge gets an acknowledgment outside its range.
     - The quiet time is at least 8 retry timeouts plus the round trip, and a retry limit of 8
       timeouts ends a session without progress.
   * - ``repeated_init_ignored``
     - The bridge moves to Up on the peer's initialization frame, but its own answer is lost.
       The peer repeats its initialization frame, which the bridge ignores while Up, so the
       peer never moves to Up (liveness property violated, with no reset or disable).
     - A repeated initialization frame is answered with an acknowledgment frame, and an
       Initializing peer moves to Up on an acknowledgment or data frame of its session.
   * - ``reset_same_session``
     - The bridge is reset while Up in its first session and comes back as session 1. Its
       initialization frame carries the session that the peer recorded, so the peer takes it
       for a repeat and stays Up with the old origin, and the link never comes up again
       (liveness property violated). The same holds with the ends swapped.
     - An echoed session that differs from the local one also shows a reset or disable.
   * - ``lost_credit_update``
     - The peer returns both credits in an acknowledgment frame that is lost. The bridge has
       nothing unacknowledged and no credit, so no timer runs and no rule can fire (deadlock).
     - An acknowledgment frame is sent when the running credit count changes, and an idle
       peer is sent one every retry timeout.
   * - ``balance_of_pending_flits``
     - The peer accepts two flits that have not reached its west port when the bridge is
       disabled and enabled again. The peer's balance of the running count less the flits
       forwarded grants both buffers again, and a flit arrives with every buffer taken.
     - The balance also subtracts the flits accepted and not yet forwarded.
   * - ``acknowledged_frame_read``
     - The framer is sending frame 0 of a peer again after a NAK when an acknowledgment
       releases it. Its page returns to the pool, and the framer reads its next beat from a
       page that the peer no longer holds.
     - The pages of a released frame return only after the framer has read its last beat
       from them.
   * - ``flush_before_frame_end``
     - A peer is disabled while the framer is in its frame, and its pages return at once
       (the fault of the second review). The framer reads the next beat from a free page.
     - A flushed peer's pages return only after the framer has finished its frame.

The bench found one more fault of the replay rules, which the model did not show because
no acknowledgment could arrive in the cycle of a timeout. The timeout now carries one, and
the case below is the ``make model`` copy for it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Failing case and error
     - Rule now stated
   * - ``acknowledgment_at_replay_start``
     - A timeout loads frame 0 of a peer as the replay start, and an acknowledgment in the
       same cycle releases frame 0. The acknowledgment is checked against the next frame to
       send before the load, so the start stays at frame 0, and the framer selects the
       released frame (released frame selected for transmission).
     - An acknowledgment that releases frames in the cycle in which a replay start is loaded
       moves the start to the first frame still unacknowledged.

Open findings
~~~~~~~~~~~~~

The findings below came after the seven above. The first is settled by the rule that a
restart records session 0, which the Link states subsection and the scheduler now follow. The
second is settled by the rule that every frame carries the running count of the time it is
sent, which the Credits subsection and the framer follow, but its check with data both ways
did not finish. Neither is a bench case yet.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Failing case and error
     - Candidate rule
   * - ``restart_without_origin``
     - The peer answers the bridge's initialization frame, and the bridge moves to Up. The
       peer's enable bit is then cleared and set again. Its initialization frame of session 2
       restarts the bridge, which records session 2 and waits for the next initialization
       frame for the origin. The bridge's initialization frame of its new session echoes
       session 2, so the peer moves to Up and sends an acknowledgment frame, not a further
       initialization frame. The bridge accepts it, moves to Up and takes its running count
       without an origin (read of undefined value). In the RTL the difference is taken
       against the origin of the earlier session, and the peer's balance is never granted.
     - Either the restart frame is the new origin, as the Link states subsection gives it
       (``RESTART_TAKES_ORIGIN``), or a restart records session 0, so that the bridge's
       initialization frames echo session 0 and the peer goes on sending initialization
       frames until one is taken as the origin (``RESTART_FORGETS_SESSION``). Both pass.
   * - ``replayed_credit_count``
     - With data both ways, the peer sends data frame 0 with running count 2, which is lost.
       It then accepts the bridge's data frame 0, returns its buffer and sends an
       acknowledgment frame with count 3, which the bridge takes. The peer's replay of frame
       0 carries count 2, passes the sequence check and gives a difference of 3 modulo 4
       (credit difference out of range). With the modulus of 2^16 the difference is above
       1,024, so a replay after a lost data frame counts a credit error whenever a later
       count has been taken in between.
     - Every frame carries the running count at the time it is sent, a replay included, as
       the framer of the RTL inserts it (``REPLAY_FIRST_CREDIT`` false). With data both ways
       and no event, this rule ran 600 s and 40 million states without an error and did not
       finish, so it is not yet checked.
