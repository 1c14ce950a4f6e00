const
  HOLD: 2;
  QUEUE: 4;
  CHAIN_DELAY: 2;
  CREDIT_DELAY: 2;
  PAIRS: 4;
  SEQUENCE: 5;

  RESET_ANY_STATE: true;

  -- design rules under check, both true in the RTL
  CHECK_FULL: true;
  HELD_BEAT_BLOCKS_DIRECT: true;

type
  PairCount: 0..PAIRS;
  CreditCount: 0..31;
  QueueCount: 0..QUEUE;
  HoldIndex: 0..HOLD-1;
  HoldCount: 0..7;
  ChainIndex: 0..CHAIN_DELAY-1;
  ReturnIndex: 0..CREDIT_DELAY-1;
  BeatNumber: 0..SEQUENCE-1;
  BeatCount: 0..SEQUENCE;
  ListIndex: 0..HOLD+CHAIN_DELAY-1;
  ListCount: 0..HOLD+CHAIN_DELAY;

  Beat: record
    pairs: PairCount;
    end_marker: boolean;
    number: BeatNumber;
  end;

  Held: record
    valid: boolean;
    replay: boolean;
    beat: Beat;
  end;

  -- number stands for the pair data, the only field that is not reset
  BusWord: record
    pairs: PairCount;
    end_marker: boolean;
    push: boolean;
    release: boolean;
    number: BeatNumber;
  end;

  Projection: record
    valid: boolean;
    count: ListCount;
    needs: array [ListIndex] of PairCount;
    credits: 0..PAIRS*(HOLD+CHAIN_DELAY+1);
  end;

var
  -- crossbar
  held: Held;
  hold_count: HoldCount;
  hold_any: boolean;
  hold_full: boolean;
  hold_need: array [HoldIndex] of PairCount;
  credit: CreditCount;

  -- broadcast chain, 0 nearest the crossbar, CHAIN_DELAY-1 in the lane's column
  chain: array [ChainIndex] of BusWord;

  -- holding stage in the column
  entries: array [HoldIndex] of Beat;
  write_at: HoldIndex;
  read_at: HoldIndex;

  -- lane input register, queue and credit return, CREDIT_DELAY-1 in the crossbar
  lane_in: BusWord;
  queued: QueueCount;
  returns: array [ReturnIndex] of boolean;

  -- reference state, never read by the design
  occupancy: 0..HOLD;
  offered: BeatCount;
  numbered: BeatCount;
  expected: BeatCount;
  sent: array [BeatNumber] of Beat;

function addressed(b: Beat): boolean;
begin
  return b.pairs > 0 | b.end_marker;
end;

function addressed_word(w: BusWord): boolean;
begin
  return w.pairs > 0 | w.end_marker;
end;

function lane_ok(): boolean;
begin
  return credit >= held.beat.pairs;
end;

function release(): boolean;
begin
  if !hold_any then
    return false;
  end;
  return credit >= hold_need[0];
end;

function direct_ok(): boolean;
begin
  if HELD_BEAT_BLOCKS_DIRECT then
    return !hold_any & lane_ok();
  else
    return !release() & lane_ok();
  end;
end;

function lane_accepts(): boolean;
begin
  return !addressed(held.beat) | direct_ok()
       | (held.replay & (!CHECK_FULL | !hold_full));
end;

function send(others_accept: boolean): boolean;
begin
  if !held.valid then
    return false;
  end;
  return others_accept & lane_accepts();
end;

function advance(others_accept: boolean): boolean;
begin
  return !held.valid | send(others_accept);
end;

procedure clear_word(var w: BusWord);
begin
  w.pairs := 0;
  w.end_marker := false;
  w.push := false;
  w.release := false;
  undefine w.number;
end;

-- Replay the words on the chain over the column's stage, oldest first. The
-- result is the stage as the crossbar should see it, and the credits that
-- the words will hand to the lane.
function project(): Projection;
var
  p: Projection;
  w: BusWord;
begin
  p.valid := true;
  undefine p.needs;
  p.credits := 0;
  for i: HoldIndex do
    if i < occupancy then
      p.needs[i] := entries[(read_at + i) % HOLD].pairs;
    end;
  end;
  p.count := occupancy;

  for k := CHAIN_DELAY-1 to 0 by -1 do
    w := chain[k];
    if p.valid & w.release then
      if p.count = 0 then
        p.valid := false;
      else
        p.credits := p.credits + p.needs[0];
        for i: ListIndex do
          if i + 1 < p.count then
            p.needs[i] := p.needs[i + 1];
          end;
        end;
        p.count := p.count - 1;
        undefine p.needs[p.count];
      end;
    end;
    if p.valid & w.push then
      if p.count = HOLD + CHAIN_DELAY then
        p.valid := false;
      else
        p.needs[p.count] := w.pairs;
        p.count := p.count + 1;
      end;
    elsif !w.release then
      p.credits := p.credits + w.pairs;
    end;
  end;
  p.credits := p.credits + lane_in.pairs;
  return p;
end;

function returns_in_flight(): 0..CREDIT_DELAY;
var n: 0..CREDIT_DELAY;
begin
  n := 0;
  for i: ReturnIndex do
    if returns[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function copy_matches(): boolean;
var p: Projection;
begin
  p := project();
  if !p.valid | p.count != hold_count then
    return false;
  end;
  for e: HoldIndex do
    if e < hold_count then
      if p.needs[e] != hold_need[e] then
        return false;
      end;
    end;
  end;
  return true;
end;

function credits_match(): boolean;
var p: Projection;
begin
  p := project();
  if !p.valid then
    return true;
  end;
  return credit + returns_in_flight() + p.credits + queued = QUEUE;
end;

-- the RTL resets these registers and keeps the data beside them
procedure reset_registers();
begin
  held.valid := false;
  hold_count := 0;
  hold_any := false;
  hold_full := false;
  credit := QUEUE;
  for k: ChainIndex do
    chain[k].pairs := 0;
    chain[k].end_marker := false;
    chain[k].push := false;
    chain[k].release := false;
  end;
  write_at := 0;
  read_at := 0;
  lane_in.pairs := 0;
  lane_in.end_marker := false;
  lane_in.push := false;
  lane_in.release := false;
  queued := 0;
  for i: ReturnIndex do
    returns[i] := false;
  end;

  occupancy := 0;
  undefine sent;
  expected := numbered;
end;

startstate "reset"
begin
  undefine held;
  undefine hold_need;
  undefine chain;
  undefine entries;
  undefine lane_in;
  offered := 0;
  numbered := 0;
  reset_registers();
end;

-- One rule fires per clock cycle. The read data offer a beat or nothing,
-- the other lanes accept the held beat or not, and the lane takes a pair
-- from its queue or not.
ruleset arrive: boolean; pairs: PairCount; end_marker: boolean; replay: boolean;
        others_accept: boolean; dequeue: boolean do
rule "clock"
  (arrive | (pairs = 0 & !end_marker & !replay))
  & (!arrive | (advance(others_accept) & offered < SEQUENCE))
  & (!dequeue | queued > 0)
==>
var
  sending: boolean;
  releasing: boolean;
  advancing: boolean;
  direct: boolean;
  to_hold: boolean;
  need: PairCount;
  returned: boolean;
  bus: BusWord;
  word: BusWord;
  port: BusWord;
  kept_count: HoldCount;
  next_count: HoldCount;
  kept: CreditCount;
  next_queued: 0..QUEUE+PAIRS;
begin
  -- crossbar decision, from registers only
  sending := send(others_accept);
  releasing := release();
  advancing := advance(others_accept);
  direct := false;
  to_hold := false;
  if sending then
    if addressed(held.beat) then
      direct := direct_ok();
      to_hold := !direct;
    end;
  end;
  returned := returns[CREDIT_DELAY-1];
  need := 0;
  if releasing then
    need := hold_need[0];
  elsif direct then
    need := held.beat.pairs;
  end;

  clear_word(bus);
  if sending then
    bus.pairs := held.beat.pairs;
    bus.end_marker := held.beat.end_marker;
    if addressed(held.beat) then
      bus.number := held.beat.number;
    end;
  end;
  bus.push := to_hold;
  bus.release := releasing;

  -- holding stage: the lane takes the released head, or the bus beat when
  -- it is not held
  word := chain[CHAIN_DELAY-1];
  clear_word(port);
  if word.release then
    assert occupancy > 0 "release from an empty holding stage";
    port.pairs := entries[read_at].pairs;
    port.end_marker := entries[read_at].end_marker;
    port.number := entries[read_at].number;
    if !word.push & addressed_word(word) then
      error "two beats for the lane in one cycle";
    end;
  elsif !word.push & addressed_word(word) then
    port.pairs := word.pairs;
    port.end_marker := word.end_marker;
    port.number := word.number;
  end;

  -- lane port against the read data
  if addressed_word(port) then
    assert expected < numbered "beat out of read-data order";
    assert port.number = expected "beat out of read-data order";
    assert sent[expected].pairs = port.pairs & sent[expected].end_marker = port.end_marker
      "beat changed on its way to the lane";
    undefine sent[expected];
    expected := expected + 1;
  end;

  -- holding stage pointers and entries
  if word.release then
    undefine entries[read_at];
    read_at := (read_at + 1) % HOLD;
    occupancy := occupancy - 1;
  end;
  if word.push then
    assert occupancy < HOLD "holding stage overrun";
    entries[write_at].pairs := word.pairs;
    entries[write_at].end_marker := word.end_marker;
    entries[write_at].number := word.number;
    write_at := (write_at + 1) % HOLD;
    occupancy := occupancy + 1;
  end;

  -- lane queue and credit return
  next_queued := queued + lane_in.pairs;
  if dequeue then
    next_queued := next_queued - 1;
  end;
  assert next_queued <= QUEUE "lane queue overrun";
  queued := next_queued;
  lane_in := port;
  for i := CREDIT_DELAY-1 to 1 by -1 do
    returns[i] := returns[i - 1];
  end;
  returns[0] := dequeue;

  -- chain
  for k := CHAIN_DELAY-1 to 1 by -1 do
    chain[k] := chain[k - 1];
  end;
  chain[0] := bus;

  -- crossbar copy of the holding stage
  kept_count := hold_count;
  if releasing then
    kept_count := kept_count - 1;
  end;
  next_count := kept_count;
  if to_hold then
    next_count := next_count + 1;
  end;
  for e: HoldIndex do
    if to_hold & kept_count = e then
      hold_need[e] := held.beat.pairs;
    elsif releasing & e + 1 < hold_count then
      hold_need[e] := hold_need[e + 1];
    end;
  end;
  for e: HoldIndex do
    if e >= next_count then
      undefine hold_need[e];
    end;
  end;
  hold_count := next_count;
  hold_any := next_count != 0;
  hold_full := next_count = HOLD;

  -- credits, the lane takes its held head or the beat sent to it
  kept := credit;
  if returned then
    kept := kept + 1;
  end;
  assert kept >= need "credit below zero";
  credit := kept - need;
  assert credit <= QUEUE "credit above the queue depth";

  -- decision register
  if advancing then
    if arrive then
      held.valid := true;
      held.replay := replay;
      held.beat.pairs := pairs;
      held.beat.end_marker := end_marker;
      offered := offered + 1;
      if pairs > 0 | end_marker then
        held.beat.number := numbered;
        sent[numbered] := held.beat;
        numbered := numbered + 1;
      else
        undefine held.beat.number;
      end;
    else
      held.valid := false;
      undefine held.replay;
      undefine held.beat;
    end;
  end;
end;
end;

rule "rst_n asserted"
  RESET_ANY_STATE
==>
begin
  reset_registers();
end;

invariant "no push into a full holding stage"
  hold_count <= HOLD;

invariant "crossbar flags follow its count"
  hold_any = (hold_count != 0) & hold_full = (hold_count = HOLD);

invariant "crossbar copy equals the holding stage"
  hold_count <= HOLD -> copy_matches();

invariant "credits account for every queue entry"
  credits_match();

liveness "every beat delivered"
  offered = SEQUENCE & expected = numbered;

cover "holding stage full"
  occupancy = HOLD;

cover "replay beat waits on a full stage"
  held.valid & (held.valid ? held.replay & addressed(held.beat) & !lane_accepts() : false);

cover "stream beat waits behind a held beat"
  held.valid & (held.valid ? !held.replay & addressed(held.beat) & hold_any : false);

cover "beat for no lane passes a held beat"
  held.valid & (held.valid ? !addressed(held.beat) & hold_any : false);

cover "release and push in one cycle"
  exists k: ChainIndex do chain[k].push & chain[k].release end;

cover "end-only beat held"
  occupancy > 0 & (occupancy > 0 ? entries[read_at].pairs = 0 & entries[read_at].end_marker : false);

cover "four-pair beat released"
  chain[CHAIN_DELAY-1].release & (occupancy > 0 ? entries[read_at].pairs = PAIRS : false);

cover "lane queue full"
  queued = QUEUE;
