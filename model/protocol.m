-- Williwaw-SFQ backlog protocol: buffer manager, dispatcher, one engine, shaper

const
  QUEUES: 3;
  BUCKETS: 3;

  -- The shaper may keep more credits outstanding than the decision FIFO
  -- holds, so that the FIFO can fill. The real FIFO is 4 deep, and the room
  -- rule does not depend on the depth.
  CREDITS: 3;
  DECISION_FIFO: 2;

type
  queue_t: 0 .. QUEUES - 1;
  bucket_t: 0 .. BUCKETS - 1;
  offset_t: -1 .. BUCKETS - 1;
  index_t: 0 .. QUEUES - 1;
  count_t: 0 .. QUEUES;
  credit_t: 0 .. CREDITS;
  kind_t: enum { NEW, REQUEUE };

  -- the buffer manager's view of a queue
  manager_t: enum { EMPTY, WAITING, SENDING };

  enqueue_t: record
    queue: queue_t;
    kind: kind_t;
  end;

  tagged_t: record
    queue: queue_t;
    bucket: bucket_t;
    offset: offset_t;
  end;

  enqueue_link_t: record
    count: count_t;
    items: array [index_t] of enqueue_t;
  end;

  tagged_fifo_t: record
    count: count_t;
    items: array [index_t] of tagged_t;
  end;

  queue_fifo_t: record
    count: count_t;
    items: array [index_t] of queue_t;
  end;

  decision_fifo_t: record
    count: 0 .. DECISION_FIFO;
    items: array [0 .. DECISION_FIFO - 1] of queue_t;
  end;

var
  -- buffer manager and its enqueue link
  manager: array [queue_t] of manager_t;
  enqueues: enqueue_link_t;

  -- engine
  backlog: array [queue_t] of boolean;
  tagging: tagged_fifo_t;
  lists: array [bucket_t] of queue_fifo_t;
  cur: bucket_t;
  popping: boolean;
  pop_head: queue_t;

  -- dispatcher
  credit_link: credit_t;
  held: credit_t;
  decisions: decision_fifo_t;

  -- shaper and the decisions it passes to the buffer manager
  outstanding: credit_t;
  granted: queue_fifo_t;

procedure push_queue(var fifo: queue_fifo_t; q: queue_t);
begin
  fifo.items[fifo.count] := q;
  fifo.count := fifo.count + 1;
end;

procedure drop_queue(var fifo: queue_fifo_t);
begin
  for i := 0 to QUEUES - 2 do
    if i + 1 < fifo.count then
      fifo.items[i] := fifo.items[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.items[fifo.count];
end;

procedure send_enqueue(q: queue_t; kind: kind_t);
begin
  enqueues.items[enqueues.count].queue := q;
  enqueues.items[enqueues.count].kind := kind;
  enqueues.count := enqueues.count + 1;
end;

function ahead(b: bucket_t; base: bucket_t): 0 .. BUCKETS - 1;
begin
  return (b - base + BUCKETS) % BUCKETS;
end;

-- distance to the bucket the next pop takes, BUCKETS if none
function next_distance(): 0 .. BUCKETS;
begin
  if lists[cur].count > 0 then
    return 0;
  end;
  for distance := 1 to BUCKETS - 1 do
    if lists[(cur + distance) % BUCKETS].count > 0 then
      return distance;
    end;
  end;
  return BUCKETS;
end;

function occurrences(q: queue_t): 0 .. 2 * QUEUES;
var
  count: 0 .. 2 * QUEUES;
begin
  count := 0;
  for i: index_t do
    if i < tagging.count & tagging.items[i].queue = q then
      count := count + 1;
    end;
  end;
  for b: bucket_t do
    for i: index_t do
      if i < lists[b].count & lists[b].items[i] = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- places where a waiting queue's turn can be: on the enqueue link, in the
-- engine, or as a decision on its way back
function turns(q: queue_t): 0 .. 4 * QUEUES;
var
  count: 0 .. 4 * QUEUES;
begin
  count := 0;
  for i: index_t do
    if i < enqueues.count & enqueues.items[i].queue = q then
      count := count + 1;
    end;
  end;
  if backlog[q] then
    count := count + 1;
  end;
  for i := 0 to DECISION_FIFO - 1 do
    if i < decisions.count & decisions.items[i] = q then
      count := count + 1;
    end;
  end;
  for i: index_t do
    if i < granted.count & granted.items[i] = q then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate
begin
  for q: queue_t do
    manager[q] := EMPTY;
    backlog[q] := false;
  end;
  enqueues.count := 0;
  undefine enqueues.items;
  tagging.count := 0;
  undefine tagging.items;
  for b: bucket_t do
    lists[b].count := 0;
    undefine lists[b].items;
  end;
  cur := 0;
  popping := false;
  undefine pop_head;
  credit_link := 0;
  held := 0;
  decisions.count := 0;
  undefine decisions.items;
  outstanding := 0;
  granted.count := 0;
  undefine granted.items;
end;

-- buffer manager

ruleset q: queue_t do
  rule "packet arrives at an empty queue"
    manager[q] = EMPTY
  ==>
  begin
    manager[q] := WAITING;
    send_enqueue(q, NEW);
  end;

  rule "head sent, more packets"
    manager[q] = SENDING
  ==>
  begin
    manager[q] := WAITING;
    send_enqueue(q, REQUEUE);
  end;

  rule "head sent, queue empty"
    manager[q] = SENDING
  ==>
  begin
    manager[q] := EMPTY;
  end;
end;

rule "decision reaches the buffer manager"
  granted.count > 0
==>
var
  q: queue_t;
begin
  q := granted.items[0];
  assert manager[q] = WAITING "decision for a queue that is not waiting for one";
  manager[q] := SENDING;
  drop_queue(granted);
end;

-- engine

ruleset offset: 0 .. BUCKETS - 1 do
  rule "engine takes an enqueue and tags it"
    enqueues.count > 0
  ==>
  var
    q: queue_t;
  begin
    q := enqueues.items[0].queue;
    assert !backlog[q] "enqueue for a queue that is backlogged";
    cover "requeue taken" enqueues.items[0].kind = REQUEUE;
    backlog[q] := true;
    tagging.items[tagging.count].queue := q;
    tagging.items[tagging.count].bucket := (cur + offset) % BUCKETS;
    tagging.items[tagging.count].offset := offset;
    tagging.count := tagging.count + 1;
    for i := 0 to QUEUES - 2 do
      if i + 1 < enqueues.count then
        enqueues.items[i] := enqueues.items[i + 1];
      end;
    end;
    enqueues.count := enqueues.count - 1;
    undefine enqueues.items[enqueues.count];
  end;
end;

rule "engine appends"
  tagging.count > 0
==>
var
  b: bucket_t;
begin
  if tagging.items[0].offset < 0 then
    b := cur;
  else
    b := tagging.items[0].bucket;
  end;
  assert b = cur | tagging.items[0].offset >= 0 "append lands behind the current bucket";
  cover "append remapped into the current bucket" tagging.items[0].offset < 0;
  push_queue(lists[b], tagging.items[0].queue);
  for i := 0 to QUEUES - 2 do
    if i + 1 < tagging.count then
      tagging.items[i] := tagging.items[i + 1];
    end;
  end;
  tagging.count := tagging.count - 1;
  undefine tagging.items[tagging.count];
end;

rule "engine chooses"
  held > 0 & !popping & decisions.count < DECISION_FIFO & next_distance() < BUCKETS
==>
var
  move: 0 .. BUCKETS;
begin
  move := next_distance();
  if move > 0 then
    for i: index_t do
      if i < tagging.count then
        if tagging.items[i].offset - move < 0 then
          tagging.items[i].offset := -1;
        else
          tagging.items[i].offset := tagging.items[i].offset - move;
        end;
      end;
    end;
    cur := (cur + move) % BUCKETS;
  end;
  pop_head := lists[cur].items[0];
  assert backlog[pop_head] "decision for a queue that is not backlogged";
  popping := true;
  held := held - 1;
end;

-- The decision enters the dispatcher's FIFO with the commit. In the RTL it
-- can leave the engine one cycle before the commit, but it needs at least
-- three more cycles to come back as an enqueue.
rule "engine commits"
  popping
==>
begin
  drop_queue(lists[cur]);
  backlog[pop_head] := false;
  decisions.items[decisions.count] := pop_head;
  decisions.count := decisions.count + 1;
  popping := false;
  undefine pop_head;
end;

-- dispatcher and shaper

rule "shaper sends a credit"
  outstanding < CREDITS
==>
begin
  outstanding := outstanding + 1;
  credit_link := credit_link + 1;
end;

rule "credit reaches the engine"
  credit_link > 0
==>
begin
  credit_link := credit_link - 1;
  held := held + 1;
end;

rule "decision reaches the shaper"
  decisions.count > 0
==>
begin
  assert outstanding > 0 "decision without a credit";
  outstanding := outstanding - 1;
  push_queue(granted, decisions.items[0]);
  for i := 0 to DECISION_FIFO - 2 do
    if i + 1 < decisions.count then
      decisions.items[i] := decisions.items[i + 1];
    end;
  end;
  decisions.count := decisions.count - 1;
  undefine decisions.items[decisions.count];
end;

-- properties

invariant "a waiting queue has exactly one turn, and no other queue has one"
  forall q: queue_t do
    turns(q) = (manager[q] = WAITING ? 1 : 0)
  end;

invariant "every backlogged queue sits in exactly one list or tag stage, once"
  forall q: queue_t do
    occurrences(q) = (backlog[q] ? 1 : 0)
  end;

invariant "every credit is on the link, held, being popped or answered"
  outstanding = credit_link + held + (popping ? 1 : 0) + decisions.count;

invariant "a pop in flight has a decision slot"
  decisions.count + (popping ? 1 : 0) <= DECISION_FIFO;

invariant "tagged buckets keep their offset from V"
  forall i: index_t do
    i >= tagging.count | tagging.items[i].offset < 0
    | tagging.items[i].bucket = (cur + tagging.items[i].offset) % BUCKETS
  end;

cover "decision FIFO full while credits are held"
  decisions.count = DECISION_FIFO & held > 0;

cover "credit held while its queue is not yet searchable"
  held > 0 & next_distance() = BUCKETS & tagging.count > 0;

liveness "every waiting queue can be decided"
  forall q: queue_t do manager[q] != WAITING end;

liveness "every credit can be answered"
  outstanding = 0;
