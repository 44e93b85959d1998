-- SIZES
const
  ROWS: 2;
  WORDS: 2;
  ROW_REQS: 2;             -- combine requests of each row
  REQS: ROWS * ROW_REQS;
  BANK_CREDITS: 4;
  DRAIN_SLOTS: 2;
  DRAIN_GAP: 4;            -- cycles between drain reads to one bank
  SOFT_MIN: -4;            -- soft values of 3 bits
  SOFT_MAX: 3;
  OLD_DATA: 16;            -- ghost bit of data left by an earlier block
  FOREIGN: WORDS;          -- an address of the other segment

type
  row_t: 0..ROWS - 1;
  word_t: 0..WORDS - 1;
  address_t: 0..WORDS;     -- a word of this segment, or FOREIGN
  request_t: 0..REQS - 1;
  soft_t: SOFT_MIN..SOFT_MAX;
  ghost_t: 0..31;          -- set of requests contained in a value
  action_t: enum { FLUSH, KEEP };
  read_kind_t: enum { NO_READ, COMBINE_READ, DRAIN_READ };
  drain_input_t: enum { NO_DRAIN, FOREIGN_DRAIN, OWN_DRAIN };
  phase_t: enum { COMBINING, DRAINING, DONE };

  value_rec: record
    valid: boolean;
    word: word_t;
    value: soft_t;
    ghost: ghost_t;
  end;

  request_rec: record
    word: word_t;
    add: -1..1;
  end;

var
  -- BLOCK AND ROWS
  action: action_t;
  start: array[word_t] of soft_t;
  request: array[request_t] of request_rec;
  sent: array[row_t] of 0..ROW_REQS;
  phase: phase_t;

  -- CROSSBAR
  credits: 0..BANK_CREDITS;
  credit_back: boolean;
  grant_reg: record valid: boolean; id: request_t; end;
  bus_reg: record valid: boolean; id: request_t; end;

  -- REQUEST FIFO
  fifo: array[0..BANK_CREDITS - 1] of request_t;
  fifo_count: 0..BANK_CREDITS;

  -- SRAM AND VALID BITS
  sram: array[word_t] of record
    value: soft_t;
    ghost: ghost_t;
    valid: boolean;
  end;

  -- READ STAGE, SRAM OUTPUT CAPTURED WITH ITS VALID BIT
  rd: record
    kind: read_kind_t;
    id: request_t;
    address: address_t;
    value: soft_t;
    ghost: ghost_t;
    valid: boolean;
  end;

  -- RESULT REGISTER AND WRITE BUFFER, WB[0] OLDEST
  res: value_rec;
  wb: array[0..1] of value_rec;

  -- DRAIN AND FILL PORTS
  drain_q: array[0..DRAIN_SLOTS - 1] of address_t;
  drain_count: 0..DRAIN_SLOTS;
  drain_wait: 0..DRAIN_GAP - 1;
  own_drains: 0..WORDS;
  own_returns: 0..WORDS;
  fill_waiting: boolean;

  -- SCOREBOARD
  latest: array[word_t] of ghost_t;
  written: 0..REQS;

-- ARITHMETIC
function saturate(v: -5..4): soft_t;
begin
  if v < SOFT_MIN then
    return SOFT_MIN;
  end;
  if v > SOFT_MAX then
    return SOFT_MAX;
  end;
  return v;
end;

function bit(id: request_t): ghost_t;
begin
  return 1 << id;
end;

-- Ghost sets are sums of bits, tested by division since the checker has no bitwise
-- operators on variables.
function contains(g: ghost_t; id: request_t): boolean;
begin
  return (g / bit(id)) % 2 = 1;
end;

-- Data of an earlier block may be overwritten, contributions may not.
function subset(a: ghost_t; b: ghost_t): boolean;
begin
  for id: request_t do
    if contains(a, id) & !contains(b, id) then
      return false;
    end;
  end;
  return true;
end;

function request_id(r: row_t; i: 0..ROW_REQS - 1): request_t;
begin
  return r * ROW_REQS + i;
end;

function all_requests(w: word_t): ghost_t;
var g: ghost_t;
begin
  g := 0;
  for id: request_t do
    if id % ROW_REQS < sent[id / ROW_REQS] then
      if request[id].word = w then
        g := g + bit(id);
      end;
    end;
  end;
  return g;
end;

-- Result of word w when the contributions of one sign are all added first.
function ordered_sum(w: word_t; first: -1..1): soft_t;
var v: soft_t;
begin
  v := start[w];
  for id: request_t do
    if request[id].word = w & request[id].add = first then
      v := saturate(v + first);
    end;
  end;
  for id: request_t do
    if request[id].word = w & request[id].add = -first then
      v := saturate(v - first);
    end;
  end;
  return v;
end;

-- ONE CLOCK CYCLE
-- Every stage is computed from the state at the start of the cycle, then the state is
-- replaced. grant is ROWS when no row is granted.
procedure cycle(grant: 0..ROWS; word: word_t; add: -1..1; drain_in: drain_input_t;
                fill_in: boolean);
var
  w: word_t;
  source: value_rec;
  next_res: value_rec;
  next_rd_kind: read_kind_t;
  next_rd_id: request_t;
  next_rd_address: address_t;
  wb_count: 0..2;
  id: request_t;
  low: soft_t;
  high: soft_t;
  data: soft_t;
  data_ghost: ghost_t;
  popped: boolean;
  fill_valid: boolean;
begin
  -- COMBINE STAGE
  undefine next_res;
  next_res.valid := false;
  if rd.kind = COMBINE_READ then
    id := rd.id;
    w := request[id].word;
    source.word := w;
    if rd.valid then
      source.value := rd.value;
      source.ghost := rd.ghost;
    else
      source.value := 0;
      source.ghost := 0;
    end;
    if wb[0].valid & wb[0].word = w then
      source.value := wb[0].value;
      source.ghost := wb[0].ghost;
    end;
    if wb[1].valid & wb[1].word = w then
      source.value := wb[1].value;
      source.ghost := wb[1].ghost;
    end;
    if res.valid & res.word = w then
      source.value := res.value;
      source.ghost := res.ghost;
    end;
    if source.ghost >= OLD_DATA then
      error "combine adds to data of an earlier block";
    end;
    if contains(source.ghost, id) then
      error "contribution added twice";
    end;
    if source.ghost != latest[w] then
      error "combine reads a stale value";
    end;
    next_res.valid := true;
    next_res.word := w;
    next_res.value := saturate(source.value + request[id].add);
    next_res.ghost := source.ghost + bit(id);
    latest[w] := next_res.ghost;
  end;

  -- DRAIN RETURN
  if rd.kind = DRAIN_READ & rd.address != FOREIGN then
    w := rd.address;
    if rd.valid then
      data := rd.value;
      data_ghost := rd.ghost;
    else
      data := 0;
      data_ghost := 0;
    end;
    if data_ghost != all_requests(w) then
      error "drain reads a word that lacks a contribution";
    end;
    low := ordered_sum(w, -1);
    high := ordered_sum(w, 1);
    if low > high then
      low := ordered_sum(w, 1);
      high := ordered_sum(w, -1);
    end;
    if data < low | data > high then
      error "final value outside the bounds of the two extreme orders";
    end;
    own_returns := own_returns + 1;
    if own_returns = WORDS then
      phase := DONE;
    end;
  end;

  -- PORT SCHEDULER
  next_rd_kind := NO_READ;
  undefine next_rd_id;
  undefine next_rd_address;
  popped := false;
  fill_valid := fill_waiting | fill_in;
  wb_count := (wb[0].valid ? 1 : 0) + (wb[1].valid ? 1 : 0);
  if wb_count = 2 then
    -- write-back, buffer full
    if !subset(sram[wb[0].word].ghost, wb[0].ghost) then
      error "write-back loses a contribution";
    end;
    sram[wb[0].word].value := wb[0].value;
    sram[wb[0].word].ghost := wb[0].ghost;
    sram[wb[0].word].valid := true;
    written := written + 1;
    wb[0] := wb[1];
    undefine wb[1];
    wb[1].valid := false;
    wb_count := 1;
  elsif drain_count > 0 then
    -- drain read
    next_rd_kind := DRAIN_READ;
    next_rd_address := drain_q[0];
    if drain_count = 2 then
      drain_q[0] := drain_q[1];
    else
      undefine drain_q[0];
    end;
    undefine drain_q[1];
    drain_count := drain_count - 1;
  elsif fill_valid then
    -- fill write of the other segment
    fill_valid := false;
  elsif fifo_count > 0 & wb_count + (res.valid ? 1 : 0) + (rd.kind = COMBINE_READ ? 1 : 0) <= 1 then
    -- combine read, sure of a write-buffer entry
    next_rd_kind := COMBINE_READ;
    next_rd_id := fifo[0];
    for i: 0..BANK_CREDITS - 2 do
      if isundefined(fifo[i + 1]) then
        undefine fifo[i];
      else
        fifo[i] := fifo[i + 1];
      end;
    end;
    undefine fifo[BANK_CREDITS - 1];
    fifo_count := fifo_count - 1;
    popped := true;
  elsif wb_count > 0 then
    -- other write-back
    if !subset(sram[wb[0].word].ghost, wb[0].ghost) then
      error "write-back loses a contribution";
    end;
    sram[wb[0].word].value := wb[0].value;
    sram[wb[0].word].ghost := wb[0].ghost;
    sram[wb[0].word].valid := true;
    written := written + 1;
    if wb[1].valid then
      wb[0] := wb[1];
    else
      undefine wb[0];
      wb[0].valid := false;
    end;
    undefine wb[1];
    wb[1].valid := false;
    wb_count := wb_count - 1;
  end;
  fill_waiting := fill_valid;

  -- RESULT REGISTER INTO THE WRITE BUFFER
  if res.valid then
    if wb_count = 2 then
      error "write buffer overflow";
    end;
    wb[wb_count] := res;
  end;
  res := next_res;

  -- READ STAGE
  undefine rd;
  rd.kind := next_rd_kind;
  if next_rd_kind = COMBINE_READ then
    rd.id := next_rd_id;
    w := request[next_rd_id].word;
    rd.value := sram[w].value;
    rd.ghost := sram[w].ghost;
    rd.valid := sram[w].valid;
  elsif next_rd_kind = DRAIN_READ then
    rd.address := next_rd_address;
    if next_rd_address != FOREIGN then
      w := next_rd_address;
      rd.value := sram[w].value;
      rd.ghost := sram[w].ghost;
      rd.valid := sram[w].valid;
    end;
  end;

  -- CROSSBAR AND REQUEST FIFO
  if bus_reg.valid then
    if fifo_count = BANK_CREDITS then
      error "request FIFO overflow";
    end;
    fifo[fifo_count] := bus_reg.id;
    fifo_count := fifo_count + 1;
  end;
  bus_reg := grant_reg;
  if credit_back then
    credits := credits + 1;
  end;
  credit_back := popped;
  undefine grant_reg;
  grant_reg.valid := false;
  if grant != ROWS then
    id := request_id(grant, sent[grant]);
    request[id].word := word;
    request[id].add := add;
    sent[grant] := sent[grant] + 1;
    credits := credits - 1;
    grant_reg.valid := true;
    grant_reg.id := id;
  end;

  -- DRAIN READS ARRIVE, AT MOST ONE IN DRAIN_GAP CYCLES
  if drain_wait > 0 then
    drain_wait := drain_wait - 1;
  end;
  if drain_in != NO_DRAIN then
    if drain_count = DRAIN_SLOTS then
      error "drain read queue overflow";
    end;
    if drain_in = OWN_DRAIN then
      drain_q[drain_count] := own_drains;
      own_drains := own_drains + 1;
    else
      drain_q[drain_count] := FOREIGN;
    end;
    drain_count := drain_count + 1;
    drain_wait := DRAIN_GAP - 1;
  end;

  if phase = COMBINING & written = REQS then
    phase := DRAINING;
  end;
end;

-- RESET
-- A flush block finds its words invalid over data of an earlier block. A keep block finds
-- the start values written by its fill, taken at both limits and at zero.
ruleset a: action_t; s0: 0..2; s1: 0..2 do
startstate "reset"
begin
  action := a;
  if a = FLUSH then
    start[0] := 0;
    start[1] := 0;
  else
    start[0] := s0 = 0 ? SOFT_MIN : (s0 = 1 ? 0 : SOFT_MAX);
    start[1] := s1 = 0 ? SOFT_MIN : (s1 = 1 ? 0 : SOFT_MAX);
  end;
  undefine request;
  for r: row_t do
    sent[r] := 0;
  end;
  phase := COMBINING;

  credits := BANK_CREDITS;
  credit_back := false;
  undefine grant_reg;
  grant_reg.valid := false;
  undefine bus_reg;
  bus_reg.valid := false;
  undefine fifo;
  fifo_count := 0;

  for w: word_t do
    if a = FLUSH then
      sram[w].value := SOFT_MAX;
      sram[w].ghost := OLD_DATA;
      sram[w].valid := false;
    else
      sram[w].value := start[w];
      sram[w].ghost := 0;
      sram[w].valid := true;
    end;
    latest[w] := 0;
  end;

  undefine rd;
  rd.kind := NO_READ;
  undefine res;
  res.valid := false;
  undefine wb;
  wb[0].valid := false;
  wb[1].valid := false;

  undefine drain_q;
  drain_count := 0;
  drain_wait := 0;
  own_drains := 0;
  own_returns := 0;
  fill_waiting := false;
  written := 0;
end;
end;

-- CLOCK
function drain_allowed(drain_in: drain_input_t): boolean;
begin
  if drain_in = NO_DRAIN then
    return true;
  end;
  if drain_wait != 0 then
    return false;
  end;
  if drain_in = OWN_DRAIN then
    return phase = DRAINING & own_drains < WORDS;
  end;
  return true;
end;

ruleset r: row_t; w: word_t; up: boolean; drain_in: drain_input_t; fill_in: boolean do
rule "cycle with a grant"
  phase = COMBINING
  & sent[r] < ROW_REQS
  & credits + (credit_back ? 1 : 0) > 0
  & drain_allowed(drain_in)
==>
begin
  cycle(r, w, up ? 1 : -1, drain_in, fill_in);
end;
end;

ruleset drain_in: drain_input_t; fill_in: boolean do
rule "cycle"
  phase != DONE
  & drain_allowed(drain_in)
==>
begin
  cycle(ROWS, 0, 1, drain_in, fill_in);
end;
end;

-- CHECKS
invariant "every contribution is written exactly once"
  phase = DONE ->
    (written = REQS
     & forall w: word_t do (sram[w].valid ? sram[w].ghost : 0) = all_requests(w) end);

invariant "no more results in flight than write-buffer entries"
  (wb[0].valid ? 1 : 0) + (wb[1].valid ? 1 : 0) + (res.valid ? 1 : 0)
  + (rd.kind = COMBINE_READ ? 1 : 0) <= 2;

liveness "the block drains"
  phase = DONE;
