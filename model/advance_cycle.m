-- ============================================================================
-- advance_cycle.m : advance controller of one list, cycle by cycle
-- ============================================================================

const
  FAULT               : 0;

  -- Fault variants
  FAULT_NO_STAGE      : 1;
  FAULT_ONE_COLUMN    : 2;
  FAULT_EQUAL_COMPARE : 3;
  FAULT_LATE_DEMAND   : 4;
  FAULT_SAME_CYCLE    : 5;

  -- Controller as written: the release goes with the first write of the next
  -- pair, and a partition right of the window waits in classification.
  -- Both false gives the plan's form.
  RELEASE_WITH_WRITE  : true;
  COLUMN_WAIT         : true;

  -- Functional ECO: while the loader lags the demand column by two or more
  -- columns, the read engine is held every fourth cycle to free the banks.
  LOADER_PRIORITY     : false;

  -- Offer one-column rectangles too (about five times the states)
  NARROW_PARTS        : false;

  -- Sizes
  PAIRS               : 4;
  COLUMNS             : 8;
  WINDOW_PAIRS        : 2;
  SLOTS               : 4;
  INFLIGHT            : 2;
  PARTS               : 3;
  RING                : 4;
  BEATS_PER_PAIR      : 8;
  BUFFER_LUMA         : 2;
  BUFFER_CHROMA       : 4;
  AHEAD               : 2;

  -- Banks
  EVEN                : 0;
  ODD                 : 1;
  CHROMA              : 2;

type
  Column      : 0..COLUMNS-1;
  Pair        : 0..PAIRS-1;
  SlotId      : 0..SLOTS-1;
  BankId      : 0..2;
  Half        : 0..1;
  PartCount   : 0..PARTS;
  BeatCount   : 0..PAIRS*BEATS_PER_PAIR;
  LineCount   : 0..PAIRS*2;
  Phase       : enum { LUMA, CHROMA_READ };
  Choice      : 0..2*COLUMNS;

  Rect : record
    left    : Column;
    right   : Column;
  end;

var
  -- Classification stage
  offered     : PartCount;
  stage_valid : boolean;
  stage       : Rect;

  -- Window state
  oldest      : Pair;
  demand      : Column;

  -- In-flight table, oldest first
  table       : array [0..INFLIGHT-1] of Rect;
  count       : 0..INFLIGHT;

  -- Read engine: position in the head entry and the registered request
  read_col    : Column;
  read_phase  : Phase;
  read_done   : boolean;
  req_valid   : boolean;
  req_col     : Column;
  req_phase   : Phase;
  req_last    : boolean;

  -- Functional ECO: lowest pair still written as registered, lag phase,
  -- read hold register, the cycle after a hold
  loaded      : 0..PAIRS;
  phase       : 0..3;
  holding     : boolean;
  freed       : boolean;

  -- Loader: lines reserved, beats returned, beats moved to the buffers
  next_line   : LineCount;
  arrived     : BeatCount;
  taken       : BeatCount;
  buffered    : array [BankId] of 0..BUFFER_CHROMA;
  written     : array [BankId] of 0..2*COLUMNS;

  -- Bank contents per column slot
  luma        : array [EVEN..ODD] of array [SlotId] of Column;
  chroma      : array [SlotId] of array [Half] of Column;

-- ============================================================================
-- Functions
-- ============================================================================

-- Beat g of the loader stream: luma line (even, odd, even, odd), then chroma line
function BeatBank(g: BeatCount): BankId;
var k: 0..BEATS_PER_PAIR-1;
begin
  k := g % BEATS_PER_PAIR;
  if k < 4 then
    return k % 2;
  end;
  return CHROMA;
end;

-- Column of the n-th beat written into bank b
function BankColumn(b: BankId; n: 0..2*COLUMNS): 0..COLUMNS;
begin
  if b = CHROMA then
    return n / 2;
  end;
  return n;
end;

function BufferSize(b: BankId): 0..BUFFER_CHROMA;
begin
  if b = CHROMA then
    return BUFFER_CHROMA;
  end;
  return BUFFER_LUMA;
end;

function InWindow(column: 0..COLUMNS): boolean;
begin
  return column / 2 < oldest + WINDOW_PAIRS;
end;

function Uses(r: Rect; column: Column): boolean;
begin
  return column >= r.left & column <= r.right;
end;

function IsHit(r: Rect): boolean;
begin
  return r.left >= 2 * oldest & r.right <= 2 * (oldest + WINDOW_PAIRS) - 1;
end;

-- Demand column with the partition in classification counted
function Reach(): Column;
begin
  if stage_valid then
    if stage.left + AHEAD > COLUMNS - 1 then
      return COLUMNS - 1;
    elsif stage.left + AHEAD > demand then
      return stage.left + AHEAD;
    end;
  end;
  return demand;
end;

-- A partition right of the window but within reach waits for the advance
function Waits(): boolean;
begin
  return COLUMN_WAIT
       & stage_valid
       & stage.left >= 2 * oldest
       & stage.right > 2 * (oldest + WINDOW_PAIRS) - 1
       & stage.right <= Reach();
end;

-- Rectangle choice c covers columns (c - 1) / 2 to (c - 1) / 2 + (c - 1) % 2
function Offered(choice: Choice): boolean;
var left: 0..COLUMNS;
    wide: boolean;
begin
  left := (choice - 1) / 2;
  wide := (choice - 1) % 2 = 1;
  if wide then
    return left < COLUMNS - 1;
  end;
  return NARROW_PARTS | left = COLUMNS - 1;
end;

-- Classification against the registered oldest pair
function Classifies(order_ready: boolean): boolean;
begin
  return stage_valid & order_ready & !Waits() & (!IsHit(stage) | count < INFLIGHT);
end;

-- A candidate holds the oldest pair when its left column is in it or left of it
function Holds(r: Rect): boolean;
begin
  if FAULT = FAULT_ONE_COLUMN then
    return r.left <= 2 * oldest;
  end;
  return r.left / 2 <= oldest;
end;

-- Direct check: minimum over the table and the stage, compared once
function ReleaseDirect(): boolean;
var minimum: 0..COLUMNS;
begin
  minimum := COLUMNS;
  for i: 0..INFLIGHT-1 do
    if i < count then
      if table[i].left < minimum then
        minimum := table[i].left;
      end;
    end;
  end;
  if stage_valid & FAULT != FAULT_NO_STAGE then
    if stage.left < minimum then
      minimum := stage.left;
    end;
  end;
  if minimum = COLUMNS then
    return true;
  end;
  if FAULT = FAULT_ONE_COLUMN then
    return minimum > 2 * oldest;
  end;
  return minimum / 2 > oldest;
end;

-- Restructured check: one compare per candidate against a copy of the oldest pair
function ReleaseParallel(): boolean;
var held: boolean;
begin
  held := false;
  for i: 0..INFLIGHT-1 do
    if i < count then
      if FAULT = FAULT_EQUAL_COMPARE then
        held := held | table[i].left / 2 = oldest;
      else
        held := held | Holds(table[i]);
      end;
    end;
  end;
  if stage_valid & FAULT != FAULT_NO_STAGE then
    if FAULT = FAULT_EQUAL_COMPARE then
      held := held | stage.left / 2 = oldest;
    else
      held := held | Holds(stage);
    end;
  end;
  return !held;
end;

-- The loader needs the oldest slot when a buffered beat lies beyond the window
function NeedsRelease(): boolean;
begin
  if oldest + WINDOW_PAIRS >= PAIRS then
    return false;
  end;
  return exists b: BankId do
    buffered[b] > 0 & !InWindow(BankColumn(b, written[b]))
  end;
end;

function Available(phase: Phase; column: Column): boolean;
begin
  if phase = LUMA then
    return written[EVEN] > column & written[ODD] > column;
  end;
  return written[CHROMA] > 2 * column + 1;
end;

function ReadUses(b: BankId): boolean;
begin
  if !req_valid then
    return false;
  end;
  if req_phase = LUMA then
    return b != CHROMA;
  end;
  return b = CHROMA;
end;

-- Every column that a table entry or a hit in the stage still reads is owned
procedure CheckOwnership(column: Column);
begin
  for i: 0..INFLIGHT-1 do
    if i < count then
      for other: Column do
        if Uses(table[i], other) & other != column & other % SLOTS = column % SLOTS then
          error "slot overwritten while a partition in flight reads it";
        end;
      end;
    end;
  end;
  if stage_valid then
    if IsHit(stage) then
      for other: Column do
        if Uses(stage, other) & other != column & other % SLOTS = column % SLOTS then
          error "slot overwritten while the partition being classified reads it";
        end;
      end;
    end;
  end;
end;

-- Lowest pair that a bank is still writing
function LoadedPair(): 0..PAIRS;
var lowest: 0..PAIRS;
begin
  lowest := PAIRS;
  for b: BankId do
    if b = CHROMA then
      if written[b] / 4 < lowest then
        lowest := written[b] / 4;
      end;
    elsif written[b] / 2 < lowest then
      lowest := written[b] / 2;
    end;
  end;
  return lowest;
end;

-- Two or more columns up to the demand column are not yet written, as the
-- registered lowest pair gives them
function LoaderLags(): boolean;
begin
  return LOADER_PRIORITY & demand > 2 * loaded;
end;

-- A bank has a beat of a pair inside the window waiting
function WriteWaits(): boolean;
begin
  return exists b: BankId do
    buffered[b] > 0 & InWindow(BankColumn(b, written[b]))
  end;
end;

-- A read of this cycle keeps such a beat of its own bank waiting
function WriteBlocked(): boolean;
begin
  return exists b: BankId do
    ReadUses(b) & buffered[b] > 0 & InWindow(BankColumn(b, written[b]))
  end;
end;

-- The head entry's next read has its column written
function ReadReady(): boolean;
begin
  if count = 0 | (req_valid & req_last) | read_done then
    return false;
  end;
  if isundefined(read_col) then
    return Available(LUMA, table[0].left);
  end;
  return Available(read_phase, read_col);
end;

function LoaderIdle(): boolean;
begin
  if taken < arrived | arrived < next_line * 4 then
    return false;
  end;
  if exists b: BankId do buffered[b] > 0 end then
    return false;
  end;
  return next_line = PAIRS * 2 | (next_line / 2) * 2 > demand;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "start"
begin
  undefine stage;
  undefine table;
  undefine read_col;
  undefine read_phase;
  undefine read_done;
  undefine req_col;
  undefine req_phase;
  undefine req_last;
  undefine luma;
  undefine chroma;

  offered     := 0;
  stage_valid := false;
  oldest      := 0;
  demand      := AHEAD;
  count       := 0;
  req_valid   := false;
  loaded      := 0;
  phase       := 0;
  holding     := false;
  freed       := false;
  next_line   := 0;
  arrived     := 0;
  taken       := 0;
  for b: BankId do
    buffered[b] := 0;
    written[b]  := 0;
  end;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

-- Inputs: choice 0 offers nothing, beat_in is a loader beat from the return
-- buffer's drain, read_go the aligner's room, order_ready the order and miss
-- streams' room. Inputs that cannot matter in a state are held low, so that
-- each distinct next state is generated once.
ruleset choice: Choice; beat_in: boolean; read_go: boolean; order_ready: boolean do
  rule "cycle"
    (order_ready -> stage_valid)
    & (read_go -> count > 0)
    & (beat_in -> arrived < next_line * 4)
    & (choice = 0 | (offered < PARTS
                     & (!stage_valid | Classifies(order_ready))
                     & Offered(choice)))
  ==>
  var classify      : boolean;
      held          : boolean;
      release       : boolean;
      pop           : boolean;
      next_count    : 0..INFLIGHT;
      write         : array [BankId] of boolean;
      column        : Column;
      take          : boolean;
      b             : BankId;
      lags          : boolean;
      blocked       : boolean;
      lowest        : 0..PAIRS;
  begin

    -- Release check, direct and restructured
    held := !ReleaseParallel();
    assert ReleaseDirect() = ReleaseParallel() "the direct and restructured release checks disagree";
    cover "release held by a partition in classification" NeedsRelease() & stage_valid & Holds(stage) & !(exists i: 0..INFLIGHT-1 do i < count & Holds(table[i]) end);
    cover "release held by a left column on the odd column of the oldest pair" NeedsRelease() & held & ((stage_valid & stage.left = 2 * oldest + 1) | (exists i: 0..INFLIGHT-1 do i < count & table[i].left = 2 * oldest + 1 end));
    cover "release held by a miss left of the oldest pair" NeedsRelease() & stage_valid & stage.left / 2 < oldest;
    cover "partition waits in classification for the advance" COLUMN_WAIT -> Waits();

    -- Loader priority, from the registered demand column and lowest pair
    lags    := LoaderLags();
    blocked := WriteBlocked();
    lowest  := LoadedPair();
    cover "lag one column short of the threshold" LOADER_PRIORITY -> (demand = 2 * loaded & count > 0);
    cover "lag at the threshold" LOADER_PRIORITY -> (demand = 2 * loaded + 1 & count > 0);
    cover "lag taken in the cycle after its pair was written" LOADER_PRIORITY -> (lags & demand <= 2 * lowest);
    cover "third lag cycle with no beat waiting" LOADER_PRIORITY -> (lags & phase = 2 & !WriteWaits());
    cover "third lag cycle with a beat waiting only on a bank without a read" LOADER_PRIORITY -> (lags & phase = 2 & WriteWaits() & !blocked);
    cover "read engine held with a read ready" LOADER_PRIORITY -> (holding & read_go & ReadReady());
    assert freed -> !req_valid "a read in the cycle after a hold";

    -- Bank reads
    pop := false;
    if req_valid then
      if req_phase = LUMA then
        assert luma[EVEN][req_col % SLOTS] = req_col & luma[ODD][req_col % SLOTS] = req_col "luma read got another column";
      else
        assert chroma[req_col % SLOTS][0] = req_col & chroma[req_col % SLOTS][1] = req_col "chroma read got another column";
      end;
      pop := req_last;
    end;

    -- Loader writes, granted only where the bank has no read. With the
    -- release taken together with the write, the first granted write of the
    -- next pair releases the oldest pair in the same cycle.
    release := !RELEASE_WITH_WRITE & NeedsRelease() & !held;
    for bank: BankId do
      write[bank] := false;
      if (!ReadUses(bank) | (FAULT = FAULT_SAME_CYCLE & holding)) & buffered[bank] > 0 then
        column := BankColumn(bank, written[bank]);
        if InWindow(column) then
          write[bank] := true;
        elsif RELEASE_WITH_WRITE & column / 2 = oldest + WINDOW_PAIRS & !held then
          write[bank] := true;
          release := true;
        end;
        if write[bank] then
          assert !ReadUses(bank) "a bank port carries a read and a write in one cycle";
          CheckOwnership(column);
          if bank = CHROMA then
            chroma[column % SLOTS][written[bank] % 2] := column;
          else
            luma[bank][column % SLOTS] := column;
          end;
        end;
      end;
    end;

    classify := Classifies(order_ready);
    cover "oldest pair released" release;
    cover "release in the cycle a partition is classified" release & classify;
    cover "loader write beside a read" req_valid & exists bank: BankId do write[bank] end;
    cover "loader write held by a read on its bank" req_valid & exists bank: BankId do ReadUses(bank) & buffered[bank] > 0 & InWindow(BankColumn(bank, written[bank])) end;
    cover "loader write in a cycle taken from the read engine" LOADER_PRIORITY -> (freed & count > 0 & exists bank: BankId do write[bank] end);

    -- Read engine issues the next request from the head entry
    if count > 0 & !pop & !read_done & read_go & !(holding & FAULT != FAULT_SAME_CYCLE) then
      if isundefined(read_col) then
        read_col := table[0].left;
        read_phase := LUMA;
      end;
      if Available(read_phase, read_col) then
        req_valid := true;
        req_col   := read_col;
        req_phase := read_phase;
        req_last  := read_phase = CHROMA_READ & read_col = table[0].right;
        if req_last then
          read_done := true;
        elsif read_phase = LUMA then
          read_phase := CHROMA_READ;
        else
          read_phase := LUMA;
          read_col   := read_col + 1;
        end;
      else
        req_valid := false;
      end;
    else
      req_valid := false;
    end;
    if !req_valid then
      undefine req_col;
      undefine req_phase;
      undefine req_last;
    end;

    -- Table update: pop the finished head, push a classified hit
    next_count := count;
    if pop then
      for i: 0..INFLIGHT-2 do
        if i + 1 < count then
          table[i] := table[i + 1];
        end;
      end;
      undefine table[count - 1];
      next_count := count - 1;
      undefine read_col;
      undefine read_phase;
      read_done := false;
    end;
    if classify & IsHit(stage) then
      table[next_count] := stage;
      next_count := next_count + 1;
    end;
    count := next_count;
    if count = 0 then
      undefine read_col;
      undefine read_phase;
      undefine read_done;
    elsif isundefined(read_done) then
      read_done := false;
    end;

    -- Demand follows the partition in classification while it waits there
    if stage_valid & (FAULT != FAULT_LATE_DEMAND | classify) then
      demand := Reach();
    end;

    -- Write buffers take the ring head when they had room at the start of the cycle
    take := false;
    if taken < arrived then
      b := BeatBank(taken);
      take := buffered[b] < BufferSize(b);
    end;
    for bank: BankId do
      if write[bank] then
        written[bank]  := written[bank] + 1;
        buffered[bank] := buffered[bank] - 1;
      end;
    end;
    if take then
      buffered[b] := buffered[b] + 1;
      taken := taken + 1;
    end;

    -- Return buffer delivers a beat, loader reserves the next line
    if beat_in & arrived < next_line * 4 then
      arrived := arrived + 1;
    end;
    if next_line < PAIRS * 2
       & (next_line / 2) * 2 <= demand
       & next_line / 2 <= oldest + WINDOW_PAIRS
       & (next_line + 1) * 4 - taken <= RING then
      next_line := next_line + 1;
    end;

    -- Oldest pair advances
    if release then
      oldest := oldest + 1;
    end;

    -- Lag phase counts the cycles of an unbroken lag, and the hold follows
    -- its third cycle
    freed   := holding & FAULT != FAULT_SAME_CYCLE;
    holding := lags & phase = 2 & blocked;
    if LOADER_PRIORITY then
      loaded := lowest;
    end;
    if lags then
      phase := (phase + 1) % 4;
    else
      phase := 0;
    end;

    -- Stage takes the next descriptor
    if !stage_valid | classify then
      if choice != 0 then
        stage.left  := (choice - 1) / 2;
        stage.right := (choice - 1) / 2 + (choice - 1) % 2;
        stage_valid := true;
        offered     := offered + 1;
      else
        stage_valid := false;
        undefine stage;
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "the loader and every partition complete"
  offered = PARTS & !stage_valid & count = 0 & !req_valid & LoaderIdle();
