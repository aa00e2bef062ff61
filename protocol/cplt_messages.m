-- SIZES
const
  NUM_PARENTS : 2;
  NUM_TAGS : 3;
  READ_LINES : 2;        -- longest read, in 64-byte lines
  PIECE_LINES : 2;       -- MRRS in lines
  MPS_LINES : 2;
  GENERATIONS : 2;
  SEQ_MOD : 4;
  PORT_WRITES : 1;       -- undelivered writes the port may hold, below SEQ_MOD / 2
  CREDITS_IN : 2;        -- ingress beats, at most one completion
  ERRORS : 1;            -- error completions, timeouts and late completions
  WRITES : 1;            -- posted writes at the GPU port
  FAULT : 0;             -- planted fault, 0 for none

-- TYPES
type
  ParentId : scalarset(NUM_PARENTS);
  TagId : scalarset(NUM_TAGS);
  LineIndex : 0..READ_LINES-1;
  LineCount : 0..READ_LINES;
  Position : 0..READ_LINES+MPS_LINES;
  PieceCount : 0..PIECE_LINES;
  PieceLine : 0..PIECE_LINES-1;
  Generation : 0..GENERATIONS-1;
  Seq : 0..SEQ_MOD-1;
  Epoch : 0..1;
  Follow : 0..PORT_WRITES+2;
  Status : enum { SC, UR, CA };
  ParentState : enum { P_FREE, P_LIVE, P_ENDED };
  QueryState : enum { Q_IDLE, Q_CLEAR };
  FifoCount : 0..CREDITS_IN;

  -- a sub-request at the completer, named by its wire tag
  Request : record
    serial : Epoch;      -- issue of the slot that it was sent for
    next : LineCount;
    last : LineIndex;
    orphan : boolean;    -- timed out by the switch, may still answer
  end;

  Completion : record
    tag : TagId;
    generation : Generation;
    status : Status;
    lines : PieceCount;
    serial : Epoch;
    follow : Follow;     -- writes undelivered at acceptance
  end;

  Tag : record
    busy : boolean;
    generation : Generation;
    parent : ParentId;
    epoch : Epoch;       -- owner read, not held by the hardware
    serial : Epoch;      -- advances on every issue, not held by the hardware
    first : LineIndex;
    count : PieceCount;
    received : PieceCount;
  end;

  BufferLine : record
    follow : Follow;
  end;

  Parent : record
    state : ParentState;
    epoch : Epoch;       -- advances on every reuse of the slot, not held by the hardware
    lines : LineCount;
    first_piece : PieceCount;
    cut : LineCount;
    release : LineCount;
    stamp : Seq;
    fail_line : LineCount;
    query : QueryState;
    query_lines : PieceCount;
  end;

-- STATE
var
  parents : array [ParentId] of Parent;
  tags : array [TagId] of Tag;
  buffer : array [TagId] of array [PieceLine] of BufferLine;
  requests : array [TagId] of array [Generation] of Request;
  fifo : Completion;
  fifo_beats : FifoCount;
  pw_pending : Follow;
  aliased : boolean;

-- SEQUENCE NUMBERS
function at_or_below(a : Seq; b : Seq) : boolean;
begin
  return (b + SEQ_MOD - a) % SEQ_MOD < SEQ_MOD / 2;
end;

-- The port's count is held at zero and every stamp is kept relative to it.
-- The port compares the stamp with its oldest undelivered write.
function port_busy(stamp : Seq) : boolean;
begin
  return pw_pending > 0 & at_or_below((SEQ_MOD + 1 - pw_pending) % SEQ_MOD, stamp);
end;

-- TAG AND PARENT LOOKUP
function holds(t : TagId; p : ParentId; line : Position) : boolean;
begin
  return tags[t].busy & tags[t].parent = p & tags[t].first <= line & line < tags[t].first + tags[t].received;
end;

function present(p : ParentId; line : Position) : boolean;
begin
  return line < parents[p].lines & exists t : TagId do holds(t, p, line) end;
end;

-- reads start on an MPS boundary
function mps_end(line : Position) : boolean;
begin
  return line % MPS_LINES = 0;
end;

-- lines present from the release point, stopping at an MPS boundary
function available(p : ParentId) : LineCount;
var count : LineCount;
begin
  count := 0;
  while present(p, parents[p].release + count) & count < MPS_LINES do
    count := count + 1;
    if mps_end(parents[p].release + count) then
      return count;
    end;
  end;
  return count;
end;

-- one late sub-request at a time keeps the state space small
function late_request() : boolean;
begin
  return exists t : TagId do exists g : Generation do !isundefined(requests[t][g].serial) & requests[t][g].orphan end end;
end;

-- GENERATIONS AND FREES
procedure advance_generation(t : TagId);
var next : Generation;
begin
  next := (tags[t].generation + 1) % GENERATIONS;
  tags[t].generation := next;

  -- A completion outstanding across GENERATIONS error frees of its slot would
  -- match again. The switch's timeout rules that out, so such a late request
  -- is dropped, and a state with such a completion accepted is discarded.
  undefine requests[t][next];
  if fifo_beats > 0 then
    if fifo.tag = t & fifo.generation = next then
      aliased := true;
    end;
  end;
end;

procedure free_tag(t : TagId);
begin
  tags[t].busy := false;
  undefine tags[t].parent;
  undefine tags[t].epoch;
  undefine tags[t].first;
  undefine tags[t].count;
  undefine tags[t].received;
  undefine buffer[t];
end;

procedure try_free_parent(p : ParentId);
begin
  if parents[p].state = P_ENDED & (FAULT = 2 | parents[p].cut = parents[p].lines & !exists t : TagId do tags[t].busy & tags[t].parent = p end) then
    parents[p].state := P_FREE;
    parents[p].epoch := 1 - parents[p].epoch;
    undefine parents[p].lines;
    undefine parents[p].first_piece;
    undefine parents[p].cut;
    undefine parents[p].release;
    undefine parents[p].stamp;
    undefine parents[p].fail_line;
    undefine parents[p].query;
    undefine parents[p].query_lines;
  end;
end;

-- tags of an ended read are freed once nothing more is due
procedure end_parent(p : ParentId);
begin
  parents[p].state := P_ENDED;
  for t : TagId do
    if tags[t].busy & tags[t].parent = p & tags[t].received = tags[t].count then
      free_tag(t);
    end;
  end;
  try_free_parent(p);
end;

-- INGRESS FIFO
procedure push(c : Completion);
begin
  fifo := c;
  if c.status = SC then
    fifo_beats := c.lines;
  else
    fifo_beats := 1;
  end;
end;

-- INGRESS
procedure ingress(c : Completion);
var t : TagId;
    p : ParentId;
    committed : Position;
    failed : LineCount;
begin
  t := c.tag;
  if !tags[t].busy | (FAULT != 1 & tags[t].generation != c.generation) then
    return;
  end;

  assert c.serial = tags[t].serial "completion taken by a sub-request it was not sent for";
  p := tags[t].parent;

  if c.status = SC then
    assert tags[t].received + c.lines <= tags[t].count "more data than due for a matching tag";
    if parents[p].state = P_LIVE then
      for j : PieceLine do
        if j < c.lines then
          buffer[t][tags[t].received + j].follow := c.follow;
        end;
      end;
      tags[t].received := tags[t].received + c.lines;
      if FAULT = 5 & !isundefined(parents[p].stamp) then
        if at_or_below(parents[p].stamp, 0) then
          parents[p].stamp := 0;
        end;
      else
        parents[p].stamp := 0;
      end;
    else
      tags[t].received := tags[t].received + c.lines;
      if tags[t].received = tags[t].count then
        free_tag(t);
      end;
    end;
  else
    advance_generation(t);
    if parents[p].state = P_LIVE then
      -- Lines of the failed tag that have not left are discarded, except those
      -- already fixed in a completion whose query came back clear.
      committed := parents[p].release;
      if parents[p].query = Q_CLEAR & FAULT != 4 then
        committed := committed + parents[p].query_lines;
      end;
      if committed > tags[t].first then
        failed := committed;
      else
        failed := tags[t].first;
      end;
      if isundefined(parents[p].fail_line) then
        parents[p].fail_line := failed;
      elsif failed < parents[p].fail_line then
        parents[p].fail_line := failed;
      end;

      tags[t].count := failed - tags[t].first;
      tags[t].received := tags[t].count;
      if tags[t].count = 0 then
        free_tag(t);
      end;
    else
      free_tag(t);
    end;
  end;
  try_free_parent(p);
end;

-- EGRESS
procedure release(p : ParentId; count : PieceCount);
var line : LineCount;
    found : boolean;
begin
  assert parents[p].state = P_LIVE "completion after the read ended";
  for k : PieceLine do
    if k < count then
      line := parents[p].release + k;
      if k > 0 then
        assert !mps_end(line) "completion crosses an MPS boundary";
      end;
      found := false;
      for t : TagId do
        if holds(t, p, line) & !found then
          found := true;
          assert !isundefined(buffer[t][line - tags[t].first].follow) "released line holds no data";
          assert tags[t].epoch = parents[p].epoch "released data belongs to another read";
          assert buffer[t][line - tags[t].first].follow = 0 "completion passes an earlier posted write";
        end;
      end;
      assert found "released line is not present";
    end;
  end;

  parents[p].release := parents[p].release + count;
  parents[p].query := Q_IDLE;
  undefine parents[p].query_lines;

  for t : TagId do
    if tags[t].busy & tags[t].parent = p & tags[t].first + tags[t].count <= parents[p].release & tags[t].received = tags[t].count then
      free_tag(t);
    end;
  end;
  if parents[p].release = parents[p].lines then
    end_parent(p);
  elsif FAULT != 5 & !exists t : TagId do tags[t].busy & tags[t].parent = p & tags[t].first + tags[t].received > parents[p].release end then
    undefine parents[p].stamp;
  end;
end;

-- START
startstate
begin
  for p : ParentId do
    undefine parents[p];
    parents[p].state := P_FREE;
    parents[p].epoch := 0;
  end;
  for t : TagId do
    undefine tags[t];
    tags[t].busy := false;
    tags[t].generation := 0;
    tags[t].serial := 0;
  end;
  undefine buffer;
  undefine requests;
  undefine fifo;
  fifo_beats := 0;
  pw_pending := 0;
  aliased := false;
end;

-- GPU PORT
ruleset p : ParentId; lines : 1..READ_LINES; first_piece : 1..PIECE_LINES do
  rule "read request"
    parents[p].state = P_FREE & first_piece <= lines
  ==>
  begin
    parents[p].state := P_LIVE;
    parents[p].lines := lines;
    parents[p].first_piece := first_piece;
    parents[p].cut := 0;
    parents[p].release := 0;
    parents[p].query := Q_IDLE;
  end;
end;

-- Accepting a write moves every stamp one back, so that states differing
-- only by an offset of all numbers are one state.
rule "posted write accepted"
  WRITES = 1 & (pw_pending < PORT_WRITES | FAULT = 6 & pw_pending < PORT_WRITES + 2)
==>
begin
  pw_pending := pw_pending + 1;
  for p : ParentId do
    if !isundefined(parents[p].stamp) then
      parents[p].stamp := (parents[p].stamp + SEQ_MOD - 1) % SEQ_MOD;
    end;
  end;
end;

rule "posted write delivered"
  pw_pending > 0
==>
begin
  pw_pending := pw_pending - 1;
  if fifo_beats > 0 then
    if fifo.follow > 0 then
      fifo.follow := fifo.follow - 1;
    end;
  end;
  for t : TagId do
    for j : PieceLine do
      if !isundefined(buffer[t][j].follow) then
        if buffer[t][j].follow > 0 then
          buffer[t][j].follow := buffer[t][j].follow - 1;
        end;
      end;
    end;
  end;
end;

-- SPLITTER
ruleset p : ParentId; t : TagId do
  rule "issue piece"
    parents[p].state != P_FREE & parents[p].cut < parents[p].lines & !tags[t].busy
  ==>
  var count : PieceCount;
  begin
    if parents[p].cut = 0 then
      count := parents[p].first_piece;
    elsif parents[p].lines - parents[p].cut < PIECE_LINES then
      count := parents[p].lines - parents[p].cut;
    else
      count := PIECE_LINES;
    end;

    tags[t].busy := true;
    tags[t].parent := p;
    tags[t].epoch := parents[p].epoch;
    tags[t].serial := 1 - tags[t].serial;
    tags[t].first := parents[p].cut;
    tags[t].count := count;
    tags[t].received := 0;

    requests[t][tags[t].generation].serial := tags[t].serial;
    requests[t][tags[t].generation].next := parents[p].cut;
    requests[t][tags[t].generation].last := parents[p].cut + count - 1;
    requests[t][tags[t].generation].orphan := false;

    parents[p].cut := parents[p].cut + count;
  end;
end;

-- the splitter may stop cutting a read that has ended
ruleset p : ParentId do
  rule "stop cutting"
    parents[p].state = P_ENDED & parents[p].cut < parents[p].lines
  ==>
  begin
    parents[p].cut := parents[p].lines;
    try_free_parent(p);
  end;
end;

-- COMPLETER AND SWITCH
ruleset t : TagId; g : Generation do
  ruleset k : 1..PIECE_LINES do
    rule "completer data"
      !isundefined(requests[t][g].serial) & requests[t][g].next + k - 1 <= requests[t][g].last & fifo_beats = 0
    ==>
    var c : Completion;
    begin
      c.tag := t;
      c.generation := g;
      c.status := SC;
      c.lines := k;
      c.serial := requests[t][g].serial;
      c.follow := pw_pending;
      push(c);
      requests[t][g].next := requests[t][g].next + k;
      if requests[t][g].next > requests[t][g].last then
        undefine requests[t][g];
      end;
    end;
  end;

  rule "completer error"
    ERRORS = 1 & !isundefined(requests[t][g].serial) & fifo_beats = 0
  ==>
  var c : Completion;
  begin
    undefine c;
    c.tag := t;
    c.generation := g;
    c.status := UR;
    c.lines := 0;
    c.serial := requests[t][g].serial;
    c.follow := pw_pending;
    push(c);
    undefine requests[t][g];
  end;

  rule "switch timeout"
    ERRORS = 1 & !isundefined(requests[t][g].serial) & !requests[t][g].orphan & fifo_beats = 0 & !late_request()
  ==>
  var c : Completion;
  begin
    undefine c;
    c.tag := t;
    c.generation := g;
    c.status := CA;
    c.lines := 0;
    c.serial := requests[t][g].serial;
    c.follow := pw_pending;
    push(c);
    requests[t][g].orphan := true;
  end;

  rule "late request lost"
    !isundefined(requests[t][g].serial) & requests[t][g].orphan
  ==>
  begin
    undefine requests[t][g];
  end;
end;

-- BLOCK
rule "ingress"
  fifo_beats > 0
==>
var c : Completion;
begin
  c := fifo;
  undefine fifo;
  fifo_beats := 0;
  ingress(c);
end;

ruleset p : ParentId; count : 1..MPS_LINES do
  -- The answer is taken with the query. The gap between them is covered by the
  -- pipeline model.
  rule "posted-write query"
    parents[p].state = P_LIVE & parents[p].query = Q_IDLE & available(p) >= count & !port_busy(parents[p].stamp)
  ==>
  begin
    parents[p].query := Q_CLEAR;
    parents[p].query_lines := count;
  end;
end;

ruleset p : ParentId do
  -- Length goes out with the first beat, so the lines are those fixed by the query.
  rule "release ordered"
    parents[p].state = P_LIVE & parents[p].query = Q_CLEAR
  ==>
  begin
    if FAULT = 3 then
      release(p, available(p));
    else
      release(p, parents[p].query_lines);
    end;
  end;

  rule "error completion"
    parents[p].state = P_LIVE & !isundefined(parents[p].fail_line) & parents[p].release = parents[p].fail_line
  ==>
  begin
    end_parent(p);
  end;
end;

-- PROPERTIES
assume "no completion outlives its generation"
  !aliased;

invariant "one owner per sub-request"
  forall t : TagId do
    tags[t].busy -> (!isundefined(requests[t][tags[t].generation].serial) -> requests[t][tags[t].generation].serial = tags[t].serial)
  end;

invariant "release within the read"
  forall p : ParentId do
    parents[p].state != P_FREE -> parents[p].release <= parents[p].lines & parents[p].cut <= parents[p].lines
  end;

liveness "every read ends"
  forall p : ParentId do parents[p].state = P_FREE end;
