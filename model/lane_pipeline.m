-- Lookup lanes, crossbar and table banks, cycle by cycle (stages L0, R1, X2, M3, X4)

const
  LANES: 2;
  BANKS: 2;
  WORDS: 2;
  INDICES: 2;
  VALUES: 3;
  ROWS: 1;
  CHUNKS: 3;
  LATENCY_LIMIT: 5;

  -- Cycles with every input offered and neither an entry added nor a row leaving
  QUIET_LIMIT: 10;

  -- Rows of chunk c enter a lane only while c <= tables_done (0 removes the check)
  DISPATCH_RULE: 1;

  -- Rebuild of chunk c waits for vector c itself (1) or only for a full buffer c mod 2 (0)
  VECTOR_COUNT_RULE: 1;

  -- Activation vectors and outlier releases come whenever they can (0) or at any time (1)
  FREE_ENVIRONMENT: 1;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  k_t: 0..INDICES-1;
  value_t: 0..VALUES-1;
  slot_t: 0..1;
  buffer_t: 0..1;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  row_t: 0..ROWS-1;
  row_count_t: 0..ROWS;
  grant_count_t: 0..INDICES*ROWS;
  age_t: 0..7;
  index_state_t: enum { PENDING, INFLIGHT, ADDED };

  table_source_t: enum { UNWRITTEN, PREVIOUS_JOB, THIS_JOB };

  tag_t: record
    source: table_source_t;
    chunk: chunk_t;
  end;

  slot_r: record
    valid: boolean;
    chunk: chunk_t;
    row: row_t;
    value: array[k_t] of value_t;
    state: array[k_t] of index_state_t;
  end;

  request_r: record
    valid: boolean;
    slot: slot_t;
    k: k_t;
    bank: bank_t;
    word: word_t;
    age: age_t;
  end;

  return_r: record
    valid: boolean;
    slot: slot_t;
    k: k_t;
    bank: bank_t;
    word: word_t;
    age: age_t;
    granted: boolean;
    tag: tag_t;
  end;

  read_r: record
    valid: boolean;
    word: word_t;
    tag: tag_t;
  end;

  write_r: record
    valid: boolean;
    word: word_t;
    tag: tag_t;
  end;

  row_r: record
    valid: boolean;
    chunk: chunk_t;
    row: row_t;
  end;

  state_t: record
    -- job and sequencer
    job_active: boolean;
    phase: 0..1;
    table_valid: boolean;
    table_chunk: chunk_t;
    tables_done: chunk_count_t;
    rebuilding: boolean;
    rebuild_chunk: chunk_t;
    builder_word: 0..WORDS;
    grants: grant_count_t;

    -- activation buffers
    vectors_loaded: chunk_count_t;
    buffer_full: array[buffer_t] of boolean;
    buffer_vector: array[buffer_t] of chunk_t;

    -- index stream position
    next_chunk: chunk_count_t;
    next_row: row_t;

    -- lanes
    slot: array[lane_t] of array[slot_t] of slot_r;
    older: array[lane_t] of slot_t;
    l0: array[lane_t] of request_r;
    r1: array[lane_t] of request_r;
    x2: array[lane_t] of request_r;
    m3: array[lane_t] of return_r;

    -- banks
    round_robin: array[bank_t] of lane_t;
    bank_read: array[bank_t] of read_r;
    bank_tag: array[bank_t] of array[word_t] of tag_t;
    write1: write_r;
    write2: write_r;

    -- completion and outlier unit
    done_chunk: chunk_count_t;
    done_row: row_t;
    outlier: row_r;
    quiet: 0..QUIET_LIMIT;
  end;

var
  st: state_t;

-- index mapping

function bank_of(v: value_t): bank_t;
begin
  return v % BANKS;
end;

function word_of(v: value_t): word_t;
begin
  return v / BANKS;
end;

function buffer_of(c: chunk_t): buffer_t;
begin
  return c % 2;
end;

-- clearing helpers

procedure clear_request(var r: request_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_return(var r: return_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_slot(var s: slot_r);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_write(var w: write_r);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_read(var r: read_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_row(var r: row_r);
begin
  undefine r;
  r.valid := false;
end;

function slot_complete(s: slot_r): boolean;
begin
  for k: k_t do
    if s.state[k] != ADDED then
      return false;
    endif;
  endfor;
  return true;
end;

function slot_has_pending(s: slot_r): boolean;
begin
  for k: k_t do
    if s.state[k] = PENDING then
      return true;
    endif;
  endfor;
  return false;
end;

function pipeline_empty(): boolean;
begin
  for l: lane_t do
    if st.l0[l].valid | st.r1[l].valid | st.x2[l].valid | st.m3[l].valid then
      return false;
    endif;
    for s: slot_t do
      if st.slot[l][s].valid then
        return false;
      endif;
    endfor;
  endfor;
  return !st.outlier.valid & !st.write1.valid & !st.write2.valid;
end;

startstate
begin
  undefine st;
  st.job_active := false;
  st.phase := 0;
  st.table_valid := false;
  st.rebuilding := false;
  st.builder_word := WORDS;
  st.grants := 0;
  st.tables_done := 0;
  st.vectors_loaded := 0;
  st.next_chunk := 0;
  st.next_row := 0;
  st.done_chunk := 0;
  st.done_row := 0;
  for b: buffer_t do
    st.buffer_full[b] := false;
  endfor;
  for l: lane_t do
    st.older[l] := 0;
    for s: slot_t do
      clear_slot(st.slot[l][s]);
    endfor;
    clear_request(st.l0[l]);
    clear_request(st.r1[l]);
    clear_request(st.x2[l]);
    clear_return(st.m3[l]);
  endfor;
  for b: bank_t do
    st.round_robin[b] := 0;
    clear_read(st.bank_read[b]);
    for w: word_t do
      undefine st.bank_tag[b][w];
      st.bank_tag[b][w].source := UNWRITTEN;
    endfor;
  endfor;
  clear_write(st.write1);
  clear_write(st.write2);
  clear_row(st.outlier);
  st.quiet := 0;
end;

-- Row dispatch is possible this cycle if a row is offered
function dispatch_possible(): boolean;
var
  l: lane_t;
begin
  if !(st.job_active & st.next_chunk < CHUNKS) then
    return false;
  endif;
  if DISPATCH_RULE = 1 & st.next_chunk > st.tables_done then
    return false;
  endif;
  l := st.next_row % LANES;
  return !st.slot[l][0].valid | !st.slot[l][1].valid;
end;

-- An activation vector is taken this cycle if one is offered
function vector_loadable(): boolean;
begin
  return st.job_active & st.vectors_loaded < CHUNKS
       & !st.buffer_full[buffer_of(st.vectors_loaded)];
end;

-- One clock cycle. The inputs are the index stream (row_in with its two
-- indices), an activation vector arriving (vector_in) and the outlier unit
-- releasing its row (outlier_go); row_in also starts a job while idle.
procedure cycle(row_in: boolean; vector_in: boolean; outlier_go: boolean;
                value0: value_t; value1: value_t);
var
  o: state_t;
  c: chunk_t;
  l: lane_t;
  s: slot_t;
  pick_slot: slot_t;
  found: boolean;
  pick_bank: bank_t;
  pick_k: k_t;
  winner: lane_t;
  have_winner: boolean;
  b: bank_t;
  granted: 0..LANES;
  vector_ready: boolean;
  progress: boolean;
  dispatchable: boolean;
  loadable: boolean;
  empty: boolean;
begin
  dispatchable := dispatch_possible();
  loadable := vector_loadable();
  empty := pipeline_empty();
  o := st;
  st.phase := 1 - o.phase;
  progress := false;

  -- job start
  if !o.job_active & row_in then
    assert empty "job start with work left in the lanes";
    st.job_active := true;
    for bb: bank_t do
      for w: word_t do
        if o.bank_tag[bb][w].source = THIS_JOB then
          undefine st.bank_tag[bb][w];
          st.bank_tag[bb][w].source := PREVIOUS_JOB;
        endif;
      endfor;
    endfor;
    st.table_valid := false;
    st.tables_done := 0;
    st.grants := 0;
    st.vectors_loaded := 0;
    st.next_chunk := 0;
    st.next_row := 0;
    st.done_chunk := 0;
    st.done_row := 0;
  endif;

  -- sequencer: rebuild start
  if o.job_active & !o.rebuilding & o.tables_done < CHUNKS then
    c := o.tables_done;
    if VECTOR_COUNT_RULE = 1 then
      vector_ready := o.vectors_loaded > c;
    else
      vector_ready := o.buffer_full[buffer_of(c)];
    endif;
    if vector_ready & (c = 0 | o.grants = INDICES*ROWS) then
      st.rebuilding := true;
      st.rebuild_chunk := c;
      st.table_valid := false;
      undefine st.table_chunk;
      st.builder_word := 0;
      st.grants := 0;
    endif;
  endif;

  -- builder: one table word to every bank a cycle, done the cycle after the last
  if o.rebuilding & o.builder_word < WORDS then
    st.write1.valid := true;
    st.write1.word := o.builder_word;
    st.write1.tag.source := THIS_JOB;
    if o.buffer_full[buffer_of(o.rebuild_chunk)] then
      st.write1.tag.chunk := o.buffer_vector[buffer_of(o.rebuild_chunk)];
      assert o.buffer_vector[buffer_of(o.rebuild_chunk)] = o.rebuild_chunk
        "table built from another chunk's activations";
    else
      assert false "table built from an empty activation buffer";
    endif;
    st.builder_word := o.builder_word + 1;
  else
    clear_write(st.write1);
  endif;
  if o.rebuilding & o.builder_word = WORDS then
    st.rebuilding := false;
    st.builder_word := WORDS;
    st.table_valid := true;
    st.table_chunk := o.rebuild_chunk;
    st.tables_done := o.tables_done + 1;
    undefine st.rebuild_chunk;
  endif;

  -- bank write register, then the macro write two cycles after table_we
  st.write2 := o.write1;
  if o.write2.valid then
    for bb: bank_t do
      st.bank_tag[bb][o.write2.word] := o.write2.tag;
    endfor;
  endif;

  -- X4: lane takes grant or loss
  for ll: lane_t do
    if o.m3[ll].valid then
      s := o.m3[ll].slot;
      assert o.slot[ll][s].valid "return for an empty slot";
      assert o.slot[ll][s].state[o.m3[ll].k] = INFLIGHT "return for an index not in flight";
      assert bank_of(o.slot[ll][s].value[o.m3[ll].k]) = o.m3[ll].bank
           & word_of(o.slot[ll][s].value[o.m3[ll].k]) = o.m3[ll].word "return for another word";
      if o.m3[ll].granted then
        assert o.m3[ll].tag.source != UNWRITTEN "entry from an unwritten table";
        assert o.m3[ll].tag.source = THIS_JOB "entry from the previous job's table";
        assert o.m3[ll].tag.chunk = o.slot[ll][s].chunk "entry from another chunk's table";
        assert o.m3[ll].age <= LATENCY_LIMIT "grant later than the latency limit";
        st.slot[ll][s].state[o.m3[ll].k] := ADDED;
        progress := true;
      else
        st.slot[ll][s].state[o.m3[ll].k] := PENDING;
      endif;
    endif;
  endfor;

  -- M3: SRAM data out, merge compare, output register
  granted := 0;
  for ll: lane_t do
    if o.x2[ll].valid then
      b := o.x2[ll].bank;
      st.m3[ll].valid := true;
      st.m3[ll].slot := o.x2[ll].slot;
      st.m3[ll].k := o.x2[ll].k;
      st.m3[ll].bank := b;
      st.m3[ll].word := o.x2[ll].word;
      st.m3[ll].age := o.x2[ll].age + 1;
      st.m3[ll].granted := o.bank_read[b].valid & o.bank_read[b].word = o.x2[ll].word;
      if st.m3[ll].granted then
        st.m3[ll].tag := o.bank_read[b].tag;
        assert o.slot[ll][o.x2[ll].slot].valid "read for an empty slot";
        assert o.bank_read[b].tag.source = THIS_JOB
             & o.bank_read[b].tag.chunk = o.slot[ll][o.x2[ll].slot].chunk "entry read from another chunk's table";
        granted := granted + 1;
      else
        undefine st.m3[ll].tag;
      endif;
    else
      clear_return(st.m3[ll]);
    endif;
  endfor;
  if granted > 0 then
    assert o.grants + granted <= INDICES*ROWS "more grants than lookups in the chunk";
    st.grants := st.grants + granted;
  endif;

  -- X2: round-robin arbitration per bank, winner's word to the SRAM
  for bb: bank_t do
    have_winner := false;
    winner := o.round_robin[bb];
    for step: 0..LANES-1 do
      l := (o.round_robin[bb] + step) % LANES;
      if !have_winner & o.r1[l].valid & o.r1[l].bank = bb then
        have_winner := true;
        winner := l;
      endif;
    endfor;
    if have_winner then
      assert !o.write2.valid "table write and lookup read on one bank port";
      st.round_robin[bb] := (winner + 1) % LANES;
      st.bank_read[bb].valid := true;
      st.bank_read[bb].word := o.r1[winner].word;
      st.bank_read[bb].tag := o.bank_tag[bb][o.r1[winner].word];
    else
      clear_read(st.bank_read[bb]);
    endif;
  endfor;
  for ll: lane_t do
    st.x2[ll] := o.r1[ll];
    if o.r1[ll].valid then
      st.x2[ll].age := o.r1[ll].age + 1;
    endif;
  endfor;

  -- R1: request wires to the banks
  for ll: lane_t do
    st.r1[ll] := o.l0[ll];
    if o.l0[ll].valid then
      st.r1[ll].age := o.l0[ll].age + 1;
    endif;
  endfor;

  -- L0: older row first, then the first bank in rotation from (t + l) mod BANKS
  for ll: lane_t do
    found := false;
    pick_slot := o.older[ll];
    for step: 0..1 do
      s := (o.older[ll] + step) % 2;
      if !found & o.slot[ll][s].valid & o.table_valid
         & o.slot[ll][s].chunk % 2 = o.table_chunk % 2
         & slot_has_pending(o.slot[ll][s]) then
        found := true;
        pick_slot := s;
      endif;
    endfor;
    if found then
      found := false;
      pick_bank := 0;
      pick_k := 0;
      for step: 0..BANKS-1 do
        b := (o.phase + ll + step) % BANKS;
        for k: k_t do
          if !found & o.slot[ll][pick_slot].state[k] = PENDING
             & bank_of(o.slot[ll][pick_slot].value[k]) = b then
            found := true;
            pick_bank := b;
            pick_k := k;
          endif;
        endfor;
      endfor;
      assert found "pending index without a bank";
      st.slot[ll][pick_slot].state[pick_k] := INFLIGHT;
      st.l0[ll].valid := true;
      st.l0[ll].slot := pick_slot;
      st.l0[ll].k := pick_k;
      st.l0[ll].bank := pick_bank;
      st.l0[ll].word := word_of(o.slot[ll][pick_slot].value[pick_k]);
      st.l0[ll].age := 1;
    else
      clear_request(st.l0[ll]);
    endif;
  endfor;

  -- completion: rows leave the lanes in row order
  if o.job_active & o.done_chunk < CHUNKS then
    l := o.done_row % LANES;
    s := o.older[l];
    if o.slot[l][s].valid then
      assert o.slot[l][s].chunk = o.done_chunk & o.slot[l][s].row = o.done_row
        "older slot does not hold the next row in order";
      if slot_complete(o.slot[l][s]) & !o.outlier.valid then
        clear_slot(st.slot[l][s]);
        st.older[l] := 1 - s;
        st.outlier.valid := true;
        st.outlier.chunk := o.done_chunk;
        st.outlier.row := o.done_row;
        if o.done_row = ROWS-1 then
          st.done_row := 0;
          st.done_chunk := o.done_chunk + 1;
        else
          st.done_row := o.done_row + 1;
        endif;
      endif;
    endif;
  endif;

  -- outlier unit: uses the row's own activation vector, frees it after the last row
  if o.outlier.valid & outlier_go then
    c := o.outlier.chunk;
    assert o.buffer_full[buffer_of(c)] & o.buffer_vector[buffer_of(c)] = c
      "outlier products read another chunk's activations";
    if o.outlier.row = ROWS-1 then
      st.buffer_full[buffer_of(c)] := false;
      undefine st.buffer_vector[buffer_of(c)];
      if c = CHUNKS-1 then
        st.job_active := false;
      endif;
    endif;
    clear_row(st.outlier);
    progress := true;
  endif;

  -- activation stream: vector n fills buffer n mod 2 once it is free
  if vector_in & loadable then
    st.buffer_full[buffer_of(o.vectors_loaded)] := true;
    st.buffer_vector[buffer_of(o.vectors_loaded)] := o.vectors_loaded;
    st.vectors_loaded := o.vectors_loaded + 1;
  endif;

  -- dispatch: row r of each chunk to lane r mod LANES, into its free slot
  if o.job_active & row_in & o.next_chunk < CHUNKS
     & (DISPATCH_RULE = 0 | o.next_chunk <= o.tables_done) then
    l := o.next_row % LANES;
    if o.slot[l][o.older[l]].valid then
      s := 1 - o.older[l];
    else
      s := o.older[l];
    endif;
    if !o.slot[l][s].valid then
      st.slot[l][s].valid := true;
      st.slot[l][s].chunk := o.next_chunk;
      st.slot[l][s].row := o.next_row;
      st.slot[l][s].value[0] := value0;
      st.slot[l][s].value[1] := value1;
      for k: k_t do
        st.slot[l][s].state[k] := PENDING;
      endfor;
      if o.next_row = ROWS-1 then
        st.next_row := 0;
        st.next_chunk := o.next_chunk + 1;
      else
        st.next_row := o.next_row + 1;
      endif;
    endif;
  endif;

  -- progress while every input keeps coming
  if o.job_active & (row_in | !dispatchable) & (vector_in | !loadable)
     & (outlier_go | !o.outlier.valid) & !progress then
    assert o.quiet + 1 < QUIET_LIMIT "no progress while every input was offered";
    st.quiet := o.quiet + 1;
  else
    st.quiet := 0;
  endif;

  -- canonical idle fields
  for ll: lane_t do
    if !st.slot[ll][0].valid & !st.slot[ll][1].valid then
      st.older[ll] := 0;
    endif;
  endfor;
  if !st.job_active then
    st.phase := 0;
  endif;
end;

-- The index values only matter when a row is accepted, so they are chosen then.
-- Inputs that cannot be taken in a state are left out to save rule firings.
ruleset vector_in: boolean; outlier_go: boolean; value0: value_t; value1: value_t do
  rule "cycle, row accepted"
    dispatch_possible()
    & (!vector_in | vector_loadable()) & (!outlier_go | st.outlier.valid)
    & (FREE_ENVIRONMENT = 1 | (vector_in = vector_loadable() & outlier_go = st.outlier.valid))
  ==>
  begin
    cycle(true, vector_in, outlier_go, value0, value1);
  end;
end;

ruleset row_in: boolean; vector_in: boolean; outlier_go: boolean do
  rule "cycle, no row accepted"
    !(row_in & dispatch_possible()) & !(row_in & st.job_active)
    & (!vector_in | vector_loadable()) & (!outlier_go | st.outlier.valid)
    & (FREE_ENVIRONMENT = 1 | (vector_in = vector_loadable() & outlier_go = st.outlier.valid))
  ==>
  begin
    cycle(row_in, vector_in, outlier_go, 0, 0);
  end;
end;

-- Every in-flight index is carried by exactly one pipeline register of its lane.
invariant "index in flight exactly once"
  forall l: lane_t do
    forall s: slot_t do
      forall k: k_t do
        st.slot[l][s].valid ->
          ((st.slot[l][s].state[k] = INFLIGHT) =
            ((st.l0[l].valid & st.l0[l].slot = s & st.l0[l].k = k)
           | (st.r1[l].valid & st.r1[l].slot = s & st.r1[l].k = k)
           | (st.x2[l].valid & st.x2[l].slot = s & st.x2[l].k = k)
           | (st.m3[l].valid & st.m3[l].slot = s & st.m3[l].k = k)))
      end
    end
  end;

-- Age counts cycles since L0, so it is 4 in the X4 cycle that adds the entry.
invariant "grant within the latency limit"
  forall l: lane_t do
    (st.m3[l].valid & st.m3[l].granted) -> st.m3[l].age <= LATENCY_LIMIT
  end;
