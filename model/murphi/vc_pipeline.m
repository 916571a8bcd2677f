-- Vertex cache lookup pipeline L0 to L3, one set of one bank, cycle by cycle

const
  WAYS  : 4;
  VERTS : 5;

  -- triangle queue entries, the triangle in L0 included
  DEPTH : 2;

  -- most distinct indices of one triangle in this bank
  LOOKUPS : 3;

  -- Another bank's stall holds L0 and L1 of this bank too.
  OTHER_BANK_HOLDS : true;

  -- Seeded faults, 0 runs the design: 1 lets a held lookup keep the row it
  -- read first, 2 drops the forwarding from L3, 3 stops L1 from treating
  -- the ways of L2 and L3 as referenced and most recently used, 4 blocks
  -- the record reads while L1 holds.
  FAULT : 0;

  -- rumur's drain check, too slow with DEPTH 3
  DRAIN : true;

type
  Way    : 0..WAYS-1;
  Choice : 0..WAYS;
  Vertex : scalarset(VERTS);
  Corner : 0..2;
  Entry  : 0..DEPTH-1;
  Depth  : 0..DEPTH;

  Tag : record
    valid  : boolean;
    vertex : Vertex;
  end;
  Row : array[Way] of Tag;

  -- Each bit names the side evicted next: root true is ways 2 and 3, left
  -- true is way 1, right true is way 3.
  Plru : record
    root  : boolean;
    left  : boolean;
    right : boolean;
  end;

  Lookup1 : record
    valid  : boolean;
    vertex : Vertex;
    entry  : Entry;
    corner : Corner;
    row    : Row;
  end;

  -- L3 keeps only what L1 forwards
  Lookup2 : record
    valid  : boolean;
    vertex : Vertex;
    way    : Way;
    miss   : boolean;
    entry  : Entry;
    corner : Corner;
  end;

  Fill : record
    valid  : boolean;
    vertex : Vertex;
  end;

  -- A triangle holds its distinct indices in lookup order. Merged corners
  -- share the slot of their index and are not kept separately.
  Triangle : record
    valid   : boolean;
    open    : boolean;
    issued  : 0..3;
    written : 0..3;
    read    : 0..3;
    vertex  : array[Corner] of Vertex;
    slot    : array[Corner] of Way;
    age     : Entry;
  end;

  Issue : record
    valid  : boolean;
    vertex : Vertex;
    last   : boolean;
  end;

  Result : record
    stall : boolean;
    miss  : boolean;
    way   : Way;
  end;

var
  tags   : Row;
  plru   : Plru;
  refs   : array[Way] of Depth;
  filled : array[Way] of boolean;
  data   : array[Way] of Vertex;
  fills  : array[Way] of Fill;
  l1     : Lookup1;
  l2     : Lookup2;
  l3     : Lookup2;
  queue  : array[Entry] of Triangle;
  head   : Entry;
  count  : Depth;

-- Pseudo-LRU

function Touched(p: Plru; w: Way): Plru;
var n: Plru;
begin
  n := p;
  if w < 2 then
    n.root := true;
    n.left := w = 0;
  else
    n.root  := false;
    n.right := w = 2;
  end;
  return n;
end;

-- Invalid ways go first, lowest number first. Otherwise the tree is
-- followed, turning away from a half or a way that is referenced. Written
-- for four ways.
function Victim(row: Row; refd: array[Way] of boolean; p: Plru): Choice;
var right: boolean; w: Way;
begin
  for v: Way do
    if !row[v].valid & !refd[v] then
      return v;
    end;
  end;
  if refd[0] & refd[1] & refd[2] & refd[3] then
    return WAYS;
  end;

  right := p.root;
  if right & refd[2] & refd[3] then
    right := false;
  elsif !right & refd[0] & refd[1] then
    right := true;
  end;

  if right then
    w := p.right ? 3 : 2;
    if refd[w] then w := 5 - w; end;
  else
    w := p.left ? 1 : 0;
    if refd[w] then w := 1 - w; end;
  end;
  return w;
end;

-- L1: compare, forwarding, victim

function Evaluate(): Result;
var row: Row; refd: array[Way] of boolean; p: Plru; r: Result; v: Choice;
begin
  undefine r;
  r.stall := false;
  r.miss  := false;
  if !l1.valid then
    return r;
  end;

  row := l1.row;
  for w: Way do
    refd[w] := refs[w] > 0;
  end;
  p := plru;

  -- L3 first, so that L2 is applied as the newer
  if l3.valid then
    if l3.miss & FAULT != 2 then
      row[l3.way].valid  := true;
      row[l3.way].vertex := l3.vertex;
    end;
    if FAULT != 3 then
      refd[l3.way] := true;
      p := Touched(p, l3.way);
    end;
  end;
  if l2.valid then
    if l2.miss then
      row[l2.way].valid  := true;
      row[l2.way].vertex := l2.vertex;
    end;
    if FAULT != 3 then
      refd[l2.way] := true;
      p := Touched(p, l2.way);
    end;
  end;

  r.miss := true;
  for w: Way do
    if row[w].valid & row[w].vertex = l1.vertex then
      assert r.miss "two ways hit";
      r.miss := false;
      r.way  := w;
    end;
  end;

  if r.miss then
    v := Victim(row, refd, p);
    if v = WAYS then
      r.stall := true;
    else
      r.way := v;
    end;
  end;
  return r;
end;

function Stalled(): boolean;
var r: Result;
begin
  r := Evaluate();
  return r.stall;
end;

-- Triangle queue

function Tail(): Entry;
begin
  return (head + count - 1) % DEPTH;
end;

function OpenTriangle(): boolean;
begin
  return count > 0 & queue[Tail()].open;
end;

function HeadDone(): boolean;
begin
  return count > 0 & !queue[head].open
    & queue[head].written = queue[head].issued;
end;

function HeadFilled(): boolean;
begin
  return forall k: Corner do
    k >= queue[head].issued | filled[queue[head].slot[k]]
  endforall;
end;

function CanRead(): boolean;
begin
  return HeadDone() & queue[head].read < queue[head].issued & HeadFilled();
end;

function CanLeave(): boolean;
begin
  return HeadDone() & queue[head].read = queue[head].issued;
end;

function CanIssue(v: Vertex; last: boolean): boolean;
var e: Entry;
begin
  if OpenTriangle() then
    e := Tail();
    return (forall k: Corner do
              k >= queue[e].issued | queue[e].vertex[k] != v
            endforall)
      & (last | queue[e].issued + 1 < LOOKUPS);
  end;
  return count < DEPTH & (last | 1 < LOOKUPS);
end;

function QueuedRefs(w: Way): 0..3*DEPTH;
var r: 0..3*DEPTH;
begin
  r := 0;
  for e: Entry do
    for k: Corner do
      if queue[e].valid & k < queue[e].written & queue[e].slot[k] = w then
        r := r + 1;
      end;
    end;
  end;
  return r;
end;

-- One clock edge. Everything reads the state before the edge, and the tag
-- row that L1 latches is the one before L2's write, as the register file
-- returns the old row when the write and the read address share an edge.

procedure Cycle(f: Choice; ready: boolean; hold: boolean; i: Issue);
var r: Result; held: boolean; before: Row; reading: boolean;
    e: Entry; k: Corner; w: Way;
begin
  r := Evaluate();
  held := hold | r.stall;
  before := tags;
  reading := f = WAYS & CanRead() & (FAULT != 4 | !held);
  assert !(l2.valid & l2.miss & fills[l2.way].valid) "allocation over an outstanding fill";

  cover "L1 hits a way allocated in L2"
    l1.valid & !r.miss & l2.valid & l2.miss & l2.way = r.way;
  cover "L1 hits a way allocated in L3"
    l1.valid & !r.miss & l3.valid & l3.miss & l3.way = r.way
    & !(l2.valid & l2.way = r.way);
  cover "L1 hits a slot whose fill is outstanding" l1.valid & !r.miss & fills[r.way].valid;
  cover "a fill write delays a record read" f != WAYS & CanRead();
  cover "a held lookup reads a row changed since its last read"
    held & l1.valid & l1.row != tags;

  -- fill return, which wins over the record read
  if f != WAYS then
    assert tags[f].valid & tags[f].vertex = fills[f].vertex & !filled[f]
      "fill return not expected by its slot";
    data[f] := fills[f].vertex;
    filled[f] := true;
    undefine fills[f];
    fills[f].valid := false;
  end;

  -- record read, one a cycle
  if reading then
    k := queue[head].read;
    w := queue[head].slot[k];
    assert filled[w] "record read of an unfilled slot";
    assert data[w] = queue[head].vertex[k] "triangle read another vertex's record";
    queue[head].read := k + 1;
  end;

  -- head leaves and releases
  if ready then
    assert queue[head].age = 0 "triangle leaves ahead of an older one";
    for c: Corner do
      if c < queue[head].issued then
        w := queue[head].slot[c];
        assert refs[w] > 0 "release of an unreferenced slot";
        refs[w] := refs[w] - 1;
      end;
    end;
    undefine queue[head];
    queue[head].valid := false;
    head  := (head + 1) % DEPTH;
    count := count - 1;
    for n: Entry do
      if queue[n].valid then
        queue[n].age := queue[n].age - 1;
      end;
    end;
  end;

  -- L2: tag write, miss queue entry, reference, PLRU, slot ID
  if l2.valid then
    w := l2.way;
    if l2.miss then
      tags[w].valid  := true;
      tags[w].vertex := l2.vertex;
      filled[w] := false;
      undefine data[w];
      fills[w].valid  := true;
      fills[w].vertex := l2.vertex;
    end;
    assert refs[w] < DEPTH "reference count overflow";
    refs[w] := refs[w] + 1;
    plru := Touched(plru, w);
    assert queue[l2.entry].valid & queue[l2.entry].written = l2.corner
      "slot ID written out of order";
    queue[l2.entry].slot[l2.corner] := w;
    queue[l2.entry].written := l2.corner + 1;
  end;

  -- L3
  l3 := l2;
  undefine l3.entry;
  undefine l3.corner;
  if !l2.valid then
    undefine l3;
    l3.valid := false;
  end;

  -- L1 holds and reads its row again, or moves to L2
  if held then
    undefine l2;
    l2.valid := false;
    if l1.valid & FAULT != 1 then
      l1.row := before;
    end;
  else
    if l1.valid then
      l2.valid  := true;
      l2.vertex := l1.vertex;
      l2.way    := r.way;
      l2.miss   := r.miss;
      l2.entry  := l1.entry;
      l2.corner := l1.corner;
    else
      undefine l2;
      l2.valid := false;
    end;

    -- L0
    if i.valid then
      if !OpenTriangle() then
        e := (head + count) % DEPTH;
        queue[e].valid   := true;
        queue[e].issued  := 0;
        queue[e].written := 0;
        queue[e].read    := 0;
        queue[e].age     := count;
        count := count + 1;
      else
        e := Tail();
      end;
      k := queue[e].issued;
      queue[e].vertex[k] := i.vertex;
      queue[e].issued    := k + 1;
      queue[e].open      := !i.last & k < 2;

      l1.valid  := true;
      l1.vertex := i.vertex;
      l1.entry  := e;
      l1.corner := k;
      l1.row    := before;
    else
      undefine l1;
      l1.valid := false;
    end;
  end;
end;

startstate
begin
  undefine tags;
  for w: Way do
    tags[w].valid := false;
  end;
  plru.root  := false;
  plru.left  := false;
  plru.right := false;
  undefine data;
  undefine fills;
  for w: Way do
    refs[w]   := 0;
    filled[w] := false;
    fills[w].valid := false;
  end;
  undefine l1;
  l1.valid := false;
  undefine l2;
  l2.valid := false;
  undefine l3;
  l3.valid := false;
  undefine queue;
  for e: Entry do
    queue[e].valid := false;
  end;
  head  := 0;
  count := 0;
end;

-- Inputs of one cycle: which fill returns (WAYS for none), whether the
-- raster side takes the head triangle, whether another bank holds the
-- pipeline, and the lookup L0 issues. An open triangle must issue its next
-- lookup unless the pipeline is held.

function Inputs(f: Choice; ready: boolean; hold: boolean): boolean;
begin
  return (f = WAYS | fills[f].valid)
    & (!ready | CanLeave())
    & (!hold | (OTHER_BANK_HOLDS & (l1.valid | OpenTriangle())));
end;

ruleset f: Choice; ready: boolean; hold: boolean do
  rule "clock"
    Inputs(f, ready, hold) & (hold | Stalled() | !OpenTriangle())
  ==>
  var i: Issue;
  begin
    undefine i;
    i.valid := false;
    Cycle(f, ready, hold, i);
  end;

  ruleset v: Vertex; last: boolean do
    rule "clock, L0 issues"
      Inputs(f, ready, hold) & !hold & !Stalled() & CanIssue(v, last)
    ==>
    var i: Issue;
    begin
      i.valid  := true;
      i.vertex := v;
      i.last   := last;
      Cycle(f, ready, hold, i);
    end;
  end;
end;

-- Ownership

invariant "no two valid ways hold one index"
  forall w1: Way do forall w2: Way do
    w1 = w2 | !tags[w1].valid | !tags[w2].valid
    | tags[w1].vertex != tags[w2].vertex
  endforall endforall;

invariant "a referenced slot holds its own index"
  forall e: Entry do forall k: Corner do
    !queue[e].valid | k >= queue[e].written
    | (tags[queue[e].slot[k]].valid
       & tags[queue[e].slot[k]].vertex = queue[e].vertex[k])
  endforall endforall;

invariant "reference count equals the queued references"
  forall w: Way do refs[w] = QueuedRefs(w) endforall;

invariant "an outstanding fill belongs to a referenced slot"
  forall w: Way do
    !fills[w].valid
    | (refs[w] > 0 & !filled[w] & tags[w].valid & tags[w].vertex = fills[w].vertex)
  endforall;

-- Data

invariant "a filled slot holds its own record"
  forall w: Way do
    !filled[w] | (tags[w].valid & data[w] = tags[w].vertex)
  endforall;

invariant "an allocated slot is filled or has a fill outstanding"
  forall w: Way do
    !tags[w].valid | filled[w] | fills[w].valid
  endforall;

-- Progress

invariant "a stalled lookup has an older triangle to wait for"
  !Stalled()
  | (HeadDone() & (queue[head].read = queue[head].issued | HeadFilled()
                   | exists k: Corner do
                       k < queue[head].issued & fills[queue[head].slot[k]].valid
                     endexists));

cover "L1 stalls with every way referenced"
  Stalled();

liveness "the pipeline can always drain"
  !DRAIN | (count = 0 & !l1.valid & !l2.valid & !l3.valid);
