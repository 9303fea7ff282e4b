-- ============================================================================
-- replay.m  Replay buffer pipeline, one clock cycle per rule
-- ============================================================================

-- Each rule firing is one clock cycle with one choice of inputs: a packer
-- beat, a link event from the receive side and the MAC ready level. The
-- buffer, the page tables and the go-back-N state are scaled down, and the
-- checker state records the owner of every beat written.

-- The next-page table is read directly, which is what the read-aheads
-- with their write bypass return once their waits are over.

const
  PEERS          : 2;
  PAGES          : 3;
  PAGE_BEATS     : 2;
  BANKS          : 2;
  FRAME_BEATS    : 3;
  FRAME_LIMIT    : 2;
  PAGE_CAP       : 2;
  RESERVE        : 1;
  QUEUE_DEPTH    : 2;
  FRAME_MODULUS  : 3;

  -- Rules of the page release and the replay start. READ_HOLDS_PAGE was
  -- found necessary by the model, FLUSH_WAITS_FOR_FRAMER is the flush rule
  -- of the second review, and ACK_MOVES_LOADED_START is the replay start
  -- rule that the bench found missing. Each one set to false shows its
  -- counterexample.
  READ_HOLDS_PAGE        : true;
  FLUSH_WAITS_FOR_FRAMER : true;
  ACK_MOVES_LOADED_START : true;

type
  peer_t    : 0..PEERS-1;
  page_t    : scalarset(PAGES);
  offset_t  : 0..PAGE_BEATS-1;
  bank_t    : 0..BANKS-1;
  beat_t    : 0..FRAME_BEATS-1;
  length_t  : 1..FRAME_BEATS;
  frame_t   : 0..FRAME_MODULUS-1;
  held_t    : 0..FRAME_LIMIT;
  pages_t   : 0..PAGES;
  depth_t   : 0..QUEUE_DEPTH;

  -- A page spans the banks, so the bank of a beat is its offset.
  address_t : record
    page   : page_t;
    offset : offset_t;
  end;

  -- What a beat in the buffer holds, for the checks only
  content_t : record
    peer  : peer_t;
    frame : frame_t;
    beat  : beat_t;
  end;

  -- Frames of a peer from the oldest unacknowledged one to the open one
  descriptor_t : record
    start   : address_t;
    length  : length_t;
    closed  : boolean;
    written : 0..FRAME_BEATS;
  end;

  peer_state_t : record
    enabled  : boolean;
    flushing : boolean;

    -- page chain
    pages : pages_t;
    head  : page_t;
    tail  : page_t;
    write : address_t;

    -- go-back-N state, frame numbers modulo FRAME_MODULUS
    oldest : frame_t;
    frames : 0..FRAME_LIMIT+1;
    send   : frame_t;
    sent   : frame_t;
    frame  : array [frame_t] of descriptor_t;
  end;

  queue_entry_t : record
    address : address_t;
    content : content_t;
  end;

  -- The framer latches the frame's length and whether it is sent for
  -- the first time.
  framer_t : record
    busy    : boolean;
    peer    : peer_t;
    frame   : frame_t;
    length  : length_t;
    first   : boolean;
    beat    : beat_t;
    address : address_t;
  end;

  event_t : enum { NO_EVENT, ACK, NAK, TIMEOUT, DISABLE, ENABLE };

  peer_flags_t : array [peer_t] of boolean;

var
  peer      : array [peer_t] of peer_state_t;
  next_page : array [page_t] of page_t;
  free_head : page_t;
  free_tail : page_t;
  free_count : pages_t;

  -- Waits of the read-aheads: cycles that a pop from the free list and a
  -- release of each peer's oldest page still wait after their page moved,
  -- and whether each peer's next frame moved in the last cycle
  pop_wait     : 0..2;
  release_wait : array [peer_t] of 0..2;
  start_wait   : array [peer_t] of boolean;
  queue      : array [0..QUEUE_DEPTH-1] of queue_entry_t;
  queue_count : depth_t;
  framer     : framer_t;
  last_peer  : peer_t;
  memory     : array [page_t] of array [offset_t] of content_t;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function PageOf(address : address_t) : page_t;
begin
  return address.page;
end;

function OffsetOf(address : address_t) : offset_t;
begin
  return address.offset;
end;

function BankOf(address : address_t) : bank_t;
begin
  return address.offset % BANKS;
end;

function FrameAdd(frame : frame_t; count : 0..FRAME_MODULUS) : frame_t;
begin
  return (frame + count) % FRAME_MODULUS;
end;

function FrameDistance(first : frame_t; last : frame_t) : frame_t;
begin
  return (last + FRAME_MODULUS - first) % FRAME_MODULUS;
end;

-- The beat after an address in a chain, or the page boundary
function NextAddress(address : address_t) : address_t;
var result : address_t;
begin
  if address.offset = PAGE_BEATS - 1 then
    result.page := next_page[address.page];
    result.offset := 0;
  else
    result.page := address.page;
    result.offset := address.offset + 1;
  end;
  return result;
end;

-- ============================================================================
-- Pages
-- ============================================================================

-- Times a page appears in a list of pages
function CountIn(page : page_t; first : page_t; length : pages_t) : pages_t;
var
  total : pages_t;
  walk  : page_t;
begin
  total := 0;
  if length > 0 then
    walk := first;
  end;
  for i := 1 to PAGES do
    if i <= length then
      if walk = page then
        total := total + 1;
      end;
      if i < length then
        walk := next_page[walk];
      end;
    end;
  end;
  return total;
end;

-- Pages still owed to the reserve of the other peers
function Reserved(p : peer_t) : pages_t;
var total : pages_t;
begin
  total := 0;
  for q : peer_t do
    if q != p & peer[q].enabled & peer[q].pages < RESERVE then
      total := total + RESERVE - peer[q].pages;
    end;
  end;
  return total;
end;

function MayTakePage(p : peer_t) : boolean;
begin
  return free_count > 0 & peer[p].pages < PAGE_CAP
       & (peer[p].pages < RESERVE | free_count > Reserved(p));
end;

-- The write position is undefined while the tail page is full.
function NeedsPage(p : peer_t) : boolean;
begin
  return peer[p].pages = 0 | isundefined(peer[p].write.offset);
end;

-- Pages that a maximum frame needs from the current write position
function PagesForFrame(p : peer_t) : pages_t;
var room : 0..PAGE_BEATS;
begin
  if NeedsPage(p) then
    room := 0;
  else
    room := PAGE_BEATS - OffsetOf(peer[p].write);
  end;
  if room >= FRAME_BEATS then
    return 0;
  end;
  return (FRAME_BEATS - room + PAGE_BEATS - 1) / PAGE_BEATS;
end;

-- The scheduler releases credits only while the peer has room for one
-- maximum frame, so a frame is started only then.
function ReplayRoom(p : peer_t) : boolean;
begin
  return peer[p].pages + PagesForFrame(p) <= PAGE_CAP
       & PagesForFrame(p) <= free_count - Reserved(p);
end;

procedure TakePage(p : peer_t);
var page : page_t;
begin
  assert MayTakePage(p) "page taken beyond the cap or the reserve";
  assert pop_wait = 0 "page popped before the read of the list head";
  page := free_head;
  free_count := free_count - 1;
  if free_count = 0 then
    undefine free_head;
    undefine free_tail;
  else
    free_head := next_page[page];
  end;
  pop_wait := 2;
  undefine next_page[page];
  if peer[p].pages = 0 then
    peer[p].head := page;
    release_wait[p] := 2;
  else
    next_page[peer[p].tail] := page;
  end;
  peer[p].tail := page;
  peer[p].pages := peer[p].pages + 1;
  peer[p].write.page := page;
  peer[p].write.offset := 0;
end;


-- A returned page goes to the tail of the free list, and the head moves
-- only when the list was empty.
procedure ReturnPage(page : page_t);
begin
  undefine memory[page];
  undefine next_page[page];
  if free_count = 0 then
    free_head := page;
    pop_wait := 2;
  else
    next_page[free_tail] := page;
  end;
  free_tail := page;
  free_count := free_count + 1;
end;

procedure ReturnHead(p : peer_t);
var page : page_t;
begin
  page := peer[p].head;
  peer[p].pages := peer[p].pages - 1;
  if peer[p].pages = 0 then
    undefine peer[p].head;
    undefine peer[p].tail;
    undefine peer[p].write;
  else
    peer[p].head := next_page[page];
    release_wait[p] := 2;
  end;
  ReturnPage(page);
end;

-- The framer's current frame holds the pages from its read position on.
function ReadHolds(p : peer_t; page : page_t) : boolean;
var address : address_t;
begin
  if !framer.busy | framer.peer != p then
    return false;
  end;
  address := framer.address;
  for i := 0 to FRAME_BEATS - 1 do
    if i < framer.length - framer.beat then
      if PageOf(address) = page then
        return true;
      end;
      if i + 1 < framer.length - framer.beat then
        address := NextAddress(address);
      end;
    end;
  end;
  return false;
end;

function WriteQueued(p : peer_t) : boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].content.peer = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Every page before the oldest unacknowledged frame goes back to the pool.
-- With no frame held, only a tail page with room for the next beat stays.
-- A page is released only when the oldest page has not moved in the last
-- two cycles, so at most one page a cycle.
procedure ReleasePages(p : peer_t; settled : boolean);
var
  keep : page_t;
  done : boolean;
begin
  done := peer[p].pages = 0;
  if peer[p].frames > 0 then
    keep := PageOf(peer[p].frame[peer[p].oldest].start);
  elsif !isundefined(peer[p].write.offset) then
    keep := peer[p].tail;
  else
    undefine keep;
  end;
  for i := 1 to PAGES do
    if !done then
      if !isundefined(keep) & peer[p].head = keep then
        done := true;
      elsif READ_HOLDS_PAGE & ReadHolds(p, peer[p].head) then
        done := true;
      elsif !settled | release_wait[p] != 0 then
        done := true;
      else
        ReturnHead(p);
        done := peer[p].pages = 0;
      end;
    end;
  end;
end;

-- ============================================================================
-- Flush
-- ============================================================================

-- A flushed peer's pages return once the framer has finished its frame
-- and none of its beats waits in the write queue.
procedure FinishFlush(p : peer_t);
begin
  if peer[p].flushing & !WriteQueued(p)
     & (!FLUSH_WAITS_FOR_FRAMER | !(framer.busy & framer.peer = p)) then
    while peer[p].pages > 0 do
      ReturnHead(p);
    end;
    undefine peer[p].frame;
    peer[p].frames := 0;
    peer[p].send := peer[p].oldest;
    peer[p].sent := peer[p].oldest;
    peer[p].flushing := false;
    start_wait[p] := true;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "every peer enabled, every page free"
var last_page : page_t;
begin
  undefine peer;
  for p : peer_t do
    peer[p].enabled := true;
    peer[p].flushing := false;
    peer[p].pages := 0;
    peer[p].oldest := 0;
    peer[p].frames := 0;
    peer[p].send := 0;
    peer[p].sent := 0;
  end;
  undefine next_page;
  free_count := 0;
  for page : page_t do
    if free_count = 0 then
      free_head := page;
    else
      next_page[last_page] := page;
    end;
    last_page := page;
    free_count := free_count + 1;
  end;
  free_tail := last_page;
  pop_wait := 0;
  for p : peer_t do
    release_wait[p] := 0;
    start_wait[p] := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine framer;
  framer.busy := false;
  last_peer := PEERS - 1;
  undefine memory;
end;

-- ============================================================================
-- Cycle
-- ============================================================================

function HasFrame(p : peer_t; f : frame_t) : boolean;
begin
  return FrameDistance(peer[p].oldest, f) < peer[p].frames;
end;

function Ready(p : peer_t; f : frame_t) : boolean;
begin
  return HasFrame(p, f) & peer[p].frame[f].closed
       & peer[p].frame[f].written = peer[p].frame[f].length;
end;

function Replaying(p : peer_t) : boolean;
begin
  return peer[p].enabled & !peer[p].flushing & peer[p].send != peer[p].sent;
end;

function Waiting(p : peer_t) : boolean;
begin
  return peer[p].enabled & !peer[p].flushing & Ready(p, peer[p].send);
end;

function Unacknowledged(p : peer_t) : frame_t;
begin
  return FrameDistance(peer[p].oldest, peer[p].sent);
end;

-- The peer can acknowledge only frames whose first transmission ended.
function Acknowledgeable(p : peer_t) : frame_t;
begin
  if framer.busy & framer.first & framer.peer = p then
    return Unacknowledged(p) - 1;
  end;
  return Unacknowledged(p);
end;

-- Go-back-N state written by the receive side. An acknowledgment that
-- passes the next frame to send, as the acknowledgment check sees it, moves
-- that frame to the first one still unacknowledged.
procedure Release(p : peer_t; count : 0..FRAME_LIMIT; point : frame_t);
begin
  assert count <= Acknowledgeable(p) "acknowledgment of a frame never sent";
  for i := 1 to FRAME_LIMIT do
    if i <= count then
      undefine peer[p].frame[peer[p].oldest];
      peer[p].oldest := FrameAdd(peer[p].oldest, 1);
      peer[p].frames := peer[p].frames - 1;
    end;
  end;
  if FrameDistance(peer[p].oldest, point) > FrameDistance(peer[p].oldest, peer[p].sent) then
    peer[p].send := peer[p].oldest;
  end;
end;

-- A timeout loads the replay start from the oldest unacknowledged frame.
-- Its count is an acknowledgment that the receive side delivers in the
-- cycle of that load, which the acknowledgment check must compare with the
-- start just loaded.
procedure LinkEvent(event : event_t; p : peer_t; count : 0..FRAME_LIMIT);
var point : frame_t;
begin
  switch event
  case NO_EVENT:
  case ACK:
    Release(p, count, peer[p].send);
  case NAK:
    Release(p, count, peer[p].send);
    peer[p].send := peer[p].oldest;
  case TIMEOUT:
    point := peer[p].send;
    peer[p].send := peer[p].oldest;
    if ACK_MOVES_LOADED_START then
      point := peer[p].send;
    end;
    Release(p, count, point);
  case DISABLE:
    peer[p].enabled := false;
    peer[p].flushing := true;
  case ENABLE:
    peer[p].enabled := true;
  end;
end;

function EventAllowed(event : event_t; p : peer_t; count : 0..FRAME_LIMIT) : boolean;
begin
  switch event
  case NO_EVENT:
    return p = 0 & count = 0;
  case ACK:
    return peer[p].enabled & !peer[p].flushing & count > 0 & count <= Acknowledgeable(p);
  case NAK:
    return peer[p].enabled & !peer[p].flushing & count <= Acknowledgeable(p)
         & Unacknowledged(p) > 0;
  case TIMEOUT:
    return peer[p].enabled & !peer[p].flushing & count <= Acknowledgeable(p)
         & Unacknowledged(p) > 0 & peer[p].send != peer[p].oldest;
  case DISABLE:
    return peer[p].enabled & count = 0;
  case ENABLE:
    return !peer[p].enabled & !peer[p].flushing & count = 0;
  end;
end;

-- Framer: replays first, then round robin from the last peer served. A
-- peer whose next frame moved in the last cycle, or in this one by a link
-- event, waits for the read of that frame's length.
procedure Select(moved : peer_flags_t);
var chosen : peer_t;
    found  : boolean;
begin
  found := false;
  for p : peer_t do
    if !found & Replaying(p) & !moved[p] then
      chosen := p;
      found := true;
    end;
  end;
  for i := 1 to PEERS do
    if !found & Waiting((last_peer + i) % PEERS) & !moved[(last_peer + i) % PEERS] then
      chosen := (last_peer + i) % PEERS;
      found := true;
    end;
  end;
  if found then
    assert HasFrame(chosen, peer[chosen].send) "released frame selected for transmission";
    assert Ready(chosen, peer[chosen].send) "frame sent before all its beats are written";
    framer.busy := true;
    framer.peer := chosen;
    framer.frame := peer[chosen].send;
    framer.length := peer[chosen].frame[peer[chosen].send].length;
    framer.first := peer[chosen].send = peer[chosen].sent;
    framer.beat := 0;
    framer.address := peer[chosen].frame[peer[chosen].send].start;
    if peer[chosen].send = peer[chosen].sent then
      peer[chosen].sent := FrameAdd(peer[chosen].sent, 1);
    end;
    peer[chosen].send := FrameAdd(peer[chosen].send, 1);
    start_wait[chosen] := true;
    last_peer := chosen;
  end;
end;

-- One beat read for the MAC, checked against the beat written there
procedure ReadBeat(var read_bank : bank_t);
var content : content_t;
begin
  assert peer[framer.peer].pages > 0 "beat read from a page that the peer no longer holds";
  assert CountIn(PageOf(framer.address), peer[framer.peer].head, peer[framer.peer].pages) = 1
    "beat read from a page that the peer no longer holds";
  content := memory[framer.address.page][framer.address.offset];
  assert content.peer = framer.peer & content.frame = framer.frame & content.beat = framer.beat
    "beat read is not the one written for the frame";
  read_bank := BankOf(framer.address);
  if framer.beat + 1 = framer.length then
    undefine framer;
    framer.busy := false;
  else
    framer.beat := framer.beat + 1;
    framer.address := NextAddress(framer.address);
  end;
end;

procedure Framer(ready : boolean; moved : peer_flags_t; var read_bank : bank_t);
begin
  undefine read_bank;
  if !ready then
    return;
  end;
  if !framer.busy then
    Select(moved);
  end;
  if framer.busy then
    ReadBeat(read_bank);
  end;
end;

-- Write queue: the oldest beat whose bank the read leaves free
procedure WriteQueue(read_bank : bank_t);
var
  issued : boolean;
  entry  : queue_entry_t;
  p      : peer_t;
  f      : frame_t;
begin
  issued := false;
  for i := 0 to QUEUE_DEPTH - 1 do
    if !issued & i < queue_count then
      if isundefined(read_bank) | BankOf(queue[i].address) != read_bank then
        entry := queue[i];
        issued := true;
        for j := 0 to QUEUE_DEPTH - 2 do
          if j >= i & j + 1 < queue_count then
            queue[j] := queue[j + 1];
          end;
        end;
        undefine queue[queue_count - 1];
        queue_count := queue_count - 1;
      end;
    end;
  end;
  if issued then
    memory[entry.address.page][entry.address.offset] := entry.content;
    p := entry.content.peer;
    f := entry.content.frame;
    peer[p].frame[f].written := peer[p].frame[f].written + 1;
  end;
end;

-- Packer beat for a peer, which opens a frame when none is open
function Open(p : peer_t) : boolean;
begin
  return peer[p].frames > 0
       & !peer[p].frame[FrameAdd(peer[p].oldest, peer[p].frames - 1)].closed;
end;

function BeatAllowed(p : peer_t; last : boolean) : boolean;
var f : frame_t;
begin
  if !peer[p].enabled | peer[p].flushing | queue_count = QUEUE_DEPTH then
    return false;
  end;
  if Open(p) then
    f := FrameAdd(peer[p].oldest, peer[p].frames - 1);
    if !last & peer[p].frame[f].length = FRAME_BEATS - 1 then
      return false;
    end;
  else
    if peer[p].frames = FRAME_LIMIT | !ReplayRoom(p) then
      return false;
    end;
    if !last & FRAME_BEATS = 1 then
      return false;
    end;
  end;
  return !NeedsPage(p) | (MayTakePage(p) & pop_wait = 0);
end;

procedure PackerBeat(p : peer_t; last : boolean);
var
  f       : frame_t;
  content : content_t;
begin
  if NeedsPage(p) then
    TakePage(p);
  end;
  if Open(p) then
    f := FrameAdd(peer[p].oldest, peer[p].frames - 1);
    peer[p].frame[f].length := peer[p].frame[f].length + 1;
  else
    f := FrameAdd(peer[p].oldest, peer[p].frames);
    peer[p].frames := peer[p].frames + 1;
    peer[p].frame[f].start := peer[p].write;
    peer[p].frame[f].length := 1;
    peer[p].frame[f].written := 0;
  end;
  peer[p].frame[f].closed := last;

  content.peer := p;
  content.frame := f;
  content.beat := peer[p].frame[f].length - 1;
  queue[queue_count].address := peer[p].write;
  queue[queue_count].content := content;
  queue_count := queue_count + 1;

  if peer[p].write.offset = PAGE_BEATS - 1 then
    undefine peer[p].write;
  else
    peer[p].write.offset := peer[p].write.offset + 1;
  end;
end;

ruleset
  event : event_t; event_peer : peer_t; count : 0..FRAME_LIMIT;
  beat : boolean; beat_peer : peer_t; last : boolean;
  ready : boolean
do
  rule "cycle"
    EventAllowed(event, event_peer, count)
    & (beat | (beat_peer = 0 & !last))
    & (!beat | BeatAllowed(beat_peer, last))
  ==>
  var read_bank : bank_t;
      moved     : peer_flags_t;
      releasing : peer_flags_t;
      send_was  : frame_t;
  begin
    -- waits count down at the start of the cycle
    if pop_wait > 0 then
      pop_wait := pop_wait - 1;
    end;
    for p : peer_t do
      releasing[p] := release_wait[p] = 0;
      if release_wait[p] > 0 then
        release_wait[p] := release_wait[p] - 1;
      end;
      moved[p] := start_wait[p];
      start_wait[p] := false;
    end;

    -- the packer input is sampled at the start of the cycle
    send_was := peer[event_peer].send;
    LinkEvent(event, event_peer, count);
    if peer[event_peer].send != send_was then
      moved[event_peer] := true;
    end;
    Framer(ready, moved, read_bank);
    WriteQueue(read_bank);
    if beat then
      PackerBeat(beat_peer, last);
    end;
    for p : peer_t do
      ReleasePages(p, releasing[p]);
      FinishFlush(p);
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Each page is on the free list or in one chain, exactly once
function Owners(page : page_t) : 0..PEERS+1;
var total : 0..PEERS+1;
begin
  total := 0;
  if free_count > 0 then
    total := CountIn(page, free_head, free_count);
  end;
  for p : peer_t do
    if peer[p].pages > 0 then
      total := total + CountIn(page, peer[p].head, peer[p].pages);
    end;
  end;
  return total;
end;

invariant "every page owned once"
  forall page : page_t do Owners(page) = 1 end;

invariant "page cap held"
  forall p : peer_t do peer[p].pages <= PAGE_CAP end;

liveness "every page returns to the pool"
  free_count = PAGES & queue_count = 0 & !framer.busy;
