-- Level-0 and level-1 pipeline of hzc, cycle by cycle

const
  DEPTH_MAX: 1;
  CLEAR_DEPTH: DEPTH_MAX;

  -- seeded faults, set to true only by the faults target
  FAULT_NO_WRITE_HOLD: false;
  FAULT_COARSE_ANY_DRAW: false;
  FAULT_NOTEQUAL_COARSE: false;

type
  Depth: 0..DEPTH_MAX;
  Bounds: record
    lo: Depth;
    hi: Depth;
  end;
  Block: scalarset(2);
  Func: enum { LESS, NOTEQUAL };
  Cycle: 1..7;
  Distance: 0..5;
  Age: 0..8;

  -- A slot holds one block in cycle 1 to 7. Fields are undefined wherever
  -- the hardware holds nothing that is used later, which keeps idle
  -- registers from multiplying the states.
  Slot: record
    valid: boolean;
    update: boolean;
    read: boolean;
    block: Block;
    func: Func;
    covered: boolean;
    z: Depth;
    cull: boolean;
    level0: Bounds;
    select: Distance;
    merged: Bounds;
  end;

  Hold: record
    valid: boolean;
    block: Block;
    data: Bounds;
  end;

var
  level0: array [Block] of Bounds;
  level1: array [Block] of Bounds;
  valid0: array [Block] of boolean;
  valid1: array [Block] of boolean;
  pipe: array [Cycle] of Slot;
  write_hold: Hold;
  started: boolean;
  last_func: Func;
  last_write: boolean;
  other_age: Age;
  refused: Age;
  reference: array [Block] of Bounds;

-- depth rules for one tile and zmin = zmax = z

function passes(func: Func; stored: Bounds; z: Depth): boolean;
begin
  if func = LESS then
    return z < stored.hi;
  end;
  return !(z = stored.lo & z = stored.hi);
end;

function merge(func: Func; covered: boolean; stored: Bounds; z: Depth): Bounds;
var result: Bounds;
begin
  result := stored;
  if func = LESS then
    if z < stored.lo then
      result.lo := z;
    end;
    if covered & z < stored.hi then
      result.hi := z;
    end;
  elsif covered then
    result.lo := z;
    result.hi := z;
  else
    if z < stored.lo then
      result.lo := z;
    end;
    if z > stored.hi then
      result.hi := z;
    end;
  end;
  return result;
end;

function coarse_rule(func: Func): boolean;
begin
  return func = LESS | FAULT_NOTEQUAL_COARSE;
end;

function coarse_cull(func: Func; stored: Bounds; z: Depth): boolean;
begin
  if func = LESS then
    return !(z < stored.hi);
  end;
  return z = stored.lo & z = stored.hi;
end;

function clear_bounds(): Bounds;
var result: Bounds;
begin
  result.lo := CLEAR_DEPTH;
  result.hi := CLEAR_DEPTH;
  return result;
end;

function holds(valid: boolean; stored: Bounds; expected: Bounds): boolean;
begin
  if valid then
    return stored = expected;
  end;
  return expected.lo = CLEAR_DEPTH & expected.hi = CLEAR_DEPTH;
end;

function source(slot: Slot): boolean;
begin
  return slot.valid & slot.update & slot.read;
end;

function pipe_empty(): boolean;
begin
  return forall k: Cycle do !pipe[k].valid endforall;
end;

procedure empty_slot(var slot: Slot);
begin
  undefine slot;
  slot.valid := false;
end;

-- A word behind a clear valid bit is given the nearest depth, which is the
-- worst case for a read that ignores the bit. Other earlier contents
-- would only add states.

procedure bin_begin();
begin
  for b: Block do
    valid0[b] := false;
    valid1[b] := false;
    level0[b].lo := 0;
    level0[b].hi := 0;
    level1[b].lo := 0;
    level1[b].hi := 0;
    reference[b] := clear_bounds();
  end;
end;

startstate "reset"
begin
  bin_begin();
  for k: Cycle do
    empty_slot(pipe[k]);
  end;
  undefine write_hold;
  write_hold.valid := false;
  started := false;
  undefine last_func;
  undefine last_write;
  other_age := 8;
  refused := 0;
end;

-- One clock edge. The walker's choice for cycle 0 comes in as arguments.
-- Every stage works from the values held in the cycle that the edge ends,
-- so the stages are taken from the oldest down.

procedure clock(issue: boolean; block: Block; func: Func; write: boolean; covered: boolean; z: Depth);
var
  base: Bounds;
  merged: Bounds;
  pass: boolean;
  expected: boolean;
  oldest: boolean;
  enable: boolean;
  select: Distance;
  after_write: boolean;
begin
  -- scoreboard rule for the coarse result
  if issue then
    if started & func = last_func & write = last_write then
      oldest := other_age = 8;
    else
      oldest := pipe_empty();
      other_age := 8;
      for k := 7 to 1 by -1 do
        if pipe[k].valid then
          other_age := k;
        end;
      end;
    end;
    enable := (oldest | FAULT_COARSE_ANY_DRAW) & coarse_rule(func);
    after_write := source(pipe[7]) & pipe[7].block = block;
  end;

  -- one access per port and edge
  assert !(issue & enable & source(pipe[6])) "level-1 port read and written at one edge";
  assert !(pipe[1].valid & !pipe[1].cull & source(pipe[7])) "level-0 port read and written at one edge";

  -- refusals by the reserved bubble
  if pipe[6].valid & pipe[6].update then
    refused := refused + 1;
  else
    refused := 0;
  end;

  -- cycle 3 select, test and merge
  if pipe[3].valid then
    alias p: pipe[3] do
      if p.read then
        switch p.select
        case 0: base := p.level0;
        case 1: base := pipe[4].merged;
        case 2: base := pipe[5].merged;
        case 3: base := pipe[6].merged;
        case 4: base := pipe[7].merged;
        case 5: base := write_hold.data;
        end;
        pass := passes(p.func, base, p.z);
      else
        pass := false;
      end;

      -- sequential reference, one primitive at a time in issue order
      expected := passes(p.func, reference[p.block], p.z);
      assert pass = expected "tile test differs from the sequential reference";
      if expected & p.update then
        reference[p.block] := merge(p.func, p.covered, reference[p.block], p.z);
      end;

      if p.update & p.read then
        if pass then
          merged := merge(p.func, p.covered, base, p.z);
        else
          merged := base;
        end;
        assert merged = reference[p.block] "merged data differs from the sequential reference";
      end;
    end;
  end;

  -- cycle 2 match vector
  select := 0;
  if pipe[2].valid & pipe[2].read then
    for d := 5 to 1 by -1 do
      if !(FAULT_NO_WRITE_HOLD & d = 5) then
        if source(pipe[2 + d]) then
          if pipe[2 + d].block = pipe[2].block then
            select := d;
          end;
        end;
      end;
    end;
  end;

  -- level-0 write at edge 7
  -- The write-hold word is kept only when a reader at distance 5 will
  -- select it, because nothing else reads it.
  undefine write_hold;
  write_hold.valid := false;
  if source(pipe[7]) then
    level0[pipe[7].block] := pipe[7].merged;
    valid0[pipe[7].block] := true;
    if select = 5 then
      write_hold.valid := true;
      write_hold.block := pipe[7].block;
      write_hold.data := pipe[7].merged;
    end;
  end;

  -- level-1 write at edge 6
  if source(pipe[6]) then
    level1[pipe[6].block] := pipe[6].merged;
    valid1[pipe[6].block] := true;
  end;

  -- cycles 4 to 7
  pipe[7] := pipe[6];
  if pipe[7].valid & !source(pipe[7]) then
    undefine pipe[7];
    pipe[7].valid := true;
    pipe[7].update := false;
  end;
  pipe[6] := pipe[5];
  pipe[5] := pipe[4];

  pipe[4] := pipe[3];
  if pipe[4].valid then
    undefine pipe[4].func;
    undefine pipe[4].covered;
    undefine pipe[4].z;
    undefine pipe[4].level0;
    undefine pipe[4].select;
    if pipe[4].update & pipe[4].read then
      pipe[4].merged := merged;
    else
      undefine pipe[4].block;
      if !pipe[4].update then
        undefine pipe[4].read;
      end;
    end;
  end;

  -- cycle 2 into 3
  pipe[3] := pipe[2];
  if pipe[3].valid & pipe[3].read then
    pipe[3].select := select;
    if select != 0 then
      undefine pipe[3].level0;
    end;
  end;

  -- level-0 read at edge 1
  pipe[2] := pipe[1];
  if pipe[2].valid then
    pipe[2].read := !pipe[2].cull;
    undefine pipe[2].cull;
    if pipe[2].read then
      if valid0[pipe[2].block] then
        pipe[2].level0 := level0[pipe[2].block];
      else
        pipe[2].level0 := clear_bounds();
      end;
    end;
  end;

  -- issue, level-1 read at edge 0 and coarse test
  undefine pipe[1];
  pipe[1].valid := false;
  if issue then
    assert refused = 0 "issue in a reserved bubble";

    pipe[1].valid := true;
    pipe[1].update := write;
    pipe[1].block := block;
    pipe[1].func := func;
    pipe[1].covered := covered;
    pipe[1].z := z;
    if valid1[block] then
      pipe[1].cull := enable & coarse_cull(func, level1[block], z);
    else
      pipe[1].cull := enable & coarse_cull(func, clear_bounds(), z);
    end;
    cover "coarse cull withheld until the older draw has left"
      !oldest & func = LESS & valid1[block] & coarse_cull(func, level1[block], z);
    cover "distance 7 from the macro, read one edge after the write"
      after_write & !pipe[1].cull;

    started := true;
    last_func := func;
    last_write := write;
  end;

  -- age of the youngest block of an older draw, 8 once it has left
  if other_age < 8 then
    other_age := other_age + 1;
  end;
end;

-- walker choices

-- LESS is offered near and fully covered, with and without writes.
-- NOTEQUAL writes, near or far, over a partly covered tile. ALWAYS is left
-- out because it moves data exactly as NOTEQUAL does.

function offered(func: Func; write: boolean; covered: boolean; z: Depth): boolean;
begin
  if func = LESS then
    return z = 0 & covered;
  end;
  return write & !covered;
end;

ruleset block: Block; func: Func; write: boolean; covered: boolean; z: Depth do
  rule "issue"
    offered(func, write, covered, z) & !(pipe[6].valid & pipe[6].update)
  ==>
  begin
    clock(true, block, func, write, covered, z);
  end;
end;

rule "idle"
  !pipe_empty()
==>
var
  block: Block;
  func: Func;
  z: Depth;
begin
  undefine block;
  undefine func;
  undefine z;
  clock(false, block, func, false, false, z);
end;

rule "bin begin"
  pipe_empty()
==>
begin
  bin_begin();
  undefine write_hold;
  write_hold.valid := false;
end;

-- data

invariant "level 0 equals the reference where no update is in flight"
  forall b: Block do
    (exists k: 4..7 do source(pipe[k]) & pipe[k].block = b endexists)
    | holds(valid0[b], level0[b], reference[b])
  endforall;

invariant "level 1 equals the reference where no update is in flight"
  forall b: Block do
    (exists k: 4..6 do source(pipe[k]) & pipe[k].block = b endexists)
    | holds(valid1[b], level1[b], reference[b])
  endforall;

-- forwarding distances, seen at the reader's cycle 3

cover "distance 1 from the stage 3 register"
  pipe[3].valid & pipe[3].read & pipe[3].select = 1;
cover "distance 2 from the stage 4 register"
  pipe[3].valid & pipe[3].read & pipe[3].select = 2;
cover "distance 3 from the stage 5 register"
  pipe[3].valid & pipe[3].read & pipe[3].select = 3;
cover "distance 4 from the stage 6 register"
  pipe[3].valid & pipe[3].read & pipe[3].select = 4;
cover "distance 5 from the write-hold register"
  pipe[3].valid & pipe[3].read & pipe[3].select = 5;
cover "distance 5 with another block between"
  pipe[3].valid & pipe[3].read & pipe[3].select = 5
  & exists k: 4..6 do pipe[k].valid & !(source(pipe[k]) & pipe[k].block = pipe[3].block) endexists;

-- hazards reached

cover "coarse cull used"
  pipe[2].valid & !pipe[2].read;
cover "first write of a bin between the level-1 and level-0 writes"
  exists b: Block do valid1[b] & !valid0[b] endexists;

-- deadlock

invariant "walker refused at most six cycles in a row"
  refused <= 6;
cover "walker refused six cycles in a row"
  refused = 6;
