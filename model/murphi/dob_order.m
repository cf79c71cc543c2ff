--------------------------------------------------------------------------------
-- dob_order.m    Write ordering protocol, message level
--------------------------------------------------------------------------------

const
  WORDS        : 2;
  ENTRIES      : 2;
  WRITE_BEATS  : 4;
  READS        : 1;
  TRANSACTIONS : 2;
  IDS          : 2;
  DEPTH        : WRITE_BEATS + READS;

  -- Ordering rules of the design. Each is true as designed, and the build
  -- sets one false at a time to show the failure that it prevents.
  FILL_WAITS_FOR_WRITES : true;
  FILL_COUNTS_DRAIN     : true;
  FILL_HOLDS_ENTRY      : true;
  ATTRIBUTE_HOLD        : true;
  B_WAITS_FOR_ALL_WORDS : true;
  B_PER_ID_ORDER        : true;
  READ_WAITS_FOR_ENTRY  : true;

--------------------------------------------------------------------------------
-- Types
--------------------------------------------------------------------------------

type
  Word      : scalarset(WORDS);
  Id        : scalarset(IDS);
  Attr      : scalarset(2);
  Half      : scalarset(2);
  Value     : 0..WRITE_BEATS;
  Count     : 0..WRITE_BEATS;
  Tag       : 0..TRANSACTIONS - 1;
  TagCount  : 0..TRANSACTIONS;
  Entry     : 0..ENTRIES - 1;
  EntryFind : 0..ENTRIES;
  Rank      : 0..ENTRIES - 1;
  Slot      : 0..DEPTH - 1;
  Fill      : 0..DEPTH;

  Data  : array [Half] of Value;
  Lanes : array [Half] of boolean;
  Tags  : array [Tag] of boolean;

  Head : record
    full  : boolean;
    read  : boolean;
    word  : Word;
    lanes : Lanes;
    tag   : Tag;
    last  : boolean;
  end;

  EntryState : enum { FREE, OPEN, DRAINED };

  WindowEntry : record
    state   : EntryState;
    filling : boolean;
    word    : Word;
    attr    : Attr;
    data    : Data;
    valid   : Lanes;
    rank    : Rank;
    tags    : Tags;
  end;

  BufferWord : record
    word : Word;
    data : Data;
    tags : Tags;
  end;

  -- fill of an entry (ARID 16 + entry) or replica read
  ReadRequest : record
    fill  : boolean;
    entry : Entry;
    word  : Word;
    after : Count;
    seen  : Data;
  end;

  TransactionState : enum { IDLE, WRITING, CLOSED, DONE };

  Transaction : record
    state : TransactionState;
    id    : Id;
    attr  : Attr;
    owed  : Count;
    need  : array [Word] of Data;
  end;

--------------------------------------------------------------------------------
-- State
--------------------------------------------------------------------------------

var
  head          : Head;
  window        : array [Entry] of WindowEntry;
  drain         : record full : boolean; attr : Attr; held : BufferWord; end;
  buffer        : array [Slot] of BufferWord;
  buffer_count  : Fill;
  requests      : array [Slot] of ReadRequest;
  request_count : Fill;
  issued        : array [Slot] of ReadRequest;
  issued_count  : Fill;
  transactions  : array [Tag] of Transaction;
  started       : TagCount;
  memory        : array [Word] of Data;

  -- write sequence counters
  loaded        : Count;
  written       : Count;
  completed     : Count;

  -- Stimulus budget and reference data. A half holds the number of the beat
  -- that wrote it, and memory starts at 0.
  beats         : Count;
  reads         : 0..READS;
  reads_done    : 0..READS;
  newest        : array [Word] of Data;

--------------------------------------------------------------------------------
-- Functions
--------------------------------------------------------------------------------

-- one half, or both when full
function lanes_of(half : Half; full : boolean) : Lanes;
var lanes : Lanes;
begin
  for h : Half do
    lanes[h] := full | h = half;
  end;
  return lanes;
end;

function full_lanes(lanes : Lanes) : boolean;
begin
  return forall h : Half do lanes[h] end;
end;

function writing_transaction() : boolean;
begin
  return started > 0 & transactions[started - 1].state = WRITING;
end;

function open_entry(word : Word) : EntryFind;
begin
  for e : Entry do
    if window[e].state = OPEN & window[e].word = word then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entry() : EntryFind;
begin
  for e : Entry do
    if window[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function open_count() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if window[e].state = OPEN then
      n := n + 1;
    end;
  end;
  return n;
end;

function oldest_ready() : EntryFind;
var best : EntryFind;
begin
  best := ENTRIES;
  for e : Entry do
    if window[e].state = OPEN & full_lanes(window[e].valid) then
      if best = ENTRIES then
        best := e;
      elsif window[e].rank < window[best].rank then
        best := e;
      end;
    end;
  end;
  return best;
end;

-- write sequence number P of a fill
function fill_sequence() : Count;
begin
  if !FILL_WAITS_FOR_WRITES then
    return 0;
  elsif FILL_COUNTS_DRAIN then
    return loaded;
  else
    return written;
  end;
end;

-- the head's word is in the drain register, not yet in the write buffer
function draining(word : Word) : boolean;
begin
  return drain.full & drain.held.word = word;
end;

function write_accepted() : boolean;
var match : EntryFind;
begin
  match := open_entry(head.word);
  if match != ENTRIES then
    if window[match].attr = transactions[head.tag].attr then
      return true;
    elsif ATTRIBUTE_HOLD then
      return false;
    end;
  end;
  if ATTRIBUTE_HOLD & draining(head.word) then
    if drain.attr != transactions[head.tag].attr then
      return false;
    end;
  end;
  return free_entry() != ENTRIES;
end;

function read_accepted() : boolean;
begin
  return !(READ_WAITS_FOR_ENTRY & (open_entry(head.word) != ENTRIES | draining(head.word)));
end;

-- an earlier transaction of the same ID still waits for its B
function earlier_owed(t : Tag) : boolean;
begin
  for u : Tag do
    if u < t & (transactions[u].state = WRITING | transactions[u].state = CLOSED) then
      if transactions[u].id = transactions[t].id then
        return true;
      end;
    end;
  end;
  return false;
end;

function carriers(t : Tag) : 0..ENTRIES + 1 + DEPTH;
var n : 0..ENTRIES + 1 + DEPTH;
begin
  n := 0;
  for e : Entry do
    if window[e].state = OPEN then
      if window[e].tags[t] then
        n := n + 1;
      end;
    end;
  end;
  if drain.full then
    if drain.held.tags[t] then
      n := n + 1;
    end;
  end;
  for i : Slot do
    if i < buffer_count then
      if buffer[i].tags[t] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the newest bytes of a half are still held on their way to memory
function newest_held(w : Word; h : Half) : boolean;
begin
  if memory[w][h] = newest[w][h] then
    return true;
  end;
  if drain.full then
    if drain.held.word = w & drain.held.data[h] = newest[w][h] then
      return true;
    end;
  end;
  for i : Slot do
    if i < buffer_count then
      if buffer[i].word = w & buffer[i].data[h] = newest[w][h] then
        return true;
      end;
    end;
  end;
  for e : Entry do
    if window[e].state = OPEN then
      if window[e].word = w & window[e].valid[h] then
        if window[e].data[h] = newest[w][h] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function everything_done() : boolean;
begin
  return (beats = WRITE_BEATS | started = TRANSACTIONS)
       & !writing_transaction()
       & reads = READS
       & reads_done = READS
       & !head.full
       & !drain.full
       & buffer_count = 0
       & request_count = 0
       & issued_count = 0
       & (forall e : Entry do window[e].state = FREE end)
       & (forall t : Tag do transactions[t].state = IDLE
                          | transactions[t].state = DONE end);
end;

procedure free(e : Entry);
begin
  undefine window[e];
  window[e].state := FREE;
  window[e].filling := false;
end;

procedure clear_head();
begin
  undefine head;
  head.full := false;
end;

procedure push_request(request : ReadRequest);
begin
  assert request_count < DEPTH "request queue overflow";
  requests[request_count] := request;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i : Slot do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure remove_issued(k : Slot);
begin
  for i : Slot do
    if i >= k & i + 1 < issued_count then
      issued[i] := issued[i + 1];
    end;
  end;
  issued_count := issued_count - 1;
  undefine issued[issued_count];
end;

procedure pop_buffer();
begin
  for i : Slot do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure reset();
begin
  clear_head();
  for e : Entry do
    free(e);
  end;
  undefine drain;
  drain.full := false;
  undefine buffer;
  buffer_count := 0;
  undefine requests;
  request_count := 0;
  undefine issued;
  issued_count := 0;
  for t : Tag do
    undefine transactions[t];
    transactions[t].state := IDLE;
  end;
  started := 0;
  for w : Word do
    for h : Half do
      memory[w][h] := 0;
      newest[w][h] := 0;
    end;
  end;
  loaded := 0;
  written := 0;
  completed := 0;
  beats := 0;
  reads := 0;
  reads_done := 0;
end;

--------------------------------------------------------------------------------
-- Merge window
--------------------------------------------------------------------------------

procedure accept_write();
var
  match   : EntryFind;
  e       : Entry;
  t       : Tag;
  request : ReadRequest;
begin
  t := head.tag;
  match := open_entry(head.word);
  if match != ENTRIES & window[match].attr = transactions[t].attr then
    e := match;
  else
    e := free_entry();
    window[e].state := OPEN;
    window[e].word := head.word;
    window[e].attr := transactions[t].attr;
    window[e].rank := open_count() - 1;
    window[e].filling := !full_lanes(head.lanes);
    for h : Half do
      window[e].valid[h] := false;
    end;
    for u : Tag do
      window[e].tags[u] := false;
    end;
    if window[e].filling then
      undefine request;
      request.fill := true;
      request.entry := e;
      request.word := head.word;
      request.after := fill_sequence();
      push_request(request);
    end;
  end;

  -- merge the strobed halves
  for h : Half do
    if head.lanes[h] then
      window[e].data[h] := beats;
      window[e].valid[h] := true;
      newest[head.word][h] := beats;
      transactions[t].need[head.word][h] := beats;
    end;
  end;

  -- words owed to the transaction
  if (B_WAITS_FOR_ALL_WORDS | head.last) & !window[e].tags[t] then
    window[e].tags[t] := true;
    transactions[t].owed := transactions[t].owed + 1;
  end;

  if head.last then
    transactions[t].state := CLOSED;
  end;
  clear_head();
end;

procedure accept_read();
var request : ReadRequest;
begin
  undefine request;
  request.fill := false;
  request.word := head.word;
  request.after := loaded;
  request.seen := newest[head.word];
  push_request(request);
  clear_head();
end;

-- A voted request goes straight on when it can, else it waits in the head
-- register and blocks the requests behind it.
procedure vote_write(word : Word; half : Half; full : boolean; tag : Tag; last : boolean);
begin
  head.full := true;
  head.read := false;
  head.word := word;
  head.lanes := lanes_of(half, full);
  head.tag := tag;
  head.last := last;
  beats := beats + 1;
  if write_accepted() then
    accept_write();
  end;
end;

--------------------------------------------------------------------------------
-- Voted requests
--------------------------------------------------------------------------------

startstate "reset"
begin
  reset();
end;

-- The last beat of a transaction is forced when the beat budget runs out.
ruleset id : Id; attr : Attr; word : Word; half : Half; full : boolean; last : boolean do
  rule "first write beat"
    !head.full
    & !writing_transaction()
    & started < TRANSACTIONS
    & beats < WRITE_BEATS
    & (last | beats + 1 < WRITE_BEATS)
  ==>
  begin
    undefine transactions[started];
    transactions[started].state := WRITING;
    transactions[started].id := id;
    transactions[started].attr := attr;
    transactions[started].owed := 0;
    for w : Word do
      for h : Half do
        transactions[started].need[w][h] := 0;
      end;
    end;
    started := started + 1;
    vote_write(word, half, full, started - 1, last);
  end;
end;

ruleset word : Word; half : Half; full : boolean; last : boolean do
  rule "next write beat"
    !head.full
    & writing_transaction()
    & beats < WRITE_BEATS
    & (last | beats + 1 < WRITE_BEATS)
  ==>
  begin
    vote_write(word, half, full, started - 1, last);
  end;
end;

ruleset word : Word do
  rule "read"
    !head.full & reads < READS
  ==>
  begin
    head.full := true;
    head.read := true;
    head.word := word;
    reads := reads + 1;
    if read_accepted() then
      accept_read();
    end;
  end;
end;

rule "accept held write beat"
  head.full & !head.read & write_accepted()
==>
begin
  accept_write();
end;

rule "accept held read"
  head.full & head.read & read_accepted()
==>
begin
  accept_read();
end;

--------------------------------------------------------------------------------
-- Drain
--------------------------------------------------------------------------------

rule "load drain register"
  !drain.full & oldest_ready() != ENTRIES
==>
var e : Entry;
begin
  e := oldest_ready();
  drain.full := true;
  drain.attr := window[e].attr;
  drain.held.word := window[e].word;
  drain.held.data := window[e].data;
  drain.held.tags := window[e].tags;
  loaded := loaded + 1;

  for f : Entry do
    if window[f].state = OPEN & window[f].rank > window[e].rank then
      window[f].rank := window[f].rank - 1;
    end;
  end;

  if window[e].filling & FILL_HOLDS_ENTRY then
    undefine window[e];
    window[e].state := DRAINED;
    window[e].filling := true;
  else
    free(e);
  end;
end;

rule "write buffer"
  drain.full
==>
begin
  assert buffer_count < DEPTH "write buffer overflow";
  buffer[buffer_count] := drain.held;
  buffer_count := buffer_count + 1;
  written := written + 1;
  undefine drain;
  drain.full := false;
end;

--------------------------------------------------------------------------------
-- Memory side and fabric
--------------------------------------------------------------------------------

-- Writes use one AWID, so they complete in buffer order.
rule "memory write and B"
  buffer_count > 0
==>
begin
  alias w : buffer[0].word do
    for h : Half do
      assert memory[w][h] <= buffer[0].data[h] "memory write never replaces newer data";
    end;
    memory[w] := buffer[0].data;
  end;
  completed := completed + 1;

  for t : Tag do
    if buffer[0].tags[t] then
      transactions[t].owed := transactions[t].owed - 1;
    end;
  end;
  pop_buffer();
end;

rule "issue read request"
  request_count > 0 & completed >= requests[0].after
==>
begin
  assert issued_count < DEPTH "fabric read overflow";
  issued[issued_count] := requests[0];
  issued_count := issued_count + 1;
  pop_request();
end;

-- The fabric keeps order per ARID only. A read takes the memory data at the
-- moment it is served, and its response is delivered at once.
ruleset k : Slot do
  rule "read response"
    k < issued_count
    & !(exists j : Slot do
          j < k & issued[j].fill & issued[k].fill & issued[j].entry = issued[k].entry
        end)
  ==>
  begin
    alias r : issued[k] do
      if r.fill then
        switch window[r.entry].state
          case OPEN:
            if window[r.entry].filling then
              assert window[r.entry].word = r.word "fill data belongs to its entry";
              for h : Half do
                if !window[r.entry].valid[h] then
                  window[r.entry].data[h] := memory[r.word][h];
                  window[r.entry].valid[h] := true;
                end;
              end;
              window[r.entry].filling := false;
            else
              error "fill for an entry that waits for none";
            end;
          case DRAINED:
            free(r.entry);
          else
            error "fill for an entry that waits for none";
        end;
      else
        for h : Half do
          assert memory[r.word][h] >= r.seen[h] "read returns every earlier write";
        end;
        reads_done := reads_done + 1;
      end;
    end;
    remove_issued(k);
  end;
end;

--------------------------------------------------------------------------------
-- Write responses
--------------------------------------------------------------------------------

ruleset t : Tag do
  rule "B response"
    transactions[t].state = CLOSED
    & transactions[t].owed = 0
    & (!B_PER_ID_ORDER | !earlier_owed(t))
  ==>
  begin
    for w : Word do
      for h : Half do
        assert memory[w][h] >= transactions[t].need[w][h] "B only after every word is in memory";
      end;
    end;
    assert !earlier_owed(t) "B responses of one ID in order";
    undefine transactions[t];
    transactions[t].state := DONE;
  end;
end;

-- Every run ends here, so a state that cannot reach it is a deadlock.
rule "restart"
  everything_done()
==>
begin
  reset();
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "no accepted write is lost"
  forall w : Word do forall h : Half do newest_held(w, h) end end;

invariant "one open entry per word and attributes"
  forall e : Entry do forall f : Entry do
    e < f & window[e].state = OPEN & window[f].state = OPEN
    -> !(window[e].word = window[f].word & window[e].attr = window[f].attr)
  end end;

invariant "owed words match the words in flight"
  forall t : Tag do
    (transactions[t].state = WRITING | transactions[t].state = CLOSED)
    -> transactions[t].owed = carriers(t)
  end;

cover "merge into an entry that waits for its fill"
  exists e : Entry do
    window[e].state = OPEN & window[e].filling & full_lanes(window[e].valid)
  end;

cover "drained entry waits for its fill"
  exists e : Entry do window[e].state = DRAINED end;

cover "beat held on attributes"
  head.full & !head.read & !write_accepted() & free_entry() != ENTRIES;

cover "read held on a pending word"
  head.full & head.read & !read_accepted();

cover "beat held while the word is in the drain register"
  head.full & !head.read & !write_accepted()
  & open_entry(head.word) = ENTRIES & draining(head.word);

cover "fill waits for an earlier write"
  request_count > 0 & requests[0].fill & completed < requests[0].after;

cover "window full"
  head.full & !head.read & free_entry() = ENTRIES & open_entry(head.word) = ENTRIES;
