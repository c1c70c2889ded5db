-- REDUCE and GATHER between a FIRST and a LAST package

const
  N: 3;
  W: 2;
  DEPTH: 2;
  POOL: 2;
  REDUCE_SET: 2;

  -- 1 makes a header wait for a free result bank
  POOL_CHECK: 1;

  A_SUM: 1;
  B_SUM: 2;
  ALL_SUM: 3;

type
  chunk_t: 0..N-1;
  count_t: 0..N;
  word_t: 0..W-1;
  words_t: 0..W;
  mask_t: 0..3;
  kind_t: enum { REDUCE, GATHER };

  flit_t: record
    header: boolean;
    kind: kind_t;
    chunk: chunk_t;
    word: word_t;
    mask: mask_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    flit: array [0..DEPTH-1] of flit_t;
  end;

var
  -- REDUCE link, A's P7 to B's P6
  red: queue_t;
  red_credit: 0..DEPTH;
  red_return: 0..DEPTH;

  -- GATHER link, B's P6 to A's P7
  gat: queue_t;
  gat_credit: 0..DEPTH;
  gat_return: 0..DEPTH;

  -- package A
  a_local: count_t;
  a_sent: count_t;
  a_tx_header: boolean;
  a_tx_word: words_t;
  a_got: count_t;
  a_rx_header: boolean;
  a_rx_word: words_t;
  a_cast: count_t;
  a_cast_word: words_t;

  -- package B
  b_local: count_t;
  b_added: count_t;
  b_rx_header: boolean;
  b_rx_word: words_t;
  b_sent: count_t;
  b_tx_header: boolean;
  b_tx_word: words_t;
  b_cast: count_t;
  b_cast_word: words_t;

procedure push(var q: queue_t; f: flit_t);
begin
  assert q.count < DEPTH "flit without credit";
  q.flit[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..DEPTH-2 do
    q.flit[i] := q.flit[i + 1];
  end;
  undefine q.flit[DEPTH - 1];
  q.count := q.count - 1;
end;

function min(x: count_t; y: count_t): count_t;
begin
  if x < y then
    return x;
  end;
  return y;
end;

-- result banks held: from the header that claims one to the last reader
function a_banks(): 0..N;
begin
  return a_got + (a_rx_header ? 1 : 0) - a_cast;
end;

function b_banks(): 0..N;
begin
  return b_added + (b_rx_header ? 1 : 0) - min(b_cast, b_sent);
end;

-- words of a chunk written to its result bank so far
function a_written(c: chunk_t): words_t;
begin
  if c < a_got then
    return W;
  elsif c = a_got & a_rx_header then
    return a_rx_word;
  end;
  return 0;
end;

function b_written(c: chunk_t): words_t;
begin
  if c < b_added then
    return W;
  elsif c = b_added & b_rx_header then
    return b_rx_word;
  end;
  return 0;
end;

startstate
begin
  red.count := 0;
  gat.count := 0;
  for i: 0..DEPTH-1 do
    undefine red.flit[i];
    undefine gat.flit[i];
  end;
  red_credit := DEPTH;
  red_return := 0;
  gat_credit := DEPTH;
  gat_return := 0;

  a_local := 0;
  a_sent := 0;
  a_tx_header := false;
  a_tx_word := 0;
  a_got := 0;
  a_rx_header := false;
  a_rx_word := 0;
  a_cast := 0;
  a_cast_word := 0;

  b_local := 0;
  b_added := 0;
  b_rx_header := false;
  b_rx_word := 0;
  b_sent := 0;
  b_tx_header := false;
  b_tx_word := 0;
  b_cast := 0;
  b_cast_word := 0;
end;

-- local reduce into the reduce set
rule "A local sum"
  a_local < N & a_local - a_sent < REDUCE_SET
==>
begin
  a_local := a_local + 1;
end;

rule "B local sum"
  b_local < N & b_local - b_added < REDUCE_SET
==>
begin
  b_local := b_local + 1;
end;

-- A's P7 sends REDUCE with its local sum
rule "A sends REDUCE header"
  a_sent < a_local & !a_tx_header & red_credit > 0
==>
var f: flit_t;
begin
  f.header := true;
  f.kind := REDUCE;
  f.chunk := a_sent;
  undefine f.word;
  undefine f.mask;
  push(red, f);
  red_credit := red_credit - 1;
  a_tx_header := true;
end;

rule "A sends REDUCE word"
  a_tx_header & red_credit > 0
==>
var f: flit_t;
begin
  f.header := false;
  f.kind := REDUCE;
  f.chunk := a_sent;
  f.word := a_tx_word;
  f.mask := A_SUM;
  push(red, f);
  red_credit := red_credit - 1;
  if a_tx_word = W - 1 then
    a_tx_word := 0;
    a_tx_header := false;
    a_sent := a_sent + 1;
  else
    a_tx_word := a_tx_word + 1;
  end;
end;

-- B's P6 takes REDUCE, adds its local sum and writes the global sum
rule "B takes REDUCE header"
  red.count > 0 & !b_rx_header & b_added < N & b_added < b_local & (POOL_CHECK = 0 | b_banks() < POOL)
==>
begin
  assert red.flit[0].header "REDUCE word where a header was expected";
  assert red.flit[0].kind = REDUCE & red.flit[0].chunk = b_added "unexpected header on P6";
  pop(red);
  red_return := red_return + 1;
  b_rx_header := true;
end;

rule "B adds REDUCE word"
  red.count > 0 & b_rx_header
==>
begin
  assert !red.flit[0].header "header inside a REDUCE packet";
  assert red.flit[0].kind = REDUCE & red.flit[0].chunk = b_added "word of another chunk";
  assert red.flit[0].word = b_rx_word "REDUCE word lost or repeated";
  assert red.flit[0].mask = A_SUM "partial sum is not the upstream local sum";
  pop(red);
  red_return := red_return + 1;
  if b_rx_word = W - 1 then
    b_rx_word := 0;
    b_rx_header := false;
    b_added := b_added + 1;
  else
    b_rx_word := b_rx_word + 1;
  end;
end;

rule "REDUCE credit returns"
  red_return > 0
==>
begin
  red_return := red_return - 1;
  assert red_credit < DEPTH "credits exceed the receive FIFO";
  red_credit := red_credit + 1;
end;

-- B's P6 sends GATHER in schedule order, reading the result bank
rule "B sends GATHER header"
  b_sent < N & !b_tx_header & b_written(b_sent) > 0 & gat_credit > 0
==>
var f: flit_t;
begin
  f.header := true;
  f.kind := GATHER;
  f.chunk := b_sent;
  undefine f.word;
  undefine f.mask;
  push(gat, f);
  gat_credit := gat_credit - 1;
  b_tx_header := true;
end;

rule "B sends GATHER word"
  b_tx_header & b_written(b_sent) > b_tx_word & gat_credit > 0
==>
var f: flit_t;
begin
  f.header := false;
  f.kind := GATHER;
  f.chunk := b_sent;
  f.word := b_tx_word;
  f.mask := ALL_SUM;
  push(gat, f);
  gat_credit := gat_credit - 1;
  if b_tx_word = W - 1 then
    b_tx_word := 0;
    b_tx_header := false;
    b_sent := b_sent + 1;
  else
    b_tx_word := b_tx_word + 1;
  end;
end;

-- A's P7 takes GATHER into a result bank
rule "A takes GATHER header"
  gat.count > 0 & !a_rx_header & a_got < a_local & (POOL_CHECK = 0 | a_banks() < POOL)
==>
begin
  assert gat.flit[0].header "GATHER word where a header was expected";
  assert gat.flit[0].kind = GATHER & gat.flit[0].chunk = a_got "unexpected header on P7";
  pop(gat);
  gat_return := gat_return + 1;
  a_rx_header := true;
end;

rule "A writes GATHER word"
  gat.count > 0 & a_rx_header
==>
begin
  assert !gat.flit[0].header "header inside a GATHER packet";
  assert gat.flit[0].kind = GATHER & gat.flit[0].chunk = a_got "word of another chunk";
  assert gat.flit[0].word = a_rx_word "GATHER word lost or repeated";
  assert gat.flit[0].mask = ALL_SUM "global sum misses a package";
  pop(gat);
  gat_return := gat_return + 1;
  if a_rx_word = W - 1 then
    a_rx_word := 0;
    a_rx_header := false;
    a_got := a_got + 1;
  else
    a_rx_word := a_rx_word + 1;
  end;
end;

rule "GATHER credit returns"
  gat_return > 0
==>
begin
  gat_return := gat_return - 1;
  assert gat_credit < DEPTH "credits exceed the receive FIFO";
  gat_credit := gat_credit + 1;
end;

-- multicast of each global sum, word by word as it is written
rule "A multicasts a word"
  a_cast < N & a_written(a_cast) > a_cast_word
==>
begin
  if a_cast_word = W - 1 then
    a_cast_word := 0;
    a_cast := a_cast + 1;
  else
    a_cast_word := a_cast_word + 1;
  end;
end;

rule "B multicasts a word"
  b_cast < N & b_written(b_cast) > b_cast_word
==>
begin
  if b_cast_word = W - 1 then
    b_cast_word := 0;
    b_cast := b_cast + 1;
  else
    b_cast_word := b_cast_word + 1;
  end;
end;

rule "schedule finished"
  a_cast = N & b_cast = N
==>
begin
end;

invariant "REDUCE credits match the receive FIFO"
  red_credit + red_return + red.count = DEPTH;

invariant "GATHER credits match the receive FIFO"
  gat_credit + gat_return + gat.count = DEPTH;

invariant "no result bank beyond the pool"
  a_banks() <= POOL & b_banks() <= POOL;

invariant "B never sends a word before it is summed"
  b_sent < N -> b_tx_word <= b_written(b_sent);

liveness "every chunk reaches both packages' dies"
  a_cast = N & b_cast = N;
