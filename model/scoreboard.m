-- Draw-order scoreboard of hzc and the messages it takes

const
  ENTRIES: 4;
  QUEUE_DEPTH: 3;
  MAX_BLOCKS: 2;
  LAST_CYCLE: 2;

  -- most unfinished primitives of one draw (queue, walker, pipeline)
  COUNT_BOUND: QUEUE_DEPTH + 1 + LAST_CYCLE + 1;

  -- seeded faults, set to true only by the faults target
  FAULT_COARSE_ANY_DRAW: false;
  FAULT_ENTRY_LIMIT_LATE: false;

type
  Entry: 0..ENTRIES - 1;
  Held: 0..ENTRIES;
  Count: 0..31;
  Fill: 0..QUEUE_DEPTH;
  Blocks: 0..MAX_BLOCKS;
  Cycle: 0..LAST_CYCLE;
  State: enum { LESS_WRITE, ALWAYS_WRITE, LESS_TEST };
  Kind: enum { PRIMITIVE, BIN };
  Mode: enum { RUN, DRAIN, SWEEP, CLOSE };

  -- entry is the scoreboard's number for the word's draw, kept beside the
  -- word only to check the hardware's own numbering
  Word: record
    valid: boolean;
    kind: Kind;
    state: State;
    blocks: Blocks;
    retest: boolean;
    entry: Entry;
  end;

  Slot: record
    valid: boolean;
    retest: boolean;
    last: boolean;
    state: State;
    draw: Entry;
    entry: Entry;
  end;

var
  -- scoreboard
  count: array [Entry] of Count;
  oldest: Entry;
  youngest: Entry;
  held: Held;
  youngest_state: State;

  -- pin register, ready and input queue
  ready: boolean;
  pin: Word;
  queue: array [0..QUEUE_DEPTH - 1] of Word;
  fill: Fill;

  -- walker, its draw numbering and the pipeline
  current: Word;
  mode: Mode;
  started: boolean;
  draw_known: boolean;
  draw: Entry;
  draw_state: State;
  pipe: array [Cycle] of Slot;

function updates(state: State): boolean;
begin
  return state != LESS_TEST;
end;

function is_held(entry: Entry): boolean;
begin
  return (entry + ENTRIES - oldest) % ENTRIES < held;
end;

function pipe_empty(): boolean;
begin
  return forall k: Cycle do !pipe[k].valid endforall;
end;

procedure empty_word(var word: Word);
begin
  undefine word;
  word.valid := false;
end;

procedure empty_slot(var slot: Slot);
begin
  undefine slot;
  slot.valid := false;
end;

startstate "reset"
begin
  for e: Entry do
    count[e] := 0;
  end;
  oldest := 0;
  youngest := ENTRIES - 1;
  held := 0;
  undefine youngest_state;
  ready := false;
  empty_word(pin);
  for i: 0..QUEUE_DEPTH - 1 do
    empty_word(queue[i]);
  end;
  fill := 0;
  empty_word(current);
  mode := RUN;
  started := false;
  draw_known := false;
  draw := ENTRIES - 1;
  undefine draw_state;
  for k: Cycle do
    empty_slot(pipe[k]);
  end;
end;

-- One clock edge. The producer's word and a walker stall (no mask queue
-- place) come in as arguments, and every message is taken from the values
-- held in the cycle that the edge ends.

procedure clock(offer: Word; stall: boolean);
var
  finish: boolean;
  primitive: boolean;
  opening: boolean;
  joining: boolean;
  emptied: boolean;
  closing: boolean;
  enable: boolean;
  hold: boolean;
  next_ready: boolean;
  load: boolean;
  block: Slot;
  word: Word;
begin
  -- coarse rule in cycle 0
  if pipe[0].valid & !pipe[0].retest then
    assert pipe[0].draw = pipe[0].entry "walker and scoreboard number a draw differently";
    enable := FAULT_COARSE_ANY_DRAW | pipe[0].draw = oldest;
    if enable then
      assert forall k: 1..LAST_CYCLE do
          !(pipe[k].valid & !pipe[k].retest & updates(pipe[k].state) & pipe[k].state != pipe[0].state)
        endforall
        "coarse result used while an older draw has an update in flight";
    end;
    cover "coarse result used behind blocks of its own draw"
      enable & exists k: 1..LAST_CYCLE do pipe[k].valid & !pipe[k].retest endexists;
  end;

  -- finish for the oldest entry
  finish := pipe[LAST_CYCLE].valid & pipe[LAST_CYCLE].last & !pipe[LAST_CYCLE].retest;
  if finish then
    assert held > 0 "finish with no entry held";
    assert count[oldest] > 0 "finish for an entry with a zero count";
    assert pipe[LAST_CYCLE].entry = oldest "finish for a draw that is not the oldest";
  end;

  -- allocation at the input
  primitive := pin.valid & pin.kind = PRIMITIVE;
  opening := primitive & (held = 0 | pin.state != youngest_state);
  joining := primitive & !opening;
  if pin.valid then
    assert fill < QUEUE_DEPTH "input queue overflow";
  end;
  if opening then
    assert held < ENTRIES "draw opened with every entry held";
  end;
  if joining then
    assert count[youngest] < COUNT_BOUND "count overflow";
  end;

  -- close of the oldest entry
  if finish then
    emptied := count[oldest] = 1;
  else
    emptied := count[oldest] = 0;
  end;
  closing := held != 0 & emptied & !(joining & oldest = youngest)
             & (oldest != youngest | opening);
  cover "finish and join on the only entry in one cycle"
    finish & joining & oldest = youngest;
  cover "close and open in one cycle" closing & opening;

  -- scoreboard hold for the next cycle
  -- Two more words can still reach the queue once hold rises (the one in
  -- the pin register and the one taken in this cycle), and each may open a
  -- draw.
  if FAULT_ENTRY_LIMIT_LATE then
    hold := held >= ENTRIES - 1;
  else
    hold := held >= ENTRIES - 2;
  end;
  cover "ready held low by the scoreboard" hold;

  -- walker load into the issue register
  undefine block;
  block.valid := false;
  load := false;
  if current.valid & !stall then
    if mode = RUN & current.kind = PRIMITIVE then
      load := true;
      block.valid := true;
      block.retest := false;
      block.last := current.blocks = 1;
      block.state := current.state;
      block.entry := current.entry;
      if started | (draw_known & current.state = draw_state) then
        block.draw := draw;
      else
        block.draw := (draw + 1) % ENTRIES;
      end;
      if !started then
        draw_known := true;
        draw := block.draw;
        draw_state := current.state;
      end;
      started := current.blocks > 1;
      current.blocks := current.blocks - 1;
    elsif mode = SWEEP then
      load := true;
      block.valid := true;
      block.retest := true;
      block.last := true;
      mode := CLOSE;
    end;
  end;

  -- bin words wait for an empty pipeline, before and after the sweep
  if current.valid & current.kind = BIN then
    if mode = RUN then
      mode := DRAIN;
    elsif mode = DRAIN & pipe_empty() then
      mode := current.retest ? SWEEP : RUN;
      if !current.retest then
        empty_word(current);
      end;
    elsif mode = CLOSE & !load & pipe_empty() then
      mode := RUN;
      empty_word(current);
    end;
  end;
  if current.valid & current.kind = PRIMITIVE & current.blocks = 0 then
    empty_word(current);
  end;

  -- walker takes the queue head
  if !current.valid & fill > 0 then
    current := queue[0];
    for i := 0 to QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    empty_word(queue[QUEUE_DEPTH - 1]);
    fill := fill - 1;
  end;

  -- push from the pin register
  if pin.valid then
    word := pin;
    if opening then
      word.entry := (youngest + 1) % ENTRIES;
    elsif joining then
      word.entry := youngest;
    end;
    queue[fill] := word;
    fill := fill + 1;
  end;

  -- ready for the next cycle
  -- fill now counts the words queued after this edge, the walker's take
  -- of this cycle included, and the word taken at the input in this cycle
  -- and the one that may be taken in the next still need a place.
  next_ready := !hold & fill + (ready ? 1 : 0) < QUEUE_DEPTH;

  -- scoreboard registers
  if finish then
    count[oldest] := count[oldest] - 1;
  end;
  if joining then
    count[youngest] := count[youngest] + 1;
  end;
  if closing then
    oldest := (oldest + 1) % ENTRIES;
  end;
  if opening then
    youngest := (youngest + 1) % ENTRIES;
    count[youngest] := 1;
    youngest_state := pin.state;
  end;
  if opening & !closing then
    held := held + 1;
  elsif closing & !opening then
    held := held - 1;
  end;

  -- pipeline
  for k := LAST_CYCLE to 1 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  pipe[0] := block;

  -- pin register
  if ready then
    pin := offer;
  else
    empty_word(pin);
  end;
  ready := next_ready;
end;

-- producer and walker choices

ruleset state: State; blocks: 1..MAX_BLOCKS; stall: boolean do
  rule "primitive offered"
    true
  ==>
  var offer: Word;
  begin
    undefine offer;
    offer.valid := true;
    offer.kind := PRIMITIVE;
    offer.state := state;
    offer.blocks := blocks;
    clock(offer, stall);
  end;
end;

-- A bin word stands for a bin begin or a bin end. Both wait for the
-- pipeline to empty, and an end with a survivor then issues one retest
-- block, which belongs to no draw.

ruleset retest: boolean; stall: boolean do
  rule "bin word offered"
    true
  ==>
  var offer: Word;
  begin
    undefine offer;
    offer.valid := true;
    offer.kind := BIN;
    offer.retest := retest;
    clock(offer, stall);
  end;
end;

ruleset stall: boolean do
  rule "nothing offered"
    true
  ==>
  var offer: Word;
  begin
    empty_word(offer);
    clock(offer, stall);
  end;
end;

-- counts

function unfinished(entry: Entry): Count;
var total: Count;
begin
  total := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < fill then
      if queue[i].kind = PRIMITIVE & queue[i].entry = entry then
        total := total + 1;
      end;
    end;
  end;
  if current.valid then
    if current.kind = PRIMITIVE & current.entry = entry then
      total := total + 1;
    end;
  end;
  for k: Cycle do
    if pipe[k].valid then
      if pipe[k].last & !pipe[k].retest & pipe[k].entry = entry then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "count equals the draw's unfinished primitives"
  forall e: Entry do !is_held(e) | count[e] = unfinished(e) endforall;

invariant "no unfinished primitive outside the held entries"
  forall e: Entry do is_held(e) | unfinished(e) = 0 endforall;

invariant "youngest entry is the last held"
  held = 0 | youngest = (oldest + held - 1) % ENTRIES;

cover "every entry held" held = ENTRIES;
cover "input queue full" fill = QUEUE_DEPTH;
cover "retest block in flight" exists k: Cycle do pipe[k].valid & pipe[k].retest endexists;

-- deadlock

liveness "drains to one idle entry"
  !pin.valid & fill = 0 & !current.valid & pipe_empty() & held <= 1;
