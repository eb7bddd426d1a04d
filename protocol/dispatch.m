-- SIZES AND SWITCHES
const
  BANKS: 2;
  POSITIONS: 2;             -- filter bits of one bank
  LANES: 4;
  QUEUE_DEPTH: 2;
  TAGS: 2;                  -- four credits hold at most two fingerprints
  GRANTS_PER_BANK: 2;       -- grants to one bank in one cycle
  POPS_PER_FIFO: 2;         -- entries popped from one return FIFO in one cycle
  RUNNING_COUNT: true;      -- false: retire only when every lane shows in the pop window
  TAG_MATCH: true;          -- false: pop answered entries without comparing the tag

type
  bank_t: scalarset(BANKS);
  position_t: scalarset(POSITIONS);
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  depth_t: 0..QUEUE_DEPTH;
  slot_t: 0..QUEUE_DEPTH-1;
  grant_count_t: 0..GRANTS_PER_BANK;

  lane_request_t: record
    pending: boolean;       -- not yet granted
    bank: bank_t;
    position: position_t;
  end;

  entry_t: record
    tag: tag_t;
    answered: boolean;
    hit: boolean;
  end;

var
  -- INGRESS
  write_tag: tag_t;
  in_flight: tag_count_t;

  -- LANE REGISTER
  lane_valid: boolean;
  lane_tag: tag_t;
  lanes: array [lane_t] of lane_request_t;

  -- CREDITS
  credits: array [bank_t] of depth_t;
  credit_return: array [bank_t] of depth_t;

  -- BANKS
  queue: array [bank_t] of array [slot_t] of position_t;
  queue_count: array [bank_t] of depth_t;
  filter: array [bank_t] of array [position_t] of boolean;

  -- RETURN FIFOS
  fifo: array [bank_t] of array [slot_t] of entry_t;
  fifo_count: array [bank_t] of depth_t;

  -- COLLECTOR
  retire_tag: tag_t;
  lane_count: lane_count_t;
  flag: boolean;            -- running AND of the oldest tag

  -- REFERENCE
  reference: array [bank_t] of array [position_t] of boolean;
  expected: array [tag_t] of boolean;

-- HELPERS
function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

function age(t: tag_t): tag_count_t;
begin
  return (t + TAGS - retire_tag) % TAGS;
end;

function answered_count(b: bank_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for s: slot_t do
    if s < fifo_count[b] then
      if fifo[b][s].answered then n := n + 1; end;
    end;
  end;
  return n;
end;

function lanes_in_bank(b: bank_t): lane_count_t;
var n: lane_count_t;
begin
  n := 0;
  for l: lane_t do
    if lanes[l].pending then
      if lanes[l].bank = b then n := n + 1; end;
    end;
  end;
  return n;
end;

function tag_outstanding(t: tag_t): boolean;
begin
  if lane_valid & lane_tag = t then return true; end;
  for b: bank_t do
    for s: slot_t do
      if s < fifo_count[b] then
        if fifo[b][s].tag = t then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure fifo_pop(b: bank_t);
begin
  for s: slot_t do
    if s < fifo_count[b] - 1 then fifo[b][s] := fifo[b][s + 1]; end;
  end;
  fifo_count[b] := fifo_count[b] - 1;
  undefine fifo[b][fifo_count[b]];
end;

procedure retire();
begin
  assert flag = expected[retire_tag] "retired flag differs from the in-order reference";
  assert !tag_outstanding(retire_tag) "tag retired with a lane outstanding";
  undefine expected[retire_tag];
  retire_tag := next_tag(retire_tag);
  in_flight := in_flight - 1;
  lane_count := 0;
  undefine flag;
end;

startstate "reset"
begin
  write_tag := 0;
  in_flight := 0;
  lane_valid := false;
  undefine lane_tag;
  for l: lane_t do
    lanes[l].pending := false;
    undefine lanes[l].bank;
    undefine lanes[l].position;
  end;
  for b: bank_t do
    credits[b] := QUEUE_DEPTH;
    credit_return[b] := 0;
    undefine queue[b];
    queue_count[b] := 0;
    undefine fifo[b];
    fifo_count[b] := 0;
    for p: position_t do
      filter[b][p] := false;
      reference[b][p] := false;
    end;
  end;
  retire_tag := 0;
  lane_count := 0;
  undefine flag;
  undefine expected;
end;

-- INGRESS: accept and load the lane register
ruleset b0: bank_t; p0: position_t; b1: bank_t; p1: position_t;
        b2: bank_t; p2: position_t; b3: bank_t; p3: position_t do
  rule "accept"
    !lane_valid & in_flight < TAGS
  ==>
  var
    result: boolean;
  begin
    lanes[0].bank := b0; lanes[0].position := p0;
    lanes[1].bank := b1; lanes[1].position := p1;
    lanes[2].bank := b2; lanes[2].position := p2;
    lanes[3].bank := b3; lanes[3].position := p3;

    -- reference filter, in acceptance order
    result := true;
    for l: lane_t do
      result := result & reference[lanes[l].bank][lanes[l].position];
    end;
    for l: lane_t do
      reference[lanes[l].bank][lanes[l].position] := true;
      lanes[l].pending := true;
    end;
    expected[write_tag] := result;

    lane_valid := true;
    lane_tag := write_tag;
    write_tag := next_tag(write_tag);
    in_flight := in_flight + 1;
  end;
end;

-- CROSSBAR: one arbitration cycle
rule "arbitrate"
  lane_valid & exists l: lane_t do lanes[l].pending & credits[lanes[l].bank] > 0 end
==>
var
  grants: array [bank_t] of grant_count_t;
  b: bank_t;
  left: boolean;
begin
  for g: bank_t do grants[g] := 0; end;
  for l: lane_t do
    if lanes[l].pending then
      b := lanes[l].bank;
      if credits[b] > 0 & grants[b] < GRANTS_PER_BANK then
        credits[b] := credits[b] - 1;
        grants[b] := grants[b] + 1;

        assert queue_count[b] < QUEUE_DEPTH "bank queue overflow";
        queue[b][queue_count[b]] := lanes[l].position;
        queue_count[b] := queue_count[b] + 1;

        -- The return FIFO is pushed from the arbitration register, two
        -- edges before the request can reach the bank queue.
        assert fifo_count[b] < QUEUE_DEPTH "return FIFO overflow";
        fifo[b][fifo_count[b]].tag := lane_tag;
        fifo[b][fifo_count[b]].answered := false;
        undefine fifo[b][fifo_count[b]].hit;
        fifo_count[b] := fifo_count[b] + 1;

        lanes[l].pending := false;
        undefine lanes[l].bank;
        undefine lanes[l].position;
      end;
    end;
  end;
  for g: bank_t do
    cover "two grants to one bank in one cycle" grants[g] = GRANTS_PER_BANK;
  end;

  left := exists l: lane_t do lanes[l].pending end;
  cover "fingerprint left waiting in the lane register" left;
  if !left then
    lane_valid := false;
    undefine lane_tag;
  end;
end;

-- BANKS: serve in order, answer with no tag
-- The test and the mark at the collector are one step. Nothing reads the
-- answer between them, and both keep the bank's order.
ruleset b: bank_t do
  rule "bank test-and-set and mark"
    queue_count[b] > 0
  ==>
  var
    p: position_t;
    marked: boolean;
  begin
    p := queue[b][0];
    for s: slot_t do
      if s < queue_count[b] - 1 then queue[b][s] := queue[b][s + 1]; end;
    end;
    queue_count[b] := queue_count[b] - 1;
    undefine queue[b][queue_count[b]];

    marked := false;
    for s: slot_t do
      if !marked & s < fifo_count[b] then
        if !fifo[b][s].answered then
          fifo[b][s].answered := true;
          fifo[b][s].hit := filter[b][p];
          marked := true;
        end;
      end;
    end;
    if !marked then
      error "answer with no unanswered return FIFO entry";
    end;
    filter[b][p] := true;
  end;
end;

-- COLLECTOR: one cycle on the oldest tag
rule "collect"
  in_flight > 0 &
  exists b: bank_t do
    fifo_count[b] > 0 & fifo[b][0].answered & (fifo[b][0].tag = retire_tag | !TAG_MATCH)
  end
==>
var
  popped: 0..POPS_PER_FIFO;
  more: boolean;
  start: lane_count_t;
  window: 0..BANKS*POPS_PER_FIFO;
  ready: boolean;
  hits: boolean;
begin
  if RUNNING_COUNT then
    start := lane_count;
    for b: bank_t do
      popped := 0;
      more := true;
      while more & popped < POPS_PER_FIFO do
        more := fifo_count[b] > 0;
        if more then
          more := fifo[b][0].answered & (fifo[b][0].tag = retire_tag | !TAG_MATCH);
        end;
        if more then
          assert lane_count < LANES "more entries than lanes for one tag";
          if lane_count = 0 then
            flag := fifo[b][0].hit;
          else
            flag := flag & fifo[b][0].hit;
          end;
          lane_count := lane_count + 1;
          fifo_pop(b);
          credit_return[b] := credit_return[b] + 1;
          popped := popped + 1;
        end;
      end;
      cover "two entries popped from one FIFO in one cycle" popped = POPS_PER_FIFO;
    end;
    cover "tag retired over more than one cycle" lane_count = LANES & start > 0;
    if lane_count = LANES then
      retire();
    end;

  else
    -- Window collector: it retires only when the first POPS_PER_FIFO
    -- entries of the FIFOs hold every lane of the oldest tag, answered.
    window := 0;
    ready := true;
    hits := true;
    for b: bank_t do
      for s: slot_t do
        if s < POPS_PER_FIFO & s < fifo_count[b] then
          if fifo[b][s].tag = retire_tag then
            window := window + 1;
            ready := ready & fifo[b][s].answered;
            if fifo[b][s].answered then hits := hits & fifo[b][s].hit; end;
          end;
        end;
      end;
    end;
    if ready & window = LANES then
      for b: bank_t do
        more := true;
        while more do
          more := fifo_count[b] > 0;
          if more then
            more := fifo[b][0].tag = retire_tag;
          end;
          if more then
            fifo_pop(b);
            credit_return[b] := credit_return[b] + 1;
          end;
        end;
      end;
      flag := hits;
      retire();
    end;
  end;
end;

-- CREDIT RETURN REGISTER
rule "return credits"
  exists b: bank_t do credit_return[b] > 0 end
==>
begin
  for b: bank_t do
    assert credits[b] + credit_return[b] <= QUEUE_DEPTH "credit count above QUEUE_DEPTH";
    credits[b] := credits[b] + credit_return[b];
    credit_return[b] := 0;
  end;
end;

-- CHECKS
invariant "credits conserved"
  forall b: bank_t do
    credits[b] + credit_return[b] + fifo_count[b] = QUEUE_DEPTH
  end;

invariant "every unanswered entry has its request in the bank"
  forall b: bank_t do
    fifo_count[b] = queue_count[b] + answered_count(b)
  end;

invariant "answered entries lead the return FIFO"
  forall b: bank_t do forall s: slot_t do
    (s > 0 & s < fifo_count[b]) -> (fifo[b][s].answered -> fifo[b][s-1].answered)
  end end;

invariant "return FIFO in acceptance order"
  forall b: bank_t do forall s: slot_t do
    s < fifo_count[b] ->
      (age(fifo[b][s].tag) < in_flight &
       (s > 0 -> age(fifo[b][s-1].tag) <= age(fifo[b][s].tag)))
  end end;

invariant "collector works on the oldest tag"
  (retire_tag + in_flight) % TAGS = write_tag;

invariant "lane register holds the newest tag"
  lane_valid -> (in_flight > 0 & next_tag(lane_tag) = write_tag);

invariant "running count only for a tag in flight"
  lane_count > 0 -> (in_flight > 0 & lane_count < LANES);

liveness "every fingerprint retires"
  in_flight = 0 & forall b: bank_t do credits[b] = QUEUE_DEPTH end;

-- COVERAGE
cover "three lanes in one bank"
  lane_valid & exists b: bank_t do lanes_in_bank(b) >= 3 end;

cover "every tag in flight"
  in_flight = TAGS;
