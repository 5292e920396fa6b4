-- Sample arrival model

const
  -- sizes
  WORDS : 4;
  PACKET : 2;
  BANK_WORDS : 4;
  CHANNELS : 2;
  LIST_SIZE : 5;

  -- deliberate faults
  LOAD_PASSES_ARRIVE : false;
  COUNT_FROM_START : false;

type
  Word : 0..WORDS - 1;
  Count : 0..WORDS;
  Address : 0..BANK_WORDS - 1;
  Channel : 0..CHANNELS - 1;
  ChannelSet : 0..3;
  Index : 0..LIST_SIZE - 1;
  -- FINISH is the list's END, which is a keyword here
  Operation : enum { ARRIVE, LOAD, FINISH };
  Entry : record
    operation : Operation;
    value : Count;
  end;

var
  swapped : boolean;
  list : array [Index] of Entry;

  -- link sample writer
  sent : Count;
  linkValid : boolean;
  linkWord : Word;
  writeValid : boolean;
  writeWord : Word;

  -- transfer queue and sample credit
  started : boolean;
  credit : Count;
  head : 0..LIST_SIZE;
  current : Index;
  currentValid : boolean;
  transferDone : boolean;

  -- load channels
  requesting : array [Channel] of boolean;
  address : array [Channel] of Address;
  wordsLeft : array [Channel] of 0..PACKET - 1;
  entry : array [Channel] of Index;
  reading : array [Channel] of boolean;
  readAddress : array [Channel] of Address;
  readEntry : array [Channel] of Index;

  -- bank words, each holding the number of the sample word last written
  bank : array [Address] of Word;
  resting : boolean;

-- stream order, two packets to two pairs of bank words
function wordAddress(k : Word) : Address;
var
  pair : 0..1;
begin
  pair := k / PACKET;
  if swapped then
    pair := 1 - pair;
  end;
  return pair * PACKET + k % PACKET;
end;

function bankOf(a : Address) : 0..3;
begin
  return a % 4;
end;

-- sample words taken by the ARRIVEs ahead of a list entry
function wordsTaken(i : Index) : Count;
var
  n : Count;
begin
  n := 0;
  for j : Index do
    if j < i & list[j].operation = ARRIVE then
      n := n + list[j].value;
    end;
  end;
  return n;
end;

-- last of the first n sample words that writes a bank word, WORDS if none
function lastTaken(a : Address; n : Count) : Count;
var
  last : Count;
begin
  last := WORDS;
  for k : Word do
    if k < n & wordAddress(k) = a then
      last := k;
    end;
  end;
  return last;
end;

function granted(grants : ChannelSet; c : Channel) : boolean;
var
  rest : ChannelSet;
begin
  rest := grants;
  for i := 1 to CHANNELS - 1 do
    if i <= c then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function lowestFree() : Channel;
begin
  for c : Channel do
    if !requesting[c] then
      return c;
    end;
  end;
  return CHANNELS - 1;
end;

-- one access a bank each cycle, the sample writer first
function grantsAllowed(grants : ChannelSet) : boolean;
begin
  for c : Channel do
    if granted(grants, c) then
      if !requesting[c] then
        return false;
      end;
      if linkValid then
        if bankOf(wordAddress(linkWord)) = bankOf(address[c]) then
          return false;
        end;
      end;
    end;
  end;
  if granted(grants, 0) & granted(grants, 1) then
    if bankOf(address[0]) = bankOf(address[1]) then
      return false;
    end;
  end;
  return true;
end;

function channelsIdle() : boolean;
begin
  return forall c : Channel do !requesting[c] & !reading[c] endforall;
end;

function finished() : boolean;
begin
  return transferDone & sent = WORDS & !linkValid & !writeValid;
end;

-- a bank read that an ARRIVE covers must find the taken word or a later one
function readCovered(c : Channel) : boolean;
var
  expected : Count;
begin
  if !reading[c] then
    return true;
  end;
  expected := lastTaken(readAddress[c], wordsTaken(readEntry[c]));
  if expected = WORDS then
    return true;
  end;
  if isundefined(bank[readAddress[c]]) then
    return false;
  end;
  return bank[readAddress[c]] >= expected;
end;

-- start states, one for each first ARRIVE and packet order
ruleset first : Count; order : boolean do
  startstate "reset"
  begin
    swapped := order;

    -- ARRIVE first, LOAD the first packet, ARRIVE the rest, LOAD the second
    list[0].operation := ARRIVE;
    list[0].value := first;
    list[1].operation := LOAD;
    list[1].value := wordAddress(0);
    list[2].operation := ARRIVE;
    list[2].value := WORDS - first;
    list[3].operation := LOAD;
    list[3].value := wordAddress(PACKET);
    list[4].operation := FINISH;
    list[4].value := 0;

    sent := 0;
    linkValid := false;
    writeValid := false;
    undefine linkWord;
    undefine writeWord;
    started := false;
    credit := 0;
    head := 0;
    current := 0;
    currentValid := false;
    transferDone := false;
    for c : Channel do
      requesting[c] := false;
      reading[c] := false;
    end;
    undefine address;
    undefine wordsLeft;
    undefine entry;
    undefine readAddress;
    undefine readEntry;
    undefine bank;
    resting := false;
  end;
end;

-- One clock cycle of the link and the transfer queue. The choices stand for
-- the modem's pauses, the start of the queue, the list fetch, the owner table
-- and the other sources at each bank.
ruleset go : boolean; start : boolean; ready : boolean; free : boolean;
    grants : ChannelSet do
  rule "cycle"
    !finished()
    & (go -> sent < WORDS)
    & (start -> !started)
    & grantsAllowed(grants)
  ==>
  var
    finish : boolean;
    dispatch : boolean;
    left : Count;
    target : Channel;
  begin
    -- decide the current descriptor
    finish := false;
    dispatch := false;
    left := credit;
    if currentValid & !transferDone then
      switch list[current].operation
      case ARRIVE:
        if credit >= list[current].value then
          left := credit - list[current].value;
          finish := true;
        end;
        finish := finish | LOAD_PASSES_ARRIVE;
      case LOAD:
        dispatch := free & exists c : Channel do !requesting[c] endexists;
        finish := dispatch;
      case FINISH:
        if channelsIdle() then
          transferDone := true;
        end;
      end;
    end;

    -- pick the lowest free channel before the grants change it
    if dispatch then
      target := lowestFree();
    end;

    -- step the granted requests, whose bank reads follow next cycle
    for c : Channel do
      if granted(grants, c) then
        reading[c] := true;
        readAddress[c] := address[c];
        readEntry[c] := entry[c];
        if wordsLeft[c] = 0 then
          requesting[c] := false;
          undefine address[c];
          undefine wordsLeft[c];
          undefine entry[c];
        else
          address[c] := address[c] + 1;
          wordsLeft[c] := wordsLeft[c] - 1;
        end;
      else
        reading[c] := false;
        undefine readAddress[c];
        undefine readEntry[c];
      end;
    end;

    -- start the chosen channel
    if dispatch then
      requesting[target] := true;
      address[target] := list[current].value;
      wordsLeft[target] := PACKET - 1;
      entry[target] := current;
    end;

    -- take the next descriptor when the current one finishes
    if started & (!currentValid | finish) & ready & head < LIST_SIZE then
      current := head;
      head := head + 1;
      currentValid := true;
    elsif finish then
      currentValid := false;
    end;

    -- write last cycle's sample word into its bank word
    if writeValid then
      bank[wordAddress(writeWord)] := writeWord;
    end;

    -- accept the start, which fetches from the top of the list next cycle
    if start then
      started := true;
    end;

    -- Credit the word a cycle before its bank write, as the RTL does. Only the
    -- length of the load path behind an ARRIVE covers the gap.
    if COUNT_FROM_START & start then
      credit := 0;
    elsif linkValid then
      credit := left + 1;
    else
      credit := left;
    end;

    -- pass the word on to its bank write
    writeValid := linkValid;
    if linkValid then
      writeWord := linkWord;
    else
      undefine writeWord;
    end;

    -- take the next sample word from the modem, or pause
    linkValid := go;
    if go then
      linkWord := sent;
      sent := sent + 1;
    else
      undefine linkWord;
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
invariant "a load behind an ARRIVE reads every taken word as written"
  forall c : Channel do readCovered(c) endforall;

liveness "all work finishes"
  finished();
