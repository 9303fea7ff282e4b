-- ============================================================================
-- replay.m  Replay buffer pipeline, one clock cycle per rule
-- ============================================================================

-- Each rule firing is one clock cycle with one choice of inputs: a packer
-- beat, a link event from the receive side and the MAC ready level. The
-- buffer, the page tables and the go-back-N state are scaled down, and the
-- checker state records the owner of every beat written.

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
  FRAME_MODULUS  : 4;

  -- Rule that the model found necessary. Set to false, pages are held
  -- only by unacknowledged frames and by a flushed peer's current frame.
  READ_HOLDS_PAGE : false;

type
  peer_t    : 0..PEERS-1;
  page_t    : 0..PAGES-1;
  offset_t  : 0..PAGE_BEATS-1;
  address_t : 0..PAGES*PAGE_BEATS-1;
  bank_t    : 0..BANKS-1;
  beat_t    : 0..FRAME_BEATS-1;
  length_t  : 1..FRAME_BEATS;
  frame_t   : 0..FRAME_MODULUS-1;
  held_t    : 0..FRAME_LIMIT;
  pages_t   : 0..PAGES;
  depth_t   : 0..QUEUE_DEPTH;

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

  framer_t : record
    busy    : boolean;
    peer    : peer_t;
    frame   : frame_t;
    beat    : beat_t;
    address : address_t;
  end;

  event_t : enum { NO_EVENT, ACK, NAK, TIMEOUT, DISABLE, ENABLE };

var
  peer      : array [peer_t] of peer_state_t;
  next_page : array [page_t] of page_t;
  free_head : page_t;
  free_count : pages_t;
  queue      : array [0..QUEUE_DEPTH-1] of queue_entry_t;
  queue_count : depth_t;
  framer     : framer_t;
  last_peer  : peer_t;
  memory     : array [address_t] of content_t;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function PageOf(address : address_t) : page_t;
begin
  return address / PAGE_BEATS;
end;

function OffsetOf(address : address_t) : offset_t;
begin
  return address % PAGE_BEATS;
end;

function BankOf(address : address_t) : bank_t;
begin
  return address % BANKS;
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
begin
  if OffsetOf(address) = PAGE_BEATS - 1 then
    return next_page[PageOf(address)] * PAGE_BEATS;
  end;
  return address + 1;
end;

-- ============================================================================
-- Pages
-- ============================================================================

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

-- Pages that a maximum frame needs from the current write position
function PagesForFrame(p : peer_t) : pages_t;
var room : 0..PAGE_BEATS;
begin
  if peer[p].pages = 0 then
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
  page := free_head;
  free_head := next_page[page];
  free_count := free_count - 1;
  if free_count = 0 then
    undefine free_head;
  end;
  undefine next_page[page];
  if peer[p].pages = 0 then
    peer[p].head := page;
  else
    next_page[peer[p].tail] := page;
  end;
  peer[p].tail := page;
  peer[p].pages := peer[p].pages + 1;
  peer[p].write := page * PAGE_BEATS;
end;

procedure ReturnPage(page : page_t);
begin
  for a : address_t do
    if PageOf(a) = page then
      undefine memory[a];
    end;
  end;
  if free_count = 0 then
    undefine next_page[page];
  else
    next_page[page] := free_head;
  end;
  free_head := page;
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
    if i < peer[p].frame[framer.frame].length - framer.beat then
      if PageOf(address) = page then
        return true;
      end;
      if i + 1 < peer[p].frame[framer.frame].length - framer.beat then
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

-- Every page before the oldest unacknowledged frame, or before the write
-- position when no frame is held, goes back to the pool.
procedure ReleasePages(p : peer_t);
var
  keep  : page_t;
  done  : boolean;
begin
  if peer[p].pages = 0 then
    return;
  end;
  if peer[p].frames > 0 then
    keep := PageOf(peer[p].frame[peer[p].oldest].start);
  else
    keep := PageOf(peer[p].write);
  end;
  done := false;
  for i := 1 to PAGES do
    if !done & peer[p].pages > 0 then
      if peer[p].head = keep & !(peer[p].frames = 0 & OffsetOf(peer[p].write) = 0
                                  & peer[p].pages = 1 & peer[p].write = keep * PAGE_BEATS
                                  & false) then
        done := true;
      elsif READ_HOLDS_PAGE & ReadHolds(p, peer[p].head) then
        done := true;
      else
        ReturnHead(p);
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
  if peer[p].flushing & !(framer.busy & framer.peer = p) & !WriteQueued(p) then
    while peer[p].pages > 0 do
      ReturnHead(p);
    end;
    undefine peer[p].frame;
    peer[p].frames := 0;
    peer[p].send := peer[p].oldest;
    peer[p].sent := peer[p].oldest;
    peer[p].flushing := false;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "every peer enabled, every page free"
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
  for page : page_t do
    if page < PAGES - 1 then
      next_page[page] := page + 1;
    else
      undefine next_page[page];
    end;
  end;
  free_head := 0;
  free_count := PAGES;
  undefine queue;
  queue_count := 0;
  undefine framer;
  framer.busy := false;
  last_peer := PEERS - 1;
  undefine memory;
end;
