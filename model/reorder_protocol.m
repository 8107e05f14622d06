-- ============================================================================
-- reorder_protocol.m
-- Fragment reorder protocol of the bonding groups
-- ============================================================================

-- One group is checked, with one line on each of two ports. A second group
-- shares only the port resets, which never depend on group state, and every
-- property is per group, so it adds states but no behaviour. Also left out: cells and the
-- commit pipeline (see commit_pipeline.m), the core reset, line remapping and
-- group disable. The loss timer is a nondeterministic expiry limited by the
-- timing assumption below, so chunk-level restarts are not modelled. A copy
-- of a fragment is sent only while its original is still on its way, once.
-- The link delivers a fragment's first and last words as single events, and
-- the skip check and the line sweep each act in one step.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  GROUPS   : 1;
  PORTS    : 2;
  FRAGS    : 6;
  IDS      : 16;
  WINDOW   : 4;
  SLOTS    : 4;
  DEPTH    : 2;
  FIRST_ID : 14;
  COPIES   : 1;

type
  group_t : 0..GROUPS-1;
  port_t  : scalarset(PORTS);
  tseq_t  : 0..FRAGS-1;
  id_t    : 0..IDS-1;
  slot_t  : 0..SLOTS-1;
  entry_t : 0..DEPTH-1;

  fragment_t : record
    tseq : tseq_t;
    copy : boolean;
  end;

  line_t : record
    queue   : array [entry_t] of fragment_t;
    count   : 0..DEPTH;
    open    : fragment_t;
    started : id_t;
    fell    : boolean;
  end;

  group_state_t : record
    sync          : boolean;
    expected      : id_t;
    slot          : array [slot_t] of fragment_t;
    overrun       : boolean;
    checked       : boolean;
    marked        : boolean;
    next          : 0..FRAGS;
    copies_left   : 0..COPIES;
    last_released : tseq_t;
    released      : array [tseq_t] of boolean;
    protected     : array [tseq_t] of boolean;
    overrun_first : tseq_t;
  end;

var
  calm    : boolean;
  port_up : array [port_t] of boolean;
  line    : array [port_t] of array [group_t] of line_t;
  grp     : array [group_t] of group_state_t;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------

function id_of(t : tseq_t) : id_t;
begin
  return (FIRST_ID + t) % IDS;
end;

function ahead(a : id_t; b : id_t) : id_t;
begin
  return (a + IDS - b) % IDS;
end;

function slot_of(i : id_t) : slot_t;
begin
  return i % SLOTS;
end;

-- ----------------------------------------------------------------------------
-- Group queries
-- ----------------------------------------------------------------------------

function slot_valid(g : group_t; s : slot_t) : boolean;
begin
  return !isundefined(grp[g].slot[s].tseq);
end;

function any_valid(g : group_t) : boolean;
begin
  return exists s : slot_t do slot_valid(g, s) endexists;
end;

-- A copy still on its way from a running line, older than the given one.
function in_flight_before(g : group_t; t : tseq_t) : boolean;
begin
  return exists p : port_t do
           port_up[p] &
           ((!isundefined(line[p][g].open.tseq) & line[p][g].open.tseq < t) |
            (exists e : entry_t do
               e < line[p][g].count & line[p][g].queue[e].tseq < t
             endexists))
         endexists;
end;

function in_flight(g : group_t; t : tseq_t) : boolean;
begin
  return exists p : port_t do
           (!isundefined(line[p][g].open.tseq) & line[p][g].open.tseq = t) |
           (exists e : entry_t do
              e < line[p][g].count & line[p][g].queue[e].tseq = t
            endexists)
         endexists;
end;

-- Every running line of the group has started an ID later than the expected one.
function lines_past(g : group_t) : boolean;
begin
  return forall p : port_t do
           !port_up[p] |
           (!isundefined(line[p][g].started) &
            ahead(line[p][g].started, grp[g].expected) != 0 &
            ahead(line[p][g].started, grp[g].expected) < IDS / 2)
         endforall;
end;

-- A line is standing while its port is up and it has not fallen since the
-- group last advanced with another line standing, or since the line last
-- started a fragment that is not behind.
function standing(g : group_t) : boolean;
begin
  return exists p : port_t do port_up[p] & !line[p][g].fell endexists;
end;

-- Distance from the expected ID to the lowest valid slot.
function nearest(g : group_t) : id_t;
var
  best : id_t;
  d    : id_t;
begin
  best := IDS - 1;
  for s : slot_t do
    if slot_valid(g, s) then
      d := ahead(id_of(grp[g].slot[s].tseq), grp[g].expected);
      if d < best then
        best := d;
      endif;
    endif;
  endfor;
  return best;
end;

-- Timing assumption: the timeout outlasts the skew between lines, so at expiry no
-- copy sent before the fragment that started the timer is still on a running line.
function timeout_possible(g : group_t) : boolean;
var
  low : id_t;
begin
  if any_valid(g) then
    low := (grp[g].expected + nearest(g)) % IDS;
    return !in_flight_before(g, grp[g].slot[slot_of(low)].tseq);
  else
    return !in_flight_before(g, grp[g].overrun_first);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Group updates
-- ----------------------------------------------------------------------------

-- A group that synchronizes again may take older IDs, so the release order
-- starts afresh.
procedure unsync(var gs : group_state_t);
begin
  gs.sync := false;
  undefine gs.last_released;
  undefine gs.expected;
  gs.overrun := false;
  undefine gs.overrun_first;
  gs.checked := false;
  gs.marked := false;
end;

-- A move with a line still standing ends the fall of the others.
procedure moved(g : group_t);
begin
  grp[g].overrun := false;
  undefine grp[g].overrun_first;
  grp[g].checked := false;
  if standing(g) then
    for p : port_t do
      line[p][g].fell := false;
    endfor;
  endif;
end;

procedure advance(g : group_t);
begin
  grp[g].expected := (grp[g].expected + 1) % IDS;
  moved(g);
end;

-- Older fragments still on another line arrive late once the group has taken
-- a newer ID, so the loss check starts at the fragment the group synchronizes on.
procedure exempt_older(g : group_t; t : tseq_t);
begin
  for u : tseq_t do
    if u < t & in_flight(g, u) then
      grp[g].protected[u] := false;
    endif;
  endfor;
end;

procedure commit(g : group_t; f : fragment_t);
var
  s : slot_t;
  d : id_t;
begin
  if !grp[g].sync then
    grp[g].sync := true;
    grp[g].expected := id_of(f.tseq);
    grp[g].checked := false;
    grp[g].slot[slot_of(id_of(f.tseq))] := f;
    exempt_older(g, f.tseq);
    return;
  endif;

  d := ahead(id_of(f.tseq), grp[g].expected);
  s := slot_of(id_of(f.tseq));
  if d < WINDOW then
    if !slot_valid(g, s) then
      grp[g].slot[s] := f;
    endif;
  elsif d < IDS / 2 then
    grp[g].overrun := true;
    if isundefined(grp[g].overrun_first) then
      grp[g].overrun_first := f.tseq;
    endif;
    if !f.copy then
      grp[g].protected[f.tseq] := false;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  calm := false;
  for p : port_t do
    port_up[p] := true;
  endfor;
  undefine line;
  for p : port_t do
    for g : group_t do
      line[p][g].count := 0;
      line[p][g].fell := false;
    endfor;
  endfor;
  undefine grp;
  for g : group_t do
    unsync(grp[g]);
    grp[g].next := 0;
    grp[g].copies_left := COPIES;
    for t : tseq_t do
      grp[g].released[t] := false;
      grp[g].protected[t] := false;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

ruleset g : group_t do

  rule "fragment lost on the line"
    grp[g].next < FRAGS
  ==>
  begin
    grp[g].next := grp[g].next + 1;
  end;

  ruleset p : port_t do

    rule "fragment sent"
      grp[g].next < FRAGS & port_up[p] & line[p][g].count < DEPTH
    ==>
    begin
      line[p][g].queue[line[p][g].count].tseq := grp[g].next;
      line[p][g].queue[line[p][g].count].copy := false;
      line[p][g].count := line[p][g].count + 1;
      grp[g].protected[grp[g].next] := true;
      grp[g].next := grp[g].next + 1;
    end;

    -- A copy follows its original closely, so it is sent only while the original is on its way.
    rule "duplicate sent"
      grp[g].copies_left > 0 & grp[g].next > 0 & port_up[p] &
      line[p][g].count < DEPTH & in_flight(g, grp[g].next - 1)
    ==>
    begin
      line[p][g].queue[line[p][g].count].tseq := grp[g].next - 1;
      line[p][g].queue[line[p][g].count].copy := true;
      line[p][g].count := line[p][g].count + 1;
      grp[g].copies_left := grp[g].copies_left - 1;
    end;

  end;

end;

-- ----------------------------------------------------------------------------
-- Link
-- ----------------------------------------------------------------------------

ruleset p : port_t; g : group_t do

  rule "first word at the top"
    port_up[p] & line[p][g].count > 0 & isundefined(line[p][g].open.tseq)
  ==>
  begin
    line[p][g].open := line[p][g].queue[0];
    for e : entry_t do
      if e < DEPTH - 1 then
        line[p][g].queue[e] := line[p][g].queue[e + 1];
      endif;
    endfor;
    undefine line[p][g].queue[DEPTH - 1];
    line[p][g].count := line[p][g].count - 1;
    line[p][g].started := id_of(line[p][g].open.tseq);

    -- A start behind the expected ID neither clears the mark nor repeats the
    -- check. One that is not behind also ends the line's fall.
    if !grp[g].sync | ahead(line[p][g].started, grp[g].expected) < IDS / 2 then
      grp[g].marked := false;
      grp[g].checked := false;
      line[p][g].fell := false;
    endif;
  end;

  rule "last word good"
    port_up[p] & !isundefined(line[p][g].open.tseq)
  ==>
  var
    f : fragment_t;
  begin
    f := line[p][g].open;
    undefine line[p][g].open;
    commit(g, f);
  end;

  rule "last word bad"
    port_up[p] & !isundefined(line[p][g].open.tseq)
  ==>
  begin
    if !line[p][g].open.copy then
      grp[g].protected[line[p][g].open.tseq] := false;
    endif;
    undefine line[p][g].open;
  end;

end;

ruleset p : port_t do

  -- The port's datapath reset empties its line buffers and aborts the open assemblies.
  rule "link down"
    port_up[p] & !calm
  ==>
  var
    was_live : boolean;
  begin
    for g : group_t do
      was_live := standing(g);
      if !isundefined(line[p][g].open.tseq) & !line[p][g].open.copy then
        grp[g].protected[line[p][g].open.tseq] := false;
      endif;
      for e : entry_t do
        if e < line[p][g].count & !line[p][g].queue[e].copy then
          grp[g].protected[line[p][g].queue[e].tseq] := false;
        endif;
      endfor;
      undefine line[p][g];
      line[p][g].count := 0;
      line[p][g].fell := true;
    endfor;
    port_up[p] := false;

    -- The sweep marks a group whose last standing line has fallen
    for g : group_t do
      if grp[g].sync & was_live & !standing(g) then
        grp[g].marked := true;
      endif;
    endfor;
  end;

  rule "link up"
    !port_up[p]
  ==>
  begin
    port_up[p] := true;
  end;

end;

-- Port resets stop for good, so a port reset cannot hide a stuck group.
rule "no more port resets"
  !calm
==>
begin
  calm := true;
end;

-- ----------------------------------------------------------------------------
-- Release loop and loss timer
-- ----------------------------------------------------------------------------

ruleset g : group_t do

  rule "release"
    grp[g].sync & slot_valid(g, slot_of(grp[g].expected))
  ==>
  var
    f : fragment_t;
  begin
    f := grp[g].slot[slot_of(grp[g].expected)];
    assert isundefined(grp[g].last_released) | f.tseq > grp[g].last_released "released out of order";
    assert id_of(f.tseq) = grp[g].expected "released fragment is not the expected ID";
    grp[g].released[f.tseq] := true;
    grp[g].last_released := f.tseq;
    undefine grp[g].slot[slot_of(grp[g].expected)];
    advance(g);
  end;

  -- Skip without waiting for the expiry, checked once for each expected ID
  -- and once more after every start that is not behind
  rule "skip check"
    grp[g].sync & !slot_valid(g, slot_of(grp[g].expected)) & any_valid(g) & !grp[g].checked
  ==>
  begin
    if lines_past(g) then
      advance(g);
    else
      grp[g].checked := true;
    endif;
  end;

  rule "loss of sync"
    grp[g].sync & grp[g].marked & !any_valid(g)
  ==>
  begin
    unsync(grp[g]);
  end;

  rule "loss timer expiry"
    grp[g].sync & !slot_valid(g, slot_of(grp[g].expected)) &
    (any_valid(g) | grp[g].overrun) & timeout_possible(g)
  ==>
  begin
    if any_valid(g) then
      grp[g].expected := (grp[g].expected + nearest(g)) % IDS;
      moved(g);
    else
      unsync(grp[g]);
    endif;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Every fragment sent on a line that stayed up and delivered intact is released.
ruleset g : group_t do
  invariant "fragment from a running line lost"
    (grp[g].next = FRAGS & !any_valid(g) &
     forall p : port_t do
       line[p][g].count = 0 & isundefined(line[p][g].open.tseq)
     endforall)
    ->
    forall t : tseq_t do
      !grp[g].protected[t] | grp[g].released[t]
    endforall;
end;

ruleset g : group_t do
  liveness "group can release its valid fragments"
    !any_valid(g);
end;

ruleset g : group_t do
  liveness "group recovers from an arrival beyond its window"
    !grp[g].overrun;
end;
