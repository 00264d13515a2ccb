-- ============================================================================
-- chain.m : record chain and event assembly messages
-- ============================================================================

-- Reduced size: 2 ports of 1 link, 3 event slots, windows 1 and 2, records
-- of 2 to 1 + w words (regions of 4 and 6 words) and a 12-word ring. Each
-- port has 2 capture slots, an own queue of 1 record and one register per
-- chain hop. Frame contents, CRC, time-outs, resets and the readout are left
-- out, and the reader takes a whole event in one step.

const
  PORTS          : 2;
  LINKS_PER_PORT : 1;
  LINKS          : PORTS * LINKS_PER_PORT;
  SLOTS          : 3;
  EVENT_IDS      : 2 * SLOTS;
  CAPTURE_SLOTS  : 2;
  OWN_QUEUE      : 1;
  MAX_WINDOW     : 2;
  MAX_LENGTH     : 1 + MAX_WINDOW;
  MAX_REGION     : LINKS * MAX_LENGTH;
  RING           : 12;

  -- Fault variants, each of which must make the run fail: 0 is the design,
  -- 1 writes in arrival order at one write pointer (R1), 2 sizes records by
  -- the current window instead of the token's (R6), 3 lets the merge switch
  -- inside a record.
  FAULT          : 0;

type
  PortId     : 0..PORTS-1;
  LocalLink  : 0..LINKS_PER_PORT-1;
  LinkId     : 0..LINKS-1;
  SlotId     : 0..SLOTS-1;
  EventId    : 0..EVENT_IDS-1;
  Window     : 1..MAX_WINDOW;
  Length     : 2..MAX_LENGTH;
  WordIndex  : 0..MAX_LENGTH-1;
  Address    : 0..RING-1;
  Fill       : 0..MAX_REGION;
  RingCount  : 0..RING;
  SlotCount  : 0..SLOTS;
  TokenCount : 0..CAPTURE_SLOTS;
  QueueCount : 0..OWN_QUEUE;

  Token : record
    event  : EventId;
    window : Window;
  end;

  QueuedRecord : record
    event  : EventId;
    link   : LinkId;
    window : Window;
    length : Length;
  end;

  Word : record
    event  : EventId;
    link   : LinkId;
    window : Window;
    index  : WordIndex;
    last   : boolean;
  end;

  Grant : enum { GRANT_NONE, GRANT_OWN, GRANT_UP };

  Port : record
    tokens        : array [0..CAPTURE_SLOTS-1] of Token;
    token_count   : TokenCount;
    format_link   : LocalLink;
    queue         : array [0..OWN_QUEUE-1] of QueuedRecord;
    queue_count   : QueueCount;
    grant         : Grant;
    sent          : WordIndex;
    upstream_run  : PortId;
  end;

  Slot : record
    valid   : boolean;
    event   : EventId;
    window  : Window;
    base    : Address;
    size    : Fill;
    fill    : Fill;
    records : 0..LINKS;
  end;

  IndexEntry : record
    start   : Address;
    length  : Length;
  end;

  RingWord : record
    event : EventId;
    link  : LinkId;
    index : WordIndex;
  end;

var
  port            : array [PortId] of Port;
  hop             : array [PortId] of Word;
  hop_valid       : array [PortId] of boolean;

  control_window  : Window;
  next_event      : EventId;
  read_event      : EventId;
  events          : SlotCount;
  head            : Address;
  free_words      : RingCount;
  write_pointer   : Address;

  slot            : array [SlotId] of Slot;
  link_count      : array [LinkId] of SlotId;
  index           : array [SlotId] of array [LinkId] of IndexEntry;
  ring            : array [Address] of RingWord;

  writer_busy     : boolean;
  writer_slot     : SlotId;
  writer_link     : LinkId;
  writer_event    : EventId;
  writer_start    : Address;
  writer_offset   : WordIndex;

-- ============================================================================
-- Helpers
-- ============================================================================

function max_length(window : Window) : Length;
begin
  return 1 + window;
end;

function region_words(window : Window) : Fill;
begin
  return LINKS * max_length(window);
end;

function slot_of(event : EventId) : SlotId;
begin
  return event % SLOTS;
end;

function next_id(event : EventId) : EventId;
begin
  return (event + 1) % EVENT_IDS;
end;

function own_ready(p : PortId) : boolean;
begin
  return port[p].queue_count > 0;
end;

-- Upstream offers a record when its hop register holds a header word
function upstream_ready(p : PortId) : boolean;
begin
  return p > 0 & hop_valid[p - 1] & hop[p - 1].index = 0;
end;

function reserved_words() : RingCount;
var total : RingCount;
begin
  total := 0;
  for s : SlotId do
    if slot[s].valid then
      total := total + slot[s].size;
    end;
  end;
  return total;
end;

function valid_slots() : SlotCount;
var total : SlotCount;
begin
  total := 0;
  for s : SlotId do
    if slot[s].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure pop_token(p : PortId);
begin
  for i : 0..CAPTURE_SLOTS-1 do
    if i < CAPTURE_SLOTS - 1 then
      port[p].tokens[i] := port[p].tokens[i + 1];
    end;
  end;
  undefine port[p].tokens[CAPTURE_SLOTS - 1];
  port[p].token_count := port[p].token_count - 1;
end;

procedure pop_record(p : PortId);
begin
  for i : 0..OWN_QUEUE-1 do
    if i < OWN_QUEUE - 1 then
      port[p].queue[i] := port[p].queue[i + 1];
    end;
  end;
  undefine port[p].queue[OWN_QUEUE - 1];
  port[p].queue_count := port[p].queue_count - 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for p : PortId do
    undefine port[p].tokens;
    port[p].token_count := 0;
    port[p].format_link := 0;
    undefine port[p].queue;
    port[p].queue_count := 0;
    port[p].grant := GRANT_NONE;
    undefine port[p].sent;
    -- Saturated, so the own queue goes first after reset
    port[p].upstream_run := p;
    undefine hop[p];
    hop_valid[p] := false;
  end;

  control_window := 1;
  next_event := 0;
  read_event := 0;
  events := 0;
  head := 0;
  free_words := RING;
  write_pointer := 0;

  for s : SlotId do
    undefine slot[s];
    slot[s].valid := false;
  end;
  for l : LinkId do
    link_count[l] := 0;
  end;
  undefine index;
  undefine ring;

  writer_busy := false;
  undefine writer_slot;
  undefine writer_link;
  undefine writer_event;
  undefine writer_start;
  undefine writer_offset;
end;

-- ============================================================================
-- Admission
-- ============================================================================

-- Software may change the window between any two admissions, so every token
-- picks its own w.
ruleset w : Window do
  rule "admit token"
    events < SLOTS & free_words >= region_words(w) &
    forall p : PortId do port[p].token_count < CAPTURE_SLOTS end
  ==>
  var s : SlotId;
  begin
    s := slot_of(next_event);
    assert !slot[s].valid "admission into a busy event slot";

    slot[s].valid := true;
    slot[s].event := next_event;
    slot[s].window := w;
    slot[s].base := head;
    slot[s].size := region_words(w);
    slot[s].fill := 0;
    slot[s].records := 0;
    head := (head + region_words(w)) % RING;
    free_words := free_words - region_words(w);
    events := events + 1;
    control_window := w;

    for p : PortId do
      port[p].tokens[port[p].token_count].event := next_event;
      port[p].tokens[port[p].token_count].window := w;
      port[p].token_count := port[p].token_count + 1;
    end;
    next_event := next_id(next_event);
  end;
end;

-- ============================================================================
-- Ports
-- ============================================================================

-- The oldest capture slot closes and its links are formatted in link order.
-- A record enters the own queue only when the whole record fits.
ruleset p : PortId; length : Length do
  rule "format record"
    port[p].token_count > 0 & port[p].queue_count < OWN_QUEUE &
    length <= max_length(FAULT = 2 ? control_window : port[p].tokens[0].window)
  ==>
  var q : QueueCount;
  begin
    q := port[p].queue_count;
    port[p].queue[q].event := port[p].tokens[0].event;
    port[p].queue[q].link := p * LINKS_PER_PORT + port[p].format_link;
    port[p].queue[q].window :=
      (FAULT = 2 ? control_window : port[p].tokens[0].window);
    port[p].queue[q].length := length;
    port[p].queue_count := q + 1;

    if port[p].format_link = LINKS_PER_PORT - 1 then
      port[p].format_link := 0;
      pop_token(p);
    else
      port[p].format_link := port[p].format_link + 1;
    end;
  end;
end;

-- Grant at a record boundary: own queue one record, then up to port_index
-- upstream records, then own again. A side with nothing to send is skipped.
ruleset p : PortId do
  rule "grant at record boundary"
    (port[p].grant = GRANT_NONE | (FAULT = 3 & port[p].grant = GRANT_OWN)) &
    (own_ready(p) | upstream_ready(p))
  ==>
  begin
    if own_ready(p) & (port[p].upstream_run = p | !upstream_ready(p)) then
      if port[p].grant = GRANT_NONE then
        port[p].sent := 0;
      end;
      port[p].grant := GRANT_OWN;
      port[p].upstream_run := 0;
    else
      port[p].grant := GRANT_UP;
      if port[p].upstream_run < p then
        port[p].upstream_run := port[p].upstream_run + 1;
      end;
    end;
  end;

  rule "send own word"
    port[p].grant = GRANT_OWN & !hop_valid[p]
  ==>
  var r : QueuedRecord;
  begin
    r := port[p].queue[0];
    hop[p].event := r.event;
    hop[p].link := r.link;
    hop[p].window := r.window;
    hop[p].index := port[p].sent;
    hop[p].last := port[p].sent = r.length - 1;
    hop_valid[p] := true;

    if port[p].sent = r.length - 1 then
      pop_record(p);
      port[p].grant := GRANT_NONE;
      undefine port[p].sent;
    else
      port[p].sent := port[p].sent + 1;
    end;
  end;

  rule "forward upstream word"
    p > 0 & port[p].grant = GRANT_UP & hop_valid[p - 1] & !hop_valid[p]
  ==>
  begin
    hop[p] := hop[p - 1];
    hop_valid[p] := true;
    if hop[p - 1].last then
      port[p].grant := GRANT_NONE;
    end;
    undefine hop[p - 1];
    hop_valid[p - 1] := false;
  end;
end;

-- ============================================================================
-- Record writer
-- ============================================================================

rule "write word"
  hop_valid[PORTS - 1]
==>
var word : Word;
var s : SlotId;
var address : Address;
var offset : Address;
begin
  word := hop[PORTS - 1];
  undefine hop[PORTS - 1];
  hop_valid[PORTS - 1] := false;

  -- Header: the per-link record count names the event slot
  if !writer_busy then
    if word.index != 0 then
      error "payload word without a header";
    end;
    s := link_count[word.link];
    if !slot[s].valid then
      error "record for an event slot with no admitted event";
    end;
    if slot[s].event != word.event then
      error "record event differs from its slot (per-link order)";
    end;
    if slot[s].window != word.window then
      error "record window differs from its event";
    end;
    writer_busy := true;
    writer_slot := s;
    writer_link := word.link;
    writer_event := word.event;
    writer_offset := 0;
    if FAULT = 1 then
      writer_start := write_pointer;
    else
      writer_start := (slot[s].base + slot[s].fill) % RING;
    end;
  else
    if word.event != writer_event | word.link != writer_link |
       word.index != writer_offset + 1 then
      error "word of another record inside a record";
    end;
    writer_offset := writer_offset + 1;
  end;

  -- Ownership and region
  s := writer_slot;
  address := (writer_start + writer_offset) % RING;
  offset := (address + RING - slot[s].base) % RING;
  assert slot[s].fill + writer_offset < slot[s].size
    "record overruns its event region";
  if FAULT != 1 then
    assert offset < slot[s].size "word written outside its event region";
  end;
  assert isundefined(ring[address].event)
    "word written over live data of an unread event";
  ring[address].event := word.event;
  ring[address].link := word.link;
  ring[address].index := word.index;
  write_pointer := (write_pointer + 1) % RING;

  -- Trailer: index entry, fill and per-link count
  if word.last then
    index[s][word.link].start := writer_start;
    index[s][word.link].length := word.index + 1;
    slot[s].fill := slot[s].fill + word.index + 1;
    slot[s].records := slot[s].records + 1;
    link_count[word.link] := (link_count[word.link] + 1) % SLOTS;
    writer_busy := false;
    undefine writer_slot;
    undefine writer_link;
    undefine writer_event;
    undefine writer_start;
    undefine writer_offset;
  end;
end;

-- ============================================================================
-- Event reader
-- ============================================================================

-- The oldest event is read once all its records are in, then its region and
-- slot are freed in event order.
rule "read oldest event"
  slot[slot_of(read_event)].valid &
  slot[slot_of(read_event)].records = LINKS
==>
var s : SlotId;
var address : Address;
begin
  s := slot_of(read_event);
  assert slot[s].event = read_event "events read out of order";
  assert slot[s].base = (head + free_words) % RING
    "region freed out of event order";

  for l : LinkId do
    assert !isundefined(index[s][l].start)
      "index entry read before it is written";
    for i := 0 to index[s][l].length - 1 do
      address := (index[s][l].start + i) % RING;
      assert !isundefined(ring[address].event) &
             ring[address].event = read_event &
             ring[address].link = l &
             ring[address].index = i
        "word read differs from the word written";
      undefine ring[address];
    end;
  end;

  free_words := free_words + slot[s].size;
  events := events - 1;
  undefine index[s];
  undefine slot[s];
  slot[s].valid := false;
  read_event := next_id(read_event);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ring space adds up"
  free_words + reserved_words() = RING;

invariant "event count matches the slots"
  events = valid_slots();

-- From every state the builder can still drain every admitted event
liveness "every admitted event is read"
  events = 0;

-- Collisions the run must reach
cover "region wraps past the ring end"
  exists s : SlotId do slot[s].valid & slot[s].base + slot[s].size > RING end;

cover "link 1 two events ahead of link 0"
  link_count[1] = (link_count[0] + 2) % SLOTS;

cover "window change with tokens in flight"
  exists s : SlotId do exists t : SlotId do
    slot[s].valid & slot[t].valid & slot[s].window != slot[t].window &
    slot[s].records < LINKS & slot[t].records < LINKS
  end end;

cover "capture slots full while the ring has room"
  exists p : PortId do port[p].token_count = CAPTURE_SLOTS end &
  events < SLOTS & free_words >= region_words(1);
