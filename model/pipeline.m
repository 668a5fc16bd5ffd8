-- Williwaw-SFQ engine bucket-list pipeline, one rule firing per clock cycle

const
  QUEUES: 3;
  BUCKETS: 3;

  -- enqueue stages, counted from the take cycle
  TAG_STAGE: 1;
  TAILS_STAGE: 4;
  WRITE_STAGE: 5;
  TAKE_INTERVAL: 4;

  SEARCH_CYCLES: 2;
  WAIT_LIMIT: WRITE_STAGE;

  -- Idle cycles between a queue's commit and its next take. At 0 a queue can
  -- be taken again in the cycle after its commit, earlier than any buffer
  -- manager can answer the decision. Directed cases are drawn at 4, the gap
  -- under the target latency split.
  REQUEUE_GAP: 0;

  -- Idle cycles between two credits. The link contract gives 3, and the
  -- directed cases keep it. At 0 the check also covers credits that the
  -- dispatcher has held and releases back to back.
  CREDIT_GAP: 0;

  -- The tails macro reads on the clock edge, so the tail that the list write
  -- links behind is read in an earlier stage, while a pop may still move cur.
  --   0: one read in the cycle before the list write, of the bucket that R1
  --      gives against V of that cycle (fails when a move comes in that cycle)
  --   1: one read in that cycle, with R1 judged against V after its move
  --   2: the own bucket's tail read two cycles ahead, and in the cycle before
  --      the list write the current bucket's tail, or the candidate's when
  --      the current bucket is empty and a pop may move there
  TAILS_RULE: 2;
  OWN_TAIL_STAGE: 3;

type
  queue_t: 0 .. QUEUES - 1;
  bucket_t: 0 .. BUCKETS - 1;
  offset_t: -1 .. BUCKETS - 1;
  stage_t: TAG_STAGE .. WRITE_STAGE;
  count_t: 0 .. QUEUES;
  index_t: 0 .. QUEUES - 1;
  slot_t: 0 .. 1;
  pop_stage_t: enum { POP_IDLE, POP_HEAD, POP_COMMIT };

  link_t: record
    succ: queue_t;
    valid: boolean;
  end;

  -- an enqueue between its take and its list write
  entry_t: record
    queue: queue_t;
    stage: stage_t;
    bucket: bucket_t;
    offset: offset_t;
    own_tail_bucket: bucket_t;
    own_tail: queue_t;
    tail_bucket: bucket_t;
    tail: queue_t;
  end;

  search_t: record
    origin: bucket_t;
    found: boolean;
    target: bucket_t;
  end;

  -- what the list write did in this cycle, for the pop behind it
  append_t: record
    done: boolean;
    bucket: bucket_t;
    remap: boolean;
    linked: queue_t;
  end;

  order_t: record
    count: count_t;
    items: array [index_t] of queue_t;
  end;

var
  -- list state
  heads: array [bucket_t] of queue_t;
  tails: array [bucket_t] of queue_t;
  links: array [queue_t] of link_t;
  bitmap: array [bucket_t] of boolean;
  cur: bucket_t;
  cur_nonempty: boolean;
  cur_head: queue_t;
  backlog: array [queue_t] of boolean;
  idle_for: array [queue_t] of 0 .. REQUEUE_GAP;

  -- search pipeline and the appends it has not seen
  search: array [1 .. SEARCH_CYCLES] of search_t;
  recent_valid: boolean;
  recent_bucket: bucket_t;
  recent_age: 1 .. SEARCH_CYCLES;

  -- enqueue pipeline, oldest first
  entry_count: 0 .. 2;
  entries: array [slot_t] of entry_t;

  -- pop pipeline and the credit held for it
  pop_stage: pop_stage_t;
  pop_head: queue_t;
  held: boolean;
  credit_idle: 0 .. CREDIT_GAP;
  wait: 0 .. WAIT_LIMIT;

  -- reference: each bucket's queues in append order
  order: array [bucket_t] of order_t;

function ahead(b: bucket_t; base: bucket_t): 0 .. BUCKETS - 1;
begin
  return (b - base + BUCKETS) % BUCKETS;
end;

function find_next(origin: bucket_t): search_t;
var
  result: search_t;
begin
  result.origin := origin;
  result.found := false;
  undefine result.target;
  for distance := 1 to BUCKETS - 1 do
    if !result.found & bitmap[(origin + distance) % BUCKETS] then
      result.found := true;
      result.target := (origin + distance) % BUCKETS;
    end;
  end;
  return result;
end;

function take_allowed(): boolean;
begin
  return forall slot: slot_t do
    slot >= entry_count | entries[slot].stage >= TAKE_INTERVAL
  end;
end;

function tag_due(): boolean;
begin
  return exists slot: slot_t do
    slot < entry_count & entries[slot].stage = TAG_STAGE
  end;
end;

-- a backlogged queue other than the head being popped
function queue_waiting(): boolean;
begin
  return exists q: queue_t do
    backlog[q] & (pop_stage = POP_IDLE | pop_head != q)
  end;
end;

function places(q: queue_t): 0 .. 2 * QUEUES;
var
  count: 0 .. 2 * QUEUES;
begin
  count := 0;
  for slot: slot_t do
    if slot < entry_count & entries[slot].queue = q then
      count := count + 1;
    end;
  end;
  for b: bucket_t do
    for i: index_t do
      if i < order[b].count & order[b].items[i] = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure push_order(b: bucket_t; q: queue_t);
begin
  order[b].items[order[b].count] := q;
  order[b].count := order[b].count + 1;
end;

procedure pop_order(b: bucket_t);
begin
  for i := 0 to QUEUES - 2 do
    if i + 1 < order[b].count then
      order[b].items[i] := order[b].items[i + 1];
    end;
  end;
  order[b].count := order[b].count - 1;
  undefine order[b].items[order[b].count];
end;

procedure read_tail(slot: slot_t; b: bucket_t);
begin
  entries[slot].tail_bucket := b;
  if bitmap[b] then
    entries[slot].tail := tails[b];
  else
    undefine entries[slot].tail;
  end;
end;

procedure read_own_tail(slot: slot_t);
begin
  entries[slot].own_tail_bucket := entries[slot].bucket;
  if bitmap[entries[slot].bucket] then
    entries[slot].own_tail := tails[entries[slot].bucket];
  else
    undefine entries[slot].own_tail;
  end;
end;

procedure read_remap_tail(slot: slot_t);
begin
  if entries[slot].offset < 0 then
    read_tail(slot, cur);
  else
    read_tail(slot, entries[slot].bucket);
  end;
end;

startstate
begin
  undefine heads;
  undefine tails;
  undefine links;
  for b: bucket_t do
    bitmap[b] := false;
    order[b].count := 0;
    undefine order[b].items;
  end;
  cur := 0;
  cur_nonempty := false;
  undefine cur_head;
  for q: queue_t do
    backlog[q] := false;
    idle_for[q] := REQUEUE_GAP;
  end;
  for i := 1 to SEARCH_CYCLES do
    search[i].origin := 0;
    search[i].found := false;
    undefine search[i].target;
  end;
  recent_valid := false;
  undefine recent_bucket;
  undefine recent_age;
  entry_count := 0;
  undefine entries;
  pop_stage := POP_IDLE;
  undefine pop_head;
  held := false;
  credit_idle := CREDIT_GAP;
  wait := 0;
end;

procedure list_write(var append: append_t);
var
  b: bucket_t;
  q: queue_t;
begin
  if entry_count > 0 & entries[0].stage = WRITE_STAGE then
    q := entries[0].queue;
    append.remap := entries[0].offset < 0;
    if append.remap then
      b := cur;
    else
      b := entries[0].bucket;
    end;
    assert append.remap | entries[0].offset >= 0 "append lands behind the current bucket";
    cover "append remapped into a non-empty current bucket" append.remap & bitmap[b];
    cover "append remapped into an empty current bucket" append.remap & !bitmap[b];
    cover "append refills the emptied current bucket" !append.remap & b = cur & !bitmap[b];
    if TAILS_RULE = 2 & b != cur then
      entries[0].tail_bucket := entries[0].own_tail_bucket;
      if isundefined(entries[0].own_tail) then
        undefine entries[0].tail;
      else
        entries[0].tail := entries[0].own_tail;
      end;
    end;
    if bitmap[b] then
      assert entries[0].tail_bucket = b "append links behind the tail of another bucket";
      append.linked := entries[0].tail;
      links[entries[0].tail].succ := q;
      links[entries[0].tail].valid := true;
      tails[b] := q;
    else
      heads[b] := q;
      tails[b] := q;
      bitmap[b] := true;
      if b = cur then
        cur_head := q;
        cur_nonempty := true;
      end;
    end;
    links[q].valid := false;
    undefine links[q].succ;
    push_order(b, q);
    append.done := true;
    append.bucket := b;

    entries[0] := entries[1];
    undefine entries[1];
    entry_count := entry_count - 1;
  end;
end;

-- commit, head stage or choice; decided is the queue committed
procedure pop_step(var append: append_t; var decided: queue_t);
var
  h: queue_t;
  target: bucket_t;
  best: 0 .. BUCKETS;
  move: 0 .. BUCKETS - 1;
  candidate: search_t;
begin
  if pop_stage = POP_COMMIT then
    h := pop_head;
    assert backlog[h] "decision for a queue that is not backlogged";
    assert order[cur].count > 0 & order[cur].items[0] = h "bucket not served in append order";
    cover "commit sees a link written in its own cycle" !isundefined(append.linked) & append.linked = h;
    cover "commit empties the current bucket" !links[h].valid;
    if links[h].valid then
      cur_head := links[h].succ;
    else
      bitmap[cur] := false;
      cur_nonempty := false;
      undefine cur_head;
      undefine tails[cur];
    end;
    undefine heads[cur];
    backlog[h] := false;
    undefine links[h];
    pop_order(cur);
    pop_stage := POP_IDLE;
    undefine pop_head;
    decided := h;
  elsif pop_stage = POP_HEAD then
    pop_stage := POP_COMMIT;
  elsif held then
    -- stay, or move to the nearest non-empty bucket after cur
    candidate := search[SEARCH_CYCLES];
    assert candidate.origin = cur "choose without a candidate for the present cur";
    best := BUCKETS;
    undefine target;
    if candidate.found then
      best := ahead(candidate.target, cur);
      target := candidate.target;
    end;
    if recent_valid & recent_bucket != cur & ahead(recent_bucket, cur) < best then
      best := ahead(recent_bucket, cur);
      target := recent_bucket;
    end;
    if append.done & append.bucket != cur & ahead(append.bucket, cur) < best then
      best := ahead(append.bucket, cur);
      target := append.bucket;
    end;

    if cur_nonempty | best < BUCKETS then
      if cur_nonempty then
        h := cur_head;
      else
        assert order[cur].count = 0 "move leaves a non-empty current bucket";
        for distance := 1 to BUCKETS - 1 do
          if distance < best then
            assert order[(cur + distance) % BUCKETS].count = 0 "pick skips a nearer non-empty bucket";
          end;
        end;
        cover "move takes the bucket appended in its own cycle" append.done & target = append.bucket;
        cover "move takes an append that the search has not seen"
          recent_valid & target = recent_bucket & !(candidate.found & candidate.target = target);
        cover "move leaves a pending tails read behind"
          exists slot: slot_t do slot < entry_count & entries[slot].stage = TAILS_STAGE
            & entries[slot].offset >= 0 & entries[slot].offset < best end;
        move := best;
        for slot := 0 to 1 do
          if slot < entry_count & !isundefined(entries[slot].offset) then
            if entries[slot].offset - move < 0 then
              entries[slot].offset := -1;
            else
              entries[slot].offset := entries[slot].offset - move;
            end;
          end;
        end;
        cur := target;
        cur_nonempty := true;
        h := heads[target];
        undefine heads[target];
        cur_head := h;
      end;
      cover "stay after the current bucket was refilled"
        cur_nonempty & append.done & append.bucket = cur & !append.remap;
      assert backlog[h] "decision for a queue that is not backlogged";
      pop_head := h;
      pop_stage := POP_HEAD;
      held := false;
    end;
  end;
end;

-- take: queue taken this cycle, QUEUES for none
-- offset: start-tag bucket ahead of V, drawn in the tag stage
-- credit: a credit reaches the engine this cycle
ruleset take: 0 .. QUEUES do
ruleset offset: 0 .. BUCKETS - 1 do
ruleset credit: boolean do
rule "cycle"
  (take = QUEUES | (!backlog[take] & idle_for[take] = REQUEUE_GAP & take_allowed()))
  & (offset = 0 | tag_due())
  & !(credit & (held | credit_idle < CREDIT_GAP))
==>
var
  next_search: search_t;
  append: append_t;
  decided: queue_t;
begin
  -- search reads the registers at the start of the cycle
  next_search := find_next(cur);

  -- tag stage
  for slot := 0 to 1 do
    if slot < entry_count & entries[slot].stage = TAG_STAGE then
      entries[slot].bucket := (cur + offset) % BUCKETS;
      entries[slot].offset := offset;
    end;
  end;

  -- tails reads from the registers at the start of the cycle
  for slot := 0 to 1 do
    if slot < entry_count then
      if TAILS_RULE = 0 & entries[slot].stage = TAILS_STAGE then
        read_remap_tail(slot);
      end;
      if TAILS_RULE = 2 & entries[slot].stage = OWN_TAIL_STAGE then
        read_own_tail(slot);
      end;
      if TAILS_RULE = 2 & entries[slot].stage = TAILS_STAGE then
        if cur_nonempty | !search[SEARCH_CYCLES].found then
          read_tail(slot, cur);
        else
          read_tail(slot, search[SEARCH_CYCLES].target);
        end;
      end;
    end;
  end;

  append.done := false;
  undefine append.bucket;
  undefine append.remap;
  undefine append.linked;
  undefine decided;

  -- the list write comes ahead of the pop in the same cycle
  list_write(append);

  if credit then
    held := true;
    credit_idle := 0;
  elsif credit_idle < CREDIT_GAP then
    credit_idle := credit_idle + 1;
  end;
  pop_step(append, decided);

  -- with lookahead, the tails read follows any move of this cycle
  for slot := 0 to 1 do
    if TAILS_RULE = 1 & slot < entry_count & entries[slot].stage = TAILS_STAGE then
      read_remap_tail(slot);
    end;
  end;

  -- search registers and the appends they have not seen
  for i := 1 to SEARCH_CYCLES do
    if i < SEARCH_CYCLES then
      search[SEARCH_CYCLES + 1 - i] := search[SEARCH_CYCLES - i];
    end;
  end;
  search[1] := next_search;
  if recent_valid then
    if recent_age = SEARCH_CYCLES then
      recent_valid := false;
      undefine recent_bucket;
      undefine recent_age;
    else
      recent_age := recent_age + 1;
    end;
  end;
  if append.done then
    recent_valid := true;
    recent_bucket := append.bucket;
    recent_age := 1;
  end;

  for q: queue_t do
    if idle_for[q] < REQUEUE_GAP then
      idle_for[q] := idle_for[q] + 1;
    end;
  end;
  if !isundefined(decided) then
    idle_for[decided] := 0;
  end;

  -- enqueue stages advance, then the take
  for slot := 0 to 1 do
    if slot < entry_count then
      entries[slot].stage := entries[slot].stage + 1;
    end;
  end;
  if take != QUEUES then
    backlog[take] := true;
    entries[entry_count].queue := take;
    entries[entry_count].stage := TAG_STAGE;
    entry_count := entry_count + 1;
  end;

  -- bounded wait of a held credit
  if held & queue_waiting() then
    assert wait < WAIT_LIMIT "held credit not served while a queue is backlogged";
    wait := wait + 1;
  else
    wait := 0;
  end;
end;
end;
end;
end;

-- properties

invariant "current flag matches the bitmap"
  cur_nonempty = bitmap[cur];

invariant "bitmap matches the lists"
  forall b: bucket_t do bitmap[b] = (order[b].count > 0) end;

invariant "every backlogged queue sits in exactly one place, once"
  forall q: queue_t do places(q) = (backlog[q] ? 1 : 0) end;

invariant "heads, tails and links hold each bucket in append order"
  forall b: bucket_t do
    order[b].count = 0
    | ((b = cur ? (!isundefined(cur_head) & cur_head = order[b].items[0])
                : (!isundefined(heads[b]) & heads[b] = order[b].items[0]))
       & !isundefined(tails[b]) & tails[b] = order[b].items[order[b].count - 1]
       & forall i: index_t do
           i >= order[b].count
           | (i + 1 < order[b].count
                ? (!isundefined(links[order[b].items[i]].valid)
                   & links[order[b].items[i]].valid
                   & links[order[b].items[i]].succ = order[b].items[i + 1])
                : (!isundefined(links[order[b].items[i]].valid)
                   & !links[order[b].items[i]].valid))
         end)
  end;

invariant "a tagged bucket keeps its offset from V"
  forall slot: slot_t do
    slot >= entry_count | isundefined(entries[slot].offset) | entries[slot].offset < 0
    | entries[slot].bucket = (cur + entries[slot].offset) % BUCKETS
  end;

invariant "an idle pop has a candidate for the present cur"
  pop_stage != POP_IDLE | search[SEARCH_CYCLES].origin = cur;

liveness "the backlog can drain"
  forall q: queue_t do !backlog[q] end;
