-- ============================================================================
-- builder.m : event builder pipeline, cycle by cycle
-- ============================================================================

-- One rule firing is one core cycle of event_writer, event_slots,
-- event_reader, the input registers of bank_array and index_array, the
-- release from event_packer and the admission path of trigger_control.
-- Reduced size: 2 links, 2 event slots, one window (w = 1), records of 2 or
-- 3 words, regions of 6 words in a 14-word ring of 2 banks, one index RAM
-- and an index queue of 1 entry, shorter than the entries of one event as in
-- the design. The chain input, the due tokens, the window register and the
-- readout back-pressure are free inputs. A record reaches the writer without
-- gaps, since sink_ready stays high. Word contents, CRC, status and frames
-- fields, the readout FIFO and resets are left out.

const
  LINKS       : 2;
  SLOTS       : 2;
  EVENT_IDS   : 2 * SLOTS;
  MAX_WINDOW  : 1;
  MAX_LENGTH  : 2 + MAX_WINDOW;
  MAX_REGION  : LINKS * MAX_LENGTH;
  RING        : 14;
  BANKS       : 2;
  QUEUE       : 1;
  ADMIT_GAP   : 4;

  -- Fault variants, each of which must make the run fail: 0 is the design,
  -- 1 writes the slot pointer back one stage late, 2 releases the region at
  -- the issue of the last record word, 3 lets a bank read win over a write,
  -- 4 lets an index read win over a write. ADMIT_GAP 3 and QUEUE 2 must
  -- fail too.
  FAULT       : 0;

type
  LinkId      : 0..LINKS-1;
  LinkCount   : 0..LINKS;
  SlotId      : 0..SLOTS-1;
  SlotCount   : 0..SLOTS;
  EventId     : 0..EVENT_IDS-1;
  Window      : 1..MAX_WINDOW;
  Length      : 2..MAX_LENGTH;
  WordIndex   : 0..MAX_LENGTH-1;
  Address     : 0..RING-1;
  BankId      : 0..BANKS-1;
  Fill        : 0..MAX_REGION;
  RingCount   : 0..RING;
  QueueCount  : 0..QUEUE;
  QueueIndex  : 0..QUEUE-1;
  Holdoff     : 0..ADMIT_GAP-1;

  -- A ring word and an index entry carry the record they belong to, so
  -- that every read can be checked
  Tag : record
    event : EventId;
    link  : LinkId;
    index : WordIndex;
  end;

  Entry : record
    event  : EventId;
    link   : LinkId;
    start  : Address;
    length : Length;
  end;

  IssueState : enum { ISSUE_HEADER, ISSUE_RECORDS, ISSUE_PAD, ISSUE_TRAILER };

var
  -- trigger_control: status registers, decision and broadcast
  holdoff         : Holdoff;
  status_events   : SlotCount;
  status_free     : RingCount;
  room            : boolean;
  room_window     : Window;
  next_event      : EventId;
  admit_valid     : boolean;
  admit_event     : EventId;
  admit_window    : Window;

  -- Chain input: event of the next record of each link
  in_next         : array [LinkId] of EventId;
  in_busy         : boolean;
  in_link         : LinkId;
  in_event        : EventId;
  in_length       : Length;
  in_index        : WordIndex;

  -- event_slots
  slot_valid      : array [SlotId] of boolean;
  slot_event      : array [SlotId] of EventId;
  slot_base       : array [SlotId] of Address;
  slot_size       : array [SlotId] of Fill;
  slot_pointer    : array [SlotId] of Address;
  slot_records    : array [SlotId] of LinkCount;
  slot_read       : array [SlotId] of Fill;
  head            : Address;
  free_words      : RingCount;
  events          : SlotCount;
  oldest_event    : EventId;

  -- event_writer: per-link count, stage B, stage C
  link_count      : array [LinkId] of SlotId;
  b_valid         : boolean;
  b_tag           : Tag;
  b_last          : boolean;
  b_slot          : SlotId;
  next_address    : Address;
  c_valid         : boolean;
  c_tag           : Tag;
  c_last          : boolean;
  c_slot          : SlotId;
  c_address       : Address;
  record_start    : Address;

  -- RAM input registers and the RAMs
  bank_write      : boolean;
  bank_write_at   : Address;
  bank_write_tag  : Tag;
  bank_read       : boolean;
  bank_read_at    : Address;
  bank_read_tag   : Tag;
  bank_read_slot  : SlotId;
  index_write     : boolean;
  index_write_at  : SlotId;
  index_write_of  : Entry;
  bank            : array [Address] of Tag;
  index           : array [SlotId] of array [LinkId] of Entry;

  -- event_reader: index fetch and queue
  fetch_slot      : SlotId;
  fetch_link      : LinkId;
  fetch_1         : boolean;
  fetch_1_slot    : SlotId;
  fetch_1_link    : LinkId;
  fetch_2         : boolean;
  fetch_2_entry   : Entry;
  queue           : array [QueueIndex] of Entry;
  queue_count     : QueueCount;

  -- event_reader: word issue
  issue_state     : IssueState;
  issue_event     : EventId;
  records_done    : LinkCount;
  record_valid    : boolean;
  record_entry    : Entry;
  record_index    : WordIndex;

  -- event_packer: trailer on its way to the release
  trailer         : array [1..3] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function slot_of(event : EventId) : SlotId;
begin
  return event % SLOTS;
end;

function region_words(window : Window) : Fill;
begin
  return LINKS * (2 + window);
end;

function bank_of(address : Address) : BankId;
begin
  return address % BANKS;
end;

function complete(s : SlotId) : boolean;
begin
  return slot_valid[s] & slot_records[s] = LINKS;
end;

-- A link can start its next record once the event is in the slot table
function can_send(l : LinkId) : boolean;
begin
  return slot_valid[slot_of(in_next[l])] &
         slot_event[slot_of(in_next[l])] = in_next[l];
end;

function max_length(l : LinkId) : Length;
begin
  return slot_size[slot_of(in_next[l])] / LINKS;
end;

function reserved_words() : RingCount;
var total : RingCount;
begin
  total := 0;
  for s : SlotId do
    if slot_valid[s] then
      total := total + slot_size[s];
    end;
  end;
  return total;
end;

procedure pop_queue();
begin
  for i : QueueIndex do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

-- Region and slot go back in event order
procedure release(s : SlotId);
begin
  assert slot_read[s] = (slot_pointer[s] + RING - slot_base[s]) % RING &
         !(bank_read & bank_read_slot = s)
    "region freed before its last word is read";
  for i := 0 to slot_size[s] - 1 do
    undefine bank[(slot_base[s] + i) % RING];
  end;
  undefine index[s];
  free_words := free_words + slot_size[s];
  events := events - 1;
  slot_valid[s] := false;
  undefine slot_event[s];
  undefine slot_base[s];
  undefine slot_size[s];
  undefine slot_pointer[s];
  undefine slot_records[s];
  undefine slot_read[s];
  oldest_event := (oldest_event + 1) % EVENT_IDS;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  holdoff := 0;
  status_events := 0;
  status_free := RING;
  room := true;
  room_window := 1;
  next_event := 0;
  admit_valid := false;
  undefine admit_event;
  undefine admit_window;

  for l : LinkId do
    in_next[l] := 0;
    link_count[l] := 0;
  end;
  in_busy := false;
  undefine in_link;
  undefine in_event;
  undefine in_length;
  undefine in_index;

  for s : SlotId do
    slot_valid[s] := false;
    undefine slot_event[s];
    undefine slot_base[s];
    undefine slot_size[s];
    undefine slot_pointer[s];
    undefine slot_records[s];
    undefine slot_read[s];
  end;
  head := 0;
  free_words := RING;
  events := 0;
  oldest_event := 0;

  b_valid := false;
  undefine b_tag;
  undefine b_last;
  undefine b_slot;
  undefine next_address;
  c_valid := false;
  undefine c_tag;
  undefine c_last;
  undefine c_slot;
  undefine c_address;
  undefine record_start;

  bank_write := false;
  undefine bank_write_at;
  undefine bank_write_tag;
  bank_read := false;
  undefine bank_read_at;
  undefine bank_read_tag;
  undefine bank_read_slot;
  index_write := false;
  undefine index_write_at;
  undefine index_write_of;
  undefine bank;
  undefine index;

  fetch_slot := 0;
  fetch_link := 0;
  fetch_1 := false;
  undefine fetch_1_slot;
  undefine fetch_1_link;
  fetch_2 := false;
  undefine fetch_2_entry;
  undefine queue;
  queue_count := 0;

  issue_state := ISSUE_HEADER;
  issue_event := 0;
  records_done := 0;
  record_valid := false;
  undefine record_entry;
  undefine record_index;

  for i := 1 to 3 do
    trailer[i] := false;
  end;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- Inputs of the cycle: a chain word (a new record names its link and
-- length), a due token, the window register and a readout stall. Inputs that
-- have no effect take their first value, so that each choice fires once.
ruleset send : boolean; link : LinkId; length : Length;
        take : boolean; window : Window; stall : boolean do
rule "cycle"
  ((send & !in_busy) -> (can_send(link) & length <= max_length(link))) &
  ((!send | in_busy) -> (link = 0 & length = 2)) &
  (in_busy -> send) &
  (take -> holdoff = 0)
==>
var word_valid    : boolean;
var word          : Tag;
var word_last     : boolean;
var address       : Address;
var write_request : boolean;
var index_request : boolean;
var done_slot     : SlotId;
var done          : boolean;
var fetch_go      : boolean;
var head_entry    : Entry;
var current       : Entry;
var current_index : WordIndex;
var candidate     : boolean;
var bank_busy     : boolean;
var issue         : boolean;
var pop           : boolean;
var admit         : boolean;
var releasing     : boolean;
var events_now    : SlotCount;
var free_now      : RingCount;
var a_slot        : SlotId;
var s             : SlotId;
begin

  -- ==========================================================================
  -- Values of this cycle, from the registers
  -- ==========================================================================

  -- Chain word
  word_valid := send;
  word_last := false;
  undefine word;
  if send then
    if !in_busy then
      in_busy := true;
      in_link := link;
      in_event := in_next[link];
      in_length := length;
      in_index := 0;
      in_next[link] := (in_next[link] + 1) % EVENT_IDS;
    else
      in_index := in_index + 1;
    end;
    word.event := in_event;
    word.link := in_link;
    word.index := in_index;
    word_last := in_index = in_length - 1;
    if word_last then
      in_busy := false;
      undefine in_link;
      undefine in_event;
      undefine in_length;
      undefine in_index;
    end;
  end;

  -- Stage C requests: bank write, index entry, record done
  write_request := c_valid;
  index_request := c_valid & c_last;

  -- Index fetch: waits while the writer requests the index RAM
  fetch_go := complete(fetch_slot) &
              queue_count + (fetch_1 ? 1 : 0) + (fetch_2 ? 1 : 0) < QUEUE &
              !(index_request & FAULT != 4);

  -- Word issue: the record comes from its registers or the queue head
  undefine head_entry;
  if queue_count > 0 then
    head_entry := queue[0];
  end;
  undefine current;
  undefine current_index;
  if record_valid then
    current := record_entry;
    current_index := record_index;
  elsif queue_count > 0 then
    current := head_entry;
    current_index := 0;
  end;

  switch issue_state
  case ISSUE_HEADER:
    candidate := complete(slot_of(issue_event));
  case ISSUE_RECORDS:
    candidate := record_valid | queue_count > 0;
  else
    candidate := true;
  end;

  bank_busy := issue_state = ISSUE_RECORDS & candidate & write_request &
               bank_of((current.start + current_index) % RING) =
                 bank_of(c_address) &
               FAULT != 3;
  issue := candidate & !stall & !bank_busy;
  pop := issue & issue_state = ISSUE_RECORDS & !record_valid;

  -- Builder status as registered at the start of the cycle
  events_now := events;
  free_now := free_words;

  -- Release by the trailer leaving the packer
  releasing := trailer[3] & FAULT != 2;

  -- Admission decision
  admit := take & room;

  -- ==========================================================================
  -- RAM operations of the requests registered last cycle
  -- ==========================================================================

  if bank_write & bank_read then
    assert bank_of(bank_write_at) != bank_of(bank_read_at) | FAULT = 3
      "bank read and write in one cycle";
  end;
  if bank_write then
    assert isundefined(bank[bank_write_at].event)
      "word written over live data of an unread event";
    bank[bank_write_at] := bank_write_tag;
  end;
  if bank_read then
    if FAULT = 3 & bank_write & bank_of(bank_write_at) = bank_of(bank_read_at) then
      -- The read took the bank, so the write is lost
      undefine bank[bank_write_at];
    end;
    assert !isundefined(bank[bank_read_at].event) &
           bank[bank_read_at] = bank_read_tag
      "word read differs from the word written";
    slot_read[bank_read_slot] := slot_read[bank_read_slot] + 1;
  end;

  if index_write & fetch_1 then
    assert FAULT = 4 "index RAM read and write in one cycle";
  end;
  if index_write then
    assert isundefined(index[index_write_at][index_write_of.link].start)
      "index entry written over a live entry";
    index[index_write_at][index_write_of.link] := index_write_of;
  end;
  if fetch_1 then
    if FAULT = 4 & index_write then
      undefine index[index_write_at][index_write_of.link];
    end;
    assert !isundefined(index[fetch_1_slot][fetch_1_link].start) &
           index[fetch_1_slot][fetch_1_link].event = slot_event[fetch_1_slot]
      "index entry read before it is written";
  end;

  -- ==========================================================================
  -- Register updates
  -- ==========================================================================

  -- RAM input registers
  bank_write := write_request;
  undefine bank_write_at;
  undefine bank_write_tag;
  if write_request then
    bank_write_at := c_address;
    bank_write_tag := c_tag;
  end;
  bank_read := issue & issue_state = ISSUE_RECORDS;
  undefine bank_read_at;
  undefine bank_read_tag;
  undefine bank_read_slot;
  if bank_read then
    bank_read_at := (current.start + current_index) % RING;
    bank_read_tag.event := issue_event;
    bank_read_tag.link := current.link;
    bank_read_tag.index := current_index;
    bank_read_slot := slot_of(issue_event);
    assert current.event = issue_event & current.link = records_done
      "record taken out of link order";
  end;
  index_write := index_request;
  undefine index_write_at;
  undefine index_write_of;
  if index_request then
    index_write_at := c_slot;
    index_write_of.event := c_tag.event;
    index_write_of.link := c_tag.link;
    index_write_of.start := (c_tag.index = 0 ? c_address : record_start);
    index_write_of.length := c_tag.index + 1;
  end;

  -- Index queue: push the entry read two cycles ago, pop on issue
  if pop then
    pop_queue();
  end;
  if fetch_2 then
    queue[queue_count] := fetch_2_entry;
    queue_count := queue_count + 1;
  end;
  fetch_2 := fetch_1;
  undefine fetch_2_entry;
  if fetch_1 then
    fetch_2_entry := index[fetch_1_slot][fetch_1_link];
  end;
  fetch_1 := fetch_go;
  undefine fetch_1_slot;
  undefine fetch_1_link;
  if fetch_go then
    fetch_1_slot := fetch_slot;
    fetch_1_link := fetch_link;
    if fetch_link = LINKS - 1 then
      fetch_link := 0;
      fetch_slot := (fetch_slot + 1) % SLOTS;
    else
      fetch_link := fetch_link + 1;
    end;
  end;

  -- Word issue
  for i := 3 to 2 by -1 do
    trailer[i] := trailer[i - 1];
  end;
  trailer[1] := issue & issue_state = ISSUE_TRAILER;
  if issue then
    switch issue_state
    case ISSUE_HEADER:
      issue_state := ISSUE_RECORDS;
      records_done := 0;
    case ISSUE_RECORDS:
      if current_index = current.length - 1 then
        record_valid := false;
        undefine record_entry;
        undefine record_index;
        records_done := records_done + 1;
        if records_done = LINKS then
          s := slot_of(issue_event);
          issue_state := ((slot_pointer[s] + RING - slot_base[s]) % 2 = 1) ?
                         ISSUE_PAD : ISSUE_TRAILER;
          if FAULT = 2 then
            release(s);
          end;
        end;
      else
        record_valid := true;
        record_entry := current;
        record_index := current_index + 1;
      end;
    case ISSUE_PAD:
      issue_state := ISSUE_TRAILER;
    case ISSUE_TRAILER:
      issue_state := ISSUE_HEADER;
      issue_event := (issue_event + 1) % EVENT_IDS;
      records_done := 0;
    end;
  end;


  -- Writer stage C: record start and record done
  if c_valid & c_tag.index = 0 then
    record_start := c_address;
  end;
  if c_valid & c_last then
    slot_records[c_slot] := slot_records[c_slot] + 1;
    undefine record_start;
  end;

  -- Writer stage B: address from the slot pointer at a header
  undefine address;
  if b_valid then
    if b_tag.index = 0 then
      assert slot_valid[b_slot] "record for an event slot with no event";
      assert slot_event[b_slot] = b_tag.event
        "record event differs from its slot";
      address := slot_pointer[b_slot];
    else
      address := next_address;
    end;
    assert (address + RING - slot_base[b_slot]) % RING < slot_size[b_slot]
      "record overruns its event region";
  end;

  -- The fault variant writes the pointer back after the next lookup
  if FAULT = 1 & c_valid & c_last then
    slot_pointer[c_slot] := (c_address + 1) % RING;
  end;
  if FAULT != 1 & b_valid & b_last then
    slot_pointer[b_slot] := (address + 1) % RING;
  end;

  c_valid := b_valid;
  undefine c_tag;
  undefine c_last;
  undefine c_slot;
  undefine c_address;
  if b_valid then
    c_tag := b_tag;
    c_last := b_last;
    c_slot := b_slot;
    c_address := address;
  end;
  if b_valid then
    if b_last then
      undefine next_address;
    else
      next_address := (address + 1) % RING;
    end;
  end;

  -- Writer input: slot from the per-link count, advanced at the header
  b_valid := word_valid;
  undefine b_tag;
  undefine b_last;
  if word_valid then
    b_tag := word;
    b_last := word_last;
  end;
  if word_valid & word.index = 0 then
    a_slot := link_count[word.link];
    link_count[word.link] := (link_count[word.link] + 1) % SLOTS;
    b_slot := a_slot;
  end;
  if !word_valid & !in_busy then
    undefine b_slot;
  end;

  -- Release, then allocation of the admission of the last cycle
  if releasing then
    release(slot_of(oldest_event));
  end;
  if admit_valid then
    s := slot_of(admit_event);
    assert !slot_valid[s] "admission into a busy event slot";
    assert free_words >= region_words(admit_window)
      "admission overbooks the ring";
    slot_valid[s] := true;
    slot_event[s] := admit_event;
    slot_base[s] := head;
    slot_size[s] := region_words(admit_window);
    slot_pointer[s] := head;
    slot_records[s] := 0;
    slot_read[s] := 0;
    head := (head + region_words(admit_window)) % RING;
    free_words := free_words - region_words(admit_window);
    events := events + 1;
  end;

  -- trigger_control: decision, holdoff and status registers
  admit_valid := admit;
  undefine admit_event;
  undefine admit_window;
  if admit then
    admit_event := next_event;
    admit_window := room_window;
    next_event := (next_event + 1) % EVENT_IDS;
  end;
  if take then
    holdoff := ADMIT_GAP - 1;
  elsif holdoff > 0 then
    holdoff := holdoff - 1;
  end;
  room := status_events < SLOTS & status_free >= region_words(window);
  room_window := window;
  status_events := events_now;
  status_free := free_now;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ring space adds up"
  free_words + reserved_words() = RING;

-- From every state the builder can still drain every admitted event
liveness "every admitted event is read"
  events = 0 & !admit_valid;

-- Collisions the run must reach
cover "read waits on a bank write"
  issue_state = ISSUE_RECORDS & record_valid & c_valid &
  bank_of((record_entry.start + record_index) % RING) = bank_of(c_address);

cover "index fetch waits on an index write"
  complete(fetch_slot) & queue_count = 0 & !fetch_1 & !fetch_2 &
  c_valid & c_last;

cover "index fetch runs into the next event"
  queue_count > 0 & queue[0].event != issue_event;

cover "release and allocation in one cycle"
  trailer[3] & admit_valid;

cover "region wraps past the ring end"
  exists s : SlotId do
    slot_valid[s] & slot_base[s] + slot_size[s] > RING
  end;

cover "header lookup right behind a trailer of the same slot"
  b_valid & b_tag.index = 0 & c_valid & c_last & c_slot = b_slot;
