-- ============================================================================
-- gbn.m  Go-back-N exchange between the bridge and one peer
-- ============================================================================

const
  SEQUENCE_MODULUS : 4;
  WINDOW           : 3;
  CHANNEL_DEPTH    : 2;
  CREDIT_LIMIT     : 3;
  SESSION_COUNT    : 2;
  DATA_TO_PEER     : 1;
  DATA_TO_BRIDGE   : 1;
  EVENT_LIMIT      : 2;

type
  sequence_t   : 0..SEQUENCE_MODULUS-1;
  session_t    : 0..SESSION_COUNT-1;
  phase_t      : 0..2;
  credit_t     : 0..CREDIT_LIMIT;
  generation_t : 0..EVENT_LIMIT;
  depth_t      : 0..CHANNEL_DEPTH;
  event_t      : 0..EVENT_LIMIT;

  kind_t   : enum { INIT, RESTART, DATA, ACK_ONLY };
  colour_t : enum { WHITE, RED, BLUE };
  nak_t  : enum { NAK_IDLE, NAK_PENDING, NAK_SENT };

  bridge_state_t : enum { B_DISABLED, B_QUIET, B_INIT, B_RUN };
  peer_state_t   : enum { P_QUIET, P_NO_SESSION, P_INIT_SENT, P_RUN };

  -- Fields colour and generation are ghost state for the checks only.
  frame_t : record
    kind       : kind_t;
    sequence   : sequence_t;
    ack        : sequence_t;
    nak        : boolean;
    credit     : sequence_t;
    free       : credit_t;
    session    : session_t;
    colour     : colour_t;
    generation : generation_t;
  end;

  channel_t : record
    count : depth_t;
    slot  : array [0..CHANNEL_DEPTH-1] of frame_t;
  end;

  -- One end of the exchange. The transmit half holds the replay window,
  -- the receive half the expected sequence and the local credit pool.
  link_t : record
    next        : sequence_t;
    oldest      : sequence_t;
    resend      : sequence_t;
    payload     : array [sequence_t] of colour_t;
    marked      : phase_t;
    credits     : credit_t;
    credit_seen : sequence_t;

    expected     : sequence_t;
    nak          : nak_t;
    seen         : phase_t;
    stored       : credit_t;
    credit_count : sequence_t;
    report       : boolean;

    generation : generation_t;
  end;

var
  bridge_state   : bridge_state_t;
  bridge_session : session_t;
  bridge_opened  : boolean;
  bridge         : link_t;

  peer_state : peer_state_t;
  peer_echo  : session_t;
  peer       : link_t;

  to_peer   : channel_t;
  to_bridge : channel_t;

  events : event_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function Distance(first : sequence_t; last : sequence_t) : sequence_t;
begin
  return (last + SEQUENCE_MODULUS - first) % SEQUENCE_MODULUS;
end;

function Successor(value : sequence_t) : sequence_t;
begin
  return (value + 1) % SEQUENCE_MODULUS;
end;

procedure Push(var channel : channel_t; frame : frame_t);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.slot[channel.count] := frame;
  channel.count := channel.count + 1;
end;

procedure Remove(var channel : channel_t; position : depth_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i >= position & i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  undefine channel.slot[channel.count - 1];
  channel.count := channel.count - 1;
end;

function HasInit(channel : channel_t; session : session_t; any : boolean) : boolean;
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channel.count then
      if channel.slot[i].kind = INIT then
        if any | channel.slot[i].session = session then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Go-back-N engine, the same at both ends
-- ============================================================================

function CanSendNew(link : link_t; stream : boolean) : boolean;
begin
  return stream
       & link.resend = link.next
       & Distance(link.oldest, link.next) < WINDOW
       & link.credits > 0;
end;

function HasData(link : link_t; stream : boolean) : boolean;
begin
  return link.resend != link.next | CanSendNew(link, stream);
end;

procedure SenderRestart(var link : link_t);
begin
  link.oldest := link.next;
  link.resend := link.next;
  undefine link.payload;
  link.marked := 0;
  link.credits := 0;
  undefine link.credit_seen;
end;

procedure ReceiverRestart(var link : link_t);
begin
  undefine link.expected;
  link.nak := NAK_IDLE;
  link.seen := 0;
  link.report := false;
end;

procedure ClearLink(var link : link_t);
begin
  link.next := 0;
  SenderRestart(link);
  ReceiverRestart(link);
  link.stored := 0;
  link.credit_count := 0;
  undefine link.generation;
end;

-- Ack, NAK flag and credit count are written when the frame is sent,
-- so a replayed frame carries current values.
procedure Header(var frame : frame_t; var link : link_t; session : session_t);
begin
  frame.ack := link.expected;
  frame.nak := link.nak = NAK_PENDING;
  if link.nak = NAK_PENDING then
    link.nak := NAK_SENT;
  end;
  frame.credit := link.credit_count;
  frame.session := session;
  frame.generation := link.generation;
  link.report := false;
end;

-- Items are data independent, so one red and one later blue item among
-- white ones show loss, repetition and reordering of an endless stream.
function MayMark(link : link_t; colour : colour_t) : boolean;
begin
  return colour = WHITE
       | (colour = RED & link.marked = 0)
       | (colour = BLUE & link.marked = 1);
end;

procedure SendData(var link : link_t; var channel : channel_t; session : session_t;
                   colour : colour_t);
var frame : frame_t;
begin
  undefine frame;

  -- new item takes a credit
  if link.resend = link.next then
    link.payload[link.next] := colour;
    if colour != WHITE then
      link.marked := link.marked + 1;
    end;
    link.credits := link.credits - 1;
    link.next := Successor(link.next);
  end;

  frame.kind := DATA;
  frame.sequence := link.resend;
  frame.colour := link.payload[link.resend];
  Header(frame, link, session);
  link.resend := Successor(link.resend);
  Push(channel, frame);
end;

procedure SendAckOnly(var link : link_t; var channel : channel_t; session : session_t);
var frame : frame_t;
begin
  undefine frame;
  frame.kind := ACK_ONLY;
  Header(frame, link, session);
  Push(channel, frame);
end;

procedure SendInit(var link : link_t; var channel : channel_t; session : session_t);
var frame : frame_t;
begin
  undefine frame;
  frame.kind := INIT;
  frame.sequence := link.next;
  frame.credit := link.credit_count;
  frame.free := CREDIT_LIMIT - link.stored;
  frame.session := session;
  frame.generation := link.generation;
  Push(channel, frame);
end;

procedure TakeOrigin(var link : link_t; frame : frame_t);
begin
  link.expected := frame.sequence;
  link.credits := frame.free;
  link.credit_seen := frame.credit;
end;

procedure Receive(var link : link_t; frame : frame_t);
var
  held       : sequence_t;
  acked      : sequence_t;
  difference : sequence_t;
begin
  -- acknowledgment frees frames in order
  held := Distance(link.oldest, link.next);
  acked := Distance(link.oldest, frame.ack);
  assert acked <= held "acknowledgment outside the window";
  if Distance(link.oldest, link.resend) < acked then
    link.resend := frame.ack;
  end;
  while link.oldest != frame.ack do
    undefine link.payload[link.oldest];
    link.oldest := Successor(link.oldest);
  end;

  -- NAK replays from the oldest unacknowledged frame
  if frame.nak then
    link.resend := link.oldest;
  end;

  -- running credit count
  difference := Distance(link.credit_seen, frame.credit);
  assert difference <= CREDIT_LIMIT - link.credits "credit difference beyond the outstanding credits";
  link.credits := link.credits + difference;
  link.credit_seen := frame.credit;

  -- payload
  if frame.kind = DATA then
    if frame.sequence = link.expected then
      assert frame.generation = link.generation "frame of an old session accepted";
      assert link.stored < CREDIT_LIMIT "item beyond the receiver's credits";
      switch frame.colour
      case RED:
        assert link.seen = 0 "red item repeated";
        link.seen := 1;
      case BLUE:
        assert link.seen = 1 "blue item before red";
        link.seen := 2;
      else
      end;
      link.stored := link.stored + 1;
      link.expected := Successor(link.expected);
      link.nak := NAK_IDLE;
      link.report := true;
    else
      if link.nak = NAK_IDLE then
        link.nak := NAK_PENDING;
      end;
      link.report := true;
    end;
  end;
end;

-- ============================================================================
-- Bridge sessions
-- ============================================================================

procedure NextGeneration();
begin
  assert bridge.generation < EVENT_LIMIT "generation range too small";
  bridge.generation := bridge.generation + 1;
end;

-- A session number is used again only if its session never opened, so a
-- late init echoing it is still a valid answer.
procedure StartSession();
begin
  if bridge_opened then
    bridge_session := (bridge_session + 1) % SESSION_COUNT;
  end;
  bridge_opened := false;
  SenderRestart(bridge);
  ReceiverRestart(bridge);
  NextGeneration();
  bridge_state := B_INIT;
end;

-- A side with nothing to send repeats its ack and credit count on a refresh
-- timer. The model fires it only when the other side lacks the values, since
-- a repeat of known values changes nothing there.
function PeerWaits() : boolean;
begin
  if peer_state = P_INIT_SENT then
    return true;
  end;
  if peer_state != P_RUN | peer.generation != bridge.generation then
    return false;
  end;
  return peer.oldest != bridge.expected | peer.credit_seen != bridge.credit_count;
end;

function BridgeWaits() : boolean;
begin
  if bridge_state != B_RUN | peer.generation != bridge.generation then
    return false;
  end;
  return bridge.oldest != peer.expected | bridge.credit_seen != peer.credit_count;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "bridge enabled, peer without a session"
begin
  undefine bridge;
  ClearLink(bridge);
  bridge.generation := 0;
  bridge_session := 0;
  bridge_opened := false;
  bridge_state := B_INIT;

  undefine peer;
  ClearLink(peer);
  undefine peer_echo;
  peer_state := P_NO_SESSION;

  undefine to_peer;
  to_peer.count := 0;
  undefine to_bridge;
  to_bridge.count := 0;

  events := 0;
end;

-- ============================================================================
-- Bridge rules
-- ============================================================================

rule "bridge sends init"
  bridge_state = B_INIT & to_peer.count < CHANNEL_DEPTH
==>
begin
  SendInit(bridge, to_peer, bridge_session);
end;

ruleset colour : colour_t do
  rule "bridge sends new item"
    bridge_state = B_RUN & to_peer.count < CHANNEL_DEPTH
    & CanSendNew(bridge, DATA_TO_PEER = 1) & MayMark(bridge, colour)
  ==>
  begin
    SendData(bridge, to_peer, bridge_session, colour);
  end;
end;

rule "bridge replays a frame"
  bridge_state = B_RUN & to_peer.count < CHANNEL_DEPTH & bridge.resend != bridge.next
==>
begin
  SendData(bridge, to_peer, bridge_session, WHITE);
end;

rule "bridge sends ack-only frame"
  bridge_state = B_RUN & to_peer.count < CHANNEL_DEPTH & !HasData(bridge, DATA_TO_PEER = 1)
  & (bridge.report | (to_peer.count = 0 & PeerWaits()))
==>
begin
  SendAckOnly(bridge, to_peer, bridge_session);
end;

rule "bridge retry timeout"
  bridge_state = B_RUN & bridge.oldest != bridge.next & bridge.resend != bridge.oldest
==>
begin
  bridge.resend := bridge.oldest;
end;

rule "bridge west port takes an item"
  bridge.stored > 0
==>
begin
  bridge.stored := bridge.stored - 1;
  bridge.credit_count := Successor(bridge.credit_count);
  bridge.report := true;
end;

rule "bridge receives"
  to_bridge.count > 0
==>
var frame : frame_t;
begin
  frame := to_bridge.slot[0];
  Remove(to_bridge, 0);

  switch bridge_state
  case B_DISABLED, B_QUIET:
    -- discarded

  case B_INIT:
    -- only the peer's init echoing this session opens it
    if frame.kind = INIT then
      if frame.session = bridge_session then
        TakeOrigin(bridge, frame);
        bridge.report := true;
        bridge_opened := true;
        bridge_state := B_RUN;
      end;
    end;

  case B_RUN:
    switch frame.kind
    case INIT:
      assert frame.session = bridge_session "init of another session while running";
      assert frame.sequence = bridge.expected "repeated init moves the origin";
      bridge.report := true;
    case RESTART:
      StartSession();
    case DATA, ACK_ONLY:
      assert frame.session = bridge_session "frame of another session while running";
      Receive(bridge, frame);
    end;
  end;
end;

-- ============================================================================
-- Bridge resets and enables
-- ============================================================================

rule "bridge disables the peer"
  events < EVENT_LIMIT & (bridge_state = B_INIT | bridge_state = B_RUN)
==>
begin
  SenderRestart(bridge);
  ReceiverRestart(bridge);
  bridge_state := B_DISABLED;
  events := events + 1;
end;

rule "bridge enables the peer"
  bridge_state = B_DISABLED
==>
begin
  StartSession();
end;

rule "bridge core reset"
  events < EVENT_LIMIT & bridge_state != B_QUIET
==>
var generation : generation_t;
begin
  generation := bridge.generation;
  ClearLink(bridge);
  bridge.generation := generation;
  bridge_session := 0;
  bridge_opened := false;
  bridge_state := B_QUIET;
  events := events + 1;
end;

-- The quiet time after a core reset outlasts the peer's retry limit and
-- every frame in flight, so no frame of the bridge's old session and no
-- init of the peer's old session remains.
rule "bridge quiet time ends"
  bridge_state = B_QUIET & to_peer.count = 0
  & peer_state != P_INIT_SENT & !HasInit(to_bridge, 0, true)
==>
begin
  NextGeneration();
  bridge_state := B_INIT;
end;

-- ============================================================================
-- Peer rules
-- ============================================================================

rule "peer sends restart request"
  peer_state = P_NO_SESSION & to_bridge.count < CHANNEL_DEPTH
==>
var frame : frame_t;
begin
  undefine frame;
  frame.kind := RESTART;
  Push(to_bridge, frame);
end;

rule "peer sends init"
  peer_state = P_INIT_SENT & to_bridge.count < CHANNEL_DEPTH
==>
begin
  SendInit(peer, to_bridge, peer_echo);
end;

ruleset colour : colour_t do
  rule "peer sends new item"
    peer_state = P_RUN & to_bridge.count < CHANNEL_DEPTH
    & CanSendNew(peer, DATA_TO_BRIDGE = 1) & MayMark(peer, colour)
  ==>
  begin
    SendData(peer, to_bridge, peer_echo, colour);
  end;
end;

rule "peer replays a frame"
  peer_state = P_RUN & to_bridge.count < CHANNEL_DEPTH & peer.resend != peer.next
==>
begin
  SendData(peer, to_bridge, peer_echo, WHITE);
end;

rule "peer sends ack-only frame"
  peer_state = P_RUN & to_bridge.count < CHANNEL_DEPTH & !HasData(peer, DATA_TO_BRIDGE = 1)
  & (peer.report | (to_bridge.count = 0 & BridgeWaits()))
==>
begin
  SendAckOnly(peer, to_bridge, peer_echo);
end;

rule "peer retry timeout"
  peer_state = P_RUN & peer.oldest != peer.next & peer.resend != peer.oldest
==>
begin
  peer.resend := peer.oldest;
end;

rule "peer memory takes an item"
  peer.stored > 0
==>
begin
  peer.stored := peer.stored - 1;
  peer.credit_count := Successor(peer.credit_count);
  peer.report := true;
end;

rule "peer receives"
  to_peer.count > 0
==>
var frame : frame_t;
begin
  frame := to_peer.slot[0];
  Remove(to_peer, 0);

  switch frame.kind
  case INIT:
    -- every init starts the peer's side of a session
    if peer_state = P_QUIET then
      return;
    end;
    SenderRestart(peer);
    ReceiverRestart(peer);
    TakeOrigin(peer, frame);
    peer.generation := frame.generation;
    peer_echo := frame.session;
    peer_state := P_INIT_SENT;

  case RESTART:
    assert false "restart request sent by the bridge";

  case DATA, ACK_ONLY:
    switch peer_state
    case P_QUIET, P_NO_SESSION:
      -- discarded
    case P_INIT_SENT:
      assert frame.session = peer_echo "frame of another session before run";
      peer.generation := frame.generation;
      peer_state := P_RUN;
      Receive(peer, frame);
    case P_RUN:
      assert frame.session = peer_echo "frame of another session while running";
      Receive(peer, frame);
    end;
  end;
end;

rule "peer reset"
  events < EVENT_LIMIT & peer_state != P_QUIET
==>
begin
  ClearLink(peer);
  undefine peer_echo;
  peer_state := P_QUIET;
  events := events + 1;
end;

-- The peer's quiet time outlasts every frame it sent before the reset and
-- every init of a session that the bridge opened with its old answer.
rule "peer quiet time ends"
  peer_state = P_QUIET & to_bridge.count = 0
  & !(bridge_opened & HasInit(to_peer, bridge_session, false))
==>
begin
  peer_state := P_NO_SESSION;
end;

-- The retry limit ends a session that makes no progress. It always fires
-- while the bridge is quiet, so it is not counted there.
rule "peer retry limit"
  (events < EVENT_LIMIT | bridge_state = B_QUIET)
  & (peer_state = P_INIT_SENT | (peer_state = P_RUN & peer.oldest != peer.next))
==>
begin
  SenderRestart(peer);
  ReceiverRestart(peer);
  undefine peer.generation;
  undefine peer_echo;
  peer_state := P_NO_SESSION;
  if bridge_state != B_QUIET then
    events := events + 1;
  end;
end;

-- ============================================================================
-- Channel faults
-- ============================================================================

ruleset position : 0..CHANNEL_DEPTH-1 do
  rule "frame to the peer lost"
    position < to_peer.count
  ==>
  begin
    Remove(to_peer, position);
  end;

  rule "frame to the bridge lost"
    position < to_bridge.count
  ==>
  begin
    Remove(to_bridge, position);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "window within the modulus"
  Distance(bridge.oldest, bridge.next) <= WINDOW
  & Distance(peer.oldest, peer.next) <= WINDOW;

invariant "credits within the receiver's capacity"
  bridge.credits + peer.stored <= CREDIT_LIMIT
  | bridge_state != B_RUN | peer_state = P_NO_SESSION;

liveness "marked items delivered"
  bridge_state = B_RUN & peer_state = P_RUN
  & (bridge.seen = 2 | DATA_TO_BRIDGE = 0)
  & (peer.seen = 2 | DATA_TO_PEER = 0);
