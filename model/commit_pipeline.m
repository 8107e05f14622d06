-- ============================================================================
-- commit_pipeline.m
-- Commit, release and cell free pipeline by cycle
-- ============================================================================

-- Left out to stay within five minutes: the single port of the link-list
-- SRAM and its free queue (free list and chains sit in flops, a freed cell
-- returns in the next cycle), the bank arbiter (a bank write is granted in the
-- cycle after it), the cap check of the slot table, the search time of the
-- eviction scan and its two-cycle read wait, the reader's pair queue, egress
-- packing and FCS, and the skip, beyond-window and synchronization rules
-- (checked in reorder_protocol.m). The expiry engine acts in one step and
-- the reader frees one cell a cycle. Only port 0 resets. Ports send three
-- fragments in all, with the expected ID, the next one or the one just
-- behind. The eviction scan may pick any valid slot that is not expected
-- next, which covers the one furthest ahead.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  GROUPS       : 2;
  PORTS        : 2;
  CELLS        : 3;
  IDS          : 4;
  WINDOW       : 2;
  SLOTS        : 2;
  FRAG_CELLS   : 2;
  RESERVE      : 1;
  CAP          : 2;
  VICTIMS      : GROUPS * SLOTS;
  FIRST_OPTION : 6;
  FRAGMENTS    : 3;
  DRAIN_LIMIT  : 24;

type
  group_t  : 0..GROUPS-1;
  port_t   : 0..PORTS-1;
  cell_t   : 0..CELLS-1;
  id_t     : 0..IDS-1;
  slot_t   : 0..SLOTS-1;
  count_t  : 0..CELLS;
  victim_t : 0..VICTIMS-1;
  option_t : 0..FIRST_OPTION+GROUPS*IDS-1;
  expire_t : 0..GROUPS;

  word_t : enum { NONE, FIRST, MORE, LAST_GOOD, LAST_BAD, DOWN, UP };

  input_t : record
    word  : word_t;
    group : group_t;
    id    : id_t;
  end;

  fragment_t : record
    group : group_t;
    id    : id_t;
    head  : cell_t;
    tail  : cell_t;
    late  : boolean;
  end;

  assembly_t : record
    state  : enum { IDLE, OPEN, DROP, ABORT };
    frag   : fragment_t;
    chunks : 0..FRAG_CELLS;
  end;

  request_t : record
    frag : fragment_t;
    good : boolean;
  end;

  tag_t : record
    group : group_t;
    id    : id_t;
  end;

  entry_t : record
    head : cell_t;
    id   : id_t;
  end;

  copy_t : record
    group : group_t;
    slot  : slot_t;
    entry : entry_t;
  end;

  -- Release event in the reader's descriptor stages, with the entry it read
  descriptor_t : record
    group : group_t;
    id    : id_t;
    early : boolean;
    entry : entry_t;
  end;

  context_t : record
    id   : id_t;
    cell : cell_t;
  end;

  evict_t : record
    state : enum { EV_IDLE, EV_SCAN, EV_CLEAR, EV_READ, EV_FREE };
    group : group_t;
    slot  : slot_t;
    head  : cell_t;
  end;

var
  -- Environment
  drain         : boolean;
  drained       : 0..DRAIN_LIMIT;
  to_send       : 0..FRAGMENTS;
  aliased       : boolean;
  overwritten   : boolean;
  link_up       : array [port_t] of boolean;
  held          : array [port_t] of input_t;
  word_in       : array [port_t] of input_t;

  -- Assembly, request and offer registers
  assembly      : array [port_t] of assembly_t;
  request       : array [port_t] of request_t;
  bank_busy     : array [port_t] of boolean;
  offer         : array [port_t] of boolean;
  ack           : array [port_t] of boolean;

  -- Commit selection
  rotate        : port_t;
  candidate     : request_t;
  moved         : array [group_t] of boolean;

  -- Cells
  free          : array [cell_t] of boolean;
  returning     : array [cell_t] of boolean;
  next_cell     : array [cell_t] of cell_t;
  tag           : array [cell_t] of tag_t;

  -- Group state and slot table
  expected      : array [group_t] of id_t;
  valid         : array [group_t] of array [slot_t] of boolean;
  entry         : array [group_t] of array [slot_t] of entry_t;
  choice        : group_t;
  evict         : evict_t;

  -- Release reader
  copy          : copy_t;
  stage1        : descriptor_t;
  stage2        : descriptor_t;
  next_ctx      : array [group_t] of context_t;
  active        : array [group_t] of context_t;
  last_released : array [group_t] of id_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ahead(a : id_t; b : id_t) : id_t;
begin
  return (a + IDS - b) % IDS;
end;

function slot_of(i : id_t) : slot_t;
begin
  return i % SLOTS;
end;

function free_cells() : count_t;
var
  n : count_t;
begin
  n := 0;
  for c : cell_t do
    if free[c] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lowest_free() : cell_t;
begin
  for c : cell_t do
    if free[c] then
      return c;
    endif;
  endfor;
  error "no free cell";
end;

-- Cells that the group holds, from the cell tags.
function group_cells(g : group_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for c : cell_t do
    if !free[c] & !isundefined(tag[c].group) & tag[c].group = g then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function head_valid(g : group_t) : boolean;
begin
  return valid[g][slot_of(expected[g])];
end;

function timer_running(g : group_t) : boolean;
begin
  return !head_valid(g) &
         exists d : 1..WINDOW-1 do
           valid[g][slot_of((expected[g] + d) % IDS)]
         endexists;
end;

-- A group takes a release only while its next context and both descriptor
-- stages are free of it.
function next_free(g : group_t) : boolean;
begin
  return isundefined(next_ctx[g].cell) &
         (isundefined(stage1.group) | stage1.group != g) &
         (isundefined(stage2.group) | stage2.group != g);
end;

function holds(r : request_t; g : group_t; i : id_t) : boolean;
begin
  return !isundefined(r.frag.group) & r.frag.group = g & r.frag.id = i;
end;

-- The expected fragment is still on its way, so the loss timer keeps restarting.
function expected_on_its_way(g : group_t) : boolean;
begin
  return holds(candidate, g, expected[g]) |
         exists p : port_t do
           (assembly[p].state = OPEN & assembly[p].frag.group = g &
            assembly[p].frag.id = expected[g]) |
           holds(request[p], g, expected[g]) |
           (!isundefined(held[p].word) & held[p].word = FIRST &
            held[p].group = g & held[p].id = expected[g])
         endexists;
end;

function victim_ok(v : victim_t) : boolean;
var
  g : group_t;
  s : slot_t;
begin
  g := v / SLOTS;
  s := v % SLOTS;
  return valid[g][s] & s != slot_of(expected[g]);
end;

function any_victim() : boolean;
begin
  return exists v : victim_t do victim_ok(v) endexists;
end;

-- The scan picks its victim ahead of the cycle that ends the scan.
function scan_open() : boolean;
begin
  return evict.state = EV_SCAN & isundefined(evict.group) & any_victim();
end;

-- Cells freed in this cycle, on their way to the free list
function cells_returning() : boolean;
begin
  return exists c : cell_t do returning[c] endexists;
end;

-- A freed cell joins the free list at the end of the cycle.
procedure release_cell(c : cell_t);
begin
  assert !free[c] & !returning[c] "cell freed twice";
  returning[c] := true;
  undefine next_cell[c];
  undefine tag[c];
end;

procedure release_chain(head : cell_t);
var
  c    : cell_t;
  n    : cell_t;
  more : boolean;
begin
  c := head;
  more := true;
  while more do
    more := !isundefined(next_cell[c]);
    if more then
      n := next_cell[c];
      release_cell(c);
      c := n;
    else
      release_cell(c);
    endif;
  endwhile;
end;

function take_cell(g : group_t; i : id_t) : cell_t;
var
  c : cell_t;
begin
  c := lowest_free();
  free[c] := false;
  tag[c].group := g;
  tag[c].id := i;
  undefine next_cell[c];
  return c;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

function in_chain(head : cell_t; c : cell_t) : boolean;
begin
  return head = c | (!isundefined(next_cell[head]) & next_cell[head] = c);
end;

function request_holds(r : request_t; c : cell_t) : boolean;
begin
  return !isundefined(r.frag.head) & in_chain(r.frag.head, c);
end;

function stage_holds(s : descriptor_t; c : cell_t) : boolean;
begin
  return !isundefined(s.entry.head) & in_chain(s.entry.head, c);
end;

-- Places that hold the cell: free list, assembly, request, candidate, slot,
-- descriptor stage, reader context, eviction. An acknowledged request has
-- passed its cells to the candidate.
function holders(c : cell_t) : 0..16;
var
  n : 0..16;
begin
  n := 0;
  if free[c] then
    n := n + 1;
  endif;
  for p : port_t do
    if (assembly[p].state = OPEN | assembly[p].state = ABORT) & in_chain(assembly[p].frag.head, c) then
      n := n + 1;
    endif;
    if !ack[p] & request_holds(request[p], c) then
      n := n + 1;
    endif;
  endfor;
  if request_holds(candidate, c) then
    n := n + 1;
  endif;
  for g : group_t do
    for s : slot_t do
      if valid[g][s] & in_chain(entry[g][s].head, c) then
        n := n + 1;
      endif;
    endfor;
    if !isundefined(next_ctx[g].cell) & in_chain(next_ctx[g].cell, c) then
      n := n + 1;
    endif;
    if !isundefined(active[g].cell) & in_chain(active[g].cell, c) then
      n := n + 1;
    endif;
  endfor;
  if stage_holds(stage1, c) then
    n := n + 1;
  endif;
  if stage_holds(stage2, c) then
    n := n + 1;
  endif;
  if evict.state = EV_READ & in_chain(entry[evict.group][evict.slot].head, c) then
    n := n + 1;
  endif;
  if evict.state = EV_FREE & in_chain(evict.head, c) then
    n := n + 1;
  endif;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  drain := false;
  drained := 0;
  to_send := FRAGMENTS;
  aliased := false;
  overwritten := false;
  undefine held;
  undefine word_in;
  undefine assembly;
  undefine request;
  undefine candidate;
  undefine next_cell;
  undefine tag;
  undefine entry;
  undefine choice;
  undefine evict;
  undefine copy;
  undefine stage1;
  undefine stage2;
  undefine next_ctx;
  undefine active;
  undefine last_released;
  rotate := 0;
  evict.state := EV_IDLE;
  for p : port_t do
    link_up[p] := true;
    assembly[p].state := IDLE;
    bank_busy[p] := false;
    offer[p] := false;
    ack[p] := false;
  endfor;
  for c : cell_t do
    free[c] := true;
    returning[c] := false;
  endfor;
  for g : group_t do
    expected[g] := 0;
    moved[g] := false;
    for s : slot_t do
      valid[g][s] := false;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Link words for the coming cycle
-- ----------------------------------------------------------------------------

-- A port repeats a word the top did not take, or goes down. Option 0 stands
-- for the repeated word, and the options from FIRST_OPTION up for a first
-- word of each group and ID.
function option_word(p : port_t; o : option_t) : input_t;
var
  w : input_t;
begin
  if !isundefined(held[p].word) then
    return held[p];
  endif;
  w.group := 0;
  w.id := 0;
  switch o
  case 0: w.word := NONE;
  case 1: w.word := MORE;
  case 2: w.word := LAST_GOOD;
  case 3: w.word := LAST_BAD;
  case 4: w.word := DOWN;
  case 5: w.word := UP;
  else
    w.word := FIRST;
    w.group := (o - FIRST_OPTION) / IDS;
    w.id := (o - FIRST_OPTION) % IDS;
  endswitch;
  return w;
end;

function option_allowed(p : port_t; o : option_t) : boolean;
var
  w : input_t;
begin
  if !isundefined(held[p].word) then
    return o = 0;
  endif;
  w := option_word(p, o);
  switch w.word
  case NONE:
    return true;
  case DOWN:
    return p = 0 & link_up[p];
  case UP:
    return !link_up[p];
  case FIRST:
    return link_up[p] & (assembly[p].state = IDLE | assembly[p].state = ABORT) & to_send > 0 &
           (ahead(w.id, expected[w.group]) < WINDOW | ahead(w.id, expected[w.group]) = IDS - 1);
  case MORE:
    return link_up[p] & (assembly[p].state = OPEN | assembly[p].state = DROP) &
           assembly[p].chunks < FRAG_CELLS;
  else
    return link_up[p] & (assembly[p].state = OPEN | assembly[p].state = DROP);
  endswitch;
end;

procedure put_word(p : port_t; o : option_t);
begin
  word_in[p] := option_word(p, o);
  if word_in[p].word = FIRST & isundefined(held[p].word) then
    to_send := to_send - 1;
  endif;
end;

-- The last port's word is chosen with the cycle itself.
ruleset p : port_t; o : option_t do
  rule "link word"
    !drain & p < PORTS - 1 & isundefined(word_in[p].word) & !scan_open() &
    forall q : port_t do q >= p | !isundefined(word_in[q].word) endforall &
    option_allowed(p, o)
  ==>
  begin
    put_word(p, o);
  end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- The expiry engine may act on a group whose timer runs, whose reader
-- context is free and which has no commit candidate.
function may_expire(g : group_t) : boolean;
begin
  return timer_running(g) & next_free(g) &
         (isundefined(candidate.frag.group) | candidate.frag.group != g);
end;

procedure core_cycle(expire : expire_t; egress_ready : boolean);
var
  old_exp     : array [group_t] of id_t;
  old_valid   : array [group_t] of array [slot_t] of boolean;
  old_moved   : array [group_t] of boolean;
  old_choice  : group_t;
  old_request : array [port_t] of request_t;
  old_offer   : array [port_t] of boolean;
  old_ack     : array [port_t] of boolean;
  old_busy    : array [port_t] of boolean;
  old_cand    : request_t;
  old_stage1  : descriptor_t;
  old_evict   : evict_t;
  old_copy    : copy_t;
  ready       : array [group_t] of boolean;
  event       : boolean;
  event_group : group_t;
  event_id    : id_t;
  rel_read    : boolean;
  commit_now  : boolean;
  need_cell   : boolean;
  landing     : descriptor_t;
  served      : boolean;
  c           : cell_t;
  d           : id_t;
  f           : fragment_t;
  w           : input_t;
  is_exp      : boolean;
  room        : boolean;
begin
  old_exp := expected;
  old_valid := valid;
  old_moved := moved;
  undefine old_choice;
  if !isundefined(choice) then
    old_choice := choice;
  endif;
  old_request := request;
  old_offer := offer;
  old_ack := ack;
  old_busy := bank_busy;
  old_cand := candidate;
  old_stage1 := stage1;
  old_evict := evict;
  old_copy := copy;
  need_cell := false;
  event := false;
  rel_read := false;
  commit_now := false;

  -- Release choice for the next cycle, without the group chosen for this one
  for g : group_t do
    ready[g] := head_valid(g) & next_free(g) & (isundefined(old_choice) | old_choice != g);
  endfor;
  undefine choice;
  for k : 1..GROUPS do
    if isundefined(choice) then
      if isundefined(old_choice) then
        if ready[k - 1] then
          choice := k - 1;
        endif;
      elsif ready[(old_choice + k) % GROUPS] then
        choice := (old_choice + k) % GROUPS;
      endif;
    endif;
  endfor;

  -- One event a cycle: an expiry goes ahead of the chosen release
  for g : group_t do
    if expire = g then
      event := true;
      event_group := g;
      for k : 1..WINDOW-1 do
        if expected[g] = old_exp[g] & old_valid[g][slot_of((old_exp[g] + k) % IDS)] then
          event_id := (old_exp[g] + k) % IDS;
          expected[g] := (event_id + 1) % IDS;
        endif;
      endfor;
    endif;
  endfor;
  if !event & !isundefined(old_choice) then
    if next_free(old_choice) then
      assert head_valid(old_choice) "release choice is stale";
      event := true;
      event_group := old_choice;
      event_id := old_exp[old_choice];
      expected[old_choice] := (old_exp[old_choice] + 1) % IDS;
    endif;
  endif;

  -- Release read of the slot table, with the copy hit for the reader
  undefine stage1;
  if event then
    rel_read := true;
    if !isundefined(last_released[event_group]) then
      d := ahead(event_id, last_released[event_group]);
      assert d >= 1 & d <= WINDOW "released out of order";
    endif;
    last_released[event_group] := event_id;
    valid[event_group][slot_of(event_id)] := false;
    stage1.group := event_group;
    stage1.id := event_id;
    stage1.entry := entry[event_group][slot_of(event_id)];

    -- A copy hit lands early unless the event ahead lands in the same cycle
    stage1.early := !isundefined(old_copy.group) & old_copy.group = event_group &
                    old_copy.slot = slot_of(event_id) &
                    (isundefined(old_stage1.group) | old_stage1.early);
  endif;

  -- Commit check of the candidate against this cycle's expected ID. A
  -- candidate whose group moved in the last cycle waits for a new distance.
  if !isundefined(old_cand.frag.group) & !old_moved[old_cand.frag.group] then
    f := old_cand.frag;
    d := ahead(f.id, old_exp[f.group]);
    -- A slot under an eviction's read counts as taken, as in the RTL
    if old_cand.good & d < WINDOW & !old_valid[f.group][slot_of(f.id)] &
       !(old_evict.state = EV_READ & old_evict.group = f.group &
         old_evict.slot = slot_of(f.id)) then
      if !rel_read then
        commit_now := true;
        aliased := aliased | f.late;
        overwritten := overwritten |
                       (old_evict.state = EV_READ & old_evict.group = f.group &
                        old_evict.slot = slot_of(f.id));
        valid[f.group][slot_of(f.id)] := true;
        entry[f.group][slot_of(f.id)].head := f.head;
        entry[f.group][slot_of(f.id)].id := f.id;
        copy.group := f.group;
        copy.slot := slot_of(f.id);
        copy.entry := entry[f.group][slot_of(f.id)];
        undefine candidate;
      endif;
    else
      release_chain(f.head);
      undefine candidate;
    endif;
  endif;

  -- Offer selection into the candidate, acknowledged from a register
  for p : port_t do
    ack[p] := false;
  endfor;
  if isundefined(old_cand.frag.group) then
    for k : 0..PORTS-1 do
      if isundefined(candidate.frag.group) & old_offer[(rotate + k) % PORTS] then
        candidate := old_request[(rotate + k) % PORTS];
        ack[(rotate + k) % PORTS] := true;
      endif;
    endfor;
    for p : port_t do
      if ack[p] then
        rotate := (p + 1) % PORTS;
      endif;
    endfor;
  endif;

  -- Port request and offer registers; the offer follows the last bank write
  for p : port_t do
    offer[p] := !isundefined(old_request[p].frag.group) & !old_busy[p] & !old_ack[p];
    bank_busy[p] := false;
    if old_ack[p] then
      undefine request[p];
    endif;
  endfor;

  -- Reader: an early entry lands from the copy one cycle after its event,
  -- any other from the slot table read two cycles after it
  if !isundefined(old_stage1.group) & old_stage1.early then
    landing := old_stage1;
    landing.entry := old_copy.entry;
  elsif !isundefined(stage2.group) & !stage2.early then
    landing := stage2;
  else
    undefine landing;
  endif;
  stage2 := old_stage1;
  if !isundefined(stage2.group) & stage2.early then
    undefine stage2.entry;
  endif;
  if !isundefined(landing.group) then
    assert !isundefined(landing.entry.id) & landing.entry.id = landing.id
           "slot entry is not the released fragment";
    assert isundefined(next_ctx[landing.group].cell) "reader context overwritten";
    if isundefined(active[landing.group].cell) then
      active[landing.group].cell := landing.entry.head;
      active[landing.group].id := landing.id;
    else
      next_ctx[landing.group].cell := landing.entry.head;
      next_ctx[landing.group].id := landing.id;
    endif;
  endif;

  -- One cell read a cycle while egress is ready, then freed
  served := false;
  for g : group_t do
    if !served & egress_ready & !isundefined(active[g].cell) then
      served := true;
      c := active[g].cell;
      assert !isundefined(tag[c].group) & tag[c].group = g & tag[c].id = active[g].id
             "cell data belongs to another fragment";
      if isundefined(next_cell[c]) then
        release_cell(c);
        active[g] := next_ctx[g];
        undefine next_ctx[g];
      else
        active[g].cell := next_cell[c];
        release_cell(c);
      endif;
    endif;
  endfor;

  -- Link words into the assemblies. Chunk starts and last words wait while
  -- the port's request is pending.
  for p : port_t do
    w := word_in[p];
    undefine word_in[p];
    undefine held[p];

    -- A pending abort goes first and takes the request register when free
    if assembly[p].state = ABORT then
      if isundefined(old_request[p].frag.group) then
        request[p].frag := assembly[p].frag;
        request[p].good := false;
        bank_busy[p] := true;
        undefine assembly[p];
        assembly[p].state := IDLE;
      endif;
      if w.word = FIRST then
        held[p] := w;
        w.word := NONE;
      endif;
    endif;

    switch w.word
    case NONE:
    case UP:
      link_up[p] := true;
    case DOWN:
      link_up[p] := false;
      if assembly[p].state = OPEN then
        assembly[p].state := ABORT;
      elsif assembly[p].state != ABORT then
        undefine assembly[p];
        assembly[p].state := IDLE;
      endif;
    case FIRST, MORE:
      if w.word = MORE & assembly[p].state = DROP then
        assembly[p].chunks := assembly[p].chunks + 1;
      elsif !isundefined(old_request[p].frag.group) then
        held[p] := w;
      else
        if w.word = FIRST then
          assembly[p].state := OPEN;
          assembly[p].frag.group := w.group;
          assembly[p].frag.id := w.id;
          assembly[p].frag.late := ahead(w.id, old_exp[w.group]) >= WINDOW;
          assembly[p].chunks := 0;
        endif;
        is_exp := assembly[p].frag.id = old_exp[assembly[p].frag.group];
        room := free_cells() > RESERVE & group_cells(assembly[p].frag.group) < CAP;
        if free_cells() > 0 & (is_exp | room) then
          c := take_cell(assembly[p].frag.group, assembly[p].frag.id);
          if w.word = FIRST then
            assembly[p].frag.head := c;
          else
            next_cell[assembly[p].frag.tail] := c;
          endif;
          assembly[p].frag.tail := c;
          assembly[p].chunks := assembly[p].chunks + 1;
        elsif !is_exp then
          if w.word = MORE then
            request[p].frag := assembly[p].frag;
            request[p].good := false;
            bank_busy[p] := true;
          endif;
          undefine assembly[p].frag;
          assembly[p].state := DROP;
          assembly[p].chunks := assembly[p].chunks + 1;
        else
          held[p] := w;
          need_cell := true;
          if w.word = FIRST then
            undefine assembly[p];
            assembly[p].state := IDLE;
          endif;
        endif;
      endif;
    case LAST_GOOD, LAST_BAD:
      if assembly[p].state = OPEN then
        if !isundefined(old_request[p].frag.group) then
          held[p] := w;
        else
          request[p].frag := assembly[p].frag;
          request[p].good := w.word = LAST_GOOD;
          bank_busy[p] := true;
          undefine assembly[p];
          assembly[p].state := IDLE;
        endif;
      else
        undefine assembly[p];
        assembly[p].state := IDLE;
      endif;
    endswitch;
  endfor;

  -- Eviction of a committed fragment for an expected chunk without a cell.
  -- It waits while freed cells are on their way to the free list. The valid
  -- bit is cleared first and the entry read when the port is free.
  switch old_evict.state
  case EV_IDLE:
    if need_cell & !cells_returning() then
      evict.state := EV_SCAN;
    endif;
  case EV_SCAN:
    if !isundefined(evict.group) then
      evict.state := EV_CLEAR;
    else
      evict.state := EV_IDLE;
    endif;
  case EV_CLEAR:
    if old_valid[evict.group][evict.slot] &
       evict.slot != slot_of(old_exp[evict.group]) &
       !(event & event_group = evict.group) &
       (isundefined(old_cand.frag.group) | old_cand.frag.group != evict.group) then
      valid[evict.group][evict.slot] := false;
      evict.state := EV_READ;
    else
      undefine evict;
      evict.state := EV_SCAN;
    endif;
  case EV_READ:
    if !rel_read & !commit_now then
      evict.head := entry[evict.group][evict.slot].head;
      evict.state := EV_FREE;
    endif;
  case EV_FREE:
    release_chain(evict.head);
    undefine evict;
    evict.state := EV_IDLE;
  endswitch;

  -- A move matters only to a candidate of the group in the next cycle, and
  -- the copy only until its slot is released and its early entry has landed
  for g : group_t do
    moved[g] := event & event_group = g & !isundefined(candidate.frag.group) &
                candidate.frag.group = g;
  endfor;
  if !isundefined(copy.group) then
    if !valid[copy.group][copy.slot] &
       !(!isundefined(stage1.group) & stage1.early) then
      undefine copy;
    endif;
  endif;

  -- Free list update
  for c : cell_t do
    if returning[c] then
      free[c] := true;
      returning[c] := false;
    endif;
  endfor;
end;

ruleset v : victim_t do
  rule "eviction victim"
    !drain & scan_open() & victim_ok(v) &
    forall p : port_t do isundefined(word_in[p].word) endforall
  ==>
  begin
    evict.group := v / SLOTS;
    evict.slot := v % SLOTS;
  end;
end;

ruleset o : option_t; expire : expire_t; egress_ready : boolean do
  rule "core cycle"
    !drain &
    forall p : port_t do p = PORTS - 1 | !isundefined(word_in[p].word) endforall &
    (egress_ready | exists g : group_t do !isundefined(active[g].cell) endexists) &
    (expire = GROUPS | may_expire(expire)) &
    option_allowed(PORTS - 1, o)
  ==>
  begin
    put_word(PORTS - 1, o);
    core_cycle(expire, egress_ready);
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain check
-- ----------------------------------------------------------------------------

-- From any state the ports finish their fragments and send no more, egress is
-- ready and a timer expires once its expected fragment is no longer on its
-- way, as with the full timeout. Every cell must be free within the limit.
rule "start draining"
  !drain & !scan_open() & forall p : port_t do isundefined(word_in[p].word) endforall
==>
begin
  drain := true;
end;

rule "drain cycle"
  drain & free_cells() < CELLS
==>
var
  expire : expire_t;
begin
  expire := GROUPS;
  for g : group_t do
    if expire = GROUPS & may_expire(g) & !expected_on_its_way(g) then
      expire := g;
    endif;
  endfor;
  for p : port_t do
    if !isundefined(held[p].word) then
      word_in[p] := held[p];
    else
      word_in[p].group := 0;
      word_in[p].id := 0;
      if assembly[p].state = OPEN | assembly[p].state = DROP then
        word_in[p].word := LAST_GOOD;
      elsif !link_up[p] then
        word_in[p].word := UP;
      else
        word_in[p].word := NONE;
      endif;
    endif;
  endfor;
  if scan_open() then
    for v : victim_t do
      if isundefined(evict.group) & victim_ok(v) then
        evict.group := v / SLOTS;
        evict.slot := v % SLOTS;
      endif;
    endfor;
  endif;
  core_cycle(expire, true);
  assert drained < DRAIN_LIMIT "every group waits";
  drained := drained + 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A late fragment cannot come back into the window with 2^14 IDs, only with
-- the model's four.
assume "late fragment does not alias into the window"
  !aliased;

-- A commit into a slot whose eviction has cleared the valid bit but not yet
-- read the entry would have its cells freed by the eviction
invariant "no commit into a slot under eviction"
  !overwritten;

ruleset c : cell_t do
  invariant "cell is in exactly one place (free, linked or read)"
    holders(c) = 1;
end;
