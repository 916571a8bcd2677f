-- Vertex cache fill and eviction protocol, one set of one bank

const
  WAYS  : 4;
  VERTS : 5;

  -- triangle queue entries
  DEPTH : 3;

  -- Seeded faults, 0 runs the design: 1 lets a miss evict a referenced way,
  -- 2 releases a merged corner's slot a second time, 3 starts the record
  -- reads before every slot of the triangle is filled, 4 holds the record
  -- reads while a lookup waits for a free way.
  FAULT : 0;

  -- rumur's drain check, too slow with DEPTH 3
  DRAIN : false;

type
  Way    : scalarset(WAYS);
  Vertex : scalarset(VERTS);
  Corner : 0..2;
  Entry  : 0..DEPTH-1;
  Depth  : 0..DEPTH;

  Slot : record
    valid   : boolean;
    vertex  : Vertex;
    refs    : Depth;
    filled  : boolean;
    data    : Vertex;
    pending : boolean;
    request : Vertex;
  end;

  -- looked counts the corners served in order, and owner marks the corner
  -- that holds the reference, so a merged corner never looks up or releases
  Triangle : record
    valid  : boolean;
    vertex : array[Corner] of Vertex;
    owner  : array[Corner] of boolean;
    slot   : array[Corner] of Way;
    looked : 0..3;
    read   : boolean;
    age    : Entry;
  end;

var
  cache : array[Way] of Slot;
  queue : array[Entry] of Triangle;
  count : Depth;

-- Queue helpers, entry 0 is the head

function NextLookup(e: Entry): boolean;
begin
  for n: Entry do
    if n < count & queue[n].looked < 3 then
      return n = e;
    end;
  end;
  return false;
end;

function HitWay(v: Vertex): boolean;
begin
  return exists w: Way do cache[w].valid & cache[w].vertex = v endexists;
end;

function SlotsFilled(e: Entry): boolean;
begin
  return forall c: Corner do cache[queue[e].slot[c]].filled endforall;
end;

function LookupPending(): boolean;
begin
  return exists n: Entry do n < count & queue[n].looked < 3 endexists;
end;

function LookupCanProceed(): boolean;
begin
  for n: Entry do
    if n < count & queue[n].looked < 3 then
      return HitWay(queue[n].vertex[queue[n].looked])
        | exists w: Way do cache[w].refs = 0 endexists;
    end;
  end;
  return false;
end;

function HeadCanProceed(): boolean;
begin
  return count > 0 & queue[0].looked = 3
    & (queue[0].read | SlotsFilled(0)
       | exists c: Corner do cache[queue[0].slot[c]].pending endexists);
end;

function QueuedRefs(w: Way): 0..3*DEPTH;
var r: 0..3*DEPTH;
begin
  r := 0;
  for n: Entry do
    for c: Corner do
      if n < count & c < queue[n].looked & queue[n].owner[c]
         & queue[n].slot[c] = w then
        r := r + 1;
      end;
    end;
  end;
  return r;
end;

startstate
begin
  undefine cache;
  for w: Way do
    cache[w].valid   := false;
    cache[w].refs    := 0;
    cache[w].filled  := false;
    cache[w].pending := false;
  end;
  undefine queue;
  for e: Entry do
    queue[e].valid := false;
  end;
  count := 0;
end;

-- New triangle from the index stage. Where the repeated corners sit does not
-- change the protocol, so only (a,a,a), (a,b,b) and (a,b,c) are issued.

ruleset a: Vertex; b: Vertex; c: Vertex do
  rule "triangle"
    count < DEPTH
    & ((b = a & c = a) | (b != a & c = b) | (b != a & c != a & c != b))
  ==>
  begin
    alias t: queue[count] do
      t.valid     := true;
      t.vertex[0] := a;
      t.vertex[1] := b;
      t.vertex[2] := c;
      t.owner[0]  := true;
      t.owner[1]  := b != a;
      t.owner[2]  := c != a & c != b;
      t.looked    := 0;
      t.read      := false;
      t.age       := count;
    end;
    count := count + 1;
  end;
end;

-- Lookup. One lookup serves every corner of its index, and looked then
-- skips the merged corners.

procedure Served(e: Entry; w: Way);
var k: Corner;
begin
  k := queue[e].looked;
  for c: Corner do
    if c >= k & queue[e].vertex[c] = queue[e].vertex[k] then
      queue[e].slot[c] := w;
    end;
  end;
  queue[e].looked := k + 1;
  while queue[e].looked < 3 & !queue[e].owner[queue[e].looked] do
    queue[e].looked := queue[e].looked + 1;
  end;
end;

ruleset e: Entry do
  alias t: queue[e] do

    rule "lookup, hit"
      t.valid & NextLookup(e) & HitWay(t.vertex[t.looked])
    ==>
    var v: Vertex;
    begin
      v := t.vertex[t.looked];
      for w: Way do
        if cache[w].valid & cache[w].vertex = v then
          cover "hit on a slot whose fill is outstanding" cache[w].pending;
          assert cache[w].refs < DEPTH "reference count overflow";
          cache[w].refs := cache[w].refs + 1;
          Served(e, w);
        end;
      end;
    end;

    -- Any unreferenced way may be the victim, which covers every
    -- replacement order. With all four referenced no rule fires, and the
    -- lookup waits for a release.
    ruleset w: Way do
      rule "lookup, miss allocates"
        t.valid & NextLookup(e) & !HitWay(t.vertex[t.looked])
        & (cache[w].refs = 0 | FAULT = 1)
      ==>
      begin
        assert !cache[w].pending "allocation over an outstanding fill";
        cache[w].valid   := true;
        cache[w].vertex  := t.vertex[t.looked];
        cache[w].refs    := cache[w].refs + 1;
        cache[w].filled  := false;
        undefine cache[w].data;
        cache[w].pending := true;
        cache[w].request := t.vertex[t.looked];
        Served(e, w);
      end;
    end;

  end;
end;

-- Out-of-order fill return

ruleset w: Way do
  rule "fill return"
    cache[w].pending
  ==>
  begin
    assert cache[w].valid & cache[w].vertex = cache[w].request & !cache[w].filled
      "fill return not expected by its slot";
    cache[w].data    := cache[w].request;
    cache[w].filled  := true;
    cache[w].pending := false;
    undefine cache[w].request;
  end;
end;

-- Record read and release at the head

rule "record read"
  count > 0 & queue[0].looked = 3 & !queue[0].read
  & (SlotsFilled(0) | FAULT = 3)
  & (FAULT != 4 | !LookupPending() | LookupCanProceed())
==>
var w: Way;
begin
  for c: Corner do
    w := queue[0].slot[c];
    assert cache[w].filled "record read of an unfilled slot";
    assert cache[w].data = queue[0].vertex[c] "triangle read another vertex's record";
  end;
  queue[0].read := true;
end;

rule "triangle leaves and releases"
  count > 0 & queue[0].read
==>
var w: Way;
begin
  assert queue[0].age = 0 "triangle leaves ahead of an older one";
  for c: Corner do
    if queue[0].owner[c] | FAULT = 2 then
      w := queue[0].slot[c];
      assert cache[w].refs > 0 "release of an unreferenced slot";
      cache[w].refs := cache[w].refs - 1;
    end;
  end;

  for n: Entry do
    if n + 1 < count then
      queue[n] := queue[n + 1];
      queue[n].age := queue[n].age - 1;
    end;
  end;
  count := count - 1;
  undefine queue[count];
  queue[count].valid := false;
end;

-- Ownership

invariant "no two valid ways hold one index"
  forall w1: Way do forall w2: Way do
    w1 = w2 | !cache[w1].valid | !cache[w2].valid
    | cache[w1].vertex != cache[w2].vertex
  endforall endforall;

invariant "a referenced slot holds its own index"
  forall n: Entry do forall c: Corner do
    n >= count | c >= queue[n].looked
    | (cache[queue[n].slot[c]].valid
       & cache[queue[n].slot[c]].vertex = queue[n].vertex[c])
  endforall endforall;

invariant "reference count equals the queued references"
  forall w: Way do cache[w].refs = QueuedRefs(w) endforall;

invariant "an outstanding fill belongs to a referenced slot"
  forall w: Way do
    !cache[w].pending | (cache[w].refs > 0 & !cache[w].filled)
  endforall;

-- Data

invariant "a filled slot holds its own record"
  forall w: Way do
    !cache[w].filled | (cache[w].valid & cache[w].data = cache[w].vertex)
  endforall;

invariant "an allocated slot is filled or has a fill outstanding"
  forall w: Way do
    !cache[w].valid | cache[w].filled | cache[w].pending
  endforall;

-- Progress

invariant "a queued triangle can always move on"
  count = 0 | LookupCanProceed() | HeadCanProceed();

cover "a lookup waits for a release"
  LookupPending() & !LookupCanProceed();

liveness "the queue can always drain"
  !DRAIN | count = 0;
