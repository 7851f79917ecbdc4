-- ============================================================================
-- pass.m
-- Write pass pipeline, free queue and allocator scan
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  ROWS                : 2;
  LANES               : 2;
  BLOCKS              : 3;
  PAGES               : 4;
  MAXLEN              : 2;
  WORD                : 2;
  WORDS               : PAGES / WORD;
  FREE_QUEUE          : 2;
  MARK_QUEUE          : 1;

  -- Pipeline timing
  READ_TO_WRITE       : 5;
  LAST_CYCLE          : 2 * (ROWS - 1) + READ_TO_WRITE;
  TAIL_CYCLE          : LAST_CYCLE + 1;
  ALLOCATE_CYCLE      : LAST_CYCLE + 2;

  -- Shipped design as below. Flipping any one of these must fail.
  EXTEND_IN_PASS      : false;
  RUN_TESTED_AT_END   : true;
  OWE_INTERIOR        : true;
  SCAN_WAITS_FOR_MARKS: true;
  SCAN_DROPS_RESERVED : true;
  MARKS_BEFORE_FREES  : true;

type
  Row     : 0 .. ROWS - 1;
  Lane    : 0 .. LANES - 1;
  Block   : 0 .. BLOCKS - 1;
  Page    : 0 .. PAGES - 1;
  Length  : 1 .. MAXLEN;
  Pages   : 0 .. PAGES;
  Word    : 0 .. WORDS;
  Cycle   : 0 .. ALLOCATE_CYCLE;

  Descriptor : record
    valid    : boolean;
    dirty    : boolean;
    start    : Block;
    length   : Length;
    page     : Page;
    rot      : Block;
  end;

  Span : record
    page   : Page;
    length : 1 .. PAGES;
  end;

  Place : record
    present : boolean;
    row     : Row;
    lane    : Lane;
  end;

  Run : record
    start  : Page;
    length : Pages;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  bank       : array [Row] of array [Lane] of Descriptor;
  newer      : array [Block] of boolean;

  free_map   : array [Page] of boolean;
  marks      : array [0 .. MARK_QUEUE - 1] of Span;
  mark_count : 0 .. MARK_QUEUE;
  frees      : array [0 .. FREE_QUEUE - 1] of Span;
  free_count : 0 .. FREE_QUEUE;
  cache      : Run;
  changed    : boolean;

  scanning   : boolean;
  scan_word  : Word;
  scan_run   : Run;
  scan_best  : Run;
  reserved   : array [Page] of boolean;

  busy       : boolean;
  cycle      : Cycle;
  start      : Block;
  count      : Length;
  run        : Run;
  back       : array [Row] of array [Lane] of Descriptor;
  push       : array [Row] of array [Lane] of Span;
  pushing    : array [Row] of array [Lane] of boolean;
  covered    : boolean;
  head_cut   : boolean;
  tail       : Place;
  candidate  : Place;
  slot       : Place;
  extended   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- The position is the block itself, which is enough to check that a trimmed
-- tail takes the position of its new start.

function Rot(x: Block): Block;
begin
  return x;
end;

function InSpan(p: Page; first: Page; length: Pages): boolean;
begin
  return first <= p & p < first + length;
end;

function Marked(p: Page): boolean;
begin
  return exists m: 0 .. MARK_QUEUE - 1 do
    m < mark_count & InSpan(p, marks[m].page, marks[m].length)
  endexists;
end;

function Owners(p: Page): 0 .. ROWS * LANES + FREE_QUEUE + 1;
var n: 0 .. ROWS * LANES + FREE_QUEUE + 1;
begin
  n := 0;
  for r: Row do
    for l: Lane do
      if (bank[r][l].valid | bank[r][l].dirty) & InSpan(p, bank[r][l].page, bank[r][l].length) then
        n := n + 1;
      end;
    end;
  end;
  for f: 0 .. FREE_QUEUE - 1 do
    if f < free_count & InSpan(p, frees[f].page, frees[f].length) then
      n := n + 1;
    end;
  end;
  if free_map[p] & !Marked(p) then
    n := n + 1;
  end;
  return n;
end;

function Idle(p: Page): boolean;
begin
  return free_map[p] & !Marked(p) & Owners(p) = 1;
end;

procedure Vacate(var d: Descriptor);
begin
  undefine d;
  d.valid := false;
  d.dirty := false;
end;

procedure Owe(var d: Descriptor);
begin
  d.valid := false;
  d.dirty := true;
  undefine d.start;
  undefine d.rot;
end;

procedure PushFree(first: Page; length: Pages);
begin
  assert free_count < FREE_QUEUE "free queue overflow";
  frees[free_count].page := first;
  frees[free_count].length := length;
  free_count := free_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Allocator grant
-- ----------------------------------------------------------------------------

procedure Grant(length: Length; at_run: boolean; at: Pages; var ok: boolean; var first: Page);
begin
  ok := cache.length >= length & mark_count < MARK_QUEUE & (!at_run | cache.start = at);
  if ok then
    first := cache.start;
    if cache.length = length then
      undefine cache.start;
      cache.length := 0;
    else
      cache.start := cache.start + length;
      cache.length := cache.length - length;
    end;
    marks[mark_count].page := first;
    marks[mark_count].length := length;
    mark_count := mark_count + 1;
    if scanning then
      for p: Page do
        if InSpan(p, first, length) then
          reserved[p] := true;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Allocator port
-- ----------------------------------------------------------------------------

-- Scan reads may take the map port between any two marks or frees, which
-- covers every arbitration, so the scan rules alone must keep the cache
-- safe. A free waits for every queued mark because a page reserved and then
-- reclaimed before its mark is written would otherwise be lost.

rule "allocator writes mark"
  mark_count > 0
==>
begin
  for p: Page do
    if InSpan(p, marks[0].page, marks[0].length) then
      free_map[p] := false;
    end;
  end;
  for m: 0 .. MARK_QUEUE - 1 do
    if m + 1 < mark_count then
      marks[m] := marks[m + 1];
    end;
  end;
  undefine marks[mark_count - 1];
  mark_count := mark_count - 1;
  changed := true;
end;

rule "allocator applies free"
  free_count > 0 & (mark_count = 0 | !MARKS_BEFORE_FREES)
==>
begin
  for p: Page do
    if InSpan(p, frees[0].page, frees[0].length) then
      free_map[p] := true;
    end;
  end;
  for f: 0 .. FREE_QUEUE - 1 do
    if f + 1 < free_count then
      frees[f] := frees[f + 1];
    end;
  end;
  undefine frees[free_count - 1];
  free_count := free_count - 1;
  changed := true;
end;

procedure ScanWord();
var p: Page;
begin
  for b: 0 .. WORD - 1 do
    p := scan_word * WORD + b;
    if free_map[p] then
      if scan_run.length = 0 then
        scan_run.start := p;
      end;
      scan_run.length := scan_run.length + 1;
    else
      if scan_run.length > scan_best.length then
        scan_best := scan_run;
      end;
      undefine scan_run.start;
      scan_run.length := 0;
    end;
  end;
  scan_word := scan_word + 1;
end;

rule "scan starts and reads first word"
  !scanning & changed & (mark_count = 0 | !SCAN_WAITS_FOR_MARKS)
==>
begin
  scanning := true;
  changed := false;
  scan_word := 0;
  scan_run.length := 0;
  scan_best.length := 0;
  for p: Page do
    reserved[p] := false;
  end;
  ScanWord();
end;

rule "scan reads word"
  scanning & scan_word < WORDS - 1
==>
begin
  ScanWord();
end;

rule "scan reads last word and ends"
  scanning & scan_word = WORDS - 1
==>
var drop: boolean;
begin
  ScanWord();
  if scan_run.length > scan_best.length then
    scan_best := scan_run;
  end;

  -- runs touching a reservation made during the scan
  drop := false;
  if SCAN_DROPS_RESERVED & scan_best.length > 0 then
    for p: Page do
      if reserved[p] & InSpan(p, scan_best.start, scan_best.length) then
        drop := true;
      end;
    end;
  end;

  if drop | scan_best.length = 0 then
    undefine cache.start;
    cache.length := 0;
  else
    cache := scan_best;
  end;

  scanning := false;
  undefine scan_word;
  undefine scan_run;
  undefine scan_best;
  undefine reserved;
end;

-- ----------------------------------------------------------------------------
-- Lookup fill
-- ----------------------------------------------------------------------------

ruleset s: Block; n: Length do
  rule "lookup pass fills"
    !busy & s + n <= BLOCKS
    & cache.length >= n & mark_count < MARK_QUEUE
    & (exists r: Row do exists l: Lane do !bank[r][l].valid & !bank[r][l].dirty endexists endexists)
    & (forall r: Row do forall l: Lane do
         !bank[r][l].valid | bank[r][l].start + bank[r][l].length <= s | s + n <= bank[r][l].start
       endforall endforall)
  ==>
  var ok: boolean;
      first: Page;
      done: boolean;
  begin
    Grant(n, false, 0, ok, first);
    assert ok "grant refused";
    done := false;
    for r: Row do
      for l: Lane do
        if !done & !bank[r][l].valid & !bank[r][l].dirty then
          bank[r][l].valid := true;
          bank[r][l].dirty := false;
          bank[r][l].start := s;
          bank[r][l].length := n;
          bank[r][l].page := first;
          bank[r][l].rot := Rot(s);
          done := true;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Destage and reclaim passes
-- ----------------------------------------------------------------------------

ruleset r: Row; l: Lane do
  rule "destage pass"
    !busy & bank[r][l].valid & bank[r][l].dirty
  ==>
  begin
    bank[r][l].dirty := false;
    for x: Block do
      if bank[r][l].start <= x & x < bank[r][l].start + bank[r][l].length then
        newer[x] := false;
      end;
    end;
  end;
end;

ruleset l: Lane do
  rule "reclaim pass"
    !busy
  ==>
  begin
    for r: Row do
      if (bank[r][l].valid & !bank[r][l].dirty) | (!bank[r][l].valid & bank[r][l].dirty) then
        -- a row whose free finds no room stays as it is for a later pass
        if free_count < FREE_QUEUE then
          PushFree(bank[r][l].page, bank[r][l].length);
          Vacate(bank[r][l]);
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Write pass: start
-- ----------------------------------------------------------------------------

-- The pass starts only with room for a head free and a tail free, because
-- it never waits for the free queue once running.

ruleset s: Block; n: Length do
  rule "write pass starts"
    !busy & s + n <= BLOCKS & free_count + 2 <= FREE_QUEUE
  ==>
  begin
    busy := true;
    cycle := 0;
    start := s;
    count := n;
    if !RUN_TESTED_AT_END then
      run := cache;
    end;
    covered := false;
    head_cut := false;
    tail.present := false;
    candidate.present := false;
    slot.present := false;
    extended := false;
    for r: Row do
      for l: Lane do
        pushing[r][l] := false;
      end;
    end;
  end;
end;

function Active(c: Cycle): boolean;
begin
  return (c % 2 = 0 & c / 2 < ROWS)
       | (c % 2 = 1 & c >= READ_TO_WRITE & (c - READ_TO_WRITE) / 2 < ROWS);
end;

function NextCycle(c: Cycle): Cycle;
var next: Cycle;
begin
  next := c + 1;
  while next <= LAST_CYCLE & !Active(next) do
    next := next + 1;
  end;
  return next;
end;

-- ----------------------------------------------------------------------------
-- Write pass: one cycle of reads and write-backs
-- ----------------------------------------------------------------------------

rule "write pass cycle"
  busy & cycle <= LAST_CYCLE
==>
var r: Row;
    d: Descriptor;
    finish: 0 .. BLOCKS + MAXLEN;
    ok: boolean;
    first: Page;
begin
  -- read and classify on even cycles
  if cycle % 2 = 0 & cycle / 2 < ROWS then
    r := cycle / 2;
    for l: Lane do
      d := bank[r][l];
      back[r][l] := d;
      if d.valid then
        finish := d.start + d.length;
        if d.start <= start & start + count <= finish then
          back[r][l].dirty := true;
          covered := true;
        elsif d.start < start & start < finish then
          back[r][l].length := start - d.start;
          push[r][l].page := d.page + start - d.start;
          push[r][l].length := finish - start;
          pushing[r][l] := true;
          head_cut := true;
        elsif start < d.start & d.start < start + count & start + count < finish then
          tail.present := true;
          tail.row := r;
          tail.lane := l;
        elsif start <= d.start & finish <= start + count then
          if OWE_INTERIOR then
            Owe(back[r][l]);
          else
            Vacate(back[r][l]);
            push[r][l].page := d.page;
            push[r][l].length := d.length;
            pushing[r][l] := true;
          end;
        elsif d.dirty & finish = start & d.length + count <= MAXLEN
              & (RUN_TESTED_AT_END | (run.length >= count & d.page + d.length = run.start)) then
          candidate.present := true;
          candidate.row := r;
          candidate.lane := l;
        end;
      elsif !d.dirty & !slot.present then
        slot.present := true;
        slot.row := r;
        slot.lane := l;
      end;
    end;
  end;

  -- write back on odd cycles, five after the read
  if cycle % 2 = 1 & cycle >= READ_TO_WRITE & (cycle - READ_TO_WRITE) / 2 < ROWS then
    r := (cycle - READ_TO_WRITE) / 2;
    for l: Lane do
      bank[r][l] := back[r][l];
      if pushing[r][l] then
        PushFree(push[r][l].page, push[r][l].length);
      end;
      pushing[r][l] := false;
    end;
    undefine back[r];
    undefine push[r];

    -- The lane extends on its own, knowing nothing of later rows.
    if EXTEND_IN_PASS & candidate.present & candidate.row = r then
      Grant(count, true, bank[r][candidate.lane].page + bank[r][candidate.lane].length, ok, first);
      if ok then
        assert forall rr: Row do forall ll: Lane do
                 !bank[rr][ll].valid
                 | bank[rr][ll].start + bank[rr][ll].length <= start
                 | start + count <= bank[rr][ll].start
               endforall endforall
          "extension while another extent covers the write";
        bank[r][candidate.lane].length := bank[r][candidate.lane].length + count;
        extended := true;
      end;
    end;
  end;

  -- cycles with neither a read nor a write-back change nothing
  cycle := NextCycle(cycle);
end;

-- ----------------------------------------------------------------------------
-- Write pass: post-pass writes
-- ----------------------------------------------------------------------------

rule "write pass trims tail"
  busy & cycle = TAIL_CYCLE
==>
var d: Descriptor;
    cut: Length;
begin
  if tail.present then
    d := bank[tail.row][tail.lane];
    cut := start + count - d.start;
    PushFree(d.page, cut);
    bank[tail.row][tail.lane].start := start + count;
    bank[tail.row][tail.lane].length := d.length - cut;
    bank[tail.row][tail.lane].page := d.page + cut;
    bank[tail.row][tail.lane].rot := Rot(start + count);
  end;
  cycle := cycle + 1;
end;

rule "write pass allocates"
  busy & cycle = ALLOCATE_CYCLE
==>
var cached: boolean;
    allowed: boolean;
    extend: boolean;
    ending: 0 .. PAGES + MAXLEN;
    ok: boolean;
    first: Page;
begin
  cached := covered | extended;

  -- extension owed, judged from the directory and the live run
  allowed := !head_cut & cache.length >= count & mark_count < MARK_QUEUE
             & !(exists r: Row do exists l: Lane do
                   bank[r][l].valid & bank[r][l].start <= start
                   & start + count <= bank[r][l].start + bank[r][l].length
                 endexists endexists)
             & (exists r: Row do exists l: Lane do
                  bank[r][l].valid & bank[r][l].dirty
                  & bank[r][l].start + bank[r][l].length = start
                  & bank[r][l].length + count <= MAXLEN
                  & bank[r][l].page + bank[r][l].length = cache.start
                endexists endexists);

  -- extension only when nothing covered the write
  extend := false;
  if !cached & candidate.present then
    ending := bank[candidate.row][candidate.lane].page + bank[candidate.row][candidate.lane].length;
    extend := cache.length >= count & ending = cache.start;
  end;
  if extend then
    Grant(count, true, ending, ok, first);
    if ok then
      assert forall r: Row do forall l: Lane do
               !bank[r][l].valid
               | bank[r][l].start + bank[r][l].length <= start
               | start + count <= bank[r][l].start
             endforall endforall
        "extension while another extent covers the write";
      bank[candidate.row][candidate.lane].length := bank[candidate.row][candidate.lane].length + count;
      extended := true;
      cached := true;
    end;
  end;
  assert !allowed | extended "extension missed while the run allows it";

  -- new descriptor in the first free slot
  -- One request serves either choice, so a refused extension goes through.
  if !cached & !extend & slot.present then
    Grant(count, false, 0, ok, first);
    if ok then
      bank[slot.row][slot.lane].valid := true;
      bank[slot.row][slot.lane].dirty := true;
      bank[slot.row][slot.lane].start := start;
      bank[slot.row][slot.lane].length := count;
      bank[slot.row][slot.lane].page := first;
      bank[slot.row][slot.lane].rot := Rot(start);
      cached := true;
    end;
  end;

  -- a through write leaves the disk newest
  for x: Block do
    if start <= x & x < start + count then
      newer[x] := cached;
    end;
  end;

  busy := false;
  undefine cycle;
  undefine start;
  undefine count;
  undefine run;
  undefine back;
  undefine push;
  undefine pushing;
  undefine covered;
  undefine head_cut;
  undefine tail;
  undefine candidate;
  undefine slot;
  undefine extended;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "initialization pass"
begin
  for r: Row do
    for l: Lane do
      Vacate(bank[r][l]);
    end;
  end;
  for x: Block do
    newer[x] := false;
  end;
  for p: Page do
    free_map[p] := true;
  end;
  undefine marks;
  mark_count := 0;
  undefine frees;
  free_count := 0;
  cache.start := 0;
  cache.length := PAGES;
  changed := false;
  scanning := false;
  undefine scan_word;
  undefine scan_run;
  undefine scan_best;
  undefine reserved;
  busy := false;
  undefine cycle;
  undefine start;
  undefine count;
  undefine run;
  undefine back;
  undefine push;
  undefine pushing;
  undefine covered;
  undefine head_cut;
  undefine tail;
  undefine candidate;
  undefine slot;
  undefine extended;
end;

-- ----------------------------------------------------------------------------
-- Directory invariants
-- ----------------------------------------------------------------------------

invariant "no two valid extents overlap"
  forall r1: Row do forall l1: Lane do forall r2: Row do forall l2: Lane do
    (r1 * LANES + l1 >= r2 * LANES + l2) | !bank[r1][l1].valid | !bank[r2][l2].valid
    | bank[r1][l1].start + bank[r1][l1].length <= bank[r2][l2].start
    | bank[r2][l2].start + bank[r2][l2].length <= bank[r1][l1].start
  endforall endforall endforall endforall;

invariant "every page has exactly one owner"
  forall p: Page do
    Owners(p) = 1
  endforall;

invariant "cached run holds only idle pages"
  forall p: Page do
    cache.length = 0 | !InSpan(p, cache.start, cache.length) | Idle(p)
  endforall;

invariant "rotational position follows the start"
  forall r: Row do forall l: Lane do
    !bank[r][l].valid | bank[r][l].rot = Rot(bank[r][l].start)
  endforall endforall;

invariant "no dirty sector lost"
  busy | forall x: Block do
    !newer[x] | exists r: Row do exists l: Lane do
      bank[r][l].valid & bank[r][l].dirty
      & bank[r][l].start <= x & x < bank[r][l].start + bank[r][l].length
    endexists endexists
  endforall;
