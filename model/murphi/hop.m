-- ============================================================================
-- hop.m : one chain hop, cycle by cycle, with ready one cycle late
-- ============================================================================

-- One sender output register with its sampled ready, the receiver's three
-- entries, a source that may offer a word in any cycle, a receiver side that
-- may pop in any cycle, and a reset of both sides in any cycle. Data is a
-- sequence number modulo SEQUENCE.

const
  ENTRIES  : 3;
  SEQUENCE : 8;

  -- Fault variants, each of which must make the run fail: 0 is the design,
  -- 1 drops the promised capture from the ready rule, 2 has the sender move
  -- on the current ready, 3 gives the receiver two entries.
  FAULT    : 0;

type
  Sequence : 0..SEQUENCE-1;
  Entry    : 0..ENTRIES-1;
  Count    : 0..ENTRIES;

var
  -- sender
  send_valid   : boolean;
  send_word    : Sequence;
  ready_seen   : boolean;
  source_next  : Sequence;

  -- receiver
  ready        : boolean;
  open         : boolean;
  captured     : boolean;
  write_entry  : Entry;
  read_entry   : Entry;
  count        : Count;
  entry_valid  : array [Entry] of boolean;
  entry_word   : array [Entry] of Sequence;

  -- checker
  expect_next  : Sequence;

function following(entry : Entry) : Entry;
begin
  return (entry + 1) % (FAULT = 3 ? 2 : ENTRIES);
end;

function live(entry : Entry; first : Entry; words : Count) : boolean;
begin
  for i : 0..ENTRIES-1 do
    if i < words & (first + i) % (FAULT = 3 ? 2 : ENTRIES) = entry then
      return true;
    end;
  end;
  return false;
end;

startstate "power up"
begin
  send_valid  := false;
  undefine send_word;
  ready_seen  := false;
  source_next := 0;
  ready       := false;
  open        := false;
  captured    := false;
  write_entry := 0;
  read_entry  := 0;
  count       := 0;
  for e : Entry do
    entry_valid[e] := false;
    undefine entry_word[e];
  end;
  expect_next := 0;
end;

ruleset offer : boolean; take : boolean; reset : boolean do
  rule "clock"
    true
  ==>
  var arrived     : boolean;
  var target      : Entry;
  var words       : Count;
  var pop         : boolean;
  var words_next  : 0..ENTRIES;
  var claimed     : 0..ENTRIES+2;
  var moved       : boolean;
  var stage_ready : boolean;
  var next_read   : Entry;
  begin
    -- receiver, this cycle
    arrived := captured & entry_valid[write_entry];
    target  := arrived ? following(write_entry) : write_entry;
    assert count + (arrived ? 1 : 0) <= ENTRIES "receiver holds more words than entries";
    words   := count + (arrived ? 1 : 0);
    pop     := take & words > 0 & !reset;
    if pop then
      assert entry_word[read_entry] = expect_next "word lost, repeated or out of order";
      expect_next := (expect_next + 1) % SEQUENCE;
    end;
    words_next := words - (pop ? 1 : 0);
    claimed    := words_next + (open ? 1 : 0) + (ready ? 1 : 0);
    next_read  := pop ? following(read_entry) : read_entry;

    -- sender, this cycle
    moved       := send_valid & (FAULT = 2 ? ready : ready_seen);
    stage_ready := !send_valid | (FAULT = 2 ? ready : ready_seen);

    if !reset then
      if send_valid & open then
        assert !live(target, next_read, words_next) "word captured over a word not yet taken";
      end;
      if moved & !open then
        error "word moved while the receiver had promised no room";
      end;
      if send_valid & open & !moved then
        error "word captured that the sender still holds";
      end;
    end;

    -- registers
    if reset then
      -- The gate opens in reset, so every entry takes the pins
      for e : Entry do
        entry_valid[e] := send_valid;
        if send_valid then
          entry_word[e] := send_word;
        else
          undefine entry_word[e];
        end;
      end;
      ready_seen  := ready;
      send_valid  := false;
      undefine send_word;
      ready       := false;
      open        := false;
      captured    := false;
      write_entry := 0;
      read_entry  := 0;
      count       := 0;
      expect_next := source_next;
    else
      if open then
        entry_valid[target] := send_valid;
        if send_valid then
          entry_word[target] := send_word;
        else
          undefine entry_word[target];
        end;
      end;
      if stage_ready & offer then
        send_valid  := true;
        send_word   := source_next;
        source_next := (source_next + 1) % SEQUENCE;
      elsif moved then
        send_valid := false;
        undefine send_word;
      end;
      ready_seen  := ready;
      captured    := open;
      open        := ready;
      write_entry := target;
      read_entry  := next_read;
      count       := words_next;
      ready       := claimed <= (FAULT = 1 ? 3 : ENTRIES - 1);
    end;

    -- Entries that hold no word and are not being captured into are idle
    for e : Entry do
      if !live(e, read_entry, count) & !(captured & e = write_entry) then
        entry_valid[e] := false;
        undefine entry_word[e];
      end;
    end;
  end;
end;

invariant "sender and receiver agree on a held word"
  send_valid -> !isundefined(send_word);

-- From every state the receiver can take a word again
liveness "ready returns"
  ready;
