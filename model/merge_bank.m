-- SIZES AND SWITCHES

const
  LANES: 2;
  BANKS: 2;
  WORDS: 2;
  ENTRIES: 2;
  MODULUS: 4;        -- sums are kept modulo 4, enough to see one lost or doubled merge of 1 or 2 requests
  STALL_LIMIT: 3;
  WAIT_LIMIT: 4;
  FAULT: 0;          -- 1: a bank with room takes requests in a stall (R1), 2: merging in the write cycle (R2),
                     -- 3: no merging into an entry in its read cycle, 4: as 3, and an entry can be selected as
                     -- it is allocated, 5: merging in the cycle after the read, after the sums are taken

type
  lane_index: 0..LANES-1;
  bank_index: 0..BANKS-1;
  word_index: 0..WORDS-1;
  entry_index: 0..ENTRIES-1;
  entry_count: 0..ENTRIES;
  request_count: 0..LANES;
  residue: 0..MODULUS-1;
  phase_count: 0..3;
  choice: 0..BANKS*WORDS;

  -- READ is the cycle with the read address at the SRAM, CAPTURE the cycle after it, at whose end the
  -- read data and the partial sum are registered, WRITE the cycle in which the write data is presented
  stage_type: enum { FREE, WAITING, READ, CAPTURE, WRITE };

  request: record
    valid: boolean;
    bank: bank_index;
    word: word_index;
  end;

  entry: record
    stage: stage_type;
    word: word_index;
    partial: residue;
    captured: residue;    -- partial sum registered by the bank at the end of CAPTURE
    stale: residue;       -- writes to the same word that landed after this entry's read
    wait: 0..WAIT_LIMIT;
  end;

  buffer: record
    slot: array [entry_index] of entry;
    head: entry_index;
    count: entry_count;
    outstanding: array [word_index] of residue;   -- sum issued by the lanes minus sum in the SRAM
  end;

var
  lane: array [lane_index] of request;
  bank: array [bank_index] of buffer;
  phase: phase_count;
  stall_cycles: 0..STALL_LIMIT;

-- DECISION LOGIC

function requested(b: bank_index; w: word_index): request_count;
var n: request_count;
begin
  n := 0;
  for l: lane_index do
    if lane[l].valid then
      if lane[l].bank = b & lane[l].word = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function mergeable(s: stage_type): boolean;
begin
  return s = WAITING | (s = READ & FAULT != 3 & FAULT != 4) | (FAULT = 5 & s = CAPTURE) | (FAULT = 2 & s = WRITE);
end;

-- returns ENTRIES when the word has no entry that can merge
function owner(b: bank_index; w: word_index): entry_count;
begin
  for e: entry_index do
    if mergeable(bank[b].slot[e].stage) then
      if bank[b].slot[e].word = w then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function new_words(b: bank_index): 0..WORDS;
var n: 0..WORDS;
begin
  n := 0;
  for w: word_index do
    if requested(b, w) > 0 & owner(b, w) = ENTRIES then
      n := n + 1;
    end;
  end;
  return n;
end;

function full(b: bank_index): boolean;
begin
  return new_words(b) > ENTRIES - bank[b].count;
end;

function stall(): boolean;
begin
  return exists b: bank_index do full(b) endexists;
end;

-- oldest waiting entry, or ENTRIES
function oldest_waiting(b: bank_index): entry_count;
var e: entry_index;
begin
  for i: 0..ENTRIES-1 do
    if i < bank[b].count then
      e := (bank[b].head + i) % ENTRIES;
      if bank[b].slot[e].stage = WAITING then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function pending(b: bank_index; w: word_index): residue;
var sum: residue;
begin
  sum := 0;
  for e: entry_index do
    if bank[b].slot[e].stage != FREE then
      if bank[b].slot[e].word = w then
        sum := (sum + bank[b].slot[e].partial) % MODULUS;
      end;
    end;
  end;
  return sum;
end;

function open_entries(b: bank_index; w: word_index): entry_count;
var n: entry_count;
begin
  n := 0;
  for e: entry_index do
    if bank[b].slot[e].stage = WAITING | bank[b].slot[e].stage = READ then
      if bank[b].slot[e].word = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function live_entries(b: bank_index): entry_count;
var n: entry_count;
begin
  n := 0;
  for e: entry_index do
    if bank[b].slot[e].stage != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function accesses(b: bank_index): entry_count;
var n: entry_count;
begin
  n := 0;
  for e: entry_index do
    if bank[b].slot[e].stage = READ | bank[b].slot[e].stage = WRITE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure release(var slot: entry);
begin
  slot.stage := FREE;
  undefine slot.word;
  undefine slot.partial;
  undefine slot.captured;
  undefine slot.stale;
  undefine slot.wait;
end;

-- ONE CLOCK CYCLE

procedure clock_bank(b: bank_index; stalled: boolean; next_phase: phase_count);
var
  target: array [word_index] of entry_count;
  amount: array [word_index] of request_count;
  take: boolean;
  selected: entry_count;
  written: entry_count;
  tail: entry_index;
  w: word_index;
begin
  -- everything below is decided from this cycle's registered state
  take := !stalled | (FAULT = 1 & !full(b));
  for v: word_index do
    amount[v] := requested(b, v);
    target[v] := owner(b, v);
  end;
  selected := ENTRIES;
  if next_phase <= 1 then
    selected := oldest_waiting(b);
  end;

  -- write lands and the entry is freed
  written := ENTRIES;
  for e: entry_index do
    if bank[b].slot[e].stage = WRITE then
      w := bank[b].slot[e].word;
      assert bank[b].slot[e].stale = 0 "read-after-write order";
      assert e = bank[b].head "entries free in allocation order";
      bank[b].outstanding[w] := (bank[b].outstanding[w] + MODULUS - bank[b].slot[e].captured + bank[b].slot[e].stale) % MODULUS;
      for f: entry_index do
        if f != e & bank[b].slot[f].stage = CAPTURE then
          if bank[b].slot[f].word = w then
            bank[b].slot[f].stale := (bank[b].slot[f].stale + bank[b].slot[e].captured) % MODULUS;
          end;
        end;
      end;
      release(bank[b].slot[e]);
      written := e;
      bank[b].head := (bank[b].head + 1) % ENTRIES;
      bank[b].count := bank[b].count - 1;
    end;
  end;

  -- read pipeline
  for e: entry_index do
    switch bank[b].slot[e].stage
    case CAPTURE:
      bank[b].slot[e].stage := WRITE;
      bank[b].slot[e].captured := bank[b].slot[e].partial;
    case READ:
      bank[b].slot[e].stage := CAPTURE;
    case WAITING:
      assert bank[b].slot[e].wait < WAIT_LIMIT "entry waits too long";
      bank[b].slot[e].wait := bank[b].slot[e].wait + 1;
    else
    end;
  end;
  if selected != ENTRIES then
    bank[b].slot[selected].stage := READ;
    undefine bank[b].slot[selected].wait;
  end;

  -- merge and allocate
  if take then
    for v: word_index do
      if amount[v] > 0 then
        if target[v] = ENTRIES then
          tail := (bank[b].head + bank[b].count) % ENTRIES;
          assert bank[b].count < ENTRIES & bank[b].slot[tail].stage = FREE "allocation into a full buffer";
          bank[b].slot[tail].stage := WAITING;
          bank[b].slot[tail].word := v;
          bank[b].slot[tail].partial := amount[v] % MODULUS;
          undefine bank[b].slot[tail].captured;
          bank[b].slot[tail].stale := 0;
          bank[b].slot[tail].wait := 0;
          bank[b].count := bank[b].count + 1;
        elsif target[v] != written then
          bank[b].slot[target[v]].partial := (bank[b].slot[target[v]].partial + amount[v]) % MODULUS;
        end;
      end;
    end;
  end;

  -- selection bypass of fault 4
  if FAULT = 4 & selected = ENTRIES & next_phase <= 1 then
    selected := oldest_waiting(b);
    if selected != ENTRIES then
      bank[b].slot[selected].stage := READ;
      undefine bank[b].slot[selected].wait;
    end;
  end;

  -- lanes retire their requests only in a cycle without stall
  if !stalled then
    for v: word_index do
      bank[b].outstanding[v] := (bank[b].outstanding[v] + amount[v]) % MODULUS;
    end;
  end;
end;

procedure load_lane(l: lane_index; c: choice);
begin
  if c = 0 then
    lane[l].valid := false;
    undefine lane[l].bank;
    undefine lane[l].word;
  else
    lane[l].valid := true;
    lane[l].bank := (c - 1) / WORDS;
    lane[l].word := (c - 1) % WORDS;
  end;
end;

-- The merge logic sees only the set of requests, not which lane made them, so the two
-- lane registers are kept in order (c0 <= c1). In a stall the lane registers hold and
-- one rule is enough.
ruleset c0: choice; c1: choice do
  rule "clock"
    c0 <= c1 & (c1 = 0 | !stall())
  ==>
    var stalled: boolean;
    var next_phase: phase_count;
  begin
    stalled := stall();
    next_phase := (phase + 1) % 4;

    for b: bank_index do
      clock_bank(b, stalled, next_phase);
    end;

    if stalled then
      assert stall_cycles < STALL_LIMIT "stall does not end";
      stall_cycles := stall_cycles + 1;
    else
      stall_cycles := 0;
      load_lane(0, c0);
      load_lane(1, c1);
    end;
    phase := next_phase;
  end;
end;

-- RESET

startstate "reset"
begin
  for l: lane_index do
    lane[l].valid := false;
    undefine lane[l].bank;
    undefine lane[l].word;
  end;
  for b: bank_index do
    for e: entry_index do
      release(bank[b].slot[e]);
    end;
    bank[b].head := 0;
    bank[b].count := 0;
    for w: word_index do
      bank[b].outstanding[w] := 0;
    end;
  end;
  phase := 0;
  stall_cycles := 0;
end;

-- PROPERTIES

invariant "one entry per word that can merge"
  forall b: bank_index do forall w: word_index do
    open_entries(b, w) <= 1
  endforall endforall;

invariant "no update lost or doubled"
  forall b: bank_index do forall w: word_index do
    bank[b].outstanding[w] = pending(b, w)
  endforall endforall;

invariant "one SRAM access a bank and cycle"
  forall b: bank_index do
    accesses(b) <= 1
  endforall;

invariant "count matches the live entries"
  forall b: bank_index do
    bank[b].count = live_entries(b)
  endforall;
