-- SIZES
const
  BLOCKS: 4;
  TAGS: 3;                 -- tag t has t + 1 beats, tag 2 is a large block
  LARGE_TAG: 2;
  SEG_WORDS: 2;
  MAX_BEATS: 3;
  RETURN_DEPTH: 2;
  READS: 2;                -- outstanding store read requests
  NONE: BLOCKS;
  INIT: BLOCKS;            -- store content before any write
  ZERO: BLOCKS + 1;        -- flushed start value

  -- block phases, in the order a block passes them
  NEW: 0;
  FILLING: 1;
  READY: 2;
  COMBINE: 3;
  FE_DONE: 4;
  DRAIN: 5;
  DRAINED: 6;
  RETIRED: 7;

type
  block_t: 0..BLOCKS - 1;
  count_t: 0..BLOCKS;
  seg_t: 0..1;
  tag_t: 0..TAGS - 1;
  word_t: 0..SEG_WORDS - 1;
  beat_t: 0..MAX_BEATS - 1;
  beat_count_t: 0..MAX_BEATS;
  source_t: 0..BLOCKS + 1;
  phase_t: NEW..RETIRED;
  action_t: enum { FLUSH, KEEP, SKIP, DROP };
  drain_beat_t: enum { AT_BANK, HELD };

  block_rec: record
    action: action_t;
    tag: tag_t;
    phase: phase_t;
    seg: seg_t;            -- normal blocks with output only
  end;

  word_rec: record
    live: boolean;         -- holds data that a drain has still to read
    owner: block_t;
    base: source_t;
    adds: 0..2;
  end;

  pending_rec: record
    count: 0..2;
    owner: block_t;
  end;

  message_rec: record
    full: boolean;
    owner: block_t;
  end;

var
  -- SEGMENT MANAGER
  blocks: array[block_t] of block_rec;
  prep_ptr: count_t;
  read_ptr: count_t;
  fe_ptr: count_t;
  drain_ptr: count_t;
  retire_ptr: count_t;
  seg_count: array[seg_t] of 0..3;    -- words pushed minus combine writes done

  -- SEGMENTS AND BANKS
  mem: array[seg_t] of array[word_t] of word_rec;
  pending: array[seg_t] of array[word_t] of pending_rec;   -- per bank, words pushed and not yet written

  -- FRONT END
  fe: record
    busy: boolean;
    owner: block_t;
    next: beat_count_t;
    repeated: boolean;
  end;
  fe_done_msg: message_rec;

  -- SEGMENT PORT FILL
  reads: array[0..READS - 1] of block_t;
  read_count: 0..READS;
  fill: record
    busy: boolean;
    owner: block_t;
    beat: beat_count_t;
    held: boolean;
    data: source_t;
  end;
  fill_done_msg: message_rec;

  -- SEGMENT PORT DRAIN
  drain: record
    busy: boolean;
    owner: block_t;
    issued: beat_count_t;
    dec: beat_count_t;
    wr: beat_count_t;
    beat: array[beat_t] of drain_beat_t;
  end;
  drain_done_msg: message_rec;

  -- STORE
  store_mem: array[tag_t] of array[beat_t] of source_t;
  store_reqs: array[0..READS - 1] of tag_t;
  store_req_count: 0..READS;
  store_beat: beat_count_t;
  hs_rd: record
    full: boolean;
    tag: tag_t;
    beat: beat_t;
    data: source_t;
    last: boolean;
  end;

  -- PORT OBSERVERS
  dec_next: count_t;
  dec_beat: beat_count_t;
  wr_next: count_t;
  wr_beat: beat_count_t;

-- BLOCK GEOMETRY
function beats(k: block_t): beat_count_t;
begin
  return blocks[k].tag + 1;
end;

function large(k: block_t): boolean;
begin
  return blocks[k].tag = LARGE_TAG;
end;

function has_output(k: block_t): boolean;
begin
  return blocks[k].action = FLUSH | blocks[k].action = KEEP;
end;

function has_beats(k: block_t): boolean;
begin
  return blocks[k].action != SKIP;
end;

function uses(k: block_t; s: seg_t): boolean;
begin
  return has_output(k) & (large(k) | blocks[k].seg = s);
end;

-- A large block keeps beats 0 and 1 in segment 0 and beat 2 in segment 1.
function beat_seg(k: block_t; j: beat_t): seg_t;
begin
  if large(k) then
    return j / SEG_WORDS;
  end;
  return blocks[k].seg;
end;

function beat_word(k: block_t; j: beat_t): word_t;
begin
  return j % SEG_WORDS;
end;

function prev_user(k: block_t; s: seg_t): count_t;
var found: count_t;
begin
  found := NONE;
  for i: block_t do
    if i < k & uses(i, s) then
      found := i;
    end;
  end;
  return found;
end;

-- Latest earlier block with output and the same tag, INIT if none.
function expected_source(k: block_t): source_t;
var found: source_t;
begin
  if blocks[k].action = FLUSH then
    return ZERO;
  end;
  found := INIT;
  for i: block_t do
    if i < k & has_output(i) & blocks[i].tag = blocks[k].tag then
      found := i;
    end;
  end;
  return found;
end;

function drained(k: block_t): boolean;
begin
  return blocks[k].phase >= DRAINED;
end;

-- SEGMENT MANAGER GUARDS
-- Flush and large blocks wait for the end of the previous drain. A keep block's fill may
-- start once the segment port has taken the previous drain of its segment, and then runs
-- behind it.
function prep_allowed(k: block_t): boolean;
var p: count_t;
begin
  for s: seg_t do
    if uses(k, s) then
      p := prev_user(k, s);
      if p != NONE then
        if blocks[k].action = FLUSH | large(k) | large(p) then
          if !drained(p) then
            return false;
          end;
        else
          if blocks[p].phase < DRAIN then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- A keep block's read waits for the last store write of every earlier block with its tag.
function same_tag_clear(k: block_t): boolean;
begin
  for i: block_t do
    if i < k & has_output(i) & blocks[i].tag = blocks[k].tag & !drained(i) then
      return false;
    end;
  end;
  return true;
end;

-- A drain read waits until its bank has no combine write left, in both segments for a
-- large block. The count does not tell blocks apart, as in the segment manager.
function bank_clear(k: block_t; j: beat_t): boolean;
begin
  for s: seg_t do
    if uses(k, s) & pending[s][beat_word(k, j)].count != 0 then
      return false;
    end;
  end;
  return true;
end;

function earlier_fe_done(k: block_t): boolean;
begin
  for i: block_t do
    if i < k & has_beats(i) & blocks[i].phase < FE_DONE then
      return false;
    end;
  end;
  return true;
end;

function next_output(from: count_t): count_t;
begin
  for i: block_t do
    if i >= from & has_output(i) then
      return i;
    end;
  end;
  return NONE;
end;

-- Pointer steps that need no handshake.
procedure settle();
var moved: boolean;
begin
  moved := true;
  while moved do
    moved := false;
    if prep_ptr < BLOCKS then
      if !has_output(prep_ptr) then
        prep_ptr := prep_ptr + 1;
        moved := true;
      end;
    end;
    if read_ptr < BLOCKS then
      if blocks[read_ptr].action != KEEP then
        read_ptr := read_ptr + 1;
        moved := true;
      end;
    end;
    if fe_ptr < BLOCKS then
      if blocks[fe_ptr].action = SKIP then
        fe_ptr := fe_ptr + 1;
        moved := true;
      end;
    end;
    if drain_ptr < BLOCKS then
      if !has_output(drain_ptr) then
        drain_ptr := drain_ptr + 1;
        moved := true;
      end;
    end;
    if retire_ptr < BLOCKS then
      if blocks[retire_ptr].action = SKIP
         | (blocks[retire_ptr].action = DROP & blocks[retire_ptr].phase = FE_DONE)
         | blocks[retire_ptr].phase = DRAINED then
        blocks[retire_ptr].phase := RETIRED;
        retire_ptr := retire_ptr + 1;
        moved := true;
      end;
    end;
  end;
end;

-- RESET AND DESCRIPTORS
-- Every sequence of BLOCKS descriptors is a start state. The tag of a block without output
-- plays no part and is set to 0, so such sequences collapse into one state. Segments
-- alternate between the blocks with output, and a large block counts as segment 0.
ruleset a0: action_t; t0: tag_t; a1: action_t; t1: tag_t;
        a2: action_t; t2: tag_t; a3: action_t; t3: tag_t do
startstate "reset"
var next_seg: seg_t;
begin
  blocks[0].action := a0;
  blocks[0].tag := t0;
  blocks[1].action := a1;
  blocks[1].tag := t1;
  blocks[2].action := a2;
  blocks[2].tag := t2;
  blocks[3].action := a3;
  blocks[3].tag := t3;
  next_seg := 0;
  for k: block_t do
    if !has_output(k) then
      blocks[k].tag := 0;
    end;
    blocks[k].phase := NEW;
    undefine blocks[k].seg;
    if has_output(k) then
      if large(k) then
        blocks[k].seg := 0;
        next_seg := 1;
      else
        blocks[k].seg := next_seg;
        next_seg := 1 - next_seg;
      end;
    end;
  end;

  prep_ptr := 0;
  read_ptr := 0;
  fe_ptr := 0;
  drain_ptr := 0;
  retire_ptr := 0;
  for s: seg_t do
    seg_count[s] := 0;
    for w: word_t do
      mem[s][w].live := false;
      undefine mem[s][w].owner;
      undefine mem[s][w].base;
      undefine mem[s][w].adds;
      pending[s][w].count := 0;
      undefine pending[s][w].owner;
    end;
  end;

  fe.busy := false;
  undefine fe.owner;
  undefine fe.next;
  undefine fe.repeated;
  fe_done_msg.full := false;
  undefine fe_done_msg.owner;

  undefine reads;
  read_count := 0;
  fill.busy := false;
  undefine fill.owner;
  undefine fill.beat;
  undefine fill.held;
  undefine fill.data;
  fill_done_msg.full := false;
  undefine fill_done_msg.owner;

  drain.busy := false;
  undefine drain.owner;
  undefine drain.issued;
  undefine drain.dec;
  undefine drain.wr;
  undefine drain.beat;
  drain_done_msg.full := false;
  undefine drain_done_msg.owner;

  for t: tag_t do
    for j: beat_t do
      store_mem[t][j] := INIT;
    end;
  end;
  undefine store_reqs;
  store_req_count := 0;
  undefine store_beat;
  hs_rd.full := false;
  undefine hs_rd.tag;
  undefine hs_rd.beat;
  undefine hs_rd.data;
  undefine hs_rd.last;

  dec_next := 0;
  dec_beat := 0;
  wr_next := 0;
  wr_beat := 0;
  settle();
end;
end;

-- SEGMENT MANAGER
rule "flush segment"
  prep_ptr < BLOCKS
  & blocks[prep_ptr].action = FLUSH
  & prep_allowed(prep_ptr)
==>
var k: block_t;
begin
  k := prep_ptr;
  for s: seg_t do
    if uses(k, s) then
      for w: word_t do
        if mem[s][w].live then
          error "flush clears a word that its drain has not read";
        end;
        undefine mem[s][w];
        mem[s][w].live := false;
      end;
    end;
  end;
  for j: beat_t do
    if j < beats(k) then
      mem[beat_seg(k, j)][beat_word(k, j)].live := true;
      mem[beat_seg(k, j)][beat_word(k, j)].owner := k;
      mem[beat_seg(k, j)][beat_word(k, j)].base := ZERO;
      mem[beat_seg(k, j)][beat_word(k, j)].adds := 0;
    end;
  end;
  blocks[k].phase := READY;
  prep_ptr := prep_ptr + 1;
  settle();
end;

rule "fill start"
  prep_ptr < BLOCKS
  & blocks[prep_ptr].action = KEEP
  & prep_allowed(prep_ptr)
  & !fill.busy
==>
begin
  fill.busy := true;
  fill.owner := prep_ptr;
  fill.beat := 0;
  fill.held := false;
  blocks[prep_ptr].phase := FILLING;
  prep_ptr := prep_ptr + 1;
  settle();
end;

-- A read is issued at most one block past the oldest block not yet on the front end, so at
-- most two requests are outstanding.
rule "store read request"
  read_ptr < BLOCKS
  & read_ptr <= fe_ptr + 1
  & same_tag_clear(read_ptr)
  & read_count < READS
  & store_req_count < READS
==>
begin
  reads[read_count] := read_ptr;
  read_count := read_count + 1;
  if store_req_count = 0 then
    store_beat := 0;
  end;
  store_reqs[store_req_count] := blocks[read_ptr].tag;
  store_req_count := store_req_count + 1;
  read_ptr := read_ptr + 1;
  settle();
end;

rule "front end start"
  fe_ptr < BLOCKS
  & !fe.busy
  & (blocks[fe_ptr].action = DROP | blocks[fe_ptr].phase = READY)
  & earlier_fe_done(fe_ptr)
==>
begin
  fe.busy := true;
  fe.owner := fe_ptr;
  fe.next := 0;
  fe.repeated := false;
  blocks[fe_ptr].phase := COMBINE;
  fe_ptr := fe_ptr + 1;
  settle();
end;

rule "front end done received"
  fe_done_msg.full
==>
var k: block_t;
begin
  k := fe_done_msg.owner;
  if blocks[k].phase != COMBINE then
    error "front end done for a block that is not combining";
  end;
  blocks[k].phase := FE_DONE;
  fe_done_msg.full := false;
  undefine fe_done_msg.owner;
  settle();
end;

rule "fill done received"
  fill_done_msg.full
==>
var k: block_t;
begin
  k := fill_done_msg.owner;
  if blocks[k].phase != FILLING then
    error "fill done for a block that is not filling";
  end;
  blocks[k].phase := READY;
  fill_done_msg.full := false;
  undefine fill_done_msg.owner;
  settle();
end;

rule "drain start"
  drain_ptr < BLOCKS
  & blocks[drain_ptr].phase = FE_DONE
  & !drain.busy
==>
begin
  drain.busy := true;
  drain.owner := drain_ptr;
  drain.issued := 0;
  drain.dec := 0;
  drain.wr := 0;
  blocks[drain_ptr].phase := DRAIN;
  drain_ptr := drain_ptr + 1;
  settle();
end;

rule "drain done received"
  drain_done_msg.full
==>
var k: block_t;
begin
  k := drain_done_msg.owner;
  if blocks[k].phase != DRAIN then
    error "drain done for a block that is not draining";
  end;
  blocks[k].phase := DRAINED;
  drain_done_msg.full := false;
  undefine drain_done_msg.owner;
  settle();
end;

-- FRONT END
-- Words are pushed in circular-buffer order. Word 0 may be hit again at the end, as by
-- repetition.
rule "push word"
  fe.busy
  & blocks[fe.owner].action != DROP
  & (fe.next < beats(fe.owner) | !fe.repeated)
==>
var k: block_t; j: beat_t; s: seg_t; w: word_t;
begin
  k := fe.owner;
  if fe.next < beats(k) then
    j := fe.next;
    fe.next := fe.next + 1;
  else
    j := 0;
    fe.repeated := true;
  end;
  s := beat_seg(k, j);
  w := beat_word(k, j);
  if pending[s][w].count > 0 then
    if pending[s][w].owner != k then
      error "combine writes of two blocks meet on one word";
    end;
  end;
  pending[s][w].count := pending[s][w].count + 1;
  pending[s][w].owner := k;
  seg_count[s] := seg_count[s] + 1;
end;

rule "front end done"
  fe.busy
  & (blocks[fe.owner].action = DROP | fe.next = beats(fe.owner))
  & !fe_done_msg.full
==>
begin
  fe_done_msg.full := true;
  fe_done_msg.owner := fe.owner;
  fe.busy := false;
  undefine fe.owner;
  undefine fe.next;
  undefine fe.repeated;
end;

-- BANKS
ruleset s: seg_t; w: word_t do
rule "combine write"
  pending[s][w].count > 0
==>
var k: block_t;
begin
  k := pending[s][w].owner;
  if !mem[s][w].live then
    error "combine into a word that is not ready";
  end;
  if mem[s][w].owner != k then
    error "combine into a word that is not ready";
  end;
  -- Write-backs can still land after the drain has started.
  if blocks[k].phase < COMBINE | blocks[k].phase > DRAIN then
    error "combine write of a block that is not combining";
  end;
  if seg_count[s] = 0 then
    error "combine write with no word pushed";
  end;
  mem[s][w].adds := mem[s][w].adds + 1;
  pending[s][w].count := pending[s][w].count - 1;
  if pending[s][w].count = 0 then
    undefine pending[s][w].owner;
  end;
  seg_count[s] := seg_count[s] - 1;
end;
end;

ruleset j: beat_t do
rule "drain read"
  drain.busy
  & !isundefined(drain.beat[j])
  & drain.beat[j] = AT_BANK
==>
var k: block_t; s: seg_t; w: word_t;
begin
  k := drain.owner;
  s := beat_seg(k, j);
  w := beat_word(k, j);
  if !mem[s][w].live then
    error "drain reads a word that holds no data of its block";
  end;
  if mem[s][w].owner != k then
    error "drain reads a word that holds no data of its block";
  end;
  if pending[s][w].count != 0 then
    error "drain reads a word before its last combine write";
  end;
  if mem[s][w].base != expected_source(k) then
    error "drain reads a word with the wrong start value";
  end;
  undefine mem[s][w];
  mem[s][w].live := false;
  drain.beat[j] := HELD;
end;
end;

-- SEGMENT PORT DRAIN
rule "drain issue"
  drain.busy
  & drain.issued < beats(drain.owner)
  & drain.issued - (drain.dec < drain.wr ? drain.dec : drain.wr) < RETURN_DEPTH
  & bank_clear(drain.owner, drain.issued)
==>
begin
  drain.beat[drain.issued] := AT_BANK;
  drain.issued := drain.issued + 1;
end;

procedure free_drain_beats(before: beat_count_t);
begin
  for j: beat_t do
    if j < before then
      undefine drain.beat[j];
    end;
  end;
end;

rule "decoder takes beat"
  drain.busy
  & drain.dec < drain.issued
  & drain.beat[drain.dec] = HELD
==>
var k: block_t;
begin
  k := drain.owner;
  if k != next_output(dec_next) | drain.dec != dec_beat then
    error "decoder beat out of order";
  end;
  drain.dec := drain.dec + 1;
  if drain.dec = beats(k) then
    dec_next := k + 1;
    dec_beat := 0;
  else
    dec_beat := drain.dec;
  end;
  free_drain_beats(drain.dec < drain.wr ? drain.dec : drain.wr);
end;

rule "store takes write beat"
  drain.busy
  & drain.wr < drain.issued
  & drain.beat[drain.wr] = HELD
==>
var k: block_t;
begin
  k := drain.owner;
  if k != next_output(wr_next) | drain.wr != wr_beat then
    error "store write beat out of order";
  end;
  store_mem[blocks[k].tag][drain.wr] := k;
  drain.wr := drain.wr + 1;
  if drain.wr = beats(k) then
    wr_next := k + 1;
    wr_beat := 0;
  else
    wr_beat := drain.wr;
  end;
  free_drain_beats(drain.dec < drain.wr ? drain.dec : drain.wr);
end;

rule "drain end"
  drain.busy
  & drain.dec = beats(drain.owner)
  & drain.wr = beats(drain.owner)
  & !drain_done_msg.full
==>
begin
  drain_done_msg.full := true;
  drain_done_msg.owner := drain.owner;
  drain.busy := false;
  undefine drain.owner;
  undefine drain.issued;
  undefine drain.dec;
  undefine drain.wr;
  undefine drain.beat;
end;

-- SEGMENT PORT FILL
-- Read data is taken only while the fill of its block runs, so hs_rd_ready stays low
-- while the fill waits behind a drain.
rule "fill takes read beat"
  hs_rd.full
  & fill.busy
  & !fill.held
==>
var k: block_t;
begin
  k := fill.owner;
  if read_count = 0 then
    error "read beat with no request outstanding";
  end;
  if blocks[reads[0]].tag != hs_rd.tag then
    error "read beat tag differs from the oldest request";
  end;
  if reads[0] != k then
    error "read beat for a block whose fill has not started";
  end;
  if hs_rd.beat != fill.beat | hs_rd.last != (hs_rd.beat = beats(k) - 1) then
    error "read beats out of order";
  end;
  fill.held := true;
  fill.data := hs_rd.data;
  if hs_rd.last then
    for i: 0..READS - 2 do
      if isundefined(reads[i + 1]) then
        undefine reads[i];
      else
        reads[i] := reads[i + 1];
      end;
    end;
    undefine reads[READS - 1];
    read_count := read_count - 1;
  end;
  hs_rd.full := false;
  undefine hs_rd.tag;
  undefine hs_rd.beat;
  undefine hs_rd.data;
  undefine hs_rd.last;
end;

-- True while the running drain has still to issue the read of this word, or holds that
-- read at the bank, where it ranks above the fill write.
function drain_ahead(s: seg_t; w: word_t): boolean;
var k: block_t;
begin
  if !drain.busy then
    return false;
  end;
  k := drain.owner;
  for j: beat_t do
    if j < beats(k) then
      if beat_seg(k, j) = s & beat_word(k, j) = w then
        if j >= drain.issued then
          return true;
        end;
        if !isundefined(drain.beat[j]) then
          if drain.beat[j] = AT_BANK then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

rule "fill write"
  fill.busy
  & fill.held
  & !drain_ahead(beat_seg(fill.owner, fill.beat), beat_word(fill.owner, fill.beat))
  & (fill.beat + 1 < beats(fill.owner) | !fill_done_msg.full)
==>
var k: block_t; s: seg_t; w: word_t;
begin
  k := fill.owner;
  s := beat_seg(k, fill.beat);
  w := beat_word(k, fill.beat);
  if mem[s][w].live then
    error "fill overwrites a word that its drain has not read";
  end;
  if fill.data != expected_source(k) then
    error "fill carries data other than the latest write of its tag";
  end;
  mem[s][w].live := true;
  mem[s][w].owner := k;
  mem[s][w].base := fill.data;
  mem[s][w].adds := 0;
  fill.held := false;
  undefine fill.data;
  fill.beat := fill.beat + 1;
  if fill.beat = beats(k) then
    fill_done_msg.full := true;
    fill_done_msg.owner := k;
    fill.busy := false;
    undefine fill.owner;
    undefine fill.beat;
    undefine fill.held;
  end;
end;

-- STORE
-- Read data returns in request order and reads the array when the beat is sent.
rule "store read beat"
  store_req_count > 0
  & !hs_rd.full
==>
var t: tag_t;
begin
  t := store_reqs[0];
  hs_rd.full := true;
  hs_rd.tag := t;
  hs_rd.beat := store_beat;
  hs_rd.data := store_mem[t][store_beat];
  hs_rd.last := store_beat = t;
  if store_beat = t then
    for i: 0..READS - 2 do
      if isundefined(store_reqs[i + 1]) then
        undefine store_reqs[i];
      else
        store_reqs[i] := store_reqs[i + 1];
      end;
    end;
    undefine store_reqs[READS - 1];
    store_req_count := store_req_count - 1;
    if store_req_count = 0 then
      undefine store_beat;
    else
      store_beat := 0;
    end;
  else
    store_beat := store_beat + 1;
  end;
end;

-- OWNERSHIP
-- Per segment, in block order: at most one block prepares it, at most one combines in it,
-- and a block prepares it only once every earlier user has started its drain.
function segment_owned(s: seg_t): boolean;
var preparing: 0..BLOCKS; combining: 0..BLOCKS; earlier_busy: boolean;
begin
  preparing := 0;
  combining := 0;
  earlier_busy := false;
  for k: block_t do
    if uses(k, s) then
      if blocks[k].phase >= FILLING & earlier_busy then
        return false;
      end;
      if blocks[k].phase >= FILLING & blocks[k].phase <= READY then
        preparing := preparing + 1;
      end;
      if blocks[k].phase >= COMBINE & blocks[k].phase <= FE_DONE then
        combining := combining + 1;
      end;
      if blocks[k].phase < DRAIN then
        earlier_busy := true;
      end;
    end;
  end;
  return preparing <= 1 & combining <= 1;
end;

invariant "each segment has one owner in each phase"
  forall s: seg_t do
    segment_owned(s)
  end;

-- ORDER
function in_order(): boolean;
var open_fe: boolean; last_output: count_t;
begin
  open_fe := false;
  last_output := NONE;
  for k: block_t do
    if (blocks[k].phase = RETIRED) != (k < retire_ptr) then
      return false;
    end;
    if has_beats(k) then
      if blocks[k].phase >= COMBINE & open_fe then
        return false;
      end;
      if blocks[k].phase < FE_DONE then
        open_fe := true;
      end;
    end;
    if has_output(k) then
      if blocks[k].phase >= DRAIN & last_output != NONE then
        if dec_next <= last_output | wr_next <= last_output then
          return false;
        end;
      end;
      last_output := k;
    end;
  end;
  return true;
end;

-- Blocks retire in order, start on the front end in order, and a drain starts only after
-- the output of every earlier block has ended on both ports.
invariant "blocks pass in order"
  in_order();

-- PROGRESS
liveness "every block retires"
  retire_ptr = BLOCKS;
