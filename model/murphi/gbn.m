-- ============================================================================
-- gbn.m  Go-back-N link protocol between two ends
-- ============================================================================

-- End 0 is the bridge and end 1 its peer. Both run the link protocol of the
-- specification, so they share one set of rules. A data frame carries one
-- flit, which takes one credit of the receiver. New data frames come from
-- end 0 only unless DATA_BOTH_WAYS is set. Without it the running count of
-- end 0 never changes, so the count that a replayed data frame carries is
-- exercised only with data both ways.

const
  WINDOW           : 2;
  SEQUENCE_MODULUS : 3;
  CREDIT_LIMIT     : 2;
  CREDIT_MODULUS   : 4;
  SESSION_MODULUS  : 8;
  CHANNEL_DEPTH    : 2;
  EVENT_LIMIT      : 1;
  EPOCH_LIMIT      : 7;
  DATA_SENDER      : 0;
  DATA_BOTH_WAYS   : false;

  -- Protocol rules that the model found necessary. Each one set to false
  -- gives the link protocol as it stood before the rule was added.
  SETTLED_QUIET        : true;
  ECHO_SHOWS_RESTART   : true;
  ANSWER_REPEATED_INIT : true;
  ACK_ON_CREDIT        : true;
  IDLE_REFRESH         : true;
  BALANCE_OF_PENDING   : true;

  -- A replayed data frame carries the running count of the time it is
  -- sent, as the link protocol states and the framer inserts it. True gives
  -- the count of its first transmission instead.
  REPLAY_FIRST_CREDIT  : false;

  -- Origin after a restart. The link protocol and the RTL record session 0,
  -- as a flush does, and take the origin from the next initialization
  -- frame. The alternatives take the origin from the restart frame itself,
  -- or record the restart frame's session and wait for the origin.
  RESTART_TAKES_ORIGIN    : false;
  RESTART_FORGETS_SESSION : true;

type
  end_t      : 0..1;
  sequence_t : 0..SEQUENCE_MODULUS-1;
  item_t     : 0..2*SEQUENCE_MODULUS-1;
  credit_t   : 0..CREDIT_LIMIT;
  count_t    : 0..CREDIT_MODULUS-1;
  session_t  : 0..SESSION_MODULUS-1;
  epoch_t    : 0..EPOCH_LIMIT;
  depth_t    : 0..CHANNEL_DEPTH;
  event_t    : 0..EVENT_LIMIT;

  link_state_t : enum { DISABLED, QUIET, INITIALIZING, UP };
  kind_t       : enum { DATA, ACK, INIT };
  nak_state_t  : enum { NAK_IDLE, NAK_PENDING, NAK_SENT };

  -- Fields item, epoch and stale are checker state, never read by the
  -- protocol. Item is the sequence number with one more bit.
  frame_t : record
    kind     : kind_t;
    sequence : sequence_t;
    ack      : sequence_t;
    nak      : boolean;
    credit   : count_t;
    balance  : credit_t;
    session  : session_t;
    echo     : session_t;
    item     : item_t;
    epoch    : epoch_t;
    stale    : array [end_t] of boolean;
  end;

  channel_t : record
    count : depth_t;
    slot  : array [0..CHANNEL_DEPTH-1] of frame_t;
  end;

  end_state_t : record
    state          : link_state_t;
    local_session  : session_t;
    remote_session : session_t;

    -- transmit, kept with one more bit than the sequence number
    next   : item_t;
    oldest : item_t;
    resend : item_t;
    owed   : credit_t;
    seen   : count_t;
    sent_credit : array [sequence_t] of count_t;

    -- receive
    expected    : item_t;
    nak         : nak_state_t;
    ack_pending : boolean;

    -- own credit grant, flits accepted and flits at the consumer
    running   : count_t;
    pending   : credit_t;
    held      : credit_t;

    -- checker state
    epoch        : epoch_t;
    remote_epoch : epoch_t;
  end;

var
  node    : array [end_t] of end_state_t;
  channel : array [end_t] of channel_t;
  events  : event_t;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function ItemDistance(first : item_t; last : item_t) : item_t;
begin
  return (last + 2*SEQUENCE_MODULUS - first) % (2*SEQUENCE_MODULUS);
end;

function ItemNext(value : item_t) : item_t;
begin
  return (value + 1) % (2*SEQUENCE_MODULUS);
end;

function Sequence(value : item_t) : sequence_t;
begin
  return value % SEQUENCE_MODULUS;
end;

function SequenceDistance(first : sequence_t; last : sequence_t) : sequence_t;
begin
  return (last + SEQUENCE_MODULUS - first) % SEQUENCE_MODULUS;
end;

function CountDistance(first : count_t; last : count_t) : count_t;
begin
  return (last + CREDIT_MODULUS - first) % CREDIT_MODULUS;
end;

function Other(e : end_t) : end_t;
begin
  return 1 - e;
end;

-- ============================================================================
-- Channels
-- ============================================================================

procedure Push(var queue : channel_t; frame : frame_t);
begin
  assert queue.count < CHANNEL_DEPTH "channel overflow";
  queue.slot[queue.count] := frame;
  queue.count := queue.count + 1;
end;

procedure Remove(var queue : channel_t; position : depth_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i >= position & i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  undefine queue.slot[queue.count - 1];
  queue.count := queue.count - 1;
end;

function HoldsStale(queue : channel_t; e : end_t) : boolean;
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < queue.count then
      if queue.slot[i].stale[e] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Frames
-- ============================================================================

-- Every frame carries the acknowledgment and the sessions at the time it
-- is sent. A replay keeps the running count of the first transmission.
procedure Header(var frame : frame_t; e : end_t; kind : kind_t);
begin
  undefine frame;
  frame.kind := kind;
  frame.ack := Sequence(node[e].expected);
  frame.nak := node[e].nak = NAK_PENDING;
  frame.credit := node[e].running;
  frame.session := node[e].local_session;
  frame.echo := node[e].remote_session;
  frame.epoch := node[e].epoch;
  frame.stale[0] := false;
  frame.stale[1] := false;
  if node[e].nak = NAK_PENDING then
    node[e].nak := NAK_SENT;
  end;
  node[e].ack_pending := false;
end;

-- The running count less the flits forwarded is the capacity less the
-- flits held at the consumer. The balance must also count flits accepted
-- but not yet forwarded as occupied.
function Balance(e : end_t) : credit_t;
var free : credit_t;
begin
  free := CREDIT_LIMIT - node[e].held;
  if BALANCE_OF_PENDING then
    assert free >= node[e].pending "pending flits beyond the balance";
    free := free - node[e].pending;
  end;
  assert free <= CREDIT_LIMIT "balance beyond the capacity";
  return free;
end;

procedure SendInit(e : end_t);
var frame : frame_t;
begin
  Header(frame, e, INIT);
  frame.sequence := Sequence(node[e].next);
  frame.item := node[e].next;
  frame.balance := Balance(e);
  Push(channel[e], frame);
end;

procedure SendData(e : end_t);
var frame : frame_t;
begin
  Header(frame, e, DATA);
  if REPLAY_FIRST_CREDIT then
    frame.credit := node[e].sent_credit[Sequence(node[e].resend)];
  end;
  frame.sequence := Sequence(node[e].resend);
  frame.item := node[e].resend;
  node[e].resend := ItemNext(node[e].resend);
  Push(channel[e], frame);
end;

procedure SendAck(e : end_t);
var frame : frame_t;
begin
  Header(frame, e, ACK);
  Push(channel[e], frame);
end;

-- ============================================================================
-- Link state changes
-- ============================================================================

-- Unacknowledged frames are dropped, and the other end's session and
-- origin are forgotten. Flits already accepted still leave through the
-- consumer.
procedure Flush(e : end_t);
begin
  node[e].remote_session := 0;
  node[e].oldest := node[e].next;
  node[e].resend := node[e].next;
  node[e].owed := 0;
  undefine node[e].seen;
  undefine node[e].sent_credit;
  node[e].nak := NAK_IDLE;
  node[e].ack_pending := false;
end;

-- Session 0 is the reset value and never a session, and the model has
-- too few session numbers for a wrap to be meaningful.
procedure StartSession(e : end_t);
begin
  assert node[e].local_session < SESSION_MODULUS - 1 "session range too small for the model";
  node[e].local_session := node[e].local_session + 1;
  assert node[e].epoch < EPOCH_LIMIT "epoch range too small for the model";
  node[e].epoch := node[e].epoch + 1;
  node[e].state := INITIALIZING;
end;

-- Every frame in flight is marked, and the quiet time ends only after all
-- of them have arrived or been lost.
procedure StartQuiet(e : end_t);
begin
  for d : end_t do
    for i := 0 to CHANNEL_DEPTH - 1 do
      if i < channel[d].count then
        channel[d].slot[i].stale[e] := true;
      end;
    end;
  end;
end;

procedure TakeOrigin(e : end_t; frame : frame_t);
begin
  node[e].remote_session := frame.session;
  node[e].expected := frame.item;
  node[e].nak := NAK_IDLE;
  node[e].owed := frame.balance;
  node[e].seen := frame.credit;
  node[e].remote_epoch := frame.epoch;
end;

-- ============================================================================
-- Receive
-- ============================================================================

procedure AcceptAck(e : end_t; frame : frame_t);
var
  released    : sequence_t;
  outstanding : item_t;
  difference  : count_t;
begin
  -- acknowledgment releases frames in order
  released := SequenceDistance(Sequence(node[e].oldest), frame.ack);
  outstanding := ItemDistance(node[e].oldest, node[e].next);
  assert released <= outstanding "acknowledgment outside the unacknowledged range";
  for i := 1 to WINDOW do
    if i <= released then
      if node[e].resend = node[e].oldest then
        node[e].resend := ItemNext(node[e].resend);
      end;
      undefine node[e].sent_credit[Sequence(node[e].oldest)];
      node[e].oldest := ItemNext(node[e].oldest);
    end;
  end;

  -- NAK replays from the acknowledgment
  if frame.nak then
    node[e].resend := node[e].oldest;
  end;

  -- running credit count
  difference := CountDistance(node[e].seen, frame.credit);
  assert difference <= CREDIT_LIMIT "credit difference out of range";
  assert node[e].owed + difference <= CREDIT_LIMIT "owed credits beyond the capacity";
  node[e].owed := node[e].owed + difference;
  node[e].seen := frame.credit;
end;

procedure AcceptData(e : end_t; frame : frame_t);
begin
  assert frame.epoch = node[e].remote_epoch "frame of an earlier session accepted";
  assert frame.item = node[e].expected "frame of another wrap accepted";
  assert node[e].pending + node[e].held < CREDIT_LIMIT "flit beyond the receiver's credits";
  node[e].pending := node[e].pending + 1;
  node[e].expected := ItemNext(node[e].expected);
  node[e].nak := NAK_IDLE;
  node[e].ack_pending := true;
end;

-- Acknowledgments and credits are taken only from accepted frames. A data
-- frame out of sequence is dropped with everything it carries.
procedure AcceptFrame(e : end_t; frame : frame_t);
begin
  AcceptAck(e, frame);
  if frame.kind = DATA then
    AcceptData(e, frame);
  end;
end;

procedure Receive(e : end_t; frame : frame_t);
var
  in_session : boolean;
  accepted   : boolean;
begin
  in_session := frame.session = node[e].remote_session
              & frame.echo = node[e].local_session;
  accepted := in_session
            & (frame.kind = ACK
               | (frame.kind = DATA & frame.sequence = Sequence(node[e].expected)));

  switch node[e].state
  case DISABLED, QUIET:
    -- nothing is taken

  case INITIALIZING:
    if frame.kind = INIT then
      TakeOrigin(e, frame);
      if frame.echo = node[e].local_session then
        -- an acknowledgment frame tells the other end at once
        node[e].state := UP;
        node[e].ack_pending := true;
      end;
    elsif ANSWER_REPEATED_INIT & accepted then
      -- the answer to a repeated initialization frame
      node[e].state := UP;
      AcceptFrame(e, frame);
    end;

  case UP:
    if frame.kind = INIT then
      if frame.session != node[e].remote_session
         | (ECHO_SHOWS_RESTART & frame.echo != node[e].local_session) then
        -- the other end was reset or disabled
        Flush(e);
        StartSession(e);
        if RESTART_TAKES_ORIGIN then
          TakeOrigin(e, frame);
        else
          node[e].expected := frame.item;
          if !RESTART_FORGETS_SESSION then
            node[e].remote_session := frame.session;
            node[e].remote_epoch := frame.epoch;
          end;
        end;
      elsif ANSWER_REPEATED_INIT then
        -- the other end is still initializing
        node[e].ack_pending := true;
      end;
    elsif accepted then
      AcceptFrame(e, frame);
    elsif in_session & frame.kind = DATA & node[e].nak = NAK_IDLE then
      -- out of sequence, a NAK asks for a replay
      node[e].nak := NAK_PENDING;
    end;
  end;
end;

-- The quiet time outlasts the other end's retry limit, so at its end the
-- other end is idle or has given up its session, and none of its frames
-- is in flight.
function Settled(e : end_t) : boolean;
begin
  return channel[e].count = 0
       & !(node[e].state = INITIALIZING & node[e].remote_session != 0)
       & !(node[e].state = UP & node[e].oldest != node[e].next);
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "both ends enabled after reset"
begin
  undefine node;
  for e : end_t do
    node[e].state := QUIET;
    node[e].local_session := 0;
    node[e].remote_session := 0;
    node[e].next := 0;
    node[e].oldest := 0;
    node[e].resend := 0;
    node[e].owed := 0;
    node[e].nak := NAK_IDLE;
    node[e].ack_pending := false;
    node[e].running := CREDIT_LIMIT;
    node[e].pending := 0;
    node[e].held := 0;
    node[e].expected := 0;
    node[e].epoch := 0;
  end;

  undefine channel;
  for e : end_t do
    channel[e].count := 0;
  end;

  events := 0;
end;

-- ============================================================================
-- Rules of each end
-- ============================================================================

ruleset e : end_t do

  rule "quiet time ends"
    node[e].state = QUIET
    & !HoldsStale(channel[0], e) & !HoldsStale(channel[1], e)
    & (!SETTLED_QUIET | Settled(Other(e)))
  ==>
  begin
    StartSession(e);
  end;

  rule "initialization frame sent"
    node[e].state = INITIALIZING & channel[e].count < CHANNEL_DEPTH
  ==>
  begin
    SendInit(e);
  end;

  rule "new data frame sent"
    (e = DATA_SENDER | DATA_BOTH_WAYS)
    & node[e].state = UP & channel[e].count < CHANNEL_DEPTH
    & node[e].resend = node[e].next
    & ItemDistance(node[e].oldest, node[e].next) < WINDOW
    & node[e].owed > 0
  ==>
  begin
    node[e].owed := node[e].owed - 1;
    if REPLAY_FIRST_CREDIT then
      node[e].sent_credit[Sequence(node[e].next)] := node[e].running;
    end;
    node[e].next := ItemNext(node[e].next);
    SendData(e);
  end;

  rule "data frame sent again"
    node[e].state = UP & channel[e].count < CHANNEL_DEPTH
    & node[e].resend != node[e].next
  ==>
  begin
    SendData(e);
  end;

  rule "acknowledgment frame sent"
    node[e].state = UP & channel[e].count < CHANNEL_DEPTH
    & (node[e].ack_pending | node[e].nak = NAK_PENDING)
  ==>
  begin
    SendAck(e);
  end;

  -- An idle end repeats its acknowledgment and credit count every retry
  -- timeout. The model sends the repeat only when the other end lacks one
  -- of the values, because otherwise it changes nothing there.
  rule "idle refresh sent"
    IDLE_REFRESH
    & node[e].state = UP & channel[e].count = 0
    & node[Other(e)].state = UP
    & (node[Other(e)].seen != node[e].running
       | Sequence(node[Other(e)].oldest) != Sequence(node[e].expected))
  ==>
  begin
    SendAck(e);
  end;

  rule "retry timeout"
    node[e].state = UP
    & node[e].oldest != node[e].next & node[e].resend != node[e].oldest
  ==>
  begin
    node[e].resend := node[e].oldest;
  end;

  rule "frame received"
    channel[Other(e)].count > 0
  ==>
  var frame : frame_t;
  begin
    frame := channel[Other(e)].slot[0];
    Remove(channel[Other(e)], 0);
    Receive(e, frame);
  end;

  rule "flit forwarded to the consumer"
    node[e].pending > 0
  ==>
  begin
    node[e].pending := node[e].pending - 1;
    node[e].held := node[e].held + 1;
  end;

  rule "consumer returns a credit"
    node[e].held > 0
  ==>
  begin
    node[e].held := node[e].held - 1;
    node[e].running := (node[e].running + 1) % CREDIT_MODULUS;
    if ACK_ON_CREDIT & node[e].state = UP then
      node[e].ack_pending := true;
    end;
  end;

  rule "enable bit cleared"
    events < EVENT_LIMIT & node[e].state != DISABLED
  ==>
  begin
    Flush(e);
    node[e].state := DISABLED;
    StartQuiet(e);
    events := events + 1;
  end;

  rule "enable bit set"
    node[e].state = DISABLED
  ==>
  begin
    node[e].state := QUIET;
  end;

  -- The consumer restarts with the end, and its reset grants the full
  -- capacity again.
  -- A reset in the first session that changed nothing the other end holds
  -- restarts the same session number with the same origin, so that session
  -- keeps its epoch.
  rule "core reset"
    events < EVENT_LIMIT
  ==>
  begin
    if node[e].local_session = 1 & node[e].next = 0
       & node[e].running = CREDIT_LIMIT
       & node[e].pending = 0 & node[e].held = 0 then
      node[e].epoch := node[e].epoch - 1;
    end;
    Flush(e);
    node[e].state := DISABLED;
    node[e].local_session := 0;
    node[e].next := 0;
    node[e].oldest := 0;
    node[e].resend := 0;
    node[e].expected := 0;
    node[e].running := CREDIT_LIMIT;
    node[e].pending := 0;
    node[e].held := 0;
    undefine node[e].remote_epoch;
    StartQuiet(e);
    events := events + 1;
  end;

  -- The model lets the retry limit end a session only while the other end
  -- is silent, which is the case the quiet time relies on.
  rule "retry limit"
    SETTLED_QUIET
    & (node[Other(e)].state = DISABLED | node[Other(e)].state = QUIET)
    & ((node[e].state = INITIALIZING & node[e].remote_session != 0)
       | (node[e].state = UP & node[e].oldest != node[e].next))
  ==>
  begin
    Flush(e);
    StartSession(e);
  end;

  rule "frame lost"
    channel[e].count > 0
  ==>
  begin
    Remove(channel[e], 0);
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "window within the modulus"
  forall e : end_t do
    ItemDistance(node[e].oldest, node[e].next) <= WINDOW
    & ItemDistance(node[e].oldest, node[e].resend) <= ItemDistance(node[e].oldest, node[e].next)
  end;

-- Frames released by the sender were accepted by the receiver.
invariant "released frames were accepted"
  forall e : end_t do
    (node[e].state = UP & node[Other(e)].state = UP
     & node[Other(e)].remote_epoch = node[e].epoch)
    ->
    ItemDistance(node[e].oldest, node[Other(e)].expected)
      <= ItemDistance(node[e].oldest, node[e].next)
  end;

liveness "link up, every frame acknowledged and every credit returned"
  forall e : end_t do
    node[e].state = UP & node[e].oldest = node[e].next & node[e].owed = CREDIT_LIMIT
  end;
