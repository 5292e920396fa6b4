-- Macro-operation pipeline model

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
  MIN_DELAY : 1;
  MAX_DELAY : 4;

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
  Stage : 1..MAX_DELAY + 1;
  Index : 0..LIST_SIZE - 1;
  Subset : 0..63;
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
  delay : MIN_DELAY..MAX_DELAY;
  list : array [Index] of Entry;
  listSize : 0..LIST_SIZE;

  -- owner table, true where the transfer side owns the half file
  transferOwns : Mask;

  -- transfer side
  pc : Index;
  loading : array [HalfFile] of Block;
  storing : array [HalfFile] of Block;
  transferDone : boolean;

  -- compute side
  issued : Count;
  iteration : 0..MAX_INNER - 1;
  pending : Mask;
  stages : array [Stage] of Output;
  computeDone : boolean;
  resting : boolean;

  -- register bank contents
  bank : array [SamplePosition] of Sample;
  results : array [ResultPosition] of Output;

  -- changes to the owner table in the current cycle
  toCompute : Mask;
  toTransfer : Mask;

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
function bit(value : Subset; h : HalfFile) : boolean;
var
  rest : Subset;
begin
  rest := value;
  for i := 1 to HALF_FILES - 1 do
    if i <= h then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function busy(h : HalfFile) : boolean;
begin
  return !isundefined(loading[h]) | !isundefined(storing[h]);
end;

-- check that every load, or every store, in flight completes in this cycle
function loadsDone(finishing : Subset) : boolean;
begin
  return forall h : HalfFile do
    !isundefined(loading[h]) -> bit(finishing, h)
  endforall;
end;

function storesDone(finishing : Subset) : boolean;
begin
  return forall h : HalfFile do
    !isundefined(storing[h]) -> bit(finishing, h)
  endforall;
end;

function headReady(finishing : Subset) : boolean;
begin
  switch list[pc].operation
  case LOAD:
    return transferOwns[blockHalf(list[pc].block)];
  case STORE:
    return transferOwns[resultHalf(list[pc].block)];
  case SWAP:
    return forall h : HalfFile do list[pc].mask[h] -> transferOwns[h] endforall
      & (SWAP_SKIPS_LOADS | loadsDone(finishing))
      & (SWAP_SKIPS_STORES | storesDone(finishing));
  case FINISH:
    return loadsDone(finishing) & storesDone(finishing);
  end;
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
      if transferOwns[sampleHalf(start + k)] then
        return false;
      end;
    end;
  end;

  h := resultHalf(j / HALF);
  if transferOwns[h] then
    return false;
  end;
  return NO_PENDING_CHECK | !pending[h];
end;

procedure readSample(s : Sample);
var
  position : SamplePosition;
begin
  position := s % (ringSize() * HALF);
  if transferOwns[sampleHalf(s)] then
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
  if transferOwns[h] then
    error "compute side hands back a half file that it does not own";
  end;
  if toTransfer[h] then
    error "compute side hands back one half file twice in a cycle";
  end;
  toTransfer[h] := true;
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
  return transferDone & computeDone;
end;

-- start states, one for each configuration, list and store delay
ruleset c : 0..CONFIGURATIONS - 1; e : boolean; d : MIN_DELAY..MAX_DELAY do
  startstate "reset"
  begin
    configuration := c;
    eager := e;
    delay := d;
    buildList();
    pc := 0;
    transferDone := false;
    computeDone := false;
    resting := false;
    issued := 0;
    iteration := 0;
    for h : HalfFile do
      transferOwns[h] := true;
      pending[h] := false;
      toCompute[h] := false;
      toTransfer[h] := false;
    end;
    undefine loading;
    undefine storing;
    undefine stages;
    undefine bank;
    undefine results;
  end;
end;

-- one clock cycle of both queues
ruleset go : boolean; finishing : Subset do
  rule "cycle"
    !finished()
    & forall h : HalfFile do bit(finishing, h) -> busy(h) endforall
    & (go -> !transferDone & headReady(finishing))
  ==>
  var
    give : boolean;
    start : 0..MAX_BLOCKS * HALF;
    k : 0..MAX_INNER - 1;
    newest : Output;
    written : Output;
    write : boolean;
    s : Sample;
    m : Output;
    loaded : Mask;
    clearPending : Mask;
    setPending : Mask;
  begin
    for h : HalfFile do
      toCompute[h] := false;
      toTransfer[h] := false;
      loaded[h] := false;
      clearPending[h] := false;
      setPending[h] := false;
    end;
    undefine newest;

    -- run GIVE once every result is written
    give := !computeDone & issued = outputs()
      & forall i : Stage do isundefined(stages[i]) endforall;

    -- complete transfers
    for h : HalfFile do
      if bit(finishing, h) & !isundefined(loading[h]) then
        if !transferOwns[h] then
          error "load lands in a half file that the transfer side does not own";
        end;
        loaded[h] := true;
      end;
      if bit(finishing, h) & !isundefined(storing[h]) then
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
      end;
    end;

    -- issue one iteration unless the output's half files are missing
    if !computeDone & issued < outputs()
      & (iteration > 0 | outputReady(issued))
    then
      start := issued * restart();
      k := iteration;
      readSample(start + window() - 1 - k);
      readSample(start + k);

      if BROKEN_RELEASE & k > 0 then
        passBlocks(start + k - 1, start + k);
      end;

      if k = inner() - 1 then
        releaseRing(issued);
        if (issued + 1) % HALF = 0 then
          setPending[resultHalf(issued / HALF)] := true;
        end;
        newest := issued;
        issued := issued + 1;
        iteration := 0;
      else
        iteration := iteration + 1;
      end;
    end;

    -- write the result at the end of the store stage
    write := !isundefined(stages[delay + 1]);
    if write then
      written := stages[delay + 1];
      if transferOwns[resultHalf(written / HALF)] then
        error "result written into a half file that the compute side does not own";
      end;
      if (written + 1) % HALF = 0 then
        clearPending[resultHalf(written / HALF)] := true;
        handBack(resultHalf(written / HALF));
      end;
    end;

    if give then
      for h : HalfFile do
        if !transferOwns[h] then
          handBack(h);
        end;
      end;
      computeDone := true;
    end;

    -- dispatch the head of the transfer list
    if go then
      switch list[pc].operation
      case LOAD:
        if busy(blockHalf(list[pc].block)) then
          error "second transfer into one half file";
        end;
        loading[blockHalf(list[pc].block)] := list[pc].block;
        pc := pc + 1;
      case STORE:
        storing[resultHalf(list[pc].block)] := list[pc].block;
        pc := pc + 1;
      case SWAP:
        for h : HalfFile do
          toCompute[h] := list[pc].mask[h];
        end;
        pc := pc + 1;
      case FINISH:
        transferDone := true;
      end;
    end;

    -- write the register bank at the end of the cycle
    for h : HalfFile do
      if loaded[h] then
        for i := 0 to HALF - 1 do
          s := loading[h] * HALF + i;
          bank[s % (ringSize() * HALF)] := s;
        end;
        undefine loading[h];
      end;
      if bit(finishing, h) & !isundefined(storing[h]) then
        undefine storing[h];
      end;
    end;
    if write then
      results[written % (RESULT_RING * HALF)] := written;
    end;

    -- shift the store pipeline
    for i := MAX_DELAY + 1 to 2 by -1 do
      if i > delay + 1 | isundefined(stages[i - 1]) then
        undefine stages[i];
      else
        stages[i] := stages[i - 1];
      end;
    end;
    if isundefined(newest) then
      undefine stages[1];
    else
      stages[1] := newest;
    end;

    -- update the owner table and the pending hand-backs
    for h : HalfFile do
      if toCompute[h] & toTransfer[h] then
        error "both sides change the owner of one half file in a cycle";
      end;
      if toCompute[h] then
        transferOwns[h] := false;
      end;
      if toTransfer[h] then
        transferOwns[h] := true;
      end;
      if clearPending[h] then
        pending[h] := false;
      end;
      if setPending[h] then
        pending[h] := true;
      end;
      toCompute[h] := false;
      toTransfer[h] := false;
    end;
  end;
end;

-- Toggle a bit once finished, because a finished state that only repeated
-- itself would count as a deadlock.
rule "rest"
  finished()
==>
begin
  resting := !resting;
end;

-- properties
liveness "all work finishes"
  finished();
