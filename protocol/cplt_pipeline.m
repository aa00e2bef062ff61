-- SIZES
const
  READ_LINES : 3;        -- lines of the read, all in one bank
  FIFO_DEPTH : 2;
  QUEUE_DEPTH : 2;
  SEQ_MOD : 4;
  PORT_WRITES : 1;
  FAULT : 0;             -- planted fault, 0 for none, 5 removes the stall and still passes

-- TYPES
type
  Line : 0..READ_LINES-1;
  LineCount : 0..READ_LINES;
  Version : 0..1;
  Seq : 0..SEQ_MOD-1;
  Follow : 0..PORT_WRITES;
  FifoIndex : 0..FIFO_DEPTH-1;
  FifoCount : 0..FIFO_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  MergeState : enum { M_IDLE, M_ANSWER, M_READ, M_DATA };

  Beat : record
    line : Line;
    follow : Follow;     -- writes undelivered when the beat was accepted
    stamp : Seq;         -- planted fault only
  end;

  Write : record
    line : Line;
    version : Version;
    follow : Follow;
  end;

  Query : record
    line : Line;
    stamp : Seq;
    forward : boolean;
  end;

  Answer : record
    line : Line;
    busy : boolean;
    forward : boolean;
  end;

-- STATE
var
  version : Version;                         -- read now in flight on the slot
  arrived : array [Line] of boolean;
  fifo : array [FifoIndex] of Beat;
  fifo_count : FifoCount;
  input_reg : Beat;                          -- cycle 1
  merge_reg : Beat;                          -- cycle 2, stamp sampled
  line_reg : Beat;                           -- cycle 3, write and forward copy leave
  repeater_reg : Beat;                       -- cycle 4
  head_reg : Beat;                           -- cycle 5, head check
  queue : array [QueueIndex] of Write;
  queue_count : QueueCount;
  cells : array [Line] of Write;
  present : array [Line] of boolean;
  release : LineCount;
  stamp : Seq;
  query : Query;
  answer : Answer;
  merge_state : MergeState;
  merge_line : Line;
  merge_data : Write;
  pw_pending : Follow;
  pw_delayed : Seq;                          -- count seen one cycle late, for a planted fault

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

function in_queue(line : Line) : boolean;
begin
  return exists i : QueueIndex do i < queue_count & queue[i].line = line end;
end;

-- newest queue entry for a line
function from_queue(line : Line) : Write;
var w : Write;
begin
  undefine w;
  for i : QueueIndex do
    if i < queue_count & queue[i].line = line then
      w := queue[i];
    end;
  end;
  return w;
end;

procedure check_release(w : Write);
begin
  assert w.line = release "line released out of order or twice";
  assert w.version = version "released data belongs to an earlier use of the slot";
  assert w.follow = 0 "completion passes an earlier posted write";
end;

-- START
startstate
begin
  version := 0;
  for l : Line do
    arrived[l] := false;
    present[l] := false;
    cells[l].line := l;
    cells[l].version := 1;
    cells[l].follow := 0;
  end;
  undefine fifo;
  fifo_count := 0;
  undefine input_reg;
  undefine merge_reg;
  undefine line_reg;
  undefine repeater_reg;
  undefine head_reg;
  undefine queue;
  queue_count := 0;
  release := 0;
  undefine stamp;
  undefine query;
  undefine answer;
  merge_state := M_IDLE;
  undefine merge_line;
  undefine merge_data;
  pw_pending := 0;
  pw_delayed := 0;
end;

-- CYCLE
-- other: a read of the same bank by merge for another parent
ruleset beat : 0..READ_LINES; write : boolean; deliver : boolean; credit : boolean; other : boolean do
  rule "cycle"
    (beat = READ_LINES | !arrived[beat] & fifo_count < FIFO_DEPTH) &
    (!write | pw_pending < PORT_WRITES) &
    (!deliver | pw_pending > 0)
  ==>
  var sent : boolean;
      stall : boolean;
      read_request : boolean;
      bank_write : boolean;
      next_query : Query;
      next_answer : Answer;
      next_queue_count : QueueCount;
      w : Write;
  begin
    undefine next_query;
    undefine next_answer;
    sent := false;

    -- ANSWER REGISTER
    if !isundefined(query.line) then
      next_answer.line := query.line;
      next_answer.forward := query.forward;
      next_answer.busy := port_busy(query.stamp);
    end;

    -- The line register holds while the bank write queue is full.
    stall := FAULT != 2 & FAULT != 5 & queue_count = QUEUE_DEPTH;

    -- HEAD CHECK ON THE FORWARD COPY
    if !isundefined(head_reg.line) then
      if head_reg.line = release & !isundefined(answer.line) & credit & merge_state != M_DATA then
        if answer.forward & answer.line = head_reg.line & !answer.busy then
          w.line := head_reg.line;
          w.version := version;
          w.follow := head_reg.follow;
          check_release(w);
          release := release + 1;
          sent := true;
        end;
      end;
      if !sent then
        present[head_reg.line] := true;
      end;
    end;

    -- MERGE BUFFER PATH
    read_request := other & queue_count < QUEUE_DEPTH | other & FAULT = 2;
    switch merge_state
    case M_IDLE:
      if release < READ_LINES then
        if present[release] & (stall | isundefined(line_reg.line)) then
          next_query.line := release;
          next_query.stamp := stamp;
          next_query.forward := false;
          merge_line := release;
          merge_state := M_ANSWER;
        end;
      end;
    case M_ANSWER:
      if !isundefined(answer.line) & !answer.forward then
        if answer.busy then
          merge_state := M_IDLE;
          undefine merge_line;
        else
          merge_state := M_READ;
        end;
      end;
    case M_READ:
      if in_queue(merge_line) & FAULT != 3 then
        merge_data := from_queue(merge_line);
        merge_state := M_DATA;
      elsif !other & (queue_count < QUEUE_DEPTH | FAULT = 2) then
        read_request := true;
        merge_data := cells[merge_line];
        merge_state := M_DATA;
      end;
    case M_DATA:
      if credit & !sent then
        check_release(merge_data);
        release := release + 1;
        undefine merge_data;
        undefine merge_line;
        merge_state := M_IDLE;
      end;
    end;

    -- BANK: a full queue writes first, otherwise the read goes first
    if FAULT = 2 then
      bank_write := !read_request & queue_count > 0;
    else
      bank_write := queue_count = QUEUE_DEPTH | !read_request & queue_count > 0;
    end;
    next_queue_count := queue_count;
    if bank_write then
      cells[queue[0].line] := queue[0];
      for i : QueueIndex do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      next_queue_count := queue_count - 1;
      undefine queue[next_queue_count];
    end;

    -- FORWARD PATH
    head_reg := repeater_reg;
    undefine repeater_reg;

    -- LINE REGISTER: write request, forward copy and query leave together
    if !isundefined(line_reg.line) & !stall then
      assert next_queue_count < QUEUE_DEPTH "bank write queue overflow";
      queue[next_queue_count].line := line_reg.line;
      queue[next_queue_count].version := version;
      queue[next_queue_count].follow := line_reg.follow;
      next_queue_count := next_queue_count + 1;
      repeater_reg := line_reg;
      undefine repeater_reg.stamp;
      if FAULT = 1 then
        present[line_reg.line] := true;
      end;
      assert isundefined(next_query.line) "two queries in one cycle";
      next_query.line := line_reg.line;
      next_query.stamp := stamp;
      next_query.forward := true;
      undefine line_reg;
    end;
    queue_count := next_queue_count;

    -- CONTEXT DATA AND STAMP SAMPLE
    if !stall then
      line_reg := merge_reg;
      if !isundefined(merge_reg.line) then
        if FAULT = 4 then
          stamp := merge_reg.stamp;
        else
          stamp := 0;
        end;
        undefine line_reg.stamp;
      end;
      merge_reg := input_reg;
      undefine input_reg;
    end;

    -- INGRESS FIFO
    if fifo_count > 0 & isundefined(input_reg.line) then
      input_reg := fifo[0];
      for i : FifoIndex do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    end;
    if beat < READ_LINES then
      fifo[fifo_count].line := beat;
      fifo[fifo_count].follow := pw_pending;
      if FAULT = 4 then
        fifo[fifo_count].stamp := pw_delayed;
      end;
      fifo_count := fifo_count + 1;
      arrived[beat] := true;
    end;

    query := next_query;
    answer := next_answer;

    -- GPU PORT
    pw_delayed := 0;
    if write then
      pw_delayed := SEQ_MOD - 1;
      pw_pending := pw_pending + 1;
      if !isundefined(stamp) then
        stamp := (stamp + SEQ_MOD - 1) % SEQ_MOD;
      end;
      if !isundefined(query.stamp) then
        query.stamp := (query.stamp + SEQ_MOD - 1) % SEQ_MOD;
      end;
      if FAULT = 4 then
        for i : FifoIndex do
          if i < fifo_count then
            fifo[i].stamp := (fifo[i].stamp + SEQ_MOD - 1) % SEQ_MOD;
          end;
        end;
        if !isundefined(input_reg.stamp) then
          input_reg.stamp := (input_reg.stamp + SEQ_MOD - 1) % SEQ_MOD;
        end;
        if !isundefined(merge_reg.stamp) then
          merge_reg.stamp := (merge_reg.stamp + SEQ_MOD - 1) % SEQ_MOD;
        end;
      end;
    end;
    if deliver then
      pw_pending := pw_pending - 1;
      for i : FifoIndex do
        if i < fifo_count then
          if fifo[i].follow > 0 then fifo[i].follow := fifo[i].follow - 1; end;
        end;
      end;
      if !isundefined(input_reg.line) then
        if input_reg.follow > 0 then input_reg.follow := input_reg.follow - 1; end;
      end;
      if !isundefined(merge_reg.line) then
        if merge_reg.follow > 0 then merge_reg.follow := merge_reg.follow - 1; end;
      end;
      if !isundefined(line_reg.line) then
        if line_reg.follow > 0 then line_reg.follow := line_reg.follow - 1; end;
      end;
      if !isundefined(repeater_reg.line) then
        if repeater_reg.follow > 0 then repeater_reg.follow := repeater_reg.follow - 1; end;
      end;
      if !isundefined(head_reg.line) then
        if head_reg.follow > 0 then head_reg.follow := head_reg.follow - 1; end;
      end;
      for i : QueueIndex do
        if i < queue_count then
          if queue[i].follow > 0 then queue[i].follow := queue[i].follow - 1; end;
        end;
      end;
      for l : Line do
        if cells[l].follow > 0 then cells[l].follow := cells[l].follow - 1; end;
      end;
      if !isundefined(merge_data.line) then
        if merge_data.follow > 0 then merge_data.follow := merge_data.follow - 1; end;
      end;
    end;

    -- NEXT READ ON THE SLOT
    if release = READ_LINES then
      version := 1 - version;
      release := 0;
      for l : Line do
        arrived[l] := false;
        present[l] := false;
      end;
      undefine stamp;
    end;
  end;
end;

-- PROPERTIES
invariant "line present only after it arrived"
  forall l : Line do present[l] -> arrived[l] end;

liveness "every read is released"
  release = 0 & forall l : Line do !arrived[l] end;
