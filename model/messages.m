-- ============================================================================
-- messages.m : loader, return rings and fallback order
-- ============================================================================

const
  FAULT                 : 0;

  -- Fault variants
  FAULT_SHARED_RING     : 1;
  FAULT_NO_RESERVATION  : 2;
  FAULT_LIST_MAJOR      : 3;
  FAULT_DEMAND_NEWEST   : 4;
  FAULT_EARLY_RESTART   : 5;
  FAULT_STAGE_ANY_ROW   : 6;

  -- Sizes
  PAIRS                 : 3;
  COLUMNS               : 6;
  WINDOW_PAIRS          : 2;
  LINES                 : 2;
  ROWS                  : 2;
  RING_LOAD             : 2;
  RING_FALLBACK         : 2;
  RING_MAX              : 4;
  AXI_DEPTH             : 2;
  INFLIGHT              : 2;
  FALLBACK_TABLE        : 2;
  PARTS                 : 4;
  SCENARIOS             : 5;

  -- Window placement, scaled from 3 and 4 columns
  BACK                  : 1;
  AHEAD                 : 2;

type
  ListId      : 0..1;
  RingId      : 0..2;
  PartId      : 0..PARTS-1;
  PartCount   : 0..PARTS;
  Column      : 0..COLUMNS-1;
  Pair        : 0..PAIRS-1;
  Slot        : 0..WINDOW_PAIRS-1;
  LineId      : 0..LINES-1;
  LineCount   : 0..PAIRS*LINES;
  RowId       : 0..ROWS-1;
  MbRow       : 0..1;
  ScenarioId  : 0..SCENARIOS-1;
  Kind        : enum { HIT, MISS };

  Rect : record
    used    : boolean;
    inside  : boolean;
    left    : Column;
    right   : Column;
  end;

  Part : record
    mb_row  : MbRow;
    mb_col  : Column;
    rect    : array [ListId] of Rect;
  end;

  -- One burst of one beat; loader fields or fallback fields are defined
  Beat : record
    ring    : RingId;
    list    : ListId;
    mb_row  : MbRow;
    pair    : Pair;
    line    : LineId;
    part    : PartId;
    row     : RowId;
  end;

  Ring : record
    beats    : array [0..RING_MAX-1] of Beat;
    count    : 0..RING_MAX;
    reserved : 0..RING_MAX;
  end;

  Window : record
    started      : boolean;
    mb_row       : MbRow;
    oldest       : Pair;
    demand       : Column;
    next_request : LineCount;
    next_write   : LineCount;
  end;

  Contents : record
    mb_row  : MbRow;
    pair    : Pair;
    lines   : 0..LINES;
  end;

  Table : record
    entry   : array [0..INFLIGHT-1] of PartId;
    count   : 0..INFLIGHT;
    row     : RowId;
  end;

  RowBeat : record
    valid   : boolean;
    part    : PartId;
    row     : RowId;
  end;

  Fallback : record
    entry       : array [0..FALLBACK_TABLE-1] of PartId;
    count       : 0..FALLBACK_TABLE;
    issue_entry : 0..FALLBACK_TABLE;
    issue_step  : 0..2*ROWS-1;
    drain_row   : RowId;
  end;

var
  scenario    : ScenarioId;
  parts       : array [PartId] of Part;
  total       : PartCount;
  stage_full  : boolean;
  next_class  : PartCount;
  kind        : array [PartId] of Kind;
  window      : array [ListId] of Window;
  bank        : array [ListId] of array [Slot] of Contents;
  inflight    : array [ListId] of Table;
  row_queue   : array [ListId] of RowBeat;
  fallback    : Fallback;
  fb_queue    : RowBeat;
  ring        : array [RingId] of Ring;
  axi         : record
                  burst : array [0..AXI_DEPTH-1] of Beat;
                  count : 0..AXI_DEPTH;
                end;
  next_out    : PartCount;
  out_row     : RowId;

-- ============================================================================
-- Functions
-- ============================================================================

function LoaderRing(list: ListId): RingId;
begin
  if FAULT = FAULT_SHARED_RING then
    return 0;
  end;
  return list;
end;

function Capacity(r: RingId): 0..RING_MAX;
begin
  if r = 2 then
    return RING_FALLBACK;
  end;
  if FAULT = FAULT_SHARED_RING then
    if r = 0 then
      return 2 * RING_LOAD;
    end;
    return 0;
  end;
  return RING_LOAD;
end;

function StartPair(mb_col: Column): Pair;
var start: 0..COLUMNS;
begin
  start := 0;
  if mb_col > BACK then
    start := mb_col - BACK;
  end;
  return start / 2;
end;

function DemandOf(mb_col: Column): Column;
begin
  if mb_col + AHEAD > COLUMNS - 1 then
    return COLUMNS - 1;
  end;
  return mb_col + AHEAD;
end;

function NeedsRestart(list: ListId; p: Part): boolean;
begin
  return window[list].started & window[list].mb_row != p.mb_row;
end;

function LoaderIdle(list: ListId): boolean;
begin
  return !window[list].started | window[list].next_request = window[list].next_write;
end;

-- Hit test against the window as it stands after a start or restart
function IsHit(p: Part): boolean;
var oldest: Pair;
    demand: Column;
begin
  for list: ListId do
    if p.rect[list].used then
      if !window[list].started | NeedsRestart(list, p) then
        oldest := StartPair(p.mb_col);
        demand := DemandOf(p.mb_col);
      else
        oldest := window[list].oldest;
        demand := window[list].demand;
        if FAULT = FAULT_DEMAND_NEWEST | DemandOf(p.mb_col) > demand then
          demand := DemandOf(p.mb_col);
        end;
      end;
      if !p.rect[list].inside
         | p.rect[list].left < 2 * oldest
         | p.rect[list].right > 2 * (oldest + WINDOW_PAIRS) - 1
         | p.rect[list].right > demand then
        return false;
      end;
    end;
  end;
  return true;
end;

function CanClassify(): boolean;
var p: Part;
begin
  p := parts[next_class];
  for list: ListId do
    if p.rect[list].used & NeedsRestart(list, p) & FAULT != FAULT_EARLY_RESTART then
      if inflight[list].count != 0 | !LoaderIdle(list) then
        return false;
      end;
    end;
  end;
  if IsHit(p) then
    for list: ListId do
      if p.rect[list].used & inflight[list].count = INFLIGHT then
        return false;
      end;
    end;
  else
    if fallback.count = FALLBACK_TABLE then
      return false;
    end;
  end;
  return true;
end;

procedure StartWindow(list: ListId; p: Part);
begin
  window[list].started      := true;
  window[list].mb_row       := p.mb_row;
  window[list].oldest       := StartPair(p.mb_col);
  window[list].demand       := DemandOf(p.mb_col);
  window[list].next_request := StartPair(p.mb_col) * LINES;
  window[list].next_write   := StartPair(p.mb_col) * LINES;
end;

-- Fallback issue order: row by row with the lists interleaved, or list by list
function StepList(step: 0..2*ROWS-1): ListId;
begin
  if FAULT = FAULT_LIST_MAJOR then
    return step / ROWS;
  end;
  return step % 2;
end;

function StepRow(step: 0..2*ROWS-1): RowId;
begin
  if FAULT = FAULT_LIST_MAJOR then
    return step % ROWS;
  end;
  return step / 2;
end;

-- Point the issue position at the next step of a list the partition uses
procedure SkipUnused();
var step: 0..2*ROWS;
    found: boolean;
begin
  found := false;
  while !found & fallback.issue_entry < fallback.count do
    step := fallback.issue_step;
    while !found & step < 2 * ROWS do
      if parts[fallback.entry[fallback.issue_entry]].rect[StepList(step)].used then
        found := true;
        fallback.issue_step := step;
      else
        step := step + 1;
      end;
    end;
    if !found then
      fallback.issue_entry := fallback.issue_entry + 1;
      fallback.issue_step  := 0;
    end;
  end;
  if !found then
    undefine fallback.issue_step;
  end;
end;

function RingHolds(list: ListId; part: PartId; row: RowId): boolean;
begin
  for i: 0..RING_MAX-1 do
    if i < ring[2].count then
      if ring[2].beats[i].list = list & ring[2].beats[i].part = part & ring[2].beats[i].row = row then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure RingRemove(r: RingId; index: 0..RING_MAX-1);
begin
  for i: 0..RING_MAX-2 do
    if i >= index & i + 1 < ring[r].count then
      ring[r].beats[i] := ring[r].beats[i + 1];
    end;
  end;
  undefine ring[r].beats[ring[r].count - 1];
  ring[r].count := ring[r].count - 1;
end;

procedure RingTake(list: ListId; part: PartId; row: RowId);
var index: 0..RING_MAX;
begin
  index := RING_MAX;
  for i: 0..RING_MAX-1 do
    if index = RING_MAX & i < ring[2].count then
      if ring[2].beats[i].list = list & ring[2].beats[i].part = part & ring[2].beats[i].row = row then
        index := i;
      end;
    end;
  end;
  RingRemove(2, index);
end;

procedure AxiPush(b: Beat);
begin
  axi.burst[axi.count] := b;
  axi.count := axi.count + 1;
end;

-- A slot is owned by every pair that a partition in flight still reads
procedure CheckOwnership(list: ListId; b: Beat);
var p: Part;
begin
  for i: 0..INFLIGHT-1 do
    if i < inflight[list].count then
      p := parts[inflight[list].entry[i]];
      for column: Column do
        if column >= p.rect[list].left & column <= p.rect[list].right then
          if (column / 2) % WINDOW_PAIRS = b.pair % WINDOW_PAIRS then
            assert p.mb_row = b.mb_row & column / 2 = b.pair "slot overwritten while a partition in flight reads it";
          end;
        end;
      end;
    end;
  end;
end;

-- Release check: every table entry, and the partition waiting in the
-- classification stage, must lie right of the oldest pair
function Pinned(list: ListId): boolean;
var p: Part;
begin
  for i: 0..INFLIGHT-1 do
    if i < inflight[list].count then
      if parts[inflight[list].entry[i]].rect[list].left / 2 <= window[list].oldest then
        return true;
      end;
    end;
  end;
  if stage_full then
    p := parts[next_class];
    if p.rect[list].used & (FAULT = FAULT_STAGE_ANY_ROW | p.mb_row = window[list].mb_row) then
      if p.rect[list].left / 2 <= window[list].oldest then
        return true;
      end;
    end;
  end;
  return false;
end;

function Loaded(list: ListId; p: Part): boolean;
begin
  return window[list].next_write >= (p.rect[list].right / 2 + 1) * LINES;
end;

-- ============================================================================
-- Scenarios
-- ============================================================================

procedure Use(k: PartId; list: ListId; inside: boolean; left: Column; right: Column);
begin
  parts[k].rect[list].used   := true;
  parts[k].rect[list].inside := inside;
  parts[k].rect[list].left   := left;
  parts[k].rect[list].right  := right;
end;

procedure Place(k: PartId; mb_row: MbRow; mb_col: Column);
begin
  parts[k].mb_row := mb_row;
  parts[k].mb_col := mb_col;
  for list: ListId do
    parts[k].rect[list].used := false;
  end;
end;

procedure LoadScenario(s: ScenarioId);
begin
  switch s

    -- Pan with opposite vectors in the two lists
    case 0:
      total := 3;
      Place(0, 0, 1);  Use(0, 0, true, 0, 1);  Use(0, 1, true, 2, 3);
      Place(1, 0, 2);  Use(1, 0, true, 2, 3);
      Place(2, 0, 2);  Use(2, 1, true, 0, 1);

    -- Bi-predicted partition outside both windows between hits
    case 1:
      total := 4;
      Place(0, 0, 0);  Use(0, 0, true, 0, 1);
      Place(1, 0, 0);  Use(1, 0, false, 0, 1);  Use(1, 1, false, 0, 1);
      Place(2, 0, 1);  Use(2, 1, true, 0, 1);
      Place(3, 0, 1);  Use(3, 0, false, 1, 2);

    -- Next macroblock row while the last one is in flight
    case 2:
      total := 3;
      Place(0, 0, 2);  Use(0, 0, true, 2, 3);
      Place(1, 1, 0);  Use(1, 0, true, 0, 1);
      Place(2, 1, 1);  Use(2, 0, true, 1, 2);

    -- Macroblock column stepping back inside one row
    case 3:
      total := 2;
      Place(0, 0, 3);  Use(0, 0, true, 4, 5);
      Place(1, 0, 0);  Use(1, 0, true, 0, 1);

    -- Crossing bi-predicted hits that fill the list 0 table
    case 4:
      total := 4;
      Place(0, 0, 1);  Use(0, 0, true, 0, 1);  Use(0, 1, true, 2, 3);
      Place(1, 0, 2);  Use(1, 0, true, 2, 3);  Use(1, 1, true, 0, 1);
      Place(2, 0, 2);  Use(2, 0, true, 1, 2);
      Place(3, 0, 3);  Use(3, 1, true, 4, 5);

  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset s: ScenarioId do
  startstate "start"
    undefine parts;
    undefine kind;
    undefine window;
    undefine bank;
    undefine inflight;
    undefine row_queue;
    undefine fallback;
    undefine fb_queue;
    undefine ring;
    undefine axi;

    scenario := s;
    LoadScenario(s);
    stage_full := false;
    next_class := 0;
    for list: ListId do
      window[list].started := false;
      inflight[list].count := 0;
      row_queue[list].valid := false;
    end;
    fallback.count := 0;
    fallback.issue_entry := 0;
    fb_queue.valid := false;
    for r: RingId do
      ring[r].count := 0;
      ring[r].reserved := 0;
    end;
    axi.count := 0;
    next_out := 0;
    out_row := 0;
  end;
end;

-- ============================================================================
-- Classification
-- ============================================================================

rule "lookahead delivers the next partition"
  !stage_full & next_class < total
==>
begin
  stage_full := true;
end;


rule "classify"
  stage_full & CanClassify()
==>
var p: Part;
    k: PartId;
begin
  k := next_class;
  p := parts[k];

  for list: ListId do
    if p.rect[list].used then
      cover "window restarted for the next row" NeedsRestart(list, p);
      cover "macroblock column steps back" window[list].started & !NeedsRestart(list, p) & DemandOf(p.mb_col) < window[list].demand;
      if !window[list].started | NeedsRestart(list, p) then
        StartWindow(list, p);
      elsif FAULT = FAULT_DEMAND_NEWEST | DemandOf(p.mb_col) > window[list].demand then
        window[list].demand := DemandOf(p.mb_col);
      end;
    end;
  end;

  if IsHit(p) then
    kind[k] := HIT;
    for list: ListId do
      if p.rect[list].used then
        inflight[list].entry[inflight[list].count] := k;
        if inflight[list].count = 0 then
          inflight[list].row := 0;
        end;
        inflight[list].count := inflight[list].count + 1;
      end;
    end;
  else
    kind[k] := MISS;
    fallback.entry[fallback.count] := k;
    if fallback.count = 0 then
      fallback.drain_row := 0;
    end;
    fallback.count := fallback.count + 1;
    if fallback.issue_entry = fallback.count - 1 then
      fallback.issue_step := 0;
      SkipUnused();
    end;
  end;

  next_class := next_class + 1;
  stage_full := false;
end;

-- ============================================================================
-- Window loader and advance
-- ============================================================================

ruleset list: ListId do

  rule "loader requests a line"
    window[list].started
    & window[list].next_request < PAIRS * LINES
    & (window[list].next_request / LINES) * 2 <= window[list].demand
    & window[list].next_request / LINES <= window[list].oldest + WINDOW_PAIRS
    & (FAULT = FAULT_NO_RESERVATION | ring[LoaderRing(list)].reserved < Capacity(LoaderRing(list)))
    & axi.count < AXI_DEPTH
  ==>
  var b: Beat;
  begin
    undefine b;
    b.ring   := LoaderRing(list);
    b.list   := list;
    b.mb_row := window[list].mb_row;
    b.pair   := window[list].next_request / LINES;
    b.line   := window[list].next_request % LINES;
    AxiPush(b);
    if FAULT != FAULT_NO_RESERVATION then
      ring[b.ring].reserved := ring[b.ring].reserved + 1;
    end;
    window[list].next_request := window[list].next_request + 1;
  end;

  rule "advance releases the oldest pair"
    window[list].started
    & window[list].next_write < window[list].next_request
    & window[list].next_write / LINES = window[list].oldest + WINDOW_PAIRS
    & !Pinned(list)
  ==>
  begin
    cover "release while the next row waits in classification" stage_full & parts[next_class].mb_row != window[list].mb_row;
    window[list].oldest := window[list].oldest + 1;
  end;

  rule "loader writes a line"
    ring[LoaderRing(list)].count > 0
    & ring[LoaderRing(list)].beats[0].list = list
    & window[list].started
    & window[list].next_write / LINES < window[list].oldest + WINDOW_PAIRS
  ==>
  var b: Beat;
      expected: LineCount;
      slot: Slot;
  begin
    b := ring[LoaderRing(list)].beats[0];
    expected := window[list].next_write;
    assert expected < window[list].next_request "loader beat that was not requested";
    assert b.mb_row = window[list].mb_row & b.pair = expected / LINES & b.line = expected % LINES "loader beat out of order";

    CheckOwnership(list, b);
    slot := b.pair % WINDOW_PAIRS;
    if b.line = 0 then
      bank[list][slot].mb_row := b.mb_row;
      bank[list][slot].pair   := b.pair;
      bank[list][slot].lines  := 1;
    else
      assert bank[list][slot].pair = b.pair "line written into a slot holding another pair";
      bank[list][slot].lines := bank[list][slot].lines + 1;
    end;
    RingRemove(LoaderRing(list), 0);
    if FAULT != FAULT_NO_RESERVATION then
      ring[LoaderRing(list)].reserved := ring[LoaderRing(list)].reserved - 1;
    end;
    window[list].next_write := window[list].next_write + 1;
  end;

  rule "read engine reads a row"
    inflight[list].count > 0
    & !row_queue[list].valid
    & Loaded(list, parts[inflight[list].entry[0]])
  ==>
  var k: PartId;
      p: Part;
      slot: Slot;
  begin
    k := inflight[list].entry[0];
    p := parts[k];
    for pair: Pair do
      if pair >= p.rect[list].left / 2 & pair <= p.rect[list].right / 2 then
        slot := pair % WINDOW_PAIRS;
        assert !isundefined(bank[list][slot].pair) "read of an empty slot";
        assert bank[list][slot].mb_row = p.mb_row & bank[list][slot].pair = pair & bank[list][slot].lines = LINES "read got the wrong pair";
      end;
    end;

    row_queue[list].valid := true;
    row_queue[list].part  := k;
    row_queue[list].row   := inflight[list].row;

    if inflight[list].row = ROWS - 1 then
      for i: 0..INFLIGHT-2 do
        if i + 1 < inflight[list].count then
          inflight[list].entry[i] := inflight[list].entry[i + 1];
        end;
      end;
      undefine inflight[list].entry[inflight[list].count - 1];
      inflight[list].count := inflight[list].count - 1;
      if inflight[list].count = 0 then
        undefine inflight[list].row;
      else
        inflight[list].row := 0;
      end;
    else
      inflight[list].row := inflight[list].row + 1;
    end;
  end;

end;

-- ============================================================================
-- AXI and fallback
-- ============================================================================

rule "AXI returns a beat"
  axi.count > 0
  & (FAULT != FAULT_NO_RESERVATION | ring[axi.burst[0].ring].count < Capacity(axi.burst[0].ring))
==>
var b: Beat;
begin
  b := axi.burst[0];
  cover "beat returned while another ring is full" exists r: RingId do r != b.ring & Capacity(r) > 0 & ring[r].count = Capacity(r) end;
  assert ring[b.ring].count < Capacity(b.ring) "beat returned without reserved space";
  if b.ring = 2 then
    assert exists i: 0..FALLBACK_TABLE-1 do i < fallback.count & fallback.entry[i] = b.part end "fallback beat for a partition not in the table";
  end;
  ring[b.ring].beats[ring[b.ring].count] := b;
  ring[b.ring].count := ring[b.ring].count + 1;

  for i: 0..AXI_DEPTH-2 do
    if i + 1 < axi.count then
      axi.burst[i] := axi.burst[i + 1];
    end;
  end;
  undefine axi.burst[axi.count - 1];
  axi.count := axi.count - 1;
end;

rule "fallback issues a row"
  fallback.issue_entry < fallback.count
  & (FAULT = FAULT_NO_RESERVATION | ring[2].reserved < Capacity(2))
  & axi.count < AXI_DEPTH
==>
var b: Beat;
begin
  undefine b;
  b.ring := 2;
  b.list := StepList(fallback.issue_step);
  b.part := fallback.entry[fallback.issue_entry];
  b.row  := StepRow(fallback.issue_step);
  AxiPush(b);
  if FAULT != FAULT_NO_RESERVATION then
    ring[2].reserved := ring[2].reserved + 1;
  end;

  if fallback.issue_step = 2 * ROWS - 1 then
    fallback.issue_entry := fallback.issue_entry + 1;
    fallback.issue_step  := 0;
  else
    fallback.issue_step := fallback.issue_step + 1;
  end;
  SkipUnused();
end;

-- The drain takes a row's beats from anywhere in its ring, so a stall here
-- comes from the reservation order alone
rule "fallback drains a row"
  fallback.count > 0
  & !fb_queue.valid
  & forall list: ListId do
      !parts[fallback.entry[0]].rect[list].used | RingHolds(list, fallback.entry[0], fallback.drain_row)
    end
==>
var k: PartId;
begin
  k := fallback.entry[0];
  cover "bi-predicted fallback row drained" parts[k].rect[0].used & parts[k].rect[1].used;
  for list: ListId do
    if parts[k].rect[list].used then
      RingTake(list, k, fallback.drain_row);
      if FAULT != FAULT_NO_RESERVATION then
        ring[2].reserved := ring[2].reserved - 1;
      end;
    end;
  end;

  fb_queue.valid := true;
  fb_queue.part  := k;
  fb_queue.row   := fallback.drain_row;

  if fallback.drain_row = ROWS - 1 then
    for i: 0..FALLBACK_TABLE-2 do
      if i + 1 < fallback.count then
        fallback.entry[i] := fallback.entry[i + 1];
      end;
    end;
    undefine fallback.entry[fallback.count - 1];
    fallback.count := fallback.count - 1;
    fallback.issue_entry := fallback.issue_entry - 1;
    if fallback.count = 0 then
      undefine fallback.drain_row;
    else
      fallback.drain_row := 0;
    end;
  else
    fallback.drain_row := fallback.drain_row + 1;
  end;
end;

-- ============================================================================
-- Pixel output
-- ============================================================================

rule "output takes a hit row"
  next_out < next_class
  & kind[next_out] = HIT
  & forall list: ListId do
      !parts[next_out].rect[list].used | row_queue[list].valid
    end
==>
begin
  for list: ListId do
    if parts[next_out].rect[list].used then
      assert row_queue[list].part = next_out & row_queue[list].row = out_row "window row out of command order";
      row_queue[list].valid := false;
      undefine row_queue[list].part;
      undefine row_queue[list].row;
    end;
  end;
  if out_row = ROWS - 1 then
    next_out := next_out + 1;
    out_row := 0;
  else
    out_row := out_row + 1;
  end;
end;

rule "output takes a fallback row"
  next_out < next_class
  & kind[next_out] = MISS
  & fb_queue.valid
==>
begin
  assert fb_queue.part = next_out & fb_queue.row = out_row "fallback row out of command order";
  fb_queue.valid := false;
  undefine fb_queue.part;
  undefine fb_queue.row;
  if out_row = ROWS - 1 then
    next_out := next_out + 1;
    out_row := 0;
  else
    out_row := out_row + 1;
  end;
end;

rule "all partitions output"
  next_out = total
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

cover "loader line waits in its ring for the oldest pair"
  exists list: ListId do
    window[list].started
    & ring[LoaderRing(list)].count > 0
    & window[list].next_write < window[list].next_request
    & window[list].next_write / LINES = window[list].oldest + WINDOW_PAIRS
    & Pinned(list)
  end;

cover "fallback ring fully reserved"
  ring[2].reserved = RING_FALLBACK;

cover "list 0 table full"
  inflight[0].count = INFLIGHT;

cover "fallback table full"
  fallback.count = FALLBACK_TABLE;


invariant "a row beat waits only for its own partition or a later one"
  forall list: ListId do
    !row_queue[list].valid | row_queue[list].part >= next_out
  end;

invariant "no ring holds more than its reservation"
  FAULT = FAULT_NO_RESERVATION
  | forall r: RingId do ring[r].count <= ring[r].reserved end;

liveness "every partition completes"
  next_out = total;
