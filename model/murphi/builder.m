-- ============================================================================
-- builder.m : event builder pipeline, cycle by cycle
-- ============================================================================

-- Reduced size: 2 links, 2 event slots, windows 1 and 2, records of 2 to
-- 2 + w words, regions of 6 and 8 words in a 14-word ring of 2 banks, and
-- one index RAM. One rule
-- firing is one core cycle. The chain input, the admissions and the readout
-- back-pressure are free inputs, limited to what the chain and
-- trigger_control can present. Word contents, CRC, the readout FIFO and
-- resets are left out.

const
  LINKS       : 2;
  SLOTS       : 2;
  EVENT_IDS   : 2 * SLOTS;
  MAX_WINDOW  : 2;
  MAX_LENGTH  : 2 + MAX_WINDOW;
  MAX_REGION  : LINKS * MAX_LENGTH;
  RING        : 14;
  BANKS       : 2;
  ADMIT_GAP   : 4;

  -- Fault variants, each of which must make the run fail: 0 is the design,
  -- 1 updates fill and counts one stage late, 2 frees the region when the
  -- last record starts, 3 lets a bank read win over a write, 4 lets an index
  -- read win over a write. ADMIT_GAP 1 must fail too.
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
  AdmitWait   : 0..ADMIT_GAP-1;

  Tag : record
    event : EventId;
    link  : LinkId;
    index : WordIndex;
  end;

  IndexEntry : record
    start  : Address;
    length : Length;
  end;

  ReaderState : enum { READ_IDLE, READ_RECORDS, READ_PAD, READ_TRAILER };

var
  -- Admission side (trigger_control)
  next_event     : EventId;
  admit_wait     : AdmitWait;
  status_events  : array [0..1] of SlotCount;
  status_free    : array [0..1] of RingCount;

  -- Chain input
  pending        : array [LinkId] of SlotCount;
  in_busy        : boolean;
  in_link        : LinkId;
  in_event       : EventId;
  in_length      : Length;
  in_index       : WordIndex;

  -- Tables
  slot_valid     : array [SlotId] of boolean;
  slot_event     : array [SlotId] of EventId;
  slot_base      : array [SlotId] of Address;
  slot_size      : array [SlotId] of Fill;
  slot_fill      : array [SlotId] of Fill;
  slot_records   : array [SlotId] of LinkCount;
  link_count     : array [LinkId] of SlotId;
  index          : array [SlotId] of array [LinkId] of IndexEntry;
  bank           : array [Address] of Tag;
  head           : Address;
  free_words     : RingCount;
  events         : SlotCount;
  read_event     : EventId;

  -- Writer: header lookup and table update stage
  writer_slot    : SlotId;
  writer_start   : Address;

  -- Writer: RAM write stage
  write_valid    : boolean;
  write_address  : Address;
  write_tag      : Tag;
  entry_valid    : boolean;
  entry_slot     : SlotId;
  entry_link     : LinkId;
  entry          : IndexEntry;
  update_valid   : boolean;
  update_slot    : SlotId;
  update_link    : LinkId;
  update_length  : Length;

  -- Reader
  reader         : ReaderState;
  fetch_link     : LinkCount;
  fetch_valid    : boolean;
  fetch_link_out : LinkId;
  fetch_entry    : IndexEntry;
  next_valid     : boolean;
  next_link      : LinkId;
  next_entry     : IndexEntry;
  current_valid  : boolean;
  current_link   : LinkId;
  current_entry  : IndexEntry;
  current_index  : WordIndex;
  words_read     : Fill;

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

-- Longest record of an admitted event, from its region size
function max_length(event : 0..2 * EVENT_IDS) : Length;
begin
  return slot_size[slot_of(event % EVENT_IDS)] / LINKS;
end;

function bank_of(address : Address) : BankId;
begin
  return address % BANKS;
end;

-- Fill, record count and per-link count at a trailer
procedure update_tables(s : SlotId; l : LinkId; length : Length);
begin
  slot_fill[s] := slot_fill[s] + length;
  slot_records[s] := slot_records[s] + 1;
  link_count[l] := (link_count[l] + 1) % SLOTS;
end;

procedure free_oldest();
var s : SlotId;
begin
  s := slot_of(read_event);
  assert words_read = slot_fill[s] & !current_valid & !next_valid &
         !fetch_valid
    "region freed before its last word is read";
  for i := 0 to slot_size[s] - 1 do
    undefine bank[(slot_base[s] + i) % RING];
  end;
  free_words := free_words + slot_size[s];
  undefine index[s];
  slot_valid[s] := false;
  undefine slot_event[s];
  undefine slot_base[s];
  undefine slot_size[s];
  undefine slot_fill[s];
  undefine slot_records[s];
  events := events - 1;
  read_event := (read_event + 1) % EVENT_IDS;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  next_event := 0;
  admit_wait := 0;
  for i := 0 to 1 do
    status_events[i] := 0;
    status_free[i] := RING;
  end;

  for l : LinkId do
    pending[l] := 0;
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
    undefine slot_fill[s];
    undefine slot_records[s];
  end;
  undefine index;
  undefine bank;
  head := 0;
  free_words := RING;
  events := 0;
  read_event := 0;

  undefine writer_slot;
  undefine writer_start;
  write_valid := false;
  undefine write_address;
  undefine write_tag;
  entry_valid := false;
  undefine entry_slot;
  undefine entry_link;
  undefine entry;
  update_valid := false;
  undefine update_slot;
  undefine update_link;
  undefine update_length;

  reader := READ_IDLE;
  fetch_link := 0;
  fetch_valid := false;
  undefine fetch_link_out;
  undefine fetch_entry;
  next_valid := false;
  undefine next_link;
  undefine next_entry;
  current_valid := false;
  undefine current_link;
  undefine current_entry;
  undefine current_index;
  words_read := 0;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- Inputs of the cycle: a chain word (a new record names its link and
-- length), an admission with its window, and a readout stall. Unused inputs
-- take their first value so that each choice fires once.
ruleset send : boolean; link : LinkId; length : Length;
        admit : boolean; window : Window; stall : boolean do
rule "cycle"
  ((send & !in_busy) -> (pending[link] > 0 &
    length <= max_length(next_event + EVENT_IDS - pending[link]))) &
  ((!send | in_busy) -> (link = 0 & length = 2)) &
  (admit -> (admit_wait = 0 & status_events[1] < SLOTS &
             status_free[1] >= region_words(window))) &
  (!admit -> window = 1)
==>
var word_valid   : boolean;
var word         : Tag;
var word_last    : boolean;
var bank_written : boolean;
var written_bank : BankId;
var written_address : Address;
var index_busy   : boolean;
var written_slot : SlotId;
var written_link : LinkId;
var s            : SlotId;
var address      : Address;
var odd          : boolean;
begin

  -- Chain word of this cycle
  word_valid := send;
  word_last := false;
  undefine word;
  if send then
    if !in_busy then
      in_busy := true;
      in_link := link;
      in_event := (next_event + EVENT_IDS - pending[link]) % EVENT_IDS;
      in_length := length;
      in_index := 0;
      pending[link] := pending[link] - 1;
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

  -- RAM write stage
  bank_written := write_valid;
  undefine written_bank;
  undefine written_address;
  if write_valid then
    written_bank := bank_of(write_address);
    written_address := write_address;
    assert isundefined(bank[write_address].event)
      "word written over live data of an unread event";
    bank[write_address] := write_tag;
  end;
  index_busy := entry_valid;
  undefine written_slot;
  undefine written_link;
  if entry_valid then
    written_slot := entry_slot;
    written_link := entry_link;
    assert isundefined(index[entry_slot][entry_link].start)
      "index entry written over a live entry";
    index[entry_slot][entry_link] := entry;
  end;
  write_valid := false;
  undefine write_address;
  undefine write_tag;
  entry_valid := false;
  undefine entry_slot;
  undefine entry_link;
  undefine entry;

  -- Reader
  s := slot_of(read_event);
  if !stall then
    switch reader
    case READ_IDLE:
      -- The event header goes out in this cycle
      if slot_valid[s] & slot_records[s] = LINKS then
        reader := READ_RECORDS;
        fetch_link := 0;
        words_read := 0;
      end;

    case READ_RECORDS:
      if !current_valid & next_valid then
        current_valid := true;
        current_link := next_link;
        current_entry := next_entry;
        current_index := 0;
        next_valid := false;
        undefine next_link;
        undefine next_entry;
        if FAULT = 2 & current_link = LINKS - 1 then
          free_oldest();
        end;
      end;

      if current_valid then
        address := (current_entry.start + current_index) % RING;
        if bank_written & bank_of(address) = written_bank & FAULT != 3 then
          -- Write has priority: the read waits one cycle
        else
          if bank_written & bank_of(address) = written_bank then
            undefine bank[written_address];
          end;
          assert !isundefined(bank[address].event) &
                 bank[address].event = read_event &
                 bank[address].link = current_link &
                 bank[address].index = current_index
            "word read differs from the word written";
          words_read := words_read + 1;
          if current_index = current_entry.length - 1 then
            current_valid := false;
            undefine current_index;
            if current_link = LINKS - 1 then
              odd := (slot_fill[s] % 2) = 1;
              reader := odd ? READ_PAD : READ_TRAILER;
            end;
            undefine current_link;
            undefine current_entry;
          else
            current_index := current_index + 1;
          end;
        end;
      end;

    case READ_PAD:
      reader := READ_TRAILER;

    case READ_TRAILER:
      if FAULT != 2 then
        free_oldest();
      end;
      reader := READ_IDLE;
      fetch_link := 0;
      words_read := 0;
    end;

    -- Index prefetch: one entry ahead of the record that streams
    if reader = READ_RECORDS & fetch_link < LINKS & !next_valid &
       !fetch_valid then
      if index_busy & FAULT != 4 then
        -- Write has priority: the read waits one cycle
      else
        if index_busy then
          undefine index[written_slot][written_link];
        end;
        assert !isundefined(index[s][fetch_link].start)
          "index entry read before it is written";
        fetch_valid := true;
        fetch_link_out := fetch_link;
        fetch_entry := index[s][fetch_link];
        fetch_link := fetch_link + 1;
      end;
    end;
  end;

  -- Writer: header lookup by per-link count, address base plus fill
  if word_valid then
    if word.index = 0 then
      writer_slot := link_count[word.link];
      assert slot_valid[writer_slot] "record for an event slot with no event";
      assert slot_event[writer_slot] = word.event
        "record event differs from its slot";
      writer_start := (slot_base[writer_slot] + slot_fill[writer_slot]) % RING;
    end;
    assert slot_fill[writer_slot] + word.index < slot_size[writer_slot]
      "record overruns its event region";
    write_valid := true;
    write_address := (writer_start + word.index) % RING;
    write_tag := word;
    if word_last then
      entry_valid := true;
      entry_slot := writer_slot;
      entry_link := word.link;
      entry.start := writer_start;
      entry.length := word.index + 1;
      if FAULT = 1 then
        update_valid := true;
        update_slot := writer_slot;
        update_link := word.link;
        update_length := word.index + 1;
      else
        update_tables(writer_slot, word.link, word.index + 1);
      end;
      undefine writer_slot;
      undefine writer_start;
    end;
  end;

  -- Late table update of the fault variant lands after this cycle's lookup
  if FAULT = 1 & update_valid & !(word_valid & word_last) then
    update_tables(update_slot, update_link, update_length);
    update_valid := false;
    undefine update_slot;
    undefine update_link;
    undefine update_length;
  end;

  -- Index data reaches the next-entry register at the end of the cycle
  if fetch_valid & !next_valid then
    next_valid := true;
    next_link := fetch_link_out;
    next_entry := fetch_entry;
    fetch_valid := false;
    undefine fetch_link_out;
    undefine fetch_entry;
  end;

  -- Admission allocates the region at the head
  if admit then
    s := slot_of(next_event);
    assert !slot_valid[s] "admission into a busy event slot";
    assert free_words >= region_words(window) "admission overbooks the ring";
    slot_valid[s] := true;
    slot_event[s] := next_event;
    slot_base[s] := head;
    slot_size[s] := region_words(window);
    slot_fill[s] := 0;
    slot_records[s] := 0;
    head := (head + region_words(window)) % RING;
    free_words := free_words - region_words(window);
    events := events + 1;
    for l : LinkId do
      pending[l] := pending[l] + 1;
    end;
    next_event := (next_event + 1) % EVENT_IDS;
    admit_wait := ADMIT_GAP - 1;
  elsif admit_wait > 0 then
    admit_wait := admit_wait - 1;
  end;

  -- Status registers towards trigger_control, two stages
  status_events[1] := status_events[0];
  status_free[1] := status_free[0];
  status_events[0] := events;
  status_free[0] := free_words;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ring space adds up"
  free_words + reserved_words() = RING;

-- From every state the builder can still drain every admitted event
liveness "every admitted event is read"
  events = 0;

-- Collisions the run must reach
cover "read waits on a bank write"
  reader = READ_RECORDS & current_valid & write_valid &
  bank_of((current_entry.start + current_index) % RING) =
    bank_of(write_address);

cover "prefetch waits on an index write"
  reader = READ_RECORDS & fetch_link < LINKS & !next_valid & !fetch_valid &
  entry_valid;

cover "ring full while a record streams in"
  free_words = 0 & in_busy;

cover "region wraps past the ring end"
  exists s : SlotId do
    slot_valid[s] & slot_base[s] + slot_size[s] > RING
  end;
