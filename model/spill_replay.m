const
  LANE_COUNT: 2;
  RECORDS: 2;
  LEVEL1_REGIONS: 2;
  LEVEL2_REGIONS: 1;
  BEATS: 2;
  CAPACITY: 2;
  QUEUE_DEPTH: 2;
  CHANNEL_DEPTH: 2;
  MAX_ERRORS: 1;

  -- design choices under check, both true in the specification
  READS_WAIT_FOR_WRITES: true;
  SKIP_FAILED_REGION: true;

type
  Lane: scalarset(LANE_COUNT);
  RecordId: 0..RECORDS-1;
  Region: 0..LEVEL1_REGIONS+LEVEL2_REGIONS-1;
  Level1Region: 0..LEVEL1_REGIONS-1;
  Level2Region: LEVEL1_REGIONS..LEVEL1_REGIONS+LEVEL2_REGIONS-1;
  Burst: 0..CAPACITY-1;
  BurstCount: 0..CAPACITY;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  ReadBeatCount: 0..CAPACITY*BEATS;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  ChannelIndex: 0..CHANNEL_DEPTH-1;

  CellKind: enum { STALE, PAD, DATA };
  Cell: record
    kind: CellKind;
    owner: Lane;
    id: RecordId;
  end;
  BurstData: array [Beat] of Cell;

  MessageKind: enum { PAIR, PAIR_END };
  Message: record
    kind: MessageKind;
    cell: Cell;
  end;

  Phase: enum { STREAM, FLUSH, NEXT, REQUEST, REPLAY, DONE };
  RecordState: enum { FRESH, STAGED, STORED, COUNTED, LOST };

  Staging: record
    fill: BeatCount;
    cells: BurstData;
  end;

  SpillBuffer: record
    valid: boolean;
    region: Region;
    burst: Burst;
    cells: BurstData;
  end;

  LaneState: record
    phase: Phase;
    level: 1..2;
    level1: Level1Region;
    level2: Level2Region;
    target: Region;
    overflowed: boolean;
    stream_sent: 0..RECORDS;
    queue: array [QueueIndex] of Message;
    queued: QueueCount;
    staging: array [Region] of Staging;
    spill: SpillBuffer;
    written: array [Region] of BurstCount;
    replay_req: boolean;
    replay_region: Region;
    replay_bursts: BurstCount;
    incomplete: boolean;
    partition_full: boolean;
    level2_overflow: boolean;
  end;

  ReplayState: record
    active: boolean;
    region: Region;
    bursts: BurstCount;
    issued: BurstCount;
    received: ReadBeatCount;
  end;

  Address: record
    lane: Lane;
    region: Region;
    burst: Burst;
  end;

  WriteEntry: record
    valid: boolean;
    address: Address;
    cells: BurstData;
  end;

  ReadEntry: record
    valid: boolean;
    address: Address;
    beat: Beat;
  end;

  ReadBeat: record
    valid: boolean;
    address: Address;
    cell: Cell;
    response_error: boolean;
  end;

var
  lanes: array [Lane] of LaneState;

  -- scheduler
  outstanding: array [Lane] of array [Region] of BurstCount;
  failed: array [Lane] of array [Region] of boolean;
  replay: array [Lane] of ReplayState;

  -- AXI: one granted burst in the write buffer, writes and reads taken by
  -- memory, one read beat on R
  spine_write: WriteEntry;
  writes: array [ChannelIndex] of WriteEntry;
  reads: array [ChannelIndex] of ReadEntry;
  r: ReadBeat;

  memory: array [Lane] of array [Region] of array [Burst] of BurstData;
  errors: 0..MAX_ERRORS;

  -- reference state
  record_state: array [Lane] of array [RecordId] of RecordState;
  record_region: array [Lane] of array [RecordId] of Region;
  partition2: array [Lane] of array [RecordId] of Level2Region;

function is_level2(region: Region): boolean;
begin
  return region >= LEVEL1_REGIONS;
end;

procedure clear_write(var e: WriteEntry);
begin
  e.valid := false;
  undefine e.address;
  undefine e.cells;
end;

procedure clear_read(var e: ReadEntry);
begin
  e.valid := false;
  undefine e.address;
  undefine e.beat;
end;

procedure clear_replay(var p: ReplayState);
begin
  p.active := false;
  undefine p.region;
  undefine p.bursts;
  undefine p.issued;
  undefine p.received;
end;

procedure retire_record(l: Lane; i: RecordId; final: RecordState);
begin
  record_state[l][i] := final;
  undefine record_region[l][i];
  undefine partition2[l][i];
end;

procedure push_message(l: Lane; kind: MessageKind; cell: Cell);
begin
  assert lanes[l].queued < QUEUE_DEPTH "lane queue overrun";
  lanes[l].queue[lanes[l].queued].kind := kind;
  lanes[l].queue[lanes[l].queued].cell := cell;
  lanes[l].queued := lanes[l].queued + 1;
end;

procedure pop_message(l: Lane);
begin
  for i: QueueIndex do
    if i < QUEUE_DEPTH - 1 then
      lanes[l].queue[i] := lanes[l].queue[i + 1];
    end;
  end;
  undefine lanes[l].queue[QUEUE_DEPTH - 1];
  lanes[l].queued := lanes[l].queued - 1;
end;

function staging_full(l: Lane; region: Region): boolean;
begin
  return lanes[l].staging[region].fill = BEATS;
end;

procedure stage_record(l: Lane; region: Region; c: Cell);
var s: BeatCount;
begin
  s := lanes[l].staging[region].fill;
  lanes[l].staging[region].cells[s] := c;
  lanes[l].staging[region].fill := s + 1;
  record_state[l][c.id] := STAGED;
  record_region[l][c.id] := region;
end;

-- pad the staging row to a burst, or drop it when its region is full
procedure make_burst(l: Lane; region: Region);
begin
  assert !lanes[l].spill.valid "spill buffer overwritten";
  while lanes[l].staging[region].fill < BEATS do
    lanes[l].staging[region].cells[lanes[l].staging[region].fill].kind := PAD;
    lanes[l].staging[region].fill := lanes[l].staging[region].fill + 1;
  end;
  if lanes[l].written[region] = CAPACITY then
    for b: Beat do
      if lanes[l].staging[region].cells[b].kind = DATA then
        retire_record(l, lanes[l].staging[region].cells[b].id, LOST);
      end;
    end;
    lanes[l].partition_full := true;
    lanes[l].incomplete := true;
  else
    lanes[l].spill.valid := true;
    lanes[l].spill.region := region;
    lanes[l].spill.burst := lanes[l].written[region];
    lanes[l].spill.cells := lanes[l].staging[region].cells;
    lanes[l].written[region] := lanes[l].written[region] + 1;
  end;
  lanes[l].staging[region].fill := 0;
  undefine lanes[l].staging[region].cells;
end;

function burst_pending(l: Lane; region: Region): boolean;
begin
  return lanes[l].staging[region].fill > 0
       | (lanes[l].spill.valid & lanes[l].spill.region = region);
end;

function write_in_flight(l: Lane; region: Region): boolean;
var hit: boolean;
begin
  hit := false;
  if spine_write.valid then
    if spine_write.address.lane = l & spine_write.address.region = region then
      hit := true;
    end;
  end;
  for i: ChannelIndex do
    if writes[i].valid then
      if writes[i].address.lane = l & writes[i].address.region = region then
        hit := true;
      end;
    end;
  end;
  return hit;
end;

function read_in_flight(a: Address): boolean;
var hit: boolean;
begin
  hit := false;
  for i: ChannelIndex do
    if reads[i].valid then
      if reads[i].address = a then hit := true; end;
    end;
  end;
  if r.valid then
    if r.address = a then hit := true; end;
  end;
  return hit;
end;

function all_done(): boolean;
begin
  return forall l: Lane do lanes[l].phase = DONE end;
end;

function quiet(): boolean;
begin
  return !spine_write.valid & !r.valid
       & (forall i: ChannelIndex do !writes[i].valid & !reads[i].valid end)
       & (forall l: Lane do
            lanes[l].queued = 0 & !lanes[l].spill.valid & !replay[l].active
            & (forall g: Region do outstanding[l][g] = 0 end)
          end);
end;

-- lane side of the pulses, taken in the cycle they arrive

procedure lane_grant(l: Lane);
begin
  if !lanes[l].spill.valid then
    error "grant without spill_req";
  end;
end;

procedure lane_ack(l: Lane);
var g: Region;
begin
  if !(lanes[l].phase = REQUEST & lanes[l].replay_req) then
    error "replay ack without request";
  end;
  g := lanes[l].replay_region;
  lanes[l].replay_req := false;
  undefine lanes[l].replay_region;
  undefine lanes[l].replay_bursts;

  -- the next level-1 partition fills a level-2 region again from burst 0
  lanes[l].written[g] := 0;
  if is_level2(g) then
    lanes[l].level := 2;
    lanes[l].level2 := g;
  else
    lanes[l].level := 1;
    lanes[l].level1 := g;
    undefine lanes[l].level2;
  end;
  lanes[l].overflowed := false;
  lanes[l].phase := REPLAY;
end;

procedure lane_error(l: Lane);
begin
  if lanes[l].phase = DONE then
    error "error response after the lane finished";
  end;
  lanes[l].incomplete := true;
end;

startstate "query start"
begin
  for l: Lane do
    lanes[l].phase := STREAM;
    lanes[l].level := 1;
    undefine lanes[l].level1;
    undefine lanes[l].level2;
    undefine lanes[l].target;
    lanes[l].overflowed := true;
    lanes[l].stream_sent := 0;
    undefine lanes[l].queue;
    lanes[l].queued := 0;
    for g: Region do
      lanes[l].staging[g].fill := 0;
      undefine lanes[l].staging[g].cells;
      lanes[l].written[g] := 0;
      outstanding[l][g] := 0;
      failed[l][g] := false;
      for b: Burst do
        for k: Beat do
          memory[l][g][b][k].kind := STALE;
          undefine memory[l][g][b][k].owner;
          undefine memory[l][g][b][k].id;
        end;
      end;
    end;
    lanes[l].spill.valid := false;
    undefine lanes[l].spill.region;
    undefine lanes[l].spill.burst;
    undefine lanes[l].spill.cells;
    lanes[l].replay_req := false;
    undefine lanes[l].replay_region;
    undefine lanes[l].replay_bursts;
    lanes[l].incomplete := false;
    lanes[l].partition_full := false;
    lanes[l].level2_overflow := false;

    clear_replay(replay[l]);
    for i: RecordId do
      record_state[l][i] := FRESH;
      undefine record_region[l][i];
      undefine partition2[l][i];
    end;
  end;
  clear_write(spine_write);
  for i: ChannelIndex do
    clear_write(writes[i]);
    clear_read(reads[i]);
  end;
  r.valid := false;
  undefine r.address;
  undefine r.cell;
  undefine r.response_error;
  errors := 0;
end;

-- stream phase: only the pairs that the overflowed lane spills are modelled

ruleset l: Lane; p1: Level1Region; p2: Level2Region do
rule "lane spills stream pair"
  lanes[l].phase = STREAM & lanes[l].stream_sent < RECORDS & !staging_full(l, p1)
==>
var c: Cell;
begin
  c.kind := DATA;
  c.owner := l;
  c.id := lanes[l].stream_sent;
  partition2[l][c.id] := p2;
  stage_record(l, p1, c);
  lanes[l].stream_sent := lanes[l].stream_sent + 1;
end;
end;

ruleset l: Lane do
rule "lane takes stream pair_end"
  lanes[l].phase = STREAM
==>
begin
  lanes[l].phase := FLUSH;
end;
end;

-- replay input: a pair either fits in the set or overflows it, and every
-- later pair of that phase overflows too

function can_take_pair(l: Lane): boolean;
var c: Cell;
begin
  if lanes[l].queued = 0 then
    return false;
  end;
  if lanes[l].queue[0].kind != PAIR then
    return false;
  end;
  c := lanes[l].queue[0].cell;
  if lanes[l].phase = REPLAY & lanes[l].level = 1 & lanes[l].overflowed
     & c.kind = DATA & c.owner = l then
    if record_state[l][c.id] = STORED then
      return !staging_full(l, partition2[l][c.id]);
    end;
  end;
  return true;
end;

ruleset l: Lane; overflow: boolean do
rule "lane takes pair"
  can_take_pair(l) & (!overflow | (lanes[l].phase = REPLAY & !lanes[l].overflowed))
==>
var c: Cell;
begin
  c := lanes[l].queue[0].cell;
  if lanes[l].phase != REPLAY then
    error "pair outside a replay";
  end;
  if c.kind = STALE then
    error "stale memory data replayed";
  end;
  if c.kind = DATA then
    assert c.owner = l "record replayed by another lane";
    assert record_state[l][c.id] = STORED "record replayed twice or never written";
    assert record_region[l][c.id] = lanes[l].target "record replayed from the wrong region";
    if overflow then
      lanes[l].overflowed := true;
    end;
    if !lanes[l].overflowed then
      retire_record(l, c.id, COUNTED);
    elsif lanes[l].level = 1 then
      stage_record(l, partition2[l][c.id], c);
    else
      retire_record(l, c.id, LOST);
      lanes[l].level2_overflow := true;
      lanes[l].incomplete := true;
    end;
  end;
  pop_message(l);
end;
end;

ruleset l: Lane do
rule "lane takes pair_end"
  lanes[l].queued > 0 & lanes[l].queue[0].kind = PAIR_END
==>
begin
  pop_message(l);
  if lanes[l].phase != REPLAY then
    error "pair_end outside a replay";
  end;
  if lanes[l].level = 1 then
    lanes[l].phase := FLUSH;
  else
    lanes[l].phase := NEXT;
  end;
end;
end;

-- flush partly filled bursts at the end of the stream and of a level-1 replay

ruleset l: Lane; g: Region do
rule "lane makes burst"
  !lanes[l].spill.valid
  & (staging_full(l, g) | (lanes[l].phase = FLUSH & lanes[l].staging[g].fill > 0))
==>
begin
  make_burst(l, g);
end;
end;

ruleset l: Lane do
rule "lane flush done"
  lanes[l].phase = FLUSH
  & forall g: Region do lanes[l].staging[g].fill = 0 end
==>
begin
  lanes[l].phase := NEXT;
end;
end;

-- level-2 regions of the current level-1 partition come first, then the
-- next level-1 partition
ruleset l: Lane do
rule "lane picks next replay"
  lanes[l].phase = NEXT
==>
var
  found: boolean;
  g: Region;
begin
  found := false;
  if !isundefined(lanes[l].level1) then
    for q: Level2Region do
      if !found & lanes[l].written[q] > 0 then
        if lanes[l].level = 1 then
          found := true;
          g := q;
        elsif q > lanes[l].level2 then
          found := true;
          g := q;
        end;
      end;
    end;
  end;
  if !found then
    for q: Level1Region do
      if !found & lanes[l].written[q] > 0 then
        if isundefined(lanes[l].level1) then
          found := true;
          g := q;
        elsif q > lanes[l].level1 then
          found := true;
          g := q;
        end;
      end;
    end;
  end;

  if found then
    lanes[l].target := g;
    lanes[l].phase := REQUEST;
  elsif !lanes[l].spill.valid then
    lanes[l].phase := DONE;
    undefine lanes[l].target;
    undefine lanes[l].level1;
    undefine lanes[l].level2;
    lanes[l].level := 1;
  end;
end;
end;

-- a replay is requested only once every burst of its region is granted
ruleset l: Lane do
rule "lane requests replay"
  lanes[l].phase = REQUEST & !lanes[l].replay_req
  & !burst_pending(l, lanes[l].target)
==>
begin
  lanes[l].replay_req := true;
  lanes[l].replay_region := lanes[l].target;
  lanes[l].replay_bursts := lanes[l].written[lanes[l].target];
end;
end;

-- scheduler: one burst at a time, because the spill chain and the W channel
-- are shared by every lane, and the four beats follow the grant back to back

ruleset l: Lane do
rule "spine grants burst"
  lanes[l].spill.valid & !spine_write.valid
==>
var g: Region;
begin
  lane_grant(l);
  g := lanes[l].spill.region;
  outstanding[l][g] := outstanding[l][g] + 1;
  spine_write.valid := true;
  spine_write.address.lane := l;
  spine_write.address.region := g;
  spine_write.address.burst := lanes[l].spill.burst;
  spine_write.cells := lanes[l].spill.cells;
  for b: Beat do
    if spine_write.cells[b].kind = DATA then
      assert spine_write.cells[b].owner = l "burst carries another lane's record";
      record_state[l][spine_write.cells[b].id] := STORED;
    end;
  end;
  lanes[l].spill.valid := false;
  undefine lanes[l].spill.region;
  undefine lanes[l].spill.burst;
  undefine lanes[l].spill.cells;
end;
end;

ruleset l: Lane do
rule "spine acks replay"
  lanes[l].replay_req & !replay[l].active
==>
begin
  replay[l].active := true;
  replay[l].region := lanes[l].replay_region;
  replay[l].bursts := lanes[l].replay_bursts;
  replay[l].issued := 0;
  replay[l].received := 0;
  lane_ack(l);
end;
end;

ruleset l: Lane do
rule "spine issues read"
  replay[l].active & replay[l].issued < replay[l].bursts
  & (!READS_WAIT_FOR_WRITES | outstanding[l][replay[l].region] = 0)
  & !(SKIP_FAILED_REGION & failed[l][replay[l].region])
  & exists i: ChannelIndex do !reads[i].valid end
==>
var
  a: Address;
  placed: boolean;
begin
  a.lane := l;
  a.region := replay[l].region;
  a.burst := replay[l].issued;
  if write_in_flight(l, a.region) then
    error "replay read overtook a write to its region";
  end;
  placed := false;
  for i: ChannelIndex do
    if !placed & !reads[i].valid then
      reads[i].valid := true;
      reads[i].address := a;
      reads[i].beat := 0;
      placed := true;
    end;
  end;
  replay[l].issued := replay[l].issued + 1;
end;
end;

-- a region with a failed write is not read, because its content is unknown
ruleset l: Lane do
rule "spine ends replay"
  replay[l].active & lanes[l].queued < QUEUE_DEPTH
  & (replay[l].received = replay[l].bursts * BEATS
     | (SKIP_FAILED_REGION & failed[l][replay[l].region]
        & outstanding[l][replay[l].region] = 0 & replay[l].issued = 0))
==>
var c: Cell;
begin
  undefine c;
  push_message(l, PAIR_END, c);
  failed[l][replay[l].region] := false;
  clear_replay(replay[l]);
end;
end;

rule "spine takes read beat"
  r.valid & (r.response_error | lanes[r.address.lane].queued < QUEUE_DEPTH)
==>
var l: Lane;
begin
  l := r.address.lane;
  if !(replay[l].active & replay[l].region = r.address.region) then
    error "read data without a replay";
  end;
  if r.response_error then
    lane_error(l);
  else
    push_message(l, PAIR, r.cell);
  end;
  replay[l].received := replay[l].received + 1;
  r.valid := false;
  undefine r.address;
  undefine r.cell;
  undefine r.response_error;
end;

-- memory

rule "memory takes write"
  spine_write.valid & exists i: ChannelIndex do !writes[i].valid end
==>
var placed: boolean;
begin
  if read_in_flight(spine_write.address) then
    error "region rewritten while it is read";
  end;
  placed := false;
  for i: ChannelIndex do
    if !placed & !writes[i].valid then
      writes[i] := spine_write;
      placed := true;
    end;
  end;
  clear_write(spine_write);
end;

-- write responses keep order within an ID and may pass across IDs
ruleset i: ChannelIndex; respond_error: boolean do
rule "memory sends write response"
  writes[i].valid
  & (!respond_error | errors < MAX_ERRORS)
  & !exists j: ChannelIndex do
       j < i & writes[j].valid
       & writes[j].address.lane = writes[i].address.lane
       & writes[j].address.region = writes[i].address.region
     end
==>
var a: Address;
begin
  a := writes[i].address;
  if outstanding[a.lane][a.region] = 0 then
    error "write response without an outstanding write";
  end;
  outstanding[a.lane][a.region] := outstanding[a.lane][a.region] - 1;
  if respond_error then
    errors := errors + 1;
    failed[a.lane][a.region] := true;
    lane_error(a.lane);
  else
    memory[a.lane][a.region][a.burst] := writes[i].cells;
  end;
  for j: ChannelIndex do
    if j >= i & j < CHANNEL_DEPTH - 1 then
      writes[j] := writes[j + 1];
    end;
  end;
  clear_write(writes[CHANNEL_DEPTH - 1]);
end;
end;

-- Read data interleaves across IDs and keeps order within an ID. A cell
-- that has been read goes back to stale data, because a second read of it
-- is an error whatever it holds.
ruleset i: ChannelIndex; respond_error: boolean do
rule "memory sends read beat"
  reads[i].valid & !r.valid
  & (!respond_error | errors < MAX_ERRORS)
  & !exists j: ChannelIndex do
       j < i & reads[j].valid & reads[j].address.lane = reads[i].address.lane
     end
==>
var a: Address;
begin
  a := reads[i].address;
  r.valid := true;
  r.address := a;
  r.cell := memory[a.lane][a.region][a.burst][reads[i].beat];
  r.response_error := respond_error;
  undefine memory[a.lane][a.region][a.burst][reads[i].beat];
  memory[a.lane][a.region][a.burst][reads[i].beat].kind := STALE;
  if respond_error then
    errors := errors + 1;
    if r.cell.kind = DATA then
      retire_record(r.cell.owner, r.cell.id, LOST);
    end;
  end;
  if reads[i].beat = BEATS - 1 then
    for j: ChannelIndex do
      if j >= i & j < CHANNEL_DEPTH - 1 then
        reads[j] := reads[j + 1];
      end;
    end;
    clear_read(reads[CHANNEL_DEPTH - 1]);
  else
    reads[i].beat := reads[i].beat + 1;
  end;
end;
end;

rule "query finished"
  all_done() & quiet()
==>
begin
end;

invariant "outstanding count covers every write in flight"
  forall l: Lane do forall g: Region do
    outstanding[l][g] = 0 -> !write_in_flight(l, g)
  end end;

invariant "no record lost without a flag"
  all_done() & quiet()
  -> forall l: Lane do forall i: RecordId do
       record_state[l][i] = COUNTED | record_state[l][i] = FRESH | lanes[l].incomplete
     end end;

invariant "no write outstanding once done"
  all_done() -> forall l: Lane do forall g: Region do outstanding[l][g] = 0 end end;

liveness "query finishes"
  all_done() & quiet();

cover "level-2 replay"
  exists l: Lane do lanes[l].phase = REPLAY & lanes[l].level = 2 end;

cover "level-2 region refilled for the next level-1 partition"
  exists l: Lane do
    lanes[l].phase = REPLAY & lanes[l].level = 1
    & (isundefined(lanes[l].level1) ? false : lanes[l].level1 = LEVEL1_REGIONS - 1)
    & outstanding[l][LEVEL1_REGIONS] > 0
  end;

cover "level-2 overflow"
  exists l: Lane do lanes[l].level2_overflow end;

cover "partition full"
  exists l: Lane do lanes[l].partition_full end;

cover "reads of both lanes in flight"
  reads[0].valid & reads[1].valid & reads[0].address.lane != reads[1].address.lane;

cover "two reads of one lane in flight"
  reads[0].valid & reads[1].valid & reads[0].address.lane = reads[1].address.lane;

cover "replay waits for a write"
  exists l: Lane do
    replay[l].active & replay[l].issued = 0 & outstanding[l][replay[l].region] > 0
  end;

cover "write error"
  exists l: Lane do exists g: Region do failed[l][g] end end;

cover "read error"
  r.valid & r.response_error;
