const
  GROUPS: 2;
  VALUES: 2;
  SLOTS: 4;
  WINDOW: 2;
  STREAM_PAIRS: 5;
  MAX_COUNT: 3;
  THRESHOLD: 2;

  -- hazard buffer depth, a shift register advanced every cycle
  ENTRIES: 8;

type
  Group: 0..GROUPS-1;
  Value: 0..VALUES-1;
  PairId: 0..GROUPS*VALUES-1;
  Slot: 0..SLOTS-1;
  Position: 0..WINDOW-1;
  Count: 0..MAX_COUNT;
  EntryIndex: 0..ENTRIES-1;
  Threshold: 0..SLOTS;
  Remaining: 0..STREAM_PAIRS;
  Decision: enum { INSERT, DUPLICATE, SPILL };

  SlotWord: record
    used: boolean;
    pair: PairId;
  end;

  CountWord: record
    used: boolean;
    count: Count;
  end;

  Stage: record
    valid: boolean;
    pair: PairId;
  end;

  ReadStage: record
    valid: boolean;
    pair: PairId;
    window: array [Position] of SlotWord;
    counter: CountWord;
  end;

  WriteStage: record
    valid: boolean;
    pair: PairId;
    decision: Decision;
    slot: Slot;
    counter: CountWord;
  end;

  CountStage: record
    valid: boolean;
    pair: PairId;
    insert: boolean;
    count: Count;
  end;

  Entry: record
    valid: boolean;
    pair: PairId;
    slot: Slot;
    group: Group;
    count: Count;
    count_ready: boolean;
  end;

var
  hash_slot: array [PairId] of Slot;
  threshold: Threshold;
  remaining: Remaining;

  set_ram: array [Slot] of SlotWord;
  count_ram: array [Group] of CountWord;

  stage_q: Stage;
  stage_a: Stage;
  stage_r: ReadStage;
  stage_c: ReadStage;
  stage_w: WriteStage;
  stage_k: CountStage;

  hazard: array [EntryIndex] of Entry;
  occupancy: 0..SLOTS;
  overflowed: boolean;

  -- reference state, never read by the pipeline
  seen: array [PairId] of boolean;
  resident: array [PairId] of boolean;
  spilled: array [PairId] of boolean;

function group_of(p: PairId): Group;
begin
  return p / VALUES;
end;

function window_slot(s: Slot; i: Position): Slot;
begin
  return (s + i) % SLOTS;
end;

function pipeline_empty(): boolean;
begin
  return !stage_q.valid & !stage_a.valid & !stage_r.valid & !stage_c.valid
       & !stage_w.valid & !stage_k.valid;
end;

function set_collides(): boolean;
var hit: boolean;
begin
  hit := false;
  if stage_a.valid & stage_w.valid then
    if stage_w.decision = INSERT then
      for i: Position do
        if stage_w.slot = window_slot(hash_slot[stage_a.pair], i) then
          hit := true;
        end;
      end;
    end;
  end;
  return hit;
end;

function count_collides(): boolean;
var hit: boolean;
begin
  hit := false;
  if stage_a.valid & stage_k.valid then
    if stage_k.insert then
      hit := group_of(stage_k.pair) = group_of(stage_a.pair);
    end;
  end;
  return hit;
end;

function resident_in_group(g: Group): Count;
var n: Count;
begin
  n := 0;
  for p: PairId do
    if resident[p] & group_of(p) = g then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.pair;
end;

procedure clear_read_stage(var s: ReadStage);
begin
  s.valid := false;
  undefine s.pair;
  undefine s.window;
  undefine s.counter;
end;

procedure clear_entry(var e: Entry);
begin
  e.valid := false;
  undefine e.pair;
  undefine e.slot;
  undefine e.group;
  undefine e.count;
  undefine e.count_ready;
end;

-- Slots 0, 3, 0 and 1 give two pairs of different groups on one slot, a
-- window that wraps and a window that can fill.
ruleset use_threshold: boolean do
startstate "query start"
begin
  hash_slot[0] := 0;
  hash_slot[1] := 3;
  hash_slot[2] := 0;
  hash_slot[3] := 1;
  threshold := use_threshold ? THRESHOLD : 0;
  remaining := STREAM_PAIRS;

  for s: Slot do
    set_ram[s].used := false;
    undefine set_ram[s].pair;
  end;
  for g: Group do
    count_ram[g].used := false;
    count_ram[g].count := 0;
  end;

  clear_stage(stage_q);
  clear_stage(stage_a);
  clear_read_stage(stage_r);
  clear_read_stage(stage_c);
  stage_w.valid := false;
  undefine stage_w.pair;
  undefine stage_w.decision;
  undefine stage_w.slot;
  undefine stage_w.counter;
  stage_k.valid := false;
  undefine stage_k.pair;
  undefine stage_k.insert;
  undefine stage_k.count;

  for e: EntryIndex do
    clear_entry(hazard[e]);
  end;
  occupancy := 0;
  overflowed := false;

  for p: PairId do
    seen[p] := false;
    resident[p] := false;
    spilled[p] := false;
  end;
end;
end;

-- One rule fires per clock cycle. The input choice is a pair or an empty
-- queue. The junk words are the data that a same-row read and write return,
-- and are fixed to one value when no such collision happens this cycle.
ruleset input: 0..GROUPS*VALUES; junk_used: boolean; junk_pair: PairId;
        junk_count_used: boolean; junk_count: Count do
rule "clock"
  (input = GROUPS*VALUES | remaining > 0)
  & (remaining > 0 | !pipeline_empty())
  & (set_collides() | (!junk_used & junk_pair = 0))
  & (count_collides() | (!junk_count_used & junk_count = 0))
==>
var
  set_write: boolean;
  set_write_slot: Slot;
  count_write: boolean;
  count_write_group: Group;
  count_collision: boolean;
  merged: array [Position] of SlotWord;
  found: boolean;
  free_found: boolean;
  free_slot: Slot;
  decision: Decision;
  base: CountWord;
  new_count: Count;
  next_r: ReadStage;
  next_c: ReadStage;
  next_w: WriteStage;
  next_k: CountStage;
  new_entry: Entry;
  p: PairId;
begin
  -- writes issued this cycle
  set_write := stage_w.valid & stage_w.decision = INSERT;
  if set_write then
    set_write_slot := stage_w.slot;
  end;
  count_write := stage_k.valid & stage_k.insert;
  if count_write then
    count_write_group := group_of(stage_k.pair);
  end;

  -- A: read the window and the counter
  count_collision := count_collides();
  clear_read_stage(next_r);
  if stage_a.valid then
    p := stage_a.pair;
    next_r.valid := true;
    next_r.pair := p;
    for i: Position do
      if set_write & set_write_slot = window_slot(hash_slot[p], i) then
        next_r.window[i].used := junk_used;
        if junk_used then
          next_r.window[i].pair := junk_pair;
        end;
      else
        next_r.window[i] := set_ram[window_slot(hash_slot[p], i)];
      end;
    end;
    if count_collision then
      next_r.counter.used := junk_count_used;
      next_r.counter.count := junk_count;
    else
      next_r.counter := count_ram[group_of(p)];
    end;
  end;

  -- R: register the read data
  next_c := stage_r;

  -- C: merge in-flight inserts, newest last, and decide
  clear_entry(new_entry);
  next_w.valid := stage_c.valid;
  undefine next_w.pair;
  undefine next_w.decision;
  undefine next_w.slot;
  undefine next_w.counter;
  if stage_c.valid then
    p := stage_c.pair;
    found := false;
    for i: Position do
      merged[i] := stage_c.window[i];
      for e := ENTRIES-1 to 0 by -1 do
        if hazard[e].valid & hazard[e].slot = window_slot(hash_slot[p], i) then
          merged[i].used := true;
          merged[i].pair := hazard[e].pair;
        end;
      end;
      if merged[i].used then
        if merged[i].pair = p then
          found := true;
        end;
      end;
    end;
    for e: EntryIndex do
      if hazard[e].valid & hazard[e].pair = p then
        found := true;
      end;
    end;

    free_found := false;
    for i := WINDOW-1 to 0 by -1 do
      if !merged[i].used then
        free_found := true;
        free_slot := window_slot(hash_slot[p], i);
      end;
    end;

    if found then
      decision := DUPLICATE;
    elsif overflowed then
      decision := SPILL;
    elsif (threshold != 0 & occupancy >= threshold) | !free_found then
      decision := SPILL;
      overflowed := true;
    else
      decision := INSERT;
      occupancy := occupancy + 1;
    end;

    switch decision
    case INSERT:
      assert !resident[p] "duplicate inserted twice";
      assert !spilled[p] "spilled pair made resident";
      resident[p] := true;
    case SPILL:
      assert !resident[p] "resident pair spilled";
      spilled[p] := true;
    case DUPLICATE:
      assert resident[p] "pair taken as duplicate but never inserted";
    end;

    next_w.pair := p;
    next_w.decision := decision;
    if decision = INSERT then
      next_w.slot := free_slot;
      next_w.counter := stage_c.counter;
      new_entry.valid := true;
      new_entry.pair := p;
      new_entry.slot := free_slot;
      new_entry.group := group_of(p);
      new_entry.count_ready := false;
    end;
  end;

  -- W: newest in-flight count of the group slot, else the read count
  next_k.valid := stage_w.valid;
  undefine next_k.pair;
  undefine next_k.insert;
  undefine next_k.count;
  if stage_w.valid then
    next_k.pair := stage_w.pair;
    next_k.insert := stage_w.decision = INSERT;
    if stage_w.decision = INSERT then
      assert hazard[0].valid & hazard[0].pair = stage_w.pair "hazard entry lost";
      base := stage_w.counter;
      for e := ENTRIES-1 to 1 by -1 do
        if hazard[e].valid & hazard[e].group = group_of(stage_w.pair) then
          assert hazard[e].count_ready "forwarded count not computed";
          base.used := true;
          base.count := hazard[e].count;
        end;
      end;
      if !base.used then
        base.count := 0;
      end;
      if base.count < MAX_COUNT then
        new_count := base.count + 1;
      else
        new_count := MAX_COUNT;
      end;
      next_k.count := new_count;
      hazard[0].count := new_count;
      hazard[0].count_ready := true;
    end;
  end;

  -- K: counter write, and the set write of W, both at the end of the cycle
  if count_write then
    count_ram[count_write_group].used := true;
    count_ram[count_write_group].count := stage_k.count;
  end;
  if set_write then
    set_ram[set_write_slot].used := true;
    set_ram[set_write_slot].pair := stage_w.pair;
  end;

  -- advance
  for e := ENTRIES-1 to 1 by -1 do
    hazard[e] := hazard[e-1];
  end;
  hazard[0] := new_entry;

  stage_k := next_k;
  stage_w := next_w;
  stage_c := next_c;
  stage_r := next_r;
  stage_a := stage_q;
  if input < GROUPS*VALUES then
    stage_q.valid := true;
    stage_q.pair := input;
    seen[input] := true;
    remaining := remaining - 1;
  else
    clear_stage(stage_q);
  end;
end;
end;

invariant "spilled pair never resident"
  forall p: PairId do !(resident[p] & spilled[p]) end;

invariant "every distinct pair counted or spilled"
  (remaining = 0 & pipeline_empty())
  -> forall p: PairId do seen[p] = (resident[p] | spilled[p]) end;

invariant "counter table equals resident pairs"
  (remaining = 0 & pipeline_empty())
  -> forall g: Group do
       (count_ram[g].used -> count_ram[g].count = resident_in_group(g))
       & (!count_ram[g].used -> resident_in_group(g) = 0)
     end;

invariant "set holds exactly the resident pairs"
  (remaining = 0 & pipeline_empty())
  -> forall p: PairId do
       resident[p] = exists s: Slot do set_ram[s].used & set_ram[s].pair = p end
     end
   & forall s: Slot do forall t: Slot do
       (s != t & set_ram[s].used & set_ram[t].used) -> set_ram[s].pair != set_ram[t].pair
     end end;

cover "overflow on a full window"
  overflowed & threshold = 0;

cover "overflow at the threshold"
  overflowed & threshold != 0 & occupancy = threshold;

cover "set read meets a write of its row"
  set_collides();

cover "counter read meets a write of its row"
  count_collides();

cover "copies of one pair in consecutive cycles"
  stage_c.valid & stage_w.valid & (stage_c.valid ? stage_c.pair = stage_w.pair : false);
