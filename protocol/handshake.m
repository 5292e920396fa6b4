-- File handshake model

const
  -- sizes
  HALF : 2;
  MAX_RING : 4;
  RESULT_RING : 2;
  HALF_FILES : 6;
  MAX_OUTPUTS : 8;
  MAX_BLOCKS : 8;
  MAX_INNER : 3;
  LIST_SIZE : 32;
  CONFIGURATIONS : 4;

  -- deliberate faults
  BROKEN_RELEASE : false;
  SHORT_RING : false;
  EARLY_STORE : false;
  SWAP_SKIPS_LOADS : false;

  -- rules as the specification first stated them
  SWAP_SKIPS_STORES : false;
  NO_PENDING_CHECK : false;
  SINGLE_RELEASE : false;

type
  HalfFile : 0..HALF_FILES - 1;
  Mask : array [HalfFile] of boolean;
  Block : 0..MAX_BLOCKS - 1;
  Sample : 0..MAX_BLOCKS * HALF - 1;
  SamplePosition : 0..MAX_RING * HALF - 1;
  ResultPosition : 0..RESULT_RING * HALF - 1;
  Output : 0..MAX_OUTPUTS - 1;
  Count : 0..MAX_OUTPUTS;
  Index : 0..LIST_SIZE - 1;
  -- FINISH is the list's END, which is a keyword here
  Operation : enum { LOAD, STORE, SWAP, FINISH };
  Entry : record
    operation : Operation;
    block : Block;
    mask : Mask;
  end;

var
  configuration : 0..CONFIGURATIONS - 1;
  eager : boolean;
  list : array [Index] of Entry;
  listSize : 0..LIST_SIZE;

  -- transfer side
  pc : Index;
  transferOwns : Mask;
  loading : array [HalfFile] of Block;
  storing : array [HalfFile] of Block;
  transferDone : boolean;

  -- messages between the queues
  swapMessage : Mask;
  returnMessage : Mask;

  -- compute side
  computeOwns : Mask;
  pending : Mask;
  issued : Count;
  written : Count;
  computeDone : boolean;

  -- register bank contents
  bank : array [SamplePosition] of Sample;
  results : array [ResultPosition] of Output;

-- configuration table
function inner() : 1..MAX_INNER;
begin
  switch configuration
  case 0, 2:
    return 1;
  case 1:
    return 2;
  else
    return 3;
  end;
end;

-- sample ring one half file longer than the window
function ringSize() : 1..MAX_RING;
begin
  return SHORT_RING ? inner() : inner() + 1;
end;

function restart() : 1..3;
begin
  return (configuration = 2) ? 3 : 1;
end;

function outputs() : Count;
begin
  return (configuration = 2) ? 4 : 8;
end;

function window() : 2..2 * MAX_INNER;
begin
  return 2 * inner();
end;

-- placement in the register bank
function sampleHalf(s : Sample) : HalfFile;
begin
  return (s / HALF) % ringSize();
end;

function blockHalf(b : Block) : HalfFile;
begin
  return b % ringSize();
end;

function resultHalf(r : Block) : HalfFile;
begin
  return MAX_RING + r % RESULT_RING;
end;

-- transfer list
procedure addLoad(b : Block);
begin
  list[listSize].operation := LOAD;
  list[listSize].block := b;
  listSize := listSize + 1;
end;

procedure addSwap(mask : Mask);
begin
  list[listSize].operation := SWAP;
  list[listSize].mask := mask;
  listSize := listSize + 1;
end;

procedure addStore(r : Block);
var
  mask : Mask;
begin
  list[listSize].operation := STORE;
  list[listSize].block := r;
  listSize := listSize + 1;

  -- hand the half file back only if a later output writes it again
  if (r + RESULT_RING) * HALF < outputs() then
    for h : HalfFile do
      mask[h] := h = resultHalf(r);
    end;
    addSwap(mask);
  end;
end;

procedure buildList();
var
  mask : Mask;
  any : boolean;
  moved : boolean;
  needed : 0..MAX_BLOCKS;
  loaded : 0..MAX_BLOCKS;
  planned : Count;
  stored : 0..MAX_OUTPUTS;
begin
  listSize := 0;
  undefine list;

  -- give the result ring to the compute side
  for h : HalfFile do
    mask[h] := h >= MAX_RING;
  end;
  addSwap(mask);

  -- follow the fastest run, either loading each half file as soon as it is
  -- free and storing late, or loading only what the next output needs and
  -- storing early
  needed := ((outputs() - 1) * restart() + window() - 1) / HALF + 1;
  loaded := 0;
  planned := 0;
  stored := 0;
  moved := true;
  while moved do
    moved := false;

    -- load the half files that the trailing start has passed
    any := false;
    for h : HalfFile do
      mask[h] := false;
    end;
    while loaded < needed & loaded < planned * restart() / HALF + ringSize()
      & (eager | loaded * HALF < planned * restart() + window())
    do
      addLoad(loaded);
      mask[blockHalf(loaded)] := true;
      any := true;
      loaded := loaded + 1;
    end;
    if any then
      addSwap(mask);
      moved := true;
    end;

    -- run the outputs whose window and result half file are ready
    while planned < outputs()
      & planned * restart() + window() <= loaded * HALF
      & planned / HALF < stored + RESULT_RING
    do
      if EARLY_STORE & planned % HALF = 0 then
        addStore(planned / HALF);
        stored := stored + 1;
      end;
      planned := planned + 1;
      moved := true;
    end;

    -- store each result half file once its outputs have issued
    while (!eager | !moved) & !EARLY_STORE & stored * HALF < outputs()
      & ((stored + 1) * HALF <= planned | planned = outputs())
    do
      addStore(stored);
      stored := stored + 1;
      moved := true;
    end;
  end;

  -- load the rest in order when no run fits the ring
  while loaded < needed do
    for h : HalfFile do
      mask[h] := h = blockHalf(loaded);
    end;
    addLoad(loaded);
    addSwap(mask);
    loaded := loaded + 1;
  end;

  list[listSize].operation := FINISH;
  listSize := listSize + 1;
end;

-- transfer side helpers
function loadsBusy() : boolean;
begin
  return exists h : HalfFile do !isundefined(loading[h]) endexists;
end;

function storesBusy() : boolean;
begin
  return exists h : HalfFile do !isundefined(storing[h]) endexists;
end;

function swapReady(mask : Mask) : boolean;
begin
  return forall h : HalfFile do mask[h] -> transferOwns[h] endforall
    & (SWAP_SKIPS_LOADS | !loadsBusy())
    & (SWAP_SKIPS_STORES | !storesBusy());
end;

-- compute side helpers
function outputReady(j : Output) : boolean;
var
  start : 0..MAX_BLOCKS * HALF;
  h : HalfFile;
begin
  start := j * restart();
  for k := 0 to 2 * MAX_INNER - 1 do
    if k < window() then
      if !computeOwns[sampleHalf(start + k)] then
        return false;
      end;
    end;
  end;

  h := resultHalf(j / HALF);
  if !computeOwns[h] then
    return false;
  end;
  return NO_PENDING_CHECK | !pending[h];
end;

procedure readSample(s : Sample);
var
  position : SamplePosition;
begin
  position := s % (ringSize() * HALF);
  if !computeOwns[sampleHalf(s)] then
    error "compute side reads a half file that it does not own";
  end;
  if isundefined(bank[position]) then
    error "compute side reads an entry that was never loaded";
  end;
  if bank[position] < s then
    error "compute side reads a sample before its load";
  end;
  if bank[position] > s then
    error "compute side reads a sample overwritten by a newer lap";
  end;
end;

procedure handBack(h : HalfFile);
begin
  if !computeOwns[h] then
    error "compute side hands back a half file that it does not own";
  end;
  if returnMessage[h] then
    error "second hand-back of a half file in flight";
  end;
  computeOwns[h] := false;
  returnMessage[h] := true;
end;

-- hand back the blocks from one read position up to the next
procedure passBlocks(first : Sample; next : Sample);
begin
  for b := 0 to MAX_BLOCKS - 1 do
    if b >= first / HALF & b < next / HALF then
      handBack(blockHalf(b));
    end;
  end;
end;

-- ring release of pointer B, the trailing pointer
procedure releaseRing(j : Output);
var
  first : Sample;
  next : Sample;
begin
  first := j * restart();
  next := (j + 1) * restart();

  if BROKEN_RELEASE then
    -- hand back whatever the read position moves out of
    for k := 1 to MAX_INNER - 1 do
      if k < inner() then
        passBlocks(first + k - 1, first + k);
      end;
    end;
    if next > first + inner() - 1 then
      passBlocks(first + inner() - 1, next);
    end;
  elsif SINGLE_RELEASE then
    if next / HALF != first / HALF then
      handBack(sampleHalf(first));
    end;
  else
    passBlocks(first, next);
  end;
end;

function finished() : boolean;
begin
  return transferDone & computeDone
    & forall h : HalfFile do !swapMessage[h] & !returnMessage[h] endforall;
end;

-- start states, one for each configuration and list
ruleset c : 0..CONFIGURATIONS - 1; e : boolean do
  startstate "reset"
  begin
    configuration := c;
    eager := e;
    buildList();
    pc := 0;
    transferDone := false;
    computeDone := false;
    issued := 0;
    written := 0;
    for h : HalfFile do
      transferOwns[h] := true;
      computeOwns[h] := false;
      swapMessage[h] := false;
      returnMessage[h] := false;
      pending[h] := false;
    end;
    undefine loading;
    undefine storing;
    undefine bank;
    undefine results;
  end;
end;

-- transfer queue
rule "dispatch load"
  !transferDone & list[pc].operation = LOAD
  & transferOwns[blockHalf(list[pc].block)]
==>
var
  h : HalfFile;
begin
  h := blockHalf(list[pc].block);
  if !isundefined(loading[h]) then
    error "second load into one half file";
  end;
  loading[h] := list[pc].block;
  pc := pc + 1;
end;

rule "dispatch store"
  !transferDone & list[pc].operation = STORE
  & transferOwns[resultHalf(list[pc].block)]
==>
begin
  storing[resultHalf(list[pc].block)] := list[pc].block;
  pc := pc + 1;
end;

rule "swap"
  !transferDone & list[pc].operation = SWAP & swapReady(list[pc].mask)
==>
begin
  for h : HalfFile do
    if list[pc].mask[h] then
      if swapMessage[h] then
        error "second swap of a half file in flight";
      end;
      transferOwns[h] := false;
      swapMessage[h] := true;
    end;
  end;
  pc := pc + 1;
end;

rule "finish transfers"
  !transferDone & list[pc].operation = FINISH & !loadsBusy() & !storesBusy()
==>
begin
  transferDone := true;
end;

ruleset h : HalfFile do
  rule "load completes"
    !isundefined(loading[h])
  ==>
  var
    s : Sample;
  begin
    if !transferOwns[h] then
      error "load lands in a half file that the transfer side does not own";
    end;
    for i := 0 to HALF - 1 do
      s := loading[h] * HALF + i;
      bank[s % (ringSize() * HALF)] := s;
    end;
    undefine loading[h];
  end;

  rule "store completes"
    !isundefined(storing[h])
  ==>
  var
    m : Output;
  begin
    if !transferOwns[h] then
      error "store reads a half file that the transfer side does not own";
    end;
    for i := 0 to HALF - 1 do
      m := storing[h] * HALF + i;
      if m < outputs() then
        if isundefined(results[m % (RESULT_RING * HALF)]) then
          error "store reads a result that was never written";
        end;
        if results[m % (RESULT_RING * HALF)] != m then
          error "store reads a result of another lap";
        end;
      end;
    end;
    undefine storing[h];
  end;

  rule "hand-back arrives"
    returnMessage[h]
  ==>
  begin
    if transferOwns[h] then
      error "transfer side gets a half file that it already owns";
    end;
    transferOwns[h] := true;
    returnMessage[h] := false;
  end;

  rule "swap arrives"
    swapMessage[h]
  ==>
  begin
    if computeOwns[h] then
      error "compute side gets a half file that it already owns";
    end;
    computeOwns[h] := true;
    swapMessage[h] := false;
  end;
end;

-- macro-operation queue
rule "issue output"
  !computeDone & issued < outputs() & outputReady(issued)
==>
var
  start : 0..MAX_BLOCKS * HALF;
begin
  start := issued * restart();

  -- read pointers A and B
  for k := 0 to MAX_INNER - 1 do
    if k < inner() then
      readSample(start + window() - 1 - k);
      readSample(start + k);
    end;
  end;

  releaseRing(issued);

  -- mark a result half file that this output's write will hand back
  if (issued + 1) % HALF = 0 then
    pending[resultHalf(issued / HALF)] := true;
  end;
  issued := issued + 1;
end;

rule "write result"
  written < issued
==>
var
  h : HalfFile;
begin
  h := resultHalf(written / HALF);
  if !computeOwns[h] then
    error "result written into a half file that the compute side does not own";
  end;
  results[written % (RESULT_RING * HALF)] := written;

  if (written + 1) % HALF = 0 then
    pending[h] := false;
    handBack(h);
  end;
  written := written + 1;
end;

rule "give"
  !computeDone & issued = outputs() & written = outputs()
==>
begin
  for h : HalfFile do
    if computeOwns[h] then
      handBack(h);
    end;
  end;
  computeDone := true;
end;

-- Let the finished state idle, so that only an unfinished state with no
-- enabled rule counts as a deadlock.
rule "rest"
  finished()
==>
begin
end;

-- properties
invariant "one owner for each half file"
  forall h : HalfFile do
    (transferOwns[h] | computeOwns[h] | swapMessage[h] | returnMessage[h])
    & !(transferOwns[h] & (computeOwns[h] | swapMessage[h] | returnMessage[h]))
    & !(computeOwns[h] & (swapMessage[h] | returnMessage[h]))
    & !(swapMessage[h] & returnMessage[h])
  endforall;

liveness "all work finishes"
  finished();
