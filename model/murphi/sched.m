-- Chunk scheduler, one rule a core cycle

const
  N: 5;
  W: 2;
  SLOTS: 8;
  REDUCE_BANKS: 2;
  RESULT_BANKS: 4;

  -- 1 sends GATHER packets on P6 in schedule order, 0 lets LAST start its own at once
  GATHER_ORDER: 1;
  -- 1 counts P6 transmit as a reader of a LAST chunk's result bank
  P6_READER: 1;
  -- 1 hands out result banks in schedule order, 0 to any chunk that asks
  POOL_ORDER: 1;
  -- 1 lets an entry be MIDDLE, 0 reads only SINGLE, FIRST and LAST
  MIDDLE_ENTRIES: 1;
  -- 1 adds the claim that the table never holds SLOTS chunks, which a run
  -- expected to fail uses to show that the table fills
  NEVER_FULL: 0;

type
  chunk_t: 0..N-1;
  count_t: 0..N;
  word_t: 0..W-1;
  words_t: 0..W;
  slot_t: 0..SLOTS-1;
  role_t: enum { SINGLE, FIRST, MIDDLE, LAST };
  rbank_t: 0..REDUCE_BANKS-1;
  xbank_t: 0..RESULT_BANKS-1;

  entry_t: record
    role: role_t;
    local: words_t;
    reduce: words_t;
    gather: words_t;
    cast: words_t;
    rbank: rbank_t;
    xbank: xbank_t;
    has_xbank: boolean;
  end;

  -- what a bank word holds: the chunk and whether it is the global sum
  word_data_t: record
    chunk: chunk_t;
    global: boolean;
  end;

  bank_t: record
    owner: chunk_t;
    readers: 0..2;
    data: array [word_t] of word_data_t;
  end;

var
  entry: array [slot_t] of entry_t;

  -- phase pointers in schedule order
  read_next: count_t;
  local_at: count_t;
  reduce_at: count_t;
  gather_at: count_t;
  cast_at: count_t;
  retired: count_t;

  reduce_bank: array [rbank_t] of bank_t;
  result_bank: array [xbank_t] of bank_t;

  -- P6 GATHER stream as the upstream package sees it
  p6_busy: boolean;
  p6_chunk: chunk_t;
  p6_word: words_t;
  p6_next: count_t;
  finished: boolean;

function slot(c: count_t): slot_t;
begin
  return c % SLOTS;
end;

function bank_free(b: bank_t): boolean;
begin
  return isundefined(b.owner);
end;

procedure claim(var b: bank_t; c: chunk_t; readers: 0..2);
begin
  assert bank_free(b) "bank claimed before it was freed";
  b.owner := c;
  b.readers := readers;
end;

procedure write_word(var b: bank_t; c: chunk_t; w: word_t; global: boolean);
begin
  assert !isundefined(b.owner) & b.owner = c "bank written for a chunk that does not own it";
  assert isundefined(b.data[w].chunk) "bank word written twice";
  b.data[w].chunk := c;
  b.data[w].global := global;
end;

procedure read_word(var b: bank_t; c: chunk_t; w: word_t; global: boolean; last_read: boolean);
begin
  assert !isundefined(b.owner) & b.owner = c "bank read by a chunk that does not own it";
  assert !isundefined(b.data[w].chunk) "bank word read before it was written";
  assert b.data[w].chunk = c & b.data[w].global = global "bank word holds other data";
  if last_read then
    assert b.readers > 0 "reader count underflow";
    b.readers := b.readers - 1;
    if b.readers = 0 then
      undefine b;
    end;
  end;
end;

function written(c: count_t; w: word_t): boolean;
begin
  if !entry[slot(c)].has_xbank then
    return false;
  end;
  return !isundefined(result_bank[entry[slot(c)].xbank].data[w].chunk);
end;

-- the oldest chunk in flight that has no result bank yet
function pool_turn(): count_t;
begin
  for k: chunk_t do
    if k >= retired & k < read_next then
      if !entry[slot(k)].has_xbank then
        return k;
      end;
    end;
  end;
  return read_next;
end;

-- the lowest free result bank to the chunk whose turn it is, one grant a cycle
procedure claim_result(c: chunk_t; readers: 0..2; var granted: boolean);
var
  found: boolean;
  xb: xbank_t;
begin
  if !granted & (POOL_ORDER = 0 | c = pool_turn()) then
    found := false;
    for b: xbank_t do
      if !found & bank_free(result_bank[b]) then
        found := true;
        xb := b;
      end;
    end;
    if found then
      claim(result_bank[xb], c, readers);
      entry[slot(c)].xbank := xb;
      entry[slot(c)].has_xbank := true;
      granted := true;
    end;
  end;
end;

-- Banks of a set are identical, so a cycle that claims, frees or retires ends
-- with the banks renumbered in the schedule order of their owners, and states
-- that differ only in bank numbers are stored once. A freed bank that an entry
-- still names comes next, so the renumbering stays a permutation.
procedure renumber_banks();
var
  result_map: array [xbank_t] of xbank_t;
  result_copy: array [xbank_t] of bank_t;
  reduce_map: array [rbank_t] of rbank_t;
  reduce_copy: array [rbank_t] of bank_t;
  next_result: 0..RESULT_BANKS;
  next_reduce: 0..REDUCE_BANKS;
  s: slot_t;
begin
  undefine result_map;
  undefine reduce_map;
  next_result := 0;
  next_reduce := 0;

  -- banks held, oldest owner first
  for k: chunk_t do
    if k >= retired & k < read_next then
      s := slot(k);
      if entry[s].has_xbank then
        if !isundefined(result_bank[entry[s].xbank].owner) then
          if result_bank[entry[s].xbank].owner = k then
            result_map[entry[s].xbank] := next_result;
            next_result := next_result + 1;
          end;
        end;
      end;
      if !isundefined(entry[s].rbank) then
        reduce_map[entry[s].rbank] := next_reduce;
        next_reduce := next_reduce + 1;
      end;
    end;
  end;

  -- freed banks that an entry still names, then the rest
  for k: chunk_t do
    if k >= retired & k < read_next then
      s := slot(k);
      if entry[s].has_xbank then
        if isundefined(result_map[entry[s].xbank]) then
          result_map[entry[s].xbank] := next_result;
          next_result := next_result + 1;
        end;
      end;
    end;
  end;
  for b: xbank_t do
    if isundefined(result_map[b]) then
      result_map[b] := next_result;
      next_result := next_result + 1;
    end;
  end;
  for b: rbank_t do
    if isundefined(reduce_map[b]) then
      reduce_map[b] := next_reduce;
      next_reduce := next_reduce + 1;
    end;
  end;

  -- move the banks and the entries' bank numbers
  for b: xbank_t do
    result_copy[result_map[b]] := result_bank[b];
  end;
  result_bank := result_copy;
  for b: rbank_t do
    reduce_copy[reduce_map[b]] := reduce_bank[b];
  end;
  reduce_bank := reduce_copy;
  for k: chunk_t do
    if k >= retired & k < read_next then
      s := slot(k);
      if entry[s].has_xbank then
        entry[s].xbank := result_map[entry[s].xbank];
      end;
      if !isundefined(entry[s].rbank) then
        entry[s].rbank := reduce_map[entry[s].rbank];
      end;
    end;
  end;
end;

-- whether chunk c is in flight with role r
function role_is(c: count_t; r: role_t): boolean;
begin
  if c >= read_next then
    return false;
  end;
  return entry[slot(c)].role = r;
end;

function uses_p6_gather(r: role_t): boolean;
begin
  return r = MIDDLE | r = LAST;
end;

-- one GATHER word leaves P6
procedure p6_send(c: chunk_t; w: word_t);
begin
  if p6_busy then
    assert p6_chunk = c "two GATHER packets interleaved on P6";
  else
    assert w = 0 "GATHER packet starts in the middle";
    for k: chunk_t do
      if k >= p6_next & k < c & k >= retired then
        assert !uses_p6_gather(entry[slot(k)].role) "GATHER packets leave P6 out of schedule order";
      end;
    end;
    p6_busy := true;
    p6_chunk := c;
    p6_word := 0;
  end;
  assert w = p6_word "GATHER word out of order";
  if w = W - 1 then
    p6_busy := false;
    undefine p6_chunk;
    p6_word := 0;
    p6_next := c + 1;
  else
    p6_word := w + 1;
  end;
end;

-- the LAST chunk whose gather P6 may carry now
function early_gather(): count_t;
begin
  for k: chunk_t do
    if k >= gather_at & k < read_next then
      if entry[slot(k)].role = LAST & entry[slot(k)].gather < W
         & entry[slot(k)].has_xbank & (!p6_busy | p6_chunk = k) then
        return k;
      end;
    end;
  end;
  return N;
end;

startstate
begin
  for s: slot_t do
    undefine entry[s];
  end;
  read_next := 0;
  local_at := 0;
  reduce_at := 0;
  gather_at := 0;
  cast_at := 0;
  retired := 0;
  for b: rbank_t do
    undefine reduce_bank[b];
  end;
  for b: xbank_t do
    undefine result_bank[b];
  end;
  p6_busy := false;
  undefine p6_chunk;
  p6_word := 0;
  p6_next := 0;
  finished := false;
end;

-- schedule entry read as the chunk enters local reduce
ruleset r: role_t do
  rule "read schedule entry"
    read_next < N & read_next = local_at & read_next - retired < SLOTS
    & (r != MIDDLE | MIDDLE_ENTRIES = 1)
  ==>
  begin
    assert isundefined(entry[slot(read_next)].role) "entry read into a slot still in use";
    entry[slot(read_next)].role := r;
    entry[slot(read_next)].local := 0;
    entry[slot(read_next)].reduce := 0;
    entry[slot(read_next)].gather := 0;
    entry[slot(read_next)].cast := 0;
    entry[slot(read_next)].has_xbank := false;
    read_next := read_next + 1;
  end;
end;

-- one core cycle
-- ring_step stands for the upstream REDUCE word and P7's credit that the reduce
-- lap's one chunk needs, since only one chunk is on that lap at a time.
-- An input that no phase can take in this state is held low, because setting
-- it would only repeat the next state that the input low gives.
ruleset die: boolean; ring_step: boolean; down: boolean; p6_ready: boolean; cast_ready: boolean do
  rule "core cycle"
    retired < N
    & (!die | local_at < read_next)
    & (!ring_step | (reduce_at < read_next & !role_is(reduce_at, SINGLE)))
    & (!down | role_is(gather_at, FIRST) | role_is(gather_at, MIDDLE))
    & (!p6_ready | GATHER_ORDER = 0 | role_is(gather_at, MIDDLE) | role_is(gather_at, LAST))
    & (!cast_ready | cast_at < read_next)
  ==>
  var
    c: count_t;
    s: slot_t;
    w: word_t;
    p6_used: boolean;
    found: boolean;
    rb: rbank_t;
    granted: boolean;
    banks_changed: boolean;
  begin
    p6_used := false;
    granted := false;
    banks_changed := false;

    -- multicast reads the result bank
    c := cast_at;
    if c < read_next then
      s := slot(c);
      if entry[s].cast < W then
        w := entry[s].cast;
        if cast_ready & written(c, w) then
          read_word(result_bank[entry[s].xbank], c, w, true, w = W - 1);
          banks_changed := banks_changed | (w = W - 1);
          entry[s].cast := w + 1;
          if w = W - 1 then
            cast_at := cast_at + 1;
          end;
        end;
      end;
    end;

    -- gather lap
    c := gather_at;
    if c < reduce_at | (c = reduce_at & c < read_next & entry[slot(c)].role != SINGLE) then
      s := slot(c);
      switch entry[s].role
      case SINGLE:
        gather_at := gather_at + 1;
      case FIRST, MIDDLE:
        if !entry[s].has_xbank & (c < reduce_at | entry[s].reduce > 0) then
          claim_result(c, 1, granted);
        end;
        w := entry[s].gather;
        if entry[s].has_xbank & down & entry[s].reduce > w
           & (entry[s].role = FIRST | (p6_ready & !p6_used)) then
          write_word(result_bank[entry[s].xbank], c, w, true);
          if entry[s].role = MIDDLE then
            p6_send(c, w);
            p6_used := true;
          end;
          entry[s].gather := w + 1;
          if w = W - 1 then
            gather_at := gather_at + 1;
          end;
        end;
      case LAST:
        if GATHER_ORDER = 1 & entry[s].gather < W then
          w := entry[s].gather;
          if entry[s].has_xbank & p6_ready & !p6_used & written(c, w) then
            read_word(result_bank[entry[s].xbank], c, w, true, P6_READER = 1 & w = W - 1);
            banks_changed := banks_changed | (w = W - 1);
            p6_send(c, w);
            p6_used := true;
            entry[s].gather := w + 1;
          end;
        end;
        if entry[s].gather = W then
          gather_at := gather_at + 1;
        end;
      end;
    end;

    -- without the order rule a LAST package starts its GATHER as soon as it has the sum
    if GATHER_ORDER = 0 & p6_ready & !p6_used then
      c := early_gather();
      if c < N then
        s := slot(c);
        w := entry[s].gather;
        if written(c, w) then
          read_word(result_bank[entry[s].xbank], c, w, true, P6_READER = 1 & w = W - 1);
          banks_changed := banks_changed | (w = W - 1);
          p6_send(c, w);
          p6_used := true;
          entry[s].gather := w + 1;
        end;
      end;
    end;

    -- reduce lap
    c := reduce_at;
    if c < read_next then
      s := slot(c);
      w := entry[s].reduce;
      switch entry[s].role
      case SINGLE:
        if entry[s].local = W then
          reduce_at := reduce_at + 1;
        end;
      case FIRST, MIDDLE:
        if entry[s].local > w & ring_step then
          read_word(reduce_bank[entry[s].rbank], c, w, false, w = W - 1);
          banks_changed := banks_changed | (w = W - 1);
          if w = W - 1 then
            undefine entry[s].rbank;
            reduce_at := reduce_at + 1;
          end;
          entry[s].reduce := w + 1;
        end;
      case LAST:
        if !entry[s].has_xbank then
          claim_result(c, 1 + P6_READER, granted);
        end;
        if entry[s].has_xbank & entry[s].local > w & ring_step then
          read_word(reduce_bank[entry[s].rbank], c, w, false, w = W - 1);
          banks_changed := banks_changed | (w = W - 1);
          write_word(result_bank[entry[s].xbank], c, w, true);
          if w = W - 1 then
            undefine entry[s].rbank;
            reduce_at := reduce_at + 1;
          end;
          entry[s].reduce := w + 1;
        end;
      end;
    end;

    -- local reduce from P5
    c := local_at;
    if c < read_next then
      s := slot(c);
      if entry[s].role = SINGLE then
        if !entry[s].has_xbank then
          claim_result(c, 1, granted);
        end;
        if entry[s].has_xbank & die then
          w := entry[s].local;
          write_word(result_bank[entry[s].xbank], c, w, true);
          entry[s].local := w + 1;
          if w = W - 1 then
            local_at := local_at + 1;
          end;
        end;
      else
        if entry[s].local = 0 & isundefined(entry[s].rbank) then
          found := false;
          for b: rbank_t do
            if !found & bank_free(reduce_bank[b]) then
              found := true;
              rb := b;
            end;
          end;
          if found then
            claim(reduce_bank[rb], c, 1);
            banks_changed := true;
            entry[s].rbank := rb;
          end;
        end;
        if !isundefined(entry[s].rbank) & die then
          w := entry[s].local;
          write_word(reduce_bank[entry[s].rbank], c, w, false);
          entry[s].local := w + 1;
          if w = W - 1 then
            local_at := local_at + 1;
          end;
        end;
      end;
    end;

    -- retirement, the last reader has freed the result bank
    c := retired;
    if c < cast_at & c < gather_at then
      s := slot(c);
      if entry[s].cast = W then
        undefine entry[s];
        retired := retired + 1;
        banks_changed := true;
      end;
    end;

    if banks_changed | granted then
      renumber_banks();
    end;
  end;
end;

-- pointers and word counts only grow, so a state in which no input moves
-- anything is a deadlock unless the schedule has finished
rule "schedule finished"
  retired = N
==>
begin
  finished := !finished;
end;

invariant "phases stay in schedule order"
  retired <= cast_at & cast_at <= read_next & gather_at <= reduce_at
  & reduce_at <= local_at & local_at <= read_next & read_next - retired <= SLOTS;

invariant "entry table never full"
  NEVER_FULL = 0 | read_next - retired < SLOTS;
