-- ============================================================================
-- window.m
-- Lookahead window pipeline and forwarding model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Four bin cycles per node leave three cycles between a lane's write and its
-- next bin, the least in which a repeated read is staged before that bin.
-- The three patterns are (row 0, entry 0), (row 0, entry 1) and (row 1,
-- entry 0). The make target sets SLOTS for each run.

const
  SLOTS         : 3;
  LANES         : 2;
  BINS          : 4;
  FRONT         : 5;
  NODES         : 4;
  MAP_ROWS      : 2;
  MAP_WAYS      : 2;
  CONTEXTS      : 2;
  PROB_WAYS     : 2;
  PROB_VALUES   : 3;
  ADAPT_VALUES  : 2;
  PATTERNS      : 3;
  PATTERN_CODES : 9;

-- A table read of a row written in the same cycle returns these values
  PROB_POISON   : PROB_VALUES;
  ADAPT_POISON  : ADAPT_VALUES;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  SlotIndex   : 0..SLOTS-1;
  SlotCount   : 0..SLOTS;
  Lane        : 0..LANES-1;
  BinPosition : 0..BINS-1;
  Step        : 0..BINS;
  Countdown   : 0..FRONT-1;
  NodeIndex   : 0..NODES-1;
  NodeCount   : 0..NODES;
  MapRow      : 0..MAP_ROWS-1;
  MapWay      : 0..MAP_WAYS-1;
  Context     : 0..CONTEXTS-1;
  Adapt       : 0..ADAPT_VALUES;
  ProbWay     : 0..PROB_WAYS-1;
  Prob        : 0..PROB_VALUES;
  Bit         : 0..1;
  PatternCode : 0..PATTERN_CODES-1;

  Pattern : record
    row : MapRow;
    way : MapWay;
  end;

  MapEntry : record
    context : Context;
    adapt   : Adapt;
  end;

  MapWord  : array[MapWay] of MapEntry;
  ProbWord : array[ProbWay] of Prob;

  Tables : record
    map  : array[MapRow] of MapWord;
    prob : array[Context] of ProbWord;
  end;

  MapState  : enum { MAP_FRONT, MAP_WAIT, MAP_READ, MAP_DONE };
  ProbState : enum { PROB_WAIT, PROB_FIRST, PROB_VALID, PROB_STALE, PROB_REPEAT };

  SlotLane : record
    decoded : boolean;
    pattern : Pattern;
    map     : MapState;
    entry   : MapEntry;
    prob    : ProbState;
    row     : Context;
    word    : ProbWord;
  end;

  Slot : record
    node    : NodeIndex;
    front   : Countdown;
    started : boolean;
    step    : Step;
    sibling : Bit;
    lane    : array[Lane] of SlotLane;
  end;

  LaneWrite : record
    node    : NodeIndex;
    pattern : Pattern;
    entry   : MapEntry;
    row     : Context;
    way     : ProbWay;
    prob    : Prob;
    word    : ProbWord;
  end;

  LaneState : record
    table       : Tables;
    writing     : boolean;
    write       : LaneWrite;
    map_busy    : boolean;
    map_row     : MapRow;
    map_data    : MapWord;
    map_patched : boolean;
    held        : boolean;
    held_at     : Pattern;
    held_entry  : MapEntry;
    prob_busy   : boolean;
    prob_row    : Context;
    prob_data   : ProbWord;
    staged      : boolean;
    staged_row  : Context;
    staged_word : ProbWord;
    decoded     : NodeCount;
    written     : NodeCount;
  end;

  SlotLaneFlags : array[SlotIndex] of array[Lane] of boolean;

  CycleStart : record
    writing   : array[Lane] of boolean;
    held      : array[Lane] of boolean;
    staged    : array[Lane] of boolean;
    map_busy  : array[Lane] of boolean;
    prob_busy : array[Lane] of boolean;
    prob      : array[SlotIndex] of array[Lane] of ProbState;
    free      : boolean;
  end;

  ReadIssue : record
    map_slot  : SlotCount;
    map_row   : MapRow;
    patched   : boolean;
    prob      : boolean;
    prob_row  : Context;
    served    : array[SlotIndex] of boolean;
    copy      : boolean;
    copy_word : ProbWord;
  end;

  RowsWritten : record
    map  : array[MapRow] of boolean;
    prob : array[Context] of boolean;
  end;

  Plan : record
    issue   : boolean;
    start   : boolean;
    pattern : boolean;
    bin     : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  slot   : array[SlotIndex] of Slot;
  used   : SlotCount;
  issued : NodeCount;
  begun  : NodeCount;
  lane   : array[Lane] of LaneState;
  shadow : array[Lane] of Tables;
  plan   : Plan;

-- ----------------------------------------------------------------------------
-- Lanes, updates and patterns
-- ----------------------------------------------------------------------------

-- Lane 0 sits at bin position 1 and lane 1 at position 3. Lane 1 stands for
-- the last lane of a node, whose write meets the next node's first bin, and
-- lane 0 gives it the sibling bit bit(i-2).
function LanePosition(l: Lane): BinPosition;
begin
  if l = 0 then
    return 1;
  end;
  return 3;
end;

function SiblingUsed(l: Lane): boolean;
begin
  return LanePosition(l) >= 2;
end;

function SiblingSource(l: Lane): boolean;
begin
  for m: Lane do
    if LanePosition(m) = LanePosition(l) + 2 then
      return true;
    end;
  end;
  return false;
end;

function UpdateEntry(entry: MapEntry; bin: Bit): MapEntry;
var
  next : MapEntry;
begin
  next.context := (entry.context + bin) % CONTEXTS;
  next.adapt   := (entry.adapt + 1) % ADAPT_VALUES;
  return next;
end;

function UpdateProb(prob: Prob; bin: Bit): Prob;
begin
  return (prob + 1 + bin) % PROB_VALUES;
end;

-- ----------------------------------------------------------------------------
-- Table reads and poison
-- ----------------------------------------------------------------------------

function PoisonWord(word: ProbWord): boolean;
begin
  for k: ProbWay do
    if word[k] = PROB_POISON then
      return true;
    end;
  end;
  return false;
end;

function PoisonEntry(entry: MapEntry): boolean;
begin
  return entry.adapt = ADAPT_POISON;
end;

function ReadMap(l: Lane; row: MapRow; written: RowsWritten): MapWord;
var
  word : MapWord;
begin
  if written.map[row] then
    for e: MapWay do
      word[e].context := 0;
      word[e].adapt   := ADAPT_POISON;
    end;
    return word;
  end;
  return lane[l].table.map[row];
end;

function ReadProb(l: Lane; row: Context; written: RowsWritten): ProbWord;
var
  word : ProbWord;
begin
  if written.prob[row] then
    for k: ProbWay do
      word[k] := PROB_POISON;
    end;
    return word;
  end;
  return lane[l].table.prob[row];
end;

function PatternOf(code: PatternCode; l: Lane): Pattern;
var
  index   : PatternCode;
  pattern : Pattern;
begin
  index := code;
  for i: Lane do
    if i < l then
      index := index / PATTERNS;
    end;
  end;
  index := index % PATTERNS;
  pattern.row := index / MAP_WAYS;
  pattern.way := index % MAP_WAYS;
  return pattern;
end;

-- ----------------------------------------------------------------------------
-- Decoder queries on the state at the start of a cycle
-- ----------------------------------------------------------------------------

function Decoding(): boolean;
begin
  for j: SlotIndex do
    if j < used & slot[j].started & slot[j].step < BINS then
      return true;
    end;
  end;
  return false;
end;

function FirstReadsBack(j: SlotIndex): boolean;
begin
  for l: Lane do
    if slot[j].lane[l].prob = PROB_WAIT | slot[j].lane[l].prob = PROB_FIRST then
      return false;
    end;
  end;
  return true;
end;

-- B: the previous node is in its last write cycle or gone, and every first
-- probability read of the next node returned in an earlier cycle.
function CanBegin(): boolean;
begin
  if Decoding() then
    return false;
  end;
  for j: SlotIndex do
    if j < used & !slot[j].started then
      return FirstReadsBack(j);
    end;
  end;
  return false;
end;

function RunningStep(): Step;
begin
  for j: SlotIndex do
    if j < used & slot[j].started & slot[j].step < BINS then
      return slot[j].step;
    end;
  end;
  return BINS;
end;

function BinAt(position: Step): boolean;
begin
  for l: Lane do
    if LanePosition(l) = position then
      return true;
    end;
  end;
  return false;
end;

function PatternDue(): boolean;
begin
  for j: SlotIndex do
    if j < used & slot[j].front = 0 & !slot[j].lane[0].decoded
       & slot[j].lane[0].map = MAP_FRONT then
      return true;
    end;
  end;
  return false;
end;

function IssueAllowed(): boolean;
begin
  return used < SLOTS & issued < NODES;
end;

function SliceDone(): boolean;
begin
  return issued = NODES & used = 0;
end;

-- Choices that matter in the next cycle, kept so that the guards stay cheap
procedure MakePlan();
begin
  plan.issue   := IssueAllowed();
  plan.start   := CanBegin();
  plan.pattern := PatternDue();
  plan.bin     := BinAt(RunningStep());
end;

-- ----------------------------------------------------------------------------
-- Slice start
-- ----------------------------------------------------------------------------

procedure StartSlice();
begin
  undefine slot;
  used   := 0;
  issued := 0;
  begun  := 0;

  for l: Lane do
    undefine lane[l];
    for r: MapRow do
      for e: MapWay do
        lane[l].table.map[r][e].context := 0;
        lane[l].table.map[r][e].adapt   := 0;
      end;
    end;
    for c: Context do
      for k: ProbWay do
        lane[l].table.prob[c][k] := 0;
      end;
    end;
    lane[l].writing     := false;
    lane[l].map_busy    := false;
    lane[l].map_patched := false;
    lane[l].held        := false;
    lane[l].prob_busy   := false;
    lane[l].staged      := false;
    lane[l].decoded     := 0;
    lane[l].written     := 0;
    shadow[l] := lane[l].table;
  end;
  MakePlan();
end;

-- ----------------------------------------------------------------------------
-- Bin decode
-- ----------------------------------------------------------------------------

procedure DecodeBin(d: SlotIndex; l: Lane; var start: CycleStart; bin: Bit;
                    var fresh: LaneWrite);
var
  pattern : Pattern;
  entry   : MapEntry;
  way     : ProbWay;
  prob    : Prob;
begin
  assert !start.writing[l] "bin and write in one lane in one cycle";
  assert start.staged[l] "no staged word at the bin";
  assert start.prob[d][l] = PROB_VALID "repeated read not complete before the bin";
  assert slot[d].node = lane[l].decoded "bins out of decode order";

  pattern := slot[d].lane[l].pattern;
  entry   := slot[d].lane[l].entry;
  way     := 0;
  if SiblingUsed(l) then
    way := slot[d].sibling;
  end;
  prob := lane[l].staged_word[way];
  assert !PoisonEntry(entry) & prob != PROB_POISON "poison at the bin";

  -- sequential model
  alias
    model_entry : shadow[l].map[pattern.row][pattern.way];
    model_prob  : shadow[l].prob[model_entry.context][way]
  do
    assert entry = model_entry "map entry differs from the sequential model";
    assert lane[l].staged_row = entry.context "staged word from another row";
    assert prob = model_prob "probability differs from the sequential model";
    model_prob  := UpdateProb(model_prob, bin);
    model_entry := UpdateEntry(model_entry, bin);
  end;

  -- write-back in the next cycle
  fresh.node    := slot[d].node;
  fresh.pattern := pattern;
  fresh.entry   := UpdateEntry(entry, bin);
  fresh.row     := entry.context;
  fresh.way     := way;
  fresh.prob    := UpdateProb(prob, bin);
  fresh.word    := lane[l].staged_word;
  fresh.word[way] := fresh.prob;
  lane[l].decoded := lane[l].decoded + 1;
  if SiblingSource(l) then
    slot[d].sibling := bin;
  end;

  lane[l].staged := false;
  undefine lane[l].staged_row;
  undefine lane[l].staged_word;

  undefine slot[d].lane[l];
  slot[d].lane[l].decoded := true;
end;

-- ----------------------------------------------------------------------------
-- Staging
-- ----------------------------------------------------------------------------

function Owner(l: Lane): SlotCount;
begin
  for j: SlotIndex do
    if j < used & !slot[j].lane[l].decoded then
      return j;
    end;
  end;
  return SLOTS;
end;

-- The staged word loads from the slot's word or from read data arriving in
-- this cycle, and the forwarding rules then treat it as a copy of its own.
procedure StageWord(l: Lane; var start: CycleStart);
var
  owner : SlotCount;
begin
  owner := Owner(l);
  if !start.staged[l] & owner < SLOTS then
    if start.prob[owner][l] = PROB_VALID then
      lane[l].staged      := true;
      lane[l].staged_row  := slot[owner].lane[l].row;
      lane[l].staged_word := slot[owner].lane[l].word;
    elsif start.prob_busy[l]
          & (start.prob[owner][l] = PROB_FIRST | start.prob[owner][l] = PROB_REPEAT) then
      lane[l].staged      := true;
      lane[l].staged_row  := lane[l].prob_row;
      lane[l].staged_word := lane[l].prob_data;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read choice at the start of the cycle
-- ----------------------------------------------------------------------------

procedure ChooseReads(l: Lane; var reads: ReadIssue);
var
  oldest : SlotCount;
  row    : Context;
  served : SlotCount;
begin
  undefine reads;
  reads.map_slot := SLOTS;
  reads.patched  := false;
  reads.prob     := false;
  reads.copy     := false;
  for j: SlotIndex do
    reads.served[j] := false;
  end;

  -- map read port, oldest slot first
  oldest := SLOTS;
  for j: SlotIndex do
    if oldest = SLOTS & j < used & !slot[j].lane[l].decoded
       & slot[j].lane[l].map = MAP_WAIT then
      oldest := j;
    end;
  end;
  if oldest < SLOTS then
    if lane[l].held then
      cover "map read held by a held write" true;
    else
      reads.map_slot := oldest;
      reads.map_row  := slot[oldest].lane[l].pattern.row;
    end;
  end;

  -- probability read port, oldest request first
  -- The read serves every slot that waits for its row in this cycle. A slot
  -- that starts to wait in the next cycle issues a read of its own.
  oldest := SLOTS;
  for j: SlotIndex do
    if oldest = SLOTS & j < used & !slot[j].lane[l].decoded
       & (slot[j].lane[l].prob = PROB_WAIT & slot[j].lane[l].map = MAP_DONE
          | slot[j].lane[l].prob = PROB_STALE) then
      oldest := j;
    end;
  end;
  if oldest < SLOTS then
    row := slot[oldest].lane[l].entry.context;
    served := 0;
    for j: SlotIndex do
      if j < used & !slot[j].lane[l].decoded
         & (slot[j].lane[l].prob = PROB_WAIT & slot[j].lane[l].map = MAP_DONE
            | slot[j].lane[l].prob = PROB_STALE) then
        if slot[j].lane[l].entry.context = row then
          reads.served[j] := true;
          served := served + 1;
        else
          cover "probability read held by an older request" true;
        end;
      end;
    end;
    cover "one read serves two slots" served > 1;
    reads.prob     := true;
    reads.prob_row := row;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane write and forwarding rules
-- ----------------------------------------------------------------------------

procedure WriteHeld(l: Lane; var written: RowsWritten);
begin
  alias
    at : lane[l].held_at
  do
    lane[l].table.map[at.row][at.way] := lane[l].held_entry;
    written.map[at.row] := true;
    cover "held write with a read of its row in flight"
      lane[l].map_busy & lane[l].map_row = at.row;
  end;
  lane[l].held := false;
  undefine lane[l].held_at;
  undefine lane[l].held_entry;
end;

-- A read issued in the write cycle counts for that write as a read in
-- flight. A map read in the write cycle holds the map write for one cycle.
procedure WriteLane(l: Lane; var start: CycleStart; var reads: ReadIssue;
                    var written: RowsWritten; var hit: SlotLaneFlags);
begin
  alias
    update : lane[l].write
  do
    assert update.node = lane[l].written "lane writes out of decode order";
    assert !start.held[l] "held write meets the lane's next write";
    lane[l].written := lane[l].written + 1;

    lane[l].table.prob[update.row][update.way] := update.prob;
    written.prob[update.row] := true;
    assert lane[l].table.prob[update.row] = update.word "writer's word differs from its row";
    if reads.map_slot < SLOTS then
      lane[l].held       := true;
      lane[l].held_at    := update.pattern;
      lane[l].held_entry := update.entry;
    else
      lane[l].table.map[update.pattern.row][update.pattern.way] := update.entry;
      written.map[update.pattern.row] := true;
    end;

    -- rule 1
    for j: SlotIndex do
      if j < used & !slot[j].lane[l].decoded & slot[j].lane[l].map = MAP_DONE
         & slot[j].lane[l].pattern = update.pattern then
        slot[j].lane[l].entry := update.entry;
        cover "rule 1, slot entry" true;
      end;
    end;
    if lane[l].map_busy & lane[l].map_row = update.pattern.row then
      lane[l].map_data[update.pattern.way] := update.entry;
      cover "rule 1, map read data" true;
    end;
    if reads.map_slot < SLOTS then
      alias
        reader : slot[reads.map_slot].lane[l]
      do
        if reader.pattern.row != update.pattern.row then
          cover "map read in a write cycle, another row" true;
        elsif reader.pattern.way = update.pattern.way then
          reader.entry  := update.entry;
          reads.patched := true;
          cover "map read in a write cycle, same row and entry" true;
        else
          cover "map read in a write cycle, same row, other entry" true;
        end;
      end;
    end;

    -- rule 2
    for j: SlotIndex do
      if j < used & !slot[j].lane[l].decoded & slot[j].lane[l].prob = PROB_VALID
         & slot[j].lane[l].row = update.row then
        slot[j].lane[l].word[update.way] := update.prob;
        cover "rule 2, slot word" true;
        cover "rule 2, slot word two nodes younger" slot[j].node = update.node + 2;
      end;
    end;
    if lane[l].prob_busy & lane[l].prob_row = update.row then
      lane[l].prob_data[update.way] := update.prob;
      cover "rule 2, probability read data" true;
    end;
    if lane[l].staged & lane[l].staged_row = update.row then
      lane[l].staged_word[update.way] := update.prob;
      cover "rule 2, staged word" true;
    end;
    if reads.prob then
      if reads.prob_row = update.row then
        reads.copy      := true;
        reads.copy_word := update.word;
        cover "probability read in a write cycle of the written row" true;
      else
        cover "probability read in a write cycle of another row" true;
      end;
    end;

    -- rule 3
    if update.entry.context != update.row then
      for j: SlotIndex do
        if j < used & !slot[j].lane[l].decoded & slot[j].lane[l].map != MAP_FRONT
           & slot[j].lane[l].pattern = update.pattern
           & (slot[j].lane[l].prob = PROB_FIRST | slot[j].lane[l].prob = PROB_VALID
              | slot[j].lane[l].prob = PROB_REPEAT | reads.served[j]) then
          hit[j][l] := true;
          cover "rule 3, repeated read" true;
          cover "rule 3, repeated read of a staged word" lane[l].staged & j = Owner(l);
          cover "rule 3, read issued in the write cycle" reads.served[j];
          if !reads.served[j] then
            slot[j].lane[l].prob := PROB_STALE;
          end;
        end;
      end;
    end;

    lane[l].writing := false;
    undefine lane[l].write;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read data
-- ----------------------------------------------------------------------------

procedure TakeReadData(l: Lane; var start: CycleStart; var hit: SlotLaneFlags);
var
  owner : SlotCount;
begin
  owner := Owner(l);

  -- an entry patched in the read's own cycle is kept
  if start.map_busy[l] then
    for j: SlotIndex do
      if j < used & !slot[j].lane[l].decoded & slot[j].lane[l].map = MAP_READ then
        if !lane[l].map_patched then
          slot[j].lane[l].entry := lane[l].map_data[slot[j].lane[l].pattern.way];
        end;
        slot[j].lane[l].map := MAP_DONE;
      end;
    end;
    lane[l].map_busy    := false;
    lane[l].map_patched := false;
    undefine lane[l].map_row;
    undefine lane[l].map_data;
  end;

  if start.prob_busy[l] then
    for j: SlotIndex do
      if j < used & !slot[j].lane[l].decoded
         & (slot[j].lane[l].prob = PROB_FIRST | slot[j].lane[l].prob = PROB_REPEAT) then
        slot[j].lane[l].prob := PROB_VALID;
        slot[j].lane[l].row  := lane[l].prob_row;
        slot[j].lane[l].word := lane[l].prob_data;
        if start.staged[l] & lane[l].staged & j = owner then
          lane[l].staged_row  := lane[l].prob_row;
          lane[l].staged_word := lane[l].prob_data;
          cover "rule 3, staged word replaced" true;
        end;
      end;
    end;
    lane[l].prob_busy := false;
    undefine lane[l].prob_row;
    undefine lane[l].prob_data;
  end;

  for j: SlotIndex do
    if hit[j][l] then
      undefine slot[j].lane[l].row;
      undefine slot[j].lane[l].word;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read issue
-- ----------------------------------------------------------------------------

-- The macro read is issued even where the slots take the writer's word, and
-- its data then arrives unused in the next cycle.
procedure IssueReads(l: Lane; var reads: ReadIssue; var written: RowsWritten;
                     var hit: SlotLaneFlags);
begin
  if reads.map_slot < SLOTS then
    slot[reads.map_slot].lane[l].map := MAP_READ;
    lane[l].map_busy    := true;
    lane[l].map_row     := reads.map_row;
    lane[l].map_data    := ReadMap(l, reads.map_row, written);
    lane[l].map_patched := reads.patched;
  end;

  if reads.prob then
    for j: SlotIndex do
      if reads.served[j] then
        if hit[j][l] then
          slot[j].lane[l].prob := PROB_STALE;
        elsif reads.copy then
          slot[j].lane[l].prob := PROB_VALID;
          slot[j].lane[l].row  := reads.prob_row;
          slot[j].lane[l].word := reads.copy_word;
        elsif slot[j].lane[l].prob = PROB_WAIT then
          slot[j].lane[l].prob := PROB_FIRST;
        else
          slot[j].lane[l].prob := PROB_REPEAT;
        end;
      end;
    end;
    lane[l].prob_busy := true;
    lane[l].prob_row  := reads.prob_row;
    lane[l].prob_data := ReadProb(l, reads.prob_row, written);
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Cycle(issue: boolean; bits: boolean; bin: Bit);
var
  start    : CycleStart;
  hit      : SlotLaneFlags;
  reads    : array[Lane] of ReadIssue;
  written  : array[Lane] of RowsWritten;
  decoder  : SlotCount;
  binned   : array[Lane] of boolean;
  fresh    : array[Lane] of LaneWrite;
  next     : SlotCount;
begin
  -- start of cycle
  undefine start;
  for l: Lane do
    start.writing[l]   := lane[l].writing;
    start.held[l]      := lane[l].held;
    start.staged[l]    := lane[l].staged;
    start.map_busy[l]  := lane[l].map_busy;
    start.prob_busy[l] := lane[l].prob_busy;
    binned[l]          := false;
    for r: MapRow do
      written[l].map[r] := false;
    end;
    for c: Context do
      written[l].prob[c] := false;
    end;
    for j: SlotIndex do
      hit[j][l] := false;
      if j < used & !slot[j].lane[l].decoded then
        start.prob[j][l] := slot[j].lane[l].prob;
      end;
    end;
    ChooseReads(l, reads[l]);
  end;
  start.free := used > 0 & slot[0].started & slot[0].step = BINS;

  -- decoder
  decoder := SLOTS;
  for j: SlotIndex do
    if decoder = SLOTS & j < used & slot[j].started & slot[j].step < BINS then
      decoder := j;
    end;
  end;
  if decoder = SLOTS & bits then
    for j: SlotIndex do
      if decoder = SLOTS & j < used & !slot[j].started then
        decoder := j;
      end;
    end;
    assert slot[decoder].node = begun "nodes begin out of order";
    cover "next node begins in the last write cycle" start.free;
    slot[decoder].started := true;
    slot[decoder].step    := 0;
    begun := begun + 1;
  end;
  if decoder < SLOTS then
    for l: Lane do
      if LanePosition(l) = slot[decoder].step then
        DecodeBin(decoder, l, start, bin, fresh[l]);
        binned[l] := true;
      end;
    end;
    slot[decoder].step := slot[decoder].step + 1;
  end;

  -- staging, then this cycle's writes and their forwarding
  for l: Lane do
    StageWord(l, start);
  end;
  for l: Lane do
    if start.held[l] then
      WriteHeld(l, written[l]);
    end;
    if start.writing[l] then
      WriteLane(l, start, reads[l], written[l], hit);
    end;
  end;

  -- read data
  for l: Lane do
    TakeReadData(l, start, hit);
  end;

  -- front end
  for j: SlotIndex do
    if j < used & slot[j].front > 0 then
      slot[j].front := slot[j].front - 1;
    end;
  end;

  -- reads chosen at the start of the cycle
  for l: Lane do
    IssueReads(l, reads[l], written[l], hit);
  end;

  -- slot free at the end of the node's last write cycle
  if start.free then
    for j: SlotIndex do
      if j < SLOTS - 1 then
        slot[j] := slot[j + 1];
      end;
    end;
    undefine slot[SLOTS - 1];
    used := used - 1;
  end;

  -- walker issue
  if issue then
    next := used;
    slot[next].node    := issued;
    slot[next].front   := FRONT - 1;
    slot[next].started := false;
    for l: Lane do
      slot[next].lane[l].decoded := false;
      slot[next].lane[l].map     := MAP_FRONT;
      slot[next].lane[l].prob    := PROB_WAIT;
    end;
    used   := used + 1;
    issued := issued + 1;
  end;

  -- write-back of this cycle's bin
  for l: Lane do
    if binned[l] then
      lane[l].writing := true;
      lane[l].write   := fresh[l];
    end;
  end;

  MakePlan();
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

startstate "slice start"
  StartSlice();
end;

-- The patterns of a node are drawn in a step of their own between cycles P-1
-- and P, because the checker copies the state for every combination of
-- choices in a rule.
ruleset code: PatternCode do
  rule "patterns"
    plan.pattern
  ==>
    for j: SlotIndex do
      if j < used & slot[j].front = 0 & !slot[j].lane[0].decoded
         & slot[j].lane[0].map = MAP_FRONT then
        for l: Lane do
          slot[j].lane[l].pattern := PatternOf(code, l);
          slot[j].lane[l].map     := MAP_WAIT;
        end;
      end;
    end;
    plan.pattern := false;
  end;
end;

ruleset issue: boolean; bits: boolean; bin: Bit do
  rule "cycle"
    !plan.pattern
    & (issue -> plan.issue)
    & (bits -> plan.start)
    & (bin != 0 -> plan.bin | bits & BinAt(0))
    & !SliceDone()
  ==>
    Cycle(issue, bits, bin);
  end;
end;

rule "slice end"
  SliceDone()
==>
  StartSlice();
end;

-- ----------------------------------------------------------------------------
-- Tables against the sequential model
-- ----------------------------------------------------------------------------

-- A held write and a write still pending from the last bin are applied to a
-- copy first.
function TablesMatch(l: Lane): boolean;
var
  tables : Tables;
begin
  tables := lane[l].table;
  if lane[l].held then
    tables.map[lane[l].held_at.row][lane[l].held_at.way] := lane[l].held_entry;
  end;
  if lane[l].writing then
    tables.map[lane[l].write.pattern.row][lane[l].write.pattern.way] := lane[l].write.entry;
    tables.prob[lane[l].write.row][lane[l].write.way] := lane[l].write.prob;
  end;
  return tables = shadow[l];
end;

invariant "tables match the sequential model"
  forall l: Lane do
    TablesMatch(l)
  end;

invariant "no write held at slice end"
  SliceDone() -> forall l: Lane do !lane[l].held end;

-- ----------------------------------------------------------------------------
-- Poison from a read of a row written in its cycle
-- ----------------------------------------------------------------------------

function LaneClean(l: Lane): boolean;
begin
  if lane[l].staged & PoisonWord(lane[l].staged_word) then
    return false;
  end;
  if lane[l].writing & PoisonWord(lane[l].write.word) then
    return false;
  end;
  for j: SlotIndex do
    if j < used & !slot[j].lane[l].decoded then
      if slot[j].lane[l].map = MAP_DONE & PoisonEntry(slot[j].lane[l].entry) then
        return false;
      end;
      if slot[j].lane[l].prob = PROB_VALID & PoisonWord(slot[j].lane[l].word) then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "no poison in a slot, the staged word or the writer's word"
  forall l: Lane do
    LaneClean(l)
  end;

-- ----------------------------------------------------------------------------
-- Reachability of the hazards
-- ----------------------------------------------------------------------------

cover "every slot in use"
  used = SLOTS;

cover "walker held by full slots"
  used = SLOTS & issued < NODES;
