-- Lookup requests, grants and losses between lanes and the bank arbiter, as messages

const
  LANES: 2;
  BANKS: 2;
  WORDS: 2;
  INDICES: 2;
  VALUES: 3;
  ROWS: 2;
  CHUNKS: 3;
  DEPTH: 2;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  k_t: 0..INDICES-1;
  value_t: 0..VALUES-1;
  slot_t: 0..1;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  row_t: 0..ROWS-1;
  depth_t: 0..DEPTH;
  entry_t: 0..DEPTH-1;
  grant_count_t: 0..INDICES*ROWS;
  index_state_t: enum { PENDING, INFLIGHT, ADDED };
  table_source_t: enum { UNWRITTEN, PREVIOUS_JOB, THIS_JOB };
  kind_t: enum { GRANT, LOSS };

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

  request_m: record
    slot: slot_t;
    k: k_t;
    bank: bank_t;
    word: word_t;
  end;

  response_m: record
    kind: kind_t;
    slot: slot_t;
    k: k_t;
    bank: bank_t;
    word: word_t;
    tag: tag_t;
  end;

var
  job_active: boolean;
  table_valid: boolean;
  table_chunk: chunk_t;
  tables_done: chunk_count_t;
  rebuilding: boolean;
  builder_word: word_t;
  grants: grant_count_t;
  bank_tag: array[bank_t] of array[word_t] of tag_t;
  round_robin: array[bank_t] of lane_t;

  next_chunk: chunk_count_t;
  next_row: row_t;
  done_chunk: chunk_count_t;
  done_row: row_t;

  slot: array[lane_t] of array[slot_t] of slot_r;
  older: array[lane_t] of slot_t;
  request: array[lane_t] of array[entry_t] of request_m;
  requests: array[lane_t] of depth_t;
  response: array[lane_t] of array[entry_t] of response_m;
  responses: array[lane_t] of depth_t;

function bank_of(v: value_t): bank_t;
begin
  return v % BANKS;
end;

function word_of(v: value_t): word_t;
begin
  return v / BANKS;
end;

procedure send_response(l: lane_t; m: response_m);
begin
  assert responses[l] < DEPTH "response queue overflow";
  response[l][responses[l]] := m;
  responses[l] := responses[l] + 1;
end;

procedure pop_request(l: lane_t);
begin
  for e: entry_t do
    if e + 1 < DEPTH then
      request[l][e] := request[l][e+1];
    endif;
  endfor;
  undefine request[l][DEPTH-1];
  requests[l] := requests[l] - 1;
end;

procedure pop_response(l: lane_t);
begin
  for e: entry_t do
    if e + 1 < DEPTH then
      response[l][e] := response[l][e+1];
    endif;
  endfor;
  undefine response[l][DEPTH-1];
  responses[l] := responses[l] - 1;
end;

function slot_complete(l: lane_t; s: slot_t): boolean;
begin
  for k: k_t do
    if slot[l][s].state[k] != ADDED then
      return false;
    endif;
  endfor;
  return true;
end;

function eligible(l: lane_t; s: slot_t): boolean;
begin
  return slot[l][s].valid & table_valid & slot[l][s].chunk % 2 = table_chunk % 2;
end;

function has_pending(l: lane_t; s: slot_t): boolean;
begin
  for k: k_t do
    if slot[l][s].state[k] = PENDING then
      return true;
    endif;
  endfor;
  return false;
end;

function carried(l: lane_t; s: slot_t; k: k_t): 0..2*DEPTH;
var
  n: 0..2*DEPTH;
begin
  n := 0;
  for e: entry_t do
    if e < requests[l] then
      if request[l][e].slot = s & request[l][e].k = k then
        n := n + 1;
      endif;
    endif;
    if e < responses[l] then
      if response[l][e].slot = s & response[l][e].k = k then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

startstate
begin
  job_active := false;
  table_valid := false;
  undefine table_chunk;
  tables_done := 0;
  rebuilding := false;
  undefine builder_word;
  grants := 0;
  for b: bank_t do
    round_robin[b] := 0;
    for w: word_t do
      undefine bank_tag[b][w];
      bank_tag[b][w].source := UNWRITTEN;
    endfor;
  endfor;
  next_chunk := 0;
  next_row := 0;
  done_chunk := 0;
  done_row := 0;
  for l: lane_t do
    older[l] := 0;
    requests[l] := 0;
    responses[l] := 0;
    undefine request[l];
    undefine response[l];
    for s: slot_t do
      undefine slot[l][s];
      slot[l][s].valid := false;
    endfor;
  endfor;
end;

-- job start, with the previous job's table still in the banks
rule "job start"
  !job_active
==>
begin
  job_active := true;
  table_valid := false;
  undefine table_chunk;
  tables_done := 0;
  grants := 0;
  next_chunk := 0;
  next_row := 0;
  done_chunk := 0;
  done_row := 0;
  for b: bank_t do
    for w: word_t do
      if bank_tag[b][w].source = THIS_JOB then
        undefine bank_tag[b][w];
        bank_tag[b][w].source := PREVIOUS_JOB;
      endif;
    endfor;
  endfor;
end;

-- sequencer and builder
rule "rebuild start"
  job_active & !rebuilding & tables_done < CHUNKS
  & (tables_done = 0 | grants = INDICES*ROWS)
==>
begin
  rebuilding := true;
  table_valid := false;
  undefine table_chunk;
  builder_word := 0;
  grants := 0;
end;

rule "table write"
  rebuilding & !isundefined(builder_word)
==>
begin
  for b: bank_t do
    bank_tag[b][builder_word].source := THIS_JOB;
    bank_tag[b][builder_word].chunk := tables_done;
  endfor;
  if builder_word = WORDS-1 then
    undefine builder_word;
  else
    builder_word := builder_word + 1;
  endif;
end;

rule "rebuild done"
  rebuilding & isundefined(builder_word)
==>
begin
  rebuilding := false;
  table_valid := true;
  table_chunk := tables_done;
  tables_done := tables_done + 1;
end;

-- Index values are fixed by row and chunk to keep the state space small. Rows
-- that are in the lanes together then meet both a bank conflict (values 0 and 2)
-- and a merge on one word.
function index_value(c: chunk_t; r: row_t; k: k_t): value_t;
begin
  return (c + r + k) % VALUES;
end;

-- dispatch: row r of each chunk to lane r mod LANES
  rule "row dispatch"
    job_active & next_chunk < CHUNKS & next_chunk <= tables_done
    & (!slot[next_row % LANES][0].valid | !slot[next_row % LANES][1].valid)
  ==>
  var
    l: lane_t;
    s: slot_t;
  begin
    l := next_row % LANES;
    if slot[l][older[l]].valid then
      s := 1 - older[l];
    else
      s := older[l];
    endif;
    slot[l][s].valid := true;
    slot[l][s].chunk := next_chunk;
    slot[l][s].row := next_row;
    for k: k_t do
      slot[l][s].value[k] := index_value(next_chunk, next_row, k);
      slot[l][s].state[k] := PENDING;
    endfor;
    if next_row = ROWS-1 then
      next_row := 0;
      next_chunk := next_chunk + 1;
    else
      next_row := next_row + 1;
    endif;
  end;

-- lane request: a pending index of the older row if it has one, else of the younger row
ruleset l: lane_t; s: slot_t; k: k_t do
  rule "lane request"
    requests[l] < DEPTH & eligible(l, s) & slot[l][s].state[k] = PENDING
    & (s = older[l] | !(eligible(l, older[l]) & has_pending(l, older[l])))
  ==>
  begin
    slot[l][s].state[k] := INFLIGHT;
    request[l][requests[l]].slot := s;
    request[l][requests[l]].k := k;
    request[l][requests[l]].bank := bank_of(slot[l][s].value[k]);
    request[l][requests[l]].word := word_of(slot[l][s].value[k]);
    requests[l] := requests[l] + 1;
  end;
end;

-- One arbiter cycle over the requests at the heads of the lane queues. Each bank
-- serves its round-robin winner and every other head request for the same word.
rule "arbiter cycle"
  exists l: lane_t do requests[l] > 0 end
  & forall l: lane_t do requests[l] = 0 | responses[l] < DEPTH end
==>
var
  have_winner: boolean;
  winner: lane_t;
  m: response_m;
  q: lane_t;
begin
  for b: bank_t do
    have_winner := false;
    winner := round_robin[b];
    for step: 0..LANES-1 do
      q := (round_robin[b] + step) % LANES;
      if !have_winner & requests[q] > 0 then
        if request[q][0].bank = b then
          have_winner := true;
          winner := q;
        endif;
      endif;
    endfor;
    if have_winner then
      round_robin[b] := (winner + 1) % LANES;
      for ll: lane_t do
        if requests[ll] > 0 then
          if request[ll][0].bank = b then
            m.slot := request[ll][0].slot;
            m.k := request[ll][0].k;
            m.bank := b;
            m.word := request[ll][0].word;
            if request[ll][0].word = request[winner][0].word then
              m.kind := GRANT;
              m.tag := bank_tag[b][request[winner][0].word];
              assert grants < INDICES*ROWS "more grants than lookups in the chunk";
              grants := grants + 1;
            else
              m.kind := LOSS;
              undefine m.tag;
            endif;
            send_response(ll, m);
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for ll: lane_t do
    if requests[ll] > 0 then
      pop_request(ll);
    endif;
  endfor;
end;

-- lane takes a grant or a loss; anything it does not expect is an error
ruleset l: lane_t do
  rule "lane response"
    responses[l] > 0
  ==>
  var
    m: response_m;
  begin
    m := response[l][0];
    pop_response(l);
    assert slot[l][m.slot].valid "response for an empty slot";
    assert slot[l][m.slot].state[m.k] = INFLIGHT "response for an index not in flight";
    assert bank_of(slot[l][m.slot].value[m.k]) = m.bank
         & word_of(slot[l][m.slot].value[m.k]) = m.word "response for another word";
    if m.kind = GRANT then
      assert m.tag.source = THIS_JOB & m.tag.chunk = slot[l][m.slot].chunk
        "entry from another chunk's table, the previous job's or a half-built one";
      slot[l][m.slot].state[m.k] := ADDED;
    else
      slot[l][m.slot].state[m.k] := PENDING;
    endif;
  end;
end;

-- completion: rows leave the lanes in row order
rule "row leaves"
  job_active & done_chunk < CHUNKS
  & slot[done_row % LANES][older[done_row % LANES]].valid
  & slot_complete(done_row % LANES, older[done_row % LANES])
==>
var
  l: lane_t;
  s: slot_t;
begin
  l := done_row % LANES;
  s := older[l];
  assert slot[l][s].chunk = done_chunk & slot[l][s].row = done_row
    "older slot does not hold the next row in order";
  undefine slot[l][s];
  slot[l][s].valid := false;
  if slot[l][1 - s].valid then
    older[l] := 1 - s;
  else
    older[l] := 0;
  endif;
  if done_row = ROWS-1 then
    done_row := 0;
    done_chunk := done_chunk + 1;
    if done_chunk = CHUNKS then
      job_active := false;
    endif;
  else
    done_row := done_row + 1;
  endif;
end;

invariant "index in flight exactly once, never lost"
  forall l: lane_t do
    forall s: slot_t do
      forall k: k_t do
        slot[l][s].valid -> ((slot[l][s].state[k] = INFLIGHT) = (carried(l, s, k) = 1))
                          & carried(l, s, k) <= 1
      end
    end
  end;

invariant "older slot holds the next row in order"
  forall l: lane_t do
    (job_active & done_chunk < CHUNKS & l = done_row % LANES & slot[l][older[l]].valid)
      -> (slot[l][older[l]].chunk = done_chunk & slot[l][older[l]].row = done_row)
  end;

invariant "no lookup while the table is rebuilt"
  rebuilding -> forall l: lane_t do requests[l] = 0 end;

liveness "every job completes"
  !job_active;
