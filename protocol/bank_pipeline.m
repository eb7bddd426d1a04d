-- SIZES AND SWITCHES
const
  WORDS: 3;
  BITS: 2;
  QUEUE_DEPTH: 4;
  FORWARD: true;            -- stage T takes the write-back word when fwd_q is set
  WB_EVERY_TEST: true;      -- the write-back register loads on a test that writes nothing

type
  word_t: scalarset(WORDS);
  bit_t: scalarset(BITS);
  lane_t: 0..1;
  count_t: 0..QUEUE_DEPTH;
  slot_t: 0..QUEUE_DEPTH-1;
  arrivals_t: 0..2;
  data_t: array [bit_t] of boolean;

  request_t: record
    word: word_t;
    bit: bit_t;
    expect: boolean;        -- in-order answer from the reference memory
  end;

  input_t: record
    valid: boolean;
    request: request_t;
  end;

var
  -- PARTITION INPUT REGISTER
  input: array [lane_t] of input_t;

  -- BANK QUEUE
  queue: array [slot_t] of request_t;
  queue_count: count_t;

  -- STAGE T
  t_valid: boolean;
  t_request: request_t;
  fwd_q: boolean;

  -- WRITE-BACK REGISTER
  wb_word: word_t;
  wb_data: data_t;
  wb_pending: boolean;

  -- SRAM AND REFERENCE
  sram: array [word_t] of data_t;
  memory: array [word_t] of data_t;

function input_count(): arrivals_t;
var n: arrivals_t;
begin
  n := 0;
  for l: lane_t do
    if input[l].valid then n := n + 1; end;
  end;
  return n;
end;

function drained(): boolean;
begin
  return input_count() = 0 & queue_count = 0 & !t_valid & !wb_pending;
end;

procedure push(r: request_t);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure pop(var head: request_t);
begin
  assert queue_count > 0 "pop of an empty bank queue";
  head := queue[0];
  for s: slot_t do
    if s < queue_count - 1 then queue[s] := queue[s + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- One rising edge of clk
procedure advance();
var
  tested: data_t;
  hit: boolean;
  write: boolean;
  read: boolean;
  head: request_t;
  bypass: boolean;
  match: boolean;
begin
  -- STAGE T: test, OR, answer
  write := false;
  if t_valid then
    if FORWARD & fwd_q then
      tested := wb_data;
    else
      tested := sram[t_request.word];
    end;
    hit := tested[t_request.bit];
    assert hit = t_request.expect "answer differs from the in-order test-and-set";
    tested[t_request.bit] := true;
    write := !hit;
  end;

  -- SRAM PORT: pending write first, else read for the queue head
  read := false;
  bypass := false;
  if wb_pending then
    sram[wb_word] := wb_data;
  elsif queue_count > 0 then
    pop(head);
    read := true;
  elsif input[0].valid then
    head := input[0].request;
    read := true;
    bypass := true;
  end;

  -- forward select, registered on the read edge
  if read then
    match := t_valid & t_request.word = head.word;
  end;

  -- WRITE-BACK REGISTER
  if t_valid & (write | WB_EVERY_TEST) then
    wb_word := t_request.word;
    wb_data := tested;
  end;
  wb_pending := write;

  -- STAGE T LOAD
  if read then
    t_valid := true;
    t_request := head;
    fwd_q := match;
  else
    t_valid := false;
    undefine t_request;
    undefine fwd_q;
  end;

  -- QUEUE WRITE in lane order
  for l: lane_t do
    if input[l].valid & !(l = 0 & bypass) then
      push(input[l].request);
    end;
    input[l].valid := false;
    undefine input[l].request;
  end;

  -- The write-back word is read only by a pending write or a forward.
  if WB_EVERY_TEST & !wb_pending & !(t_valid & fwd_q) then
    undefine wb_word;
    undefine wb_data;
  end;
end;

-- A request registered at the partition pins this edge
procedure arrive(l: lane_t; w: word_t; b: bit_t);
begin
  input[l].valid := true;
  input[l].request.word := w;
  input[l].request.bit := b;
  input[l].request.expect := memory[w][b];
  memory[w][b] := true;
end;

startstate "cleared"
begin
  for l: lane_t do
    input[l].valid := false;
    undefine input[l].request;
  end;
  undefine queue;
  queue_count := 0;
  t_valid := false;
  undefine t_request;
  undefine fwd_q;
  undefine wb_word;
  undefine wb_data;
  wb_pending := false;
  for w: word_t do
    for b: bit_t do
      sram[w][b] := false;
      memory[w][b] := false;
    end;
  end;
end;

-- EDGES
-- The top keeps at most QUEUE_DEPTH requests unanswered in a bank. The
-- credit is counted back here on the answer edge, earlier than the top does.
rule "edge, no request"
  true
==>
begin
  advance();
end;

ruleset w: word_t; b: bit_t do
  rule "edge, one request"
    input_count() + queue_count + 1 <= QUEUE_DEPTH
  ==>
  begin
    advance();
    arrive(0, w, b);
  end;
end;

ruleset w0: word_t; b0: bit_t; w1: word_t; b1: bit_t do
  rule "edge, two requests"
    input_count() + queue_count + 2 <= QUEUE_DEPTH
  ==>
  begin
    advance();
    arrive(0, w0, b0);
    arrive(1, w1, b1);
  end;
end;

-- CHECKS
invariant "no bit lost after draining"
  drained() -> sram = memory;

invariant "held requests within the credit limit"
  input_count() + queue_count + (t_valid ? 1 : 0) <= QUEUE_DEPTH;

liveness "bank drains"
  drained();

-- COVERAGE
cover "forward of a word whose write is pending"
  t_valid & fwd_q & wb_pending;

cover "forward of a word that needed no write"
  t_valid & fwd_q & !wb_pending;

cover "queue full"
  queue_count = QUEUE_DEPTH;
