-- Feeder message model

const
  DECODERS: 2;
  TAGS: 4;
  IDS: 3;
  SLOTS: 2;
  RING: 2;
  LINK_DEPTH: 2;
  QUEUE_DEPTH: 1;

  -- Upstream rules of segment life, and the error cases it also sends
  KEEP_RULE_1: true;
  KEEP_RULE_2: true;
  KEEP_RULE_3: true;
  KEEP_RULE_4: true;
  SEND_DESCRIPTOR_ERRORS: true;
  SEND_ABORTS: true;
  SEND_PACKET_ERRORS: true;

  -- Whether rule 3 counts a segment aborted before it opens until its completion
  COUNT_ABORTED: true;

  -- Whether a segment may also end with an empty last data packet
  SEND_EMPTY_LAST: false;

type
  Decoder: 0..DECODERS-1;
  Tag: scalarset(TAGS);
  Id: scalarset(IDS);
  Slot: 0..SLOTS-1;
  Line: 0..RING-1;
  Length: 1..RING;
  Count: 0..RING;
  StatedLength: 1..RING+1;
  Position: 0..TAGS;

  PacketKind: enum {DESCRIPTOR, DATA, TABLE};
  Packet: record
    kind: PacketKind;
    tag: Tag;
    id: Id;
    length: StatedLength;
    last: boolean;
    carries_line: boolean;
  end;

  UpState: enum {UP_FREE, UP_DESCRIBED, UP_OPEN, UP_ABORTED};
  UpTag: record
    state: UpState;
    id: Id;
    remaining: Count;
  end;

  -- Completion statuses, also used as what the upstream expects
  Status: enum {EXPECT_NONE, STATUS_OK, STATUS_REJECTED, STATUS_ABORTED};

  TagState: enum {TAG_FREE, TAG_QUEUED, TAG_DISPATCHED, TAG_REJECTED};

  -- The segment number is kept only once the entry is aborted
  QueueEntry: record
    tag: Tag;
    aborted: boolean;
    id: Id;
  end;

  TagEntry: record
    state: TagState;
    id: Id;
    length: Length;
    decoder: Decoder;
    slot: Slot;
    next_line: Line;
    received: Count;
  end;

  WordKind: enum {WORD_DESCRIPTOR, WORD_LINE, WORD_CLOSE};
  Word: record
    kind: WordKind;
    slot: Slot;
    id: Id;
    first: Line;
    length: Length;
    line: Line;
    abort: boolean;
  end;

  Reservation: record
    slot: Slot;
    length: Length;
    finished: boolean;
  end;

  Context: record
    busy: boolean;
    id: Id;
    first: Line;
    length: Length;
    received: Count;
    closed: boolean;
    aborted: boolean;
  end;

  Finish: record
    slot: Slot;
    id: Id;
    aborted: boolean;
  end;

var
  -- Upstream and what it expects back
  up_tag: array [Tag] of UpTag;
  up_waiting: array [0..TAGS-1] of Tag;
  up_waiting_count: Position;
  up_table_valid: boolean;
  draining: boolean;
  expected: array [Id] of Status;
  aborted_unopened: array [Id] of boolean;
  expected_no_segment: boolean;

  -- Ingress, one packet held at a time
  ingress_full: boolean;
  ingress: Packet;

  -- Scheduler
  tag_map: array [Tag] of TagEntry;
  queue: array [0..QUEUE_DEPTH-1] of QueueEntry;
  queue_count: 0..QUEUE_DEPTH;
  table_valid: boolean;
  slot_taken: array [Decoder] of array [Slot] of boolean;
  ring_head: array [Decoder] of Line;
  ring_free: array [Decoder] of Count;
  reservations: array [Decoder] of array [0..SLOTS-1] of Reservation;
  reservation_count: array [Decoder] of 0..SLOTS;
  credits: array [Decoder] of 0..LINK_DEPTH;

  -- Links to the decoders
  link: array [Decoder] of array [0..LINK_DEPTH-1] of Word;
  link_count: array [Decoder] of 0..LINK_DEPTH;

  -- Decoders and the finishes on their way back through the writer
  context: array [Decoder] of array [Slot] of Context;
  ring_owner: array [Decoder] of array [Line] of Id;
  finishes: array [Decoder] of array [0..SLOTS-1] of Finish;
  finish_count: array [Decoder] of 0..SLOTS;


-- Completions to the upstream

procedure Complete(id: Id; status: Status);
begin
  if expected[id] != status then
    error "completion that the upstream does not expect";
  end;
  expected[id] := EXPECT_NONE;
  aborted_unopened[id] := false;
end;

procedure CompleteNoSegment();
begin
  if !expected_no_segment then
    error "NO_SEGMENT completion that the upstream does not expect";
  end;
  expected_no_segment := false;
end;


-- Upstream procedures

function IdFree(id: Id): boolean;
begin
  return expected[id] = EXPECT_NONE
    & forall t: Tag do up_tag[t].state = UP_FREE | up_tag[t].id != id end;
end;

function OpenCount(): Position;
var count: Position;
begin
  count := 0;
  for t: Tag do
    if up_tag[t].state = UP_OPEN then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Described segments that rule 3 counts
function UnopenedCount(): 0..TAGS+IDS;
var count: 0..TAGS+IDS;
begin
  count := up_waiting_count;
  if COUNT_ABORTED then
    for id: Id do
      if aborted_unopened[id] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function AnyLiveTag(): boolean;
begin
  return exists t: Tag do up_tag[t].state != UP_FREE end;
end;

function MayDescribe(): boolean;
begin
  return !ingress_full
    & !draining
    & up_waiting_count < TAGS
    & (!KEEP_RULE_3 | UnopenedCount() < QUEUE_DEPTH);
end;

procedure SendDescriptor(t: Tag; id: Id; length: StatedLength);
begin
  ingress_full := true;
  ingress.kind := DESCRIPTOR;
  ingress.tag := t;
  ingress.id := id;
  ingress.length := length;
  undefine ingress.last;
  undefine ingress.carries_line;
end;

procedure Describe(t: Tag; id: Id; remaining: Count);
begin
  up_tag[t].state := UP_DESCRIBED;
  up_tag[t].id := id;
  up_tag[t].remaining := remaining;
  up_waiting[up_waiting_count] := t;
  up_waiting_count := up_waiting_count + 1;
end;

procedure RemoveWaiting(t: Tag);
var found: boolean;
begin
  found := false;
  for p: 0..TAGS-2 do
    if p < up_waiting_count & up_waiting[p] = t then
      found := true;
    end;
    if found & p + 1 < up_waiting_count then
      up_waiting[p] := up_waiting[p + 1];
    end;
  end;
  up_waiting_count := up_waiting_count - 1;
  undefine up_waiting[up_waiting_count];
end;

procedure SendData(t: Tag; last: boolean; carries_line: boolean);
begin
  ingress_full := true;
  ingress.kind := DATA;
  ingress.tag := t;
  ingress.last := last;
  ingress.carries_line := carries_line;
  undefine ingress.id;
  undefine ingress.length;
end;


-- Nothing described, held or owed anywhere
function Quiescent(): boolean;
begin
  return !ingress_full
    & !expected_no_segment
    & queue_count = 0
    & (forall id: Id do expected[id] = EXPECT_NONE end)
    & (forall t: Tag do up_tag[t].state = UP_FREE & tag_map[t].state = TAG_FREE end)
    & (forall d: Decoder do
         link_count[d] = 0 & finish_count[d] = 0
         & forall s: Slot do !slot_taken[d][s] & !context[d][s].busy end
       end);
end;


-- Scheduler procedures

function BestDecoder(length: Length): Decoder;
var best: Decoder;
var found: boolean;
begin
  found := false;
  best := 0;
  for d: Decoder do
    if (exists s: Slot do !slot_taken[d][s] end) & ring_free[d] >= length then
      if !found | ring_free[d] > ring_free[best] then
        best := d;
        found := true;
      end;
    end;
  end;
  return best;
end;

function MayDispatch(length: Length): boolean;
begin
  return exists d: Decoder do
    (exists s: Slot do !slot_taken[d][s] end) & ring_free[d] >= length
  end;
end;

function FreeSlot(d: Decoder): Slot;
var chosen: Slot;
begin
  chosen := SLOTS - 1;
  for s: Slot do
    if !slot_taken[d][s] & s < chosen then
      chosen := s;
    end;
  end;
  return chosen;
end;

procedure SendWord(d: Decoder; word: Word);
begin
  if credits[d] = 0 then
    error "link word sent without a credit";
  end;
  credits[d] := credits[d] - 1;
  link[d][link_count[d]] := word;
  link_count[d] := link_count[d] + 1;
end;

procedure SendClose(d: Decoder; s: Slot; abort: boolean);
var word: Word;
begin
  undefine word;
  word.kind := WORD_CLOSE;
  word.slot := s;
  word.abort := abort;
  SendWord(d, word);
end;

procedure Consume();
begin
  ingress_full := false;
  undefine ingress;
end;

procedure PopQueue();
begin
  for p: 0..QUEUE_DEPTH-1 do
    if p + 1 < queue_count then
      queue[p] := queue[p + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Mark the tag's entry, which stays until it reaches the head
procedure AbortQueued(t: Tag);
begin
  for p: 0..QUEUE_DEPTH-1 do
    if p < queue_count then
      if queue[p].tag = t & !queue[p].aborted then
        queue[p].aborted := true;
        queue[p].id := tag_map[t].id;
      end;
    end;
  end;
end;

procedure FreeTag(t: Tag);
begin
  undefine tag_map[t];
  tag_map[t].state := TAG_FREE;
end;

procedure RejectTag(t: Tag);
begin
  undefine tag_map[t];
  tag_map[t].state := TAG_REJECTED;
end;

-- A descriptor for a live tag needs a credit only to close a dispatched segment
function DescriptorCanProceed(): boolean;
var t: Tag;
begin
  t := ingress.tag;
  if tag_map[t].state = TAG_DISPATCHED then
    return credits[tag_map[t].decoder] > 0;
  elsif tag_map[t].state = TAG_FREE
      & ingress.length <= RING
      & table_valid then
    return queue_count < QUEUE_DEPTH;
  end;
  return true;
end;

function DataWords(): 0..2;
var t: Tag;
var words: 0..2;
begin
  t := ingress.tag;
  words := 0;
  if ingress.carries_line & tag_map[t].received < tag_map[t].length then
    words := words + 1;
  end;
  if ingress.last then
    words := words + 1;
  end;
  return words;
end;

function AnyDispatched(): boolean;
begin
  return exists d: Decoder do exists s: Slot do slot_taken[d][s] end end;
end;


-- Upstream

ruleset t: Tag; id: Id; length: Length do
  rule "upstream describes a segment"
    MayDescribe() & up_table_valid & up_tag[t].state = UP_FREE & IdFree(id)
  ==>
  begin
    SendDescriptor(t, id, length);
    Describe(t, id, length);
    expected[id] := STATUS_OK;
  end;
end;

ruleset t: Tag; id: Id do
  rule "upstream describes a segment that is too long"
    SEND_DESCRIPTOR_ERRORS & MayDescribe() & up_tag[t].state = UP_FREE & IdFree(id)
  ==>
  begin
    SendDescriptor(t, id, RING + 1);
    Describe(t, id, 1);
    expected[id] := STATUS_REJECTED;
  end;

  rule "upstream describes a segment without valid tables"
    SEND_DESCRIPTOR_ERRORS & MayDescribe() & !up_table_valid & up_tag[t].state = UP_FREE & IdFree(id)
  ==>
  begin
    SendDescriptor(t, id, 1);
    Describe(t, id, 1);
    expected[id] := STATUS_REJECTED;
  end;

  rule "upstream describes a segment on a live tag"
    SEND_ABORTS & !ingress_full & !draining & up_tag[t].state != UP_FREE & IdFree(id)
  ==>
  begin
    SendDescriptor(t, id, 1);
    expected[id] := STATUS_REJECTED;
    if expected[up_tag[t].id] = STATUS_OK then
      expected[up_tag[t].id] := STATUS_ABORTED;

      -- A segment aborted before it opens leaves the opening order, and rule 3
      -- counts it until its completion
      if up_tag[t].state = UP_DESCRIBED then
        RemoveWaiting(t);
        up_tag[t].state := UP_ABORTED;
        aborted_unopened[up_tag[t].id] := true;
      end;
    end;
  end;
end;

ruleset t: Tag; last: boolean do
  rule "upstream sends a data packet with a line"
    !ingress_full
    & up_tag[t].state != UP_FREE
    & up_tag[t].remaining > 0
    & (!last | up_tag[t].remaining = 1)
    & (SEND_EMPTY_LAST | last = (up_tag[t].remaining = 1))
    & (up_tag[t].state = UP_OPEN
       | up_tag[t].state = UP_ABORTED
       | ((!KEEP_RULE_2 | up_waiting[0] = t)
          & (!KEEP_RULE_1 | OpenCount() < DECODERS)))
  ==>
  begin
    SendData(t, last, true);
    if up_tag[t].state = UP_DESCRIBED then
      RemoveWaiting(t);
      up_tag[t].state := UP_OPEN;
    end;
    up_tag[t].remaining := up_tag[t].remaining - 1;
    if last then
      undefine up_tag[t];
      up_tag[t].state := UP_FREE;
    end;
  end;
end;

ruleset t: Tag do
  rule "upstream sends an empty last data packet"
    !ingress_full
    & (up_tag[t].state = UP_OPEN | up_tag[t].state = UP_ABORTED)
    & up_tag[t].remaining = 0
  ==>
  begin
    SendData(t, true, false);
    undefine up_tag[t];
    up_tag[t].state := UP_FREE;
  end;

  rule "upstream sends data for a tag that is not live"
    SEND_PACKET_ERRORS & !ingress_full & !draining & !expected_no_segment & up_tag[t].state = UP_FREE
  ==>
  begin
    SendData(t, true, true);
    expected_no_segment := true;
  end;
end;

rule "upstream sends a table"
  !ingress_full & !draining & (!KEEP_RULE_4 | !AnyLiveTag())
==>
begin
  ingress_full := true;
  undefine ingress;
  ingress.kind := TABLE;
  up_table_valid := true;
end;

rule "upstream sends a table while a tag is live"
  SEND_PACKET_ERRORS & !ingress_full & !draining & !expected_no_segment & AnyLiveTag()
==>
begin
  ingress_full := true;
  undefine ingress;
  ingress.kind := TABLE;
  up_table_valid := false;
  expected_no_segment := true;
end;


-- The upstream stops sending new work, so that everything in flight must
-- drain. Draining has no cycles, so a drain that cannot reach quiescence
-- ends in a state with no enabled rule, which the checker reports.
rule "upstream starts to drain"
  !draining
==>
begin
  draining := true;
end;

rule "upstream ends a drain"
  draining & Quiescent()
==>
begin
  draining := false;
end;


-- Scheduler

rule "scheduler takes a descriptor"
  ingress_full & ingress.kind = DESCRIPTOR & DescriptorCanProceed()
==>
var t: Tag;
begin
  t := ingress.tag;
  switch tag_map[t].state
  case TAG_QUEUED:
    AbortQueued(t);
    RejectTag(t);
    Complete(ingress.id, STATUS_REJECTED);
  case TAG_DISPATCHED:
    SendClose(tag_map[t].decoder, tag_map[t].slot, true);
    RejectTag(t);
    Complete(ingress.id, STATUS_REJECTED);
  case TAG_REJECTED:
    Complete(ingress.id, STATUS_REJECTED);
  case TAG_FREE:
    if ingress.length > RING | !table_valid then
      RejectTag(t);
      Complete(ingress.id, STATUS_REJECTED);
    else
      undefine queue[queue_count];
      queue[queue_count].tag := t;
      queue[queue_count].aborted := false;
      queue_count := queue_count + 1;
      tag_map[t].state := TAG_QUEUED;
      tag_map[t].id := ingress.id;
      tag_map[t].length := ingress.length;
    end;
  end;
  Consume();
end;

rule "scheduler drops an aborted queue head"
  queue_count > 0 & queue[0].aborted
==>
begin
  Complete(queue[0].id, STATUS_ABORTED);
  PopQueue();
end;

rule "scheduler dispatches the queue head"
  queue_count > 0
  & !queue[0].aborted
  & MayDispatch(tag_map[queue[0].tag].length)
  & credits[BestDecoder(tag_map[queue[0].tag].length)] > 0
==>
var t: Tag;
var d: Decoder;
var s: Slot;
var line: Line;
var word: Word;
begin
  t := queue[0].tag;
  d := BestDecoder(tag_map[t].length);
  s := FreeSlot(d);

  -- Reserve the segment's lines at the ring head
  line := ring_head[d];
  for n: 1..RING do
    if n <= tag_map[t].length then
      if !isundefined(ring_owner[d][line]) then
        error "reservation overlaps a segment that has not finished";
      end;
      ring_owner[d][line] := tag_map[t].id;
      line := (line + 1) % RING;
    end;
  end;
  reservations[d][reservation_count[d]].slot := s;
  reservations[d][reservation_count[d]].length := tag_map[t].length;
  reservations[d][reservation_count[d]].finished := false;
  reservation_count[d] := reservation_count[d] + 1;
  ring_free[d] := ring_free[d] - tag_map[t].length;
  slot_taken[d][s] := true;

  undefine word;
  word.kind := WORD_DESCRIPTOR;
  word.slot := s;
  word.id := tag_map[t].id;
  word.first := ring_head[d];
  word.length := tag_map[t].length;
  SendWord(d, word);

  tag_map[t].state := TAG_DISPATCHED;
  tag_map[t].decoder := d;
  tag_map[t].slot := s;
  tag_map[t].next_line := ring_head[d];
  tag_map[t].received := 0;
  ring_head[d] := (ring_head[d] + tag_map[t].length) % RING;
  PopQueue();
end;

rule "scheduler takes a data packet"
  ingress_full & ingress.kind = DATA
  & tag_map[ingress.tag].state != TAG_QUEUED
  & (tag_map[ingress.tag].state != TAG_DISPATCHED
     | credits[tag_map[ingress.tag].decoder] >= DataWords())
==>
var t: Tag;
var d: Decoder;
var word: Word;
begin
  t := ingress.tag;
  switch tag_map[t].state
  case TAG_FREE:
    CompleteNoSegment();
  case TAG_REJECTED:
    if ingress.last then
      FreeTag(t);
    end;
  case TAG_DISPATCHED:
    d := tag_map[t].decoder;
    if ingress.carries_line & tag_map[t].received < tag_map[t].length then
      undefine word;
      word.kind := WORD_LINE;
      word.slot := tag_map[t].slot;
      word.line := tag_map[t].next_line;
      SendWord(d, word);
      tag_map[t].next_line := (tag_map[t].next_line + 1) % RING;
      tag_map[t].received := tag_map[t].received + 1;
    end;
    if ingress.last then
      SendClose(d, tag_map[t].slot, false);
      FreeTag(t);
    end;
  else
    error "data packet in an unexpected tag state";
  end;
  Consume();
end;

rule "scheduler takes a table packet"
  ingress_full & ingress.kind = TABLE
  & ((exists t: Tag do tag_map[t].state != TAG_FREE end) | !AnyDispatched())
==>
begin
  if exists t: Tag do tag_map[t].state != TAG_FREE end then
    table_valid := false;
    CompleteNoSegment();
  else
    table_valid := true;
  end;
  Consume();
end;

ruleset d: Decoder do
  rule "scheduler takes a finish"
    finish_count[d] > 0
  ==>
  var finish: Finish;
  var released: boolean;
  begin
    finish := finishes[d][0];
    if !slot_taken[d][finish.slot] then
      error "finish for a slot that is not taken";
    end;
    slot_taken[d][finish.slot] := false;
    for r: 0..SLOTS-1 do
      if r < reservation_count[d] & reservations[d][r].slot = finish.slot then
        reservations[d][r].finished := true;
      end;
    end;

    -- Release ring lines in dispatch order
    released := true;
    while released do
      released := false;
      if reservation_count[d] > 0 then
        if reservations[d][0].finished then
          ring_free[d] := ring_free[d] + reservations[d][0].length;
          for r: 0..SLOTS-2 do
            reservations[d][r] := reservations[d][r + 1];
          end;
          reservation_count[d] := reservation_count[d] - 1;
          undefine reservations[d][reservation_count[d]];
          released := true;
        end;
      end;
    end;

    for f: 0..SLOTS-2 do
      finishes[d][f] := finishes[d][f + 1];
    end;
    finish_count[d] := finish_count[d] - 1;
    undefine finishes[d][finish_count[d]];

    if finish.aborted then
      Complete(finish.id, STATUS_ABORTED);
    else
      Complete(finish.id, STATUS_OK);
    end;
  end;
end;


-- Decoders

ruleset d: Decoder do
  rule "decoder takes a link word"
    link_count[d] > 0
  ==>
  var word: Word;
  begin
    word := link[d][0];
    alias slot: context[d][word.slot] do
      switch word.kind
      case WORD_DESCRIPTOR:
        if slot.busy then
          error "descriptor for a context slot that holds a segment";
        end;
        slot.busy := true;
        slot.id := word.id;
        slot.first := word.first;
        slot.length := word.length;
        slot.received := 0;
        slot.closed := false;
        slot.aborted := false;
      case WORD_LINE:
        if !slot.busy | slot.closed then
          error "data line for a slot without an open segment";
        end;
        if word.line != (slot.first + slot.received) % RING then
          error "data line out of order";
        end;
        if isundefined(ring_owner[d][word.line]) then
          error "data line outside any reservation";
        elsif ring_owner[d][word.line] != slot.id then
          error "data line in another segment's reservation";
        end;
        slot.received := slot.received + 1;
      case WORD_CLOSE:
        if !slot.busy | slot.closed then
          error "close for a slot without an open segment";
        end;
        if !word.abort & slot.received != slot.length then
          error "segment closed short of its length";
        end;
        slot.closed := true;
        slot.aborted := word.abort;
      end;
    end;
    for w: 0..LINK_DEPTH-2 do
      link[d][w] := link[d][w + 1];
    end;
    link_count[d] := link_count[d] - 1;
    undefine link[d][link_count[d]];
    credits[d] := credits[d] + 1;
  end;
end;

ruleset d: Decoder; s: Slot do
  rule "decoder finishes a closed segment"
    context[d][s].busy & context[d][s].closed & finish_count[d] < SLOTS
  ==>
  var line: Line;
  begin
    finishes[d][finish_count[d]].slot := s;
    finishes[d][finish_count[d]].id := context[d][s].id;
    finishes[d][finish_count[d]].aborted := context[d][s].aborted;
    finish_count[d] := finish_count[d] + 1;

    -- The decoder reads none of its lines after this
    line := context[d][s].first;
    for n: 1..RING do
      if n <= context[d][s].length then
        undefine ring_owner[d][line];
        line := (line + 1) % RING;
      end;
    end;
    undefine context[d][s];
    context[d][s].busy := false;
  end;
end;


startstate
begin
  undefine up_tag;
  undefine tag_map;
  for t: Tag do
    up_tag[t].state := UP_FREE;
    tag_map[t].state := TAG_FREE;
  end;
  undefine up_waiting;
  up_waiting_count := 0;
  up_table_valid := false;
  draining := false;
  for id: Id do
    expected[id] := EXPECT_NONE;
    aborted_unopened[id] := false;
  end;
  expected_no_segment := false;

  ingress_full := false;
  undefine ingress;

  undefine queue;
  queue_count := 0;
  table_valid := false;
  undefine reservations;
  undefine link;
  undefine context;
  undefine ring_owner;
  undefine finishes;
  for d: Decoder do
    for s: Slot do
      slot_taken[d][s] := false;
      context[d][s].busy := false;
    end;
    ring_head[d] := 0;
    ring_free[d] := RING;
    reservation_count[d] := 0;
    credits[d] := LINK_DEPTH;
    link_count[d] := 0;
    finish_count[d] := 0;
  end;
end;


-- Properties

invariant "credits never exceed the link depth"
  forall d: Decoder do credits[d] + link_count[d] = LINK_DEPTH end;

invariant "no two segments own one context slot"
  forall t1: Tag do forall t2: Tag do
    t1 = t2
    | tag_map[t1].state != TAG_DISPATCHED
    | tag_map[t2].state != TAG_DISPATCHED
    | tag_map[t1].decoder != tag_map[t2].decoder
    | tag_map[t1].slot != tag_map[t2].slot
  end end;

invariant "a slot that holds a segment is taken in the scheduler"
  forall d: Decoder do forall s: Slot do
    !context[d][s].busy | slot_taken[d][s]
  end end;

invariant "ring accounting matches the reservations"
  forall d: Decoder do
    ring_free[d] + (reservation_count[d] > 0 ? reservations[d][0].length : 0)
      + (reservation_count[d] > 1 ? reservations[d][1].length : 0) = RING
  end;

invariant "every queued tag has exactly one unaborted queue entry"
  forall t: Tag do
    (tag_map[t].state = TAG_QUEUED)
    = exists p: 0..QUEUE_DEPTH-1 do
        p < queue_count & queue[p].tag = t & !queue[p].aborted
      end
  end
  & forall p: 0..QUEUE_DEPTH-1 do forall q: 0..QUEUE_DEPTH-1 do
      p >= q | q >= queue_count | queue[p].aborted | queue[q].aborted
      | queue[p].tag != queue[q].tag
    end end;
