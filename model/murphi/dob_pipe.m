--------------------------------------------------------------------------------
-- dob_pipe.m    Vote-merge pipeline, cycle by cycle
--------------------------------------------------------------------------------

const
  WORDS        : 2;
  ENTRIES      : 2;
  WRITE_BEATS  : 4;
  READS        : 1;
  TRANSACTIONS : 2;
  IDS          : 2;
  DEPTH        : WRITE_BEATS + READS;

  -- Pipeline rules of the design. Each is true as designed, and the build
  -- sets one false at a time to show the failure that it prevents.
  DRAIN_CANCEL      : true;
  FILL_COUNTS_DRAIN : true;
  ATTRIBUTE_HOLD    : true;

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
  TagFind   : 0..TRANSACTIONS;
  Entry     : 0..ENTRIES - 1;
  EntryFind : 0..ENTRIES;
  Rank      : 0..ENTRIES - 1;
  Slot      : 0..DEPTH - 1;
  Fill      : 0..DEPTH;

  Data  : array [Half] of Value;
  Lanes : array [Half] of boolean;
  Tags  : array [Tag] of boolean;

  -- voted head of the three replica queues, the C2 input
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

  ReadResponse : record
    fill  : boolean;
    entry : Entry;
    word  : Word;
    data  : Data;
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
  -- core clock
  head           : Head;
  window         : array [Entry] of WindowEntry;
  drain          : record full : boolean; attr : Attr; held : BufferWord; end;
  loaded         : Count;
  written        : Count;
  transactions   : array [Tag] of Transaction;

  -- crossings and memory side
  buffer         : array [Slot] of BufferWord;
  buffer_count   : Fill;
  requests       : array [Slot] of ReadRequest;
  request_count  : Fill;
  issued         : array [Slot] of ReadRequest;
  issued_count   : Fill;
  responses      : array [Slot] of ReadResponse;
  response_count : Fill;
  completed      : Count;
  memory         : array [Word] of Data;

  -- Stimulus budget and reference data. A half holds the number of the beat
  -- that wrote it, and memory starts at 0.
  started        : TagCount;
  streaming      : boolean;
  beats          : Count;
  reads          : 0..READS;
  reads_done     : 0..READS;
  newest         : array [Word] of Data;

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

-- the head's word is in the drain register, not yet in the write buffer
function draining(word : Word) : boolean;
begin
  return drain.full & drain.held.word = word;
end;

-- C2 takes the head this cycle
function head_taken() : boolean;
var match : EntryFind;
begin
  if !head.full then
    return false;
  end;
  match := open_entry(head.word);
  if head.read then
    return match = ENTRIES & !draining(head.word);
  end;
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

function next_b() : TagFind;
begin
  for t : Tag do
    if transactions[t].state = CLOSED & transactions[t].owed = 0 & !earlier_owed(t) then
      return t;
    end;
  end;
  return TRANSACTIONS;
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
       & !streaming
       & reads = READS
       & reads_done = READS
       & !head.full
       & !drain.full
       & buffer_count = 0
       & request_count = 0
       & issued_count = 0
       & response_count = 0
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

procedure pop_response();
begin
  for i : Slot do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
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
  undefine head;
  head.full := false;
  for e : Entry do
    free(e);
  end;
  undefine drain;
  drain.full := false;
  loaded := 0;
  written := 0;
  for t : Tag do
    undefine transactions[t];
    transactions[t].state := IDLE;
  end;
  undefine buffer;
  buffer_count := 0;
  undefine requests;
  request_count := 0;
  undefine issued;
  issued_count := 0;
  undefine responses;
  response_count := 0;
  completed := 0;
  for w : Word do
    for h : Half do
      memory[w][h] := 0;
      newest[w][h] := 0;
    end;
  end;
  started := 0;
  streaming := false;
  beats := 0;
  reads := 0;
  reads_done := 0;
end;

--------------------------------------------------------------------------------
-- Core clock cycle
--------------------------------------------------------------------------------

-- Every decision is taken from the registers at the start of the cycle, and
-- every update lands on the closing edge.
procedure clock();
var
  old        : array [Entry] of WindowEntry;
  sel        : EntryFind;
  taken      : boolean;
  target     : EntryFind;
  allocate   : boolean;
  after      : Count;
  read_after : Count;
  t          : Tag;
  b          : TagFind;
  request    : ReadRequest;
begin
  old := window;

  -- P counts every word loaded before this cycle
  read_after := loaded;
  if FILL_COUNTS_DRAIN then
    after := loaded;
  else
    after := written;
  end;

  -- C3 selection, C2 decision and B choice
  b := next_b();
  sel := oldest_ready();
  taken := head_taken();
  target := ENTRIES;
  allocate := false;
  if taken & !head.read then
    target := open_entry(head.word);
    if target != ENTRIES then
      if old[target].attr != transactions[head.tag].attr then
        target := ENTRIES;
      end;
    end;
    if target = ENTRIES then
      target := free_entry();
      allocate := true;
    end;
  end;

  -- a hit on the entry being selected cancels its drain
  if sel != ENTRIES & target = sel then
    if DRAIN_CANCEL then
      sel := ENTRIES;
      cover "hit cancels a drain" true;
    end;
  end;

  -- C4 drain register into the write buffer
  if drain.full then
    assert buffer_count < DEPTH "write buffer overflow";
    buffer[buffer_count] := drain.held;
    buffer_count := buffer_count + 1;
    written := written + 1;
    undefine drain;
    drain.full := false;
  end;

  -- C3 load of the drain register
  if sel != ENTRIES then
    drain.full := true;
    drain.attr := old[sel].attr;
    drain.held.word := old[sel].word;
    drain.held.data := old[sel].data;
    drain.held.tags := old[sel].tags;
    loaded := loaded + 1;
  end;

  -- C2 merge or allocation
  if taken & !head.read then
    t := head.tag;
    if allocate then
      window[target].state := OPEN;
      window[target].word := head.word;
      window[target].attr := transactions[t].attr;
      window[target].filling := !full_lanes(head.lanes);
      for h : Half do
        window[target].valid[h] := false;
      end;
      for u : Tag do
        window[target].tags[u] := false;
      end;
      if window[target].filling then
        undefine request;
        request.fill := true;
        request.entry := target;
        request.word := head.word;
        request.after := after;
        push_request(request);
      end;
    end;
    for h : Half do
      if head.lanes[h] then
        window[target].data[h] := beats;
        window[target].valid[h] := true;
        newest[head.word][h] := beats;
        transactions[t].need[head.word][h] := beats;
      end;
    end;
    if !window[target].tags[t] then
      window[target].tags[t] := true;
      transactions[t].owed := transactions[t].owed + 1;
    end;
    if head.last then
      transactions[t].state := CLOSED;
    end;
  end;

  if taken & head.read then
    undefine request;
    request.fill := false;
    request.word := head.word;
    request.after := read_after;
    request.seen := newest[head.word];
    push_request(request);
  end;

  -- read buffer output, one response a cycle
  if response_count > 0 then
    alias r : responses[0] do
      if r.fill then
        if old[r.entry].state = OPEN & old[r.entry].filling then
          assert old[r.entry].word = r.word "fill data belongs to its entry";
          if r.entry = target then
            cover "fill and beat merge into one entry in one cycle" true;
          end;
          if r.entry != sel then
            for h : Half do
              if !window[r.entry].valid[h] then
                window[r.entry].data[h] := r.data[h];
                window[r.entry].valid[h] := true;
              end;
            end;
          end;
          window[r.entry].filling := false;
        elsif old[r.entry].state = DRAINED then
          cover "fill returns to a drained entry" true;
          free(r.entry);
        else
          error "fill for an entry that waits for none";
        end;
      else
        for h : Half do
          assert r.data[h] >= r.seen[h] "read returns every earlier write";
        end;
        reads_done := reads_done + 1;
      end;
    end;
    pop_response();
  end;

  -- the drained entry leaves the window
  if sel != ENTRIES then
    for f : Entry do
      if old[f].state = OPEN & f != sel then
        if old[f].rank > old[sel].rank then
          window[f].rank := window[f].rank - 1;
        end;
      end;
    end;
    if window[sel].filling then
      undefine window[sel];
      window[sel].state := DRAINED;
      window[sel].filling := true;
    else
      free(sel);
    end;
  end;

  if allocate then
    window[target].rank := open_count() - 1;
  end;

  -- one B response a cycle
  if b != TRANSACTIONS then
    for w : Word do
      for h : Half do
        assert memory[w][h] >= transactions[b].need[w][h] "B only after every word is in memory";
      end;
    end;
    undefine transactions[b];
    transactions[b].state := DONE;
  end;

  if taken then
    undefine head;
    head.full := false;
  end;
end;

procedure present_write(word : Word; half : Half; full : boolean; tag : Tag; last : boolean);
begin
  beats := beats + 1;
  head.full := true;
  head.read := false;
  head.word := word;
  head.lanes := lanes_of(half, full);
  head.tag := tag;
  head.last := last;
  streaming := !last;
end;

--------------------------------------------------------------------------------
-- Clock rules
--------------------------------------------------------------------------------

startstate "reset"
begin
  reset();
end;

rule "cycle"
  true
==>
begin
  clock();
end;

-- A new voted request is loaded into the head register as the old one leaves.
-- The last beat of a transaction is forced when the beat budget runs out.
ruleset id : Id; attr : Attr; word : Word; half : Half; full : boolean; last : boolean do
  rule "cycle, first write beat"
    (!head.full | head_taken())
    & !streaming
    & started < TRANSACTIONS
    & beats < WRITE_BEATS
    & (last | beats + 1 < WRITE_BEATS)
  ==>
  begin
    clock();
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
    present_write(word, half, full, started - 1, last);
  end;
end;

ruleset word : Word; half : Half; full : boolean; last : boolean do
  rule "cycle, next write beat"
    (!head.full | head_taken())
    & streaming
    & beats < WRITE_BEATS
    & (last | beats + 1 < WRITE_BEATS)
  ==>
  begin
    clock();
    present_write(word, half, full, started - 1, last);
  end;
end;

ruleset word : Word do
  rule "cycle, read"
    (!head.full | head_taken()) & reads < READS
  ==>
  begin
    clock();
    head.full := true;
    head.read := true;
    head.word := word;
    reads := reads + 1;
  end;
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

-- The fabric keeps order per ARID only and reads memory when it serves.
ruleset k : Slot do
  rule "fabric serves read"
    k < issued_count
    & !(exists j : Slot do
          j < k & issued[j].fill & issued[k].fill & issued[j].entry = issued[k].entry
        end)
  ==>
  var response : ReadResponse;
  begin
    undefine response;
    response.fill := issued[k].fill;
    response.word := issued[k].word;
    response.data := memory[issued[k].word];
    if issued[k].fill then
      response.entry := issued[k].entry;
    else
      response.seen := issued[k].seen;
    end;
    assert response_count < DEPTH "read buffer overflow";
    responses[response_count] := response;
    response_count := response_count + 1;
    remove_issued(k);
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

cover "beat held on attributes"
  head.full & !head.read & !head_taken() & free_entry() != ENTRIES;

cover "read held on a pending word"
  head.full & head.read & !head_taken();

cover "beat held while the word is in the drain register"
  head.full & !head.read & !head_taken()
  & open_entry(head.word) = ENTRIES & draining(head.word);

cover "fill waits for an earlier write"
  request_count > 0 & requests[0].fill & completed < requests[0].after;

cover "window full"
  head.full & !head.read & free_entry() = ENTRIES & open_entry(head.word) = ENTRIES;
