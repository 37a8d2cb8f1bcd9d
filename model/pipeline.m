const
  -- Fault switch: 0 is the pipeline as specified. A nonzero value puts back one
  -- earlier form of it, so that the checker can be seen to catch the fault.
  --   1 sweep starts while the fill in progress goes on
  --   2 walk channel takes the next fill once the last one has probed
  --   3 page fill linked to the saved upper way whatever the probe found
  --   4 far copy written one cycle after the near copy
  --   5 bad parity counted as invalid in sweeps and probes
  --   6 upper sweep starts while lookups still have a copy read to make
  FAULT      : 0;
  MISS_IDS   : 2;
  SPACES     : 2;
  PAGES      : 2;           -- pages of one segment, one per bank
  FILL_SLOTS : 2;           -- the second is used only by fault 2
  INJECTIONS : 1;           -- upper parity errors
  LOOKUPS    : 3;           -- lookups in all, 0 for no limit

type
  port_t  : 0..1;           -- 0 instruction, 1 operand; port p reads copy p
  set_t   : 0..1;           -- upper set, copy s sweeps set s
  miss_t  : scalarset(MISS_IDS);
  space_t : scalarset(SPACES);
  page_t  : scalarset(PAGES);
  slot_t  : 0..FILL_SLOTS-1;

  -- The upper level has one way a set, so a set holds one segment and its
  -- link is the set alone. The old flag is checker state: the translation
  -- was read before the table change.
  upper_word_t : record
    valid : boolean;
    space : space_t;
    bad   : boolean;        -- parity error in either half
    old   : boolean;
  end;

  page_word_t : record
    valid : boolean;
    space : space_t;        -- checker state, the word has no tag
    old   : boolean;
  end;

  lookup_stage_t : enum { L_IDLE, L_PRESENTED, L_S1, L_S2, L_S3, L_S4, L_S5, L_WAITING };
  lookup_t : record
    stage      : lookup_stage_t;
    space      : space_t;
    set        : set_t;
    page       : page_t;
    changed    : boolean;   -- the table changed after acceptance
    upper_hit  : boolean;
    upper_old  : boolean;
    miss       : miss_t;
  end;

  miss_state_t : enum { M_FREE, M_UNSENT, M_SENT, M_FILLING };
  miss_entry_t : record
    state     : miss_state_t;
    stale     : boolean;
    space     : space_t;
    set       : set_t;
    page      : page_t;
    saved     : boolean;
    saved_old : boolean;
    waiting   : array [port_t] of boolean;
  end;

  fill_phase_t : enum { F_IDLE, F_BUBBLE, F_WAIT, F_PROBE, F_DECIDE, F_GAP, F_GAP2,
                        F_HOLD, F_SWEEP_READ, F_SWEEP_CLEAR, F_WRITE_UPPER,
                        F_WRITE_FAR, F_WRITE_PAGE };
  fill_t : record
    phase   : fill_phase_t;
    miss    : miss_t;
    segment : boolean;      -- segment and page fill
    space   : space_t;
    set     : set_t;
    page    : page_t;
    old     : boolean;
    present : boolean;
    replace : boolean;
  end;

  quiesce_t : enum { Q_IDLE, Q_REQUEST, Q_ACKED, Q_UPPER, Q_PAGE_READ, Q_PAGE_WRITE,
                     Q_RELEASE, Q_WAIT_FALL };

var
  -- ARRAYS
  upper : array [port_t] of array [set_t] of upper_word_t;
  pages : array [set_t] of array [page_t] of page_word_t;
  marks : array [set_t] of boolean;

  -- PORTS
  lookup : array [port_t] of lookup_t;
  ready  : boolean;         -- both ports, from a flop

  -- MISS QUEUE AND WALK ENGINE
  miss           : array [miss_t] of miss_entry_t;
  fill_valid     : boolean;
  fill_id        : miss_t;
  fill_page_miss : boolean;
  fill_old       : boolean;
  fill_ready     : boolean; -- from a flop

  -- FILLS
  fill : array [slot_t] of fill_t;

  -- QUIESCE AND PURGE
  quiesce     : quiesce_t;
  bcast_space : space_t;
  bcast_whole : boolean;    -- space broadcast, else segment broadcast
  bcast_set   : set_t;
  sweep_set   : set_t;
  fab_ack     : boolean;
  fab_done    : boolean;
  injected    : 0..INJECTIONS;
  issued      : 0..LOOKUPS;

-- STATUS

function purging() : boolean;
begin
  return quiesce = Q_ACKED | quiesce = Q_UPPER | quiesce = Q_PAGE_READ
       | quiesce = Q_PAGE_WRITE | quiesce = Q_RELEASE;
end;

function quiesce_req() : boolean;
begin
  return quiesce = Q_REQUEST | purging();
end;

function fill_busy() : boolean;
begin
  return exists f : slot_t do fill[f].phase != F_IDLE endexists;
end;

function sweeping() : boolean;
begin
  return exists f : slot_t do
    fill[f].phase = F_HOLD | fill[f].phase = F_SWEEP_READ | fill[f].phase = F_SWEEP_CLEAR
  endexists;
end;

function writes_begun(f : slot_t) : boolean;
begin
  return fill[f].phase = F_WRITE_UPPER | fill[f].phase = F_WRITE_FAR
       | fill[f].phase = F_WRITE_PAGE;
end;

-- lookups accepted before a hold that have yet to read their copy
function reads_pending() : boolean;
begin
  return exists p : port_t do lookup[p].stage = L_S1 | lookup[p].stage = L_S2 endexists;
end;

function matches(word : upper_word_t; space : space_t) : boolean;
begin
  return !word.bad & word.valid & word.space = space;
end;

-- Sweeps and probes count a word with bad parity as valid and matching.
function counts(word : upper_word_t) : boolean;
begin
  return word.bad & FAULT != 5;
end;

function covered(word : upper_word_t; set : set_t) : boolean;
begin
  return counts(word)
       | (!word.bad & word.valid & word.space = bcast_space & (bcast_whole | set = bcast_set));
end;

-- ANSWERS

procedure answer(p : port_t; space : space_t; set : set_t; page : page_t; old : boolean);
begin
  assert lookup[p].stage != L_IDLE & lookup[p].stage != L_PRESENTED "answer without a request";
  assert space = lookup[p].space & set = lookup[p].set & page = lookup[p].page
    "answer for another translation";
  assert !old | lookup[p].changed "answer older than its request";
  undefine lookup[p];
  lookup[p].stage := L_IDLE;
end;

procedure free_miss(m : miss_t);
begin
  undefine miss[m];
  miss[m].state := M_FREE;
  miss[m].stale := false;
  for p : port_t do miss[m].waiting[p] := false; endfor;
end;

procedure free_fill(f : slot_t);
begin
  undefine fill[f];
  fill[f].phase := F_IDLE;
end;

procedure discard_saved();
begin
  for m : miss_t do
    if miss[m].state = M_UNSENT | miss[m].stale then
      miss[m].saved := false;
      undefine miss[m].saved_old;
    endif;
  endfor;
end;

-- TABLE CHANGE

procedure change_tables();
begin
  for c : port_t do
    for s : set_t do
      if upper[c][s].valid & upper[c][s].space = bcast_space & (bcast_whole | s = bcast_set) then
        upper[c][s].old := true;
      endif;
    endfor;
  endfor;
  for s : set_t do
    for q : page_t do
      if pages[s][q].valid & pages[s][q].space = bcast_space & (bcast_whole | s = bcast_set) then
        pages[s][q].old := true;
      endif;
    endfor;
  endfor;
  for p : port_t do
    if lookup[p].stage != L_IDLE & lookup[p].stage != L_PRESENTED
       & lookup[p].space = bcast_space
       & (bcast_whole | lookup[p].set = bcast_set) then
      lookup[p].changed := true;
    endif;
  endfor;
  for m : miss_t do
    if miss[m].state != M_FREE & miss[m].space = bcast_space
       & (bcast_whole | miss[m].set = bcast_set) then
      if miss[m].saved then miss[m].saved_old := true; endif;
    endif;
  endfor;
  if fill_valid then
    if miss[fill_id].space = bcast_space & (bcast_whole | miss[fill_id].set = bcast_set) then
      fill_old := true;
    endif;
  endif;
  for f : slot_t do
    if fill[f].phase != F_IDLE & fill[f].space = bcast_space
       & (bcast_whole | fill[f].set = bcast_set) then
      fill[f].old := true;
    endif;
  endfor;
end;

ruleset first_space : space_t do
  startstate
  begin
    for c : port_t do
      for s : set_t do
        undefine upper[c][s];
        upper[c][s].valid := false;
        upper[c][s].bad := false;
      endfor;
    endfor;
    for s : set_t do
      marks[s] := false;
      for q : page_t do
        undefine pages[s][q];
        pages[s][q].valid := false;
      endfor;
    endfor;

    for p : port_t do
      undefine lookup[p];
      lookup[p].stage := L_IDLE;
    endfor;
    ready := true;

    for m : miss_t do free_miss(m); endfor;
    fill_valid := false;
    undefine fill_id;
    undefine fill_page_miss;
    undefine fill_old;
    fill_ready := true;
    for f : slot_t do free_fill(f); endfor;

    quiesce := Q_IDLE;
    undefine bcast_space;
    undefine bcast_whole;
    undefine bcast_set;
    undefine sweep_set;
    fab_ack := false;
    fab_done := false;
    injected := 0;
    issued := 0;
  end;
endruleset;

-- CORE AND LOOKUP REQUESTS

ruleset p : port_t; a : space_t; s : set_t; q : page_t do
  rule "port presents a lookup"
    lookup[p].stage = L_IDLE & (LOOKUPS = 0 | issued < LOOKUPS)
  ==>
  begin
    if LOOKUPS != 0 then issued := issued + 1; endif;
    lookup[p].stage := L_PRESENTED;
    lookup[p].space := a;
    lookup[p].set := s;
    lookup[p].page := q;
    lookup[p].changed := false;
  end;
endruleset;

-- WALK ENGINE

-- The engine reads the tables as it takes a walk and answers it at once. The
-- answer may still wait at the fill channel for any number of cycles.
ruleset m : miss_t do
  rule "walk sent and answered"
    miss[m].state = M_UNSENT & !purging() & !sweeping() & !fill_valid
  ==>
  begin
    miss[m].state := M_SENT;
    fill_valid := true;
    fill_id := m;
    fill_page_miss := miss[m].saved;
    fill_old := miss[m].saved & miss[m].saved_old;
  end;
endruleset;

-- FABRIC AND ERRORS

ruleset a : space_t; whole : boolean; s : set_t do
  rule "fabric broadcast accepted"
    quiesce = Q_IDLE & !fab_done & (!whole | s = 0)
  ==>
  begin
    quiesce := Q_REQUEST;
    bcast_space := a;
    bcast_whole := whole;
    if !whole then bcast_set := s; endif;
    fab_done := true;
  end;
endruleset;

rule "all cores acknowledge"
  quiesce_req() & !fab_ack
==>
begin
  fab_ack := true;
end;

rule "acknowledge falls"
  fab_ack & quiesce = Q_WAIT_FALL
==>
begin
  fab_ack := false;
end;

ruleset c : port_t; s : set_t do
  rule "upper word loses parity"
    injected < INJECTIONS & !upper[c][s].bad
  ==>
  begin
    upper[c][s].bad := true;
    injected := injected + 1;
  end;
endruleset;

-- CLOCK

rule "clock"
  true
==>
var
  access     : array [port_t] of 0..4;    -- requesters of each upper copy
  hold       : boolean;                   -- ports not ready next cycle
  fill_hold  : boolean;                   -- walk fills not ready next cycle
  accept     : boolean;
  m          : miss_t;
  found      : boolean;
  word       : upper_word_t;
  sweep_now  : boolean;
begin
  for c : port_t do access[c] := 0; endfor;
  hold := false;
  fill_hold := false;

  -- LOOKUP PIPELINE
  for p : port_t do
    switch lookup[p].stage
    case L_S5:
      found := false;
      for n : miss_t do
        if !found & miss[n].state != M_FREE & miss[n].space = lookup[p].space
           & miss[n].set = lookup[p].set & miss[n].page = lookup[p].page then
          found := true;
          miss[n].waiting[p] := true;
          lookup[p].miss := n;
        endif;
      endfor;
      for n : miss_t do
        if !found & miss[n].state = M_FREE then
          found := true;
          miss[n].state := M_UNSENT;
          miss[n].space := lookup[p].space;
          miss[n].set := lookup[p].set;
          miss[n].page := lookup[p].page;
          miss[n].saved := lookup[p].upper_hit;
          if lookup[p].upper_hit then miss[n].saved_old := lookup[p].upper_old; endif;
          miss[n].waiting[p] := true;
          lookup[p].miss := n;
        endif;
      endfor;
      assert found "miss queue full";
      undefine lookup[p].upper_hit;
      undefine lookup[p].upper_old;
      lookup[p].stage := L_WAITING;
    case L_S4:
      lookup[p].stage := L_S5;
    case L_S3:
      -- A hit is checked as its page word is read, since nothing after this
      -- cycle can change its answer. A miss goes on to the queue.
      if lookup[p].upper_hit & pages[lookup[p].set][lookup[p].page].valid then
        answer(p, pages[lookup[p].set][lookup[p].page].space, lookup[p].set, lookup[p].page,
               lookup[p].upper_old | pages[lookup[p].set][lookup[p].page].old);
      else
        lookup[p].stage := L_S4;
      endif;
    case L_S2:
      -- own upper copy read and compared
      access[p] := access[p] + 1;
      word := upper[p][lookup[p].set];
      lookup[p].upper_hit := matches(word, lookup[p].space);
      if lookup[p].upper_hit then lookup[p].upper_old := word.old; endif;
      lookup[p].stage := L_S3;
    case L_S1:
      lookup[p].stage := L_S2;
    case L_PRESENTED:
      if ready then
        lookup[p].stage := L_S1;
      endif;
    endswitch;
  endfor;

  -- FILLS
  for f : slot_t do
    switch fill[f].phase
    case F_BUBBLE:
      fill[f].phase := F_WAIT;
    case F_WAIT:
      fill[f].phase := F_PROBE;
    case F_PROBE:
      -- both copies read in the probe bubble
      access[0] := access[0] + 1;
      access[1] := access[1] + 1;
      if upper[0][fill[f].set].bad | upper[1][fill[f].set].bad then
        fill[f].present := false;
        fill[f].replace := FAULT != 5;
      else
        fill[f].present := matches(upper[0][fill[f].set], fill[f].space);
        fill[f].replace := !fill[f].present & upper[0][fill[f].set].valid;
      endif;
      fill[f].phase := F_DECIDE;
    case F_DECIDE:
      if FAULT = 3 & !fill[f].present & miss[fill[f].miss].saved then
        fill[f].present := true;
      endif;
      if !fill[f].segment | fill[f].present then
        fill[f].phase := F_WRITE_PAGE;
      elsif fill[f].replace then
        hold := true;
        fill[f].phase := F_HOLD;
      else
        hold := true;
        fill[f].phase := F_GAP;
      endif;
    case F_GAP:
      fill[f].phase := F_GAP2;
    case F_GAP2:
      fill[f].phase := F_WRITE_UPPER;
    case F_HOLD:
      -- replacement holds the ports until every copy read has gone by
      hold := true;
      if !reads_pending() then
        fill[f].phase := F_SWEEP_READ;
      endif;
    case F_SWEEP_READ:
      hold := true;
      marks[fill[f].set] := true;
      fill[f].phase := F_SWEEP_CLEAR;
    case F_SWEEP_CLEAR:
      hold := true;
      for q : page_t do
        undefine pages[fill[f].set][q];
        pages[fill[f].set][q].valid := false;
      endfor;
      for c : port_t do
        access[c] := access[c] + 1;
        undefine upper[c][fill[f].set];
        upper[c][fill[f].set].valid := false;
        upper[c][fill[f].set].bad := false;
      endfor;
      marks[fill[f].set] := false;
      fill[f].phase := F_WRITE_UPPER;
    case F_WRITE_UPPER:
      for c : port_t do
        if c = 0 | FAULT != 4 then
          access[c] := access[c] + 1;
          upper[c][fill[f].set].valid := true;
          upper[c][fill[f].set].space := fill[f].space;
          upper[c][fill[f].set].bad := false;
          upper[c][fill[f].set].old := fill[f].old;
        endif;
      endfor;
      assert !fill[f].old | purging() "stale segment installed";
      fill[f].present := true;
      if FAULT = 4 then
        fill[f].phase := F_WRITE_FAR;
      else
        fill[f].phase := F_WRITE_PAGE;
      endif;
    case F_WRITE_FAR:
      access[1] := access[1] + 1;
      upper[1][fill[f].set].valid := true;
      upper[1][fill[f].set].space := fill[f].space;
      upper[1][fill[f].set].bad := false;
      upper[1][fill[f].set].old := fill[f].old;
      fill[f].phase := F_WRITE_PAGE;
    case F_WRITE_PAGE:
      if fill[f].present then
        pages[fill[f].set][fill[f].page].valid := true;
        pages[fill[f].set][fill[f].page].space := fill[f].space;
        pages[fill[f].set][fill[f].page].old := fill[f].old;
        assert !fill[f].old | purging() "stale page installed";
      endif;
      m := fill[f].miss;
      for p : port_t do
        if miss[m].waiting[p] then
          assert lookup[p].stage = L_WAITING & lookup[p].miss = m
            "miss answers a request that is not waiting on it";
          answer(p, fill[f].space, fill[f].set, fill[f].page, fill[f].old);
        endif;
      endfor;
      free_miss(m);
      free_fill(f);
    endswitch;
  endfor;

  -- PURGE
  switch quiesce
  case Q_REQUEST:
    if fab_ack then
      change_tables();
      for n : miss_t do
        if miss[n].state = M_SENT then miss[n].stale := true; endif;
      endfor;
      if FAULT != 1 then
        for f : slot_t do
          if fill[f].phase != F_IDLE & !writes_begun(f) then
            miss[fill[f].miss].state := M_UNSENT;
            free_fill(f);
          endif;
        endfor;
      endif;
      hold := true;
      quiesce := Q_ACKED;
    endif;
  case Q_ACKED:
    hold := true;
    sweep_now := (!fill_busy() | FAULT = 1) & (!reads_pending() | FAULT = 6);
    if sweep_now then
      quiesce := Q_UPPER;
    endif;
  case Q_UPPER:
    -- copy s reads set s
    hold := true;
    for s : set_t do
      access[s] := access[s] + 1;
      if covered(upper[s][s], s) then marks[s] := true; endif;
    endfor;
    sweep_set := 0;
    quiesce := Q_PAGE_READ;
  case Q_PAGE_READ:
    -- the marked upper entries go while the copies are idle
    hold := true;
    if marks[sweep_set] then
      for c : port_t do
        access[c] := access[c] + 1;
        undefine upper[c][sweep_set];
        upper[c][sweep_set].valid := false;
        upper[c][sweep_set].bad := false;
      endfor;
    endif;
    quiesce := Q_PAGE_WRITE;
  case Q_PAGE_WRITE:
    hold := true;
    if marks[sweep_set] then
      for q : page_t do
        undefine pages[sweep_set][q];
        pages[sweep_set][q].valid := false;
      endfor;
    endif;
    if sweep_set = 1 then
      quiesce := Q_RELEASE;
      undefine sweep_set;
    else
      sweep_set := 1;
      quiesce := Q_PAGE_READ;
    endif;
  case Q_RELEASE:
    hold := true;
    for s : set_t do marks[s] := false; endfor;
    discard_saved();
    undefine bcast_space;
    undefine bcast_whole;
    undefine bcast_set;
    quiesce := Q_WAIT_FALL;
  case Q_WAIT_FALL:
    if !fab_ack then quiesce := Q_IDLE; endif;
  endswitch;

  for c : port_t do
    assert access[c] <= 1 "two requesters on one upper copy in a cycle";
  endfor;

  -- WALK FILL CHANNEL
  accept := fill_valid & fill_ready;
  if accept then
    m := fill_id;
    assert miss[m].state = M_SENT "fill for a walk that is not outstanding";
    if miss[m].stale then
      miss[m].stale := false;
      miss[m].state := M_UNSENT;
    else
      found := false;
      for f : slot_t do
        if !found & fill[f].phase = F_IDLE then
          found := true;
          miss[m].state := M_FILLING;
          fill[f].phase := F_BUBBLE;
          fill[f].miss := m;
          fill[f].segment := !fill_page_miss;
          fill[f].space := miss[m].space;
          fill[f].set := miss[m].set;
          fill[f].page := miss[m].page;
          fill[f].old := fill_old;
          hold := true;
        endif;
      endfor;
      assert found "no fill slot";
    endif;
    fill_valid := false;
    undefine fill_id;
    undefine fill_page_miss;
    undefine fill_old;
  endif;

  -- READY FLOPS
  for f : slot_t do
    if fill[f].phase != F_IDLE then
      if FAULT != 2 | fill[f].phase = F_BUBBLE | fill[f].phase = F_WAIT
         | fill[f].phase = F_PROBE then
        fill_hold := true;
      endif;
    endif;
  endfor;
  ready := !hold & !purging();
  fill_ready := !fill_hold & !purging();
end;

-- PROPERTIES

invariant "one fill at a time"
  FAULT = 2 | (forall f : slot_t do f = 0 | fill[f].phase = F_IDLE endforall);

invariant "copies differ outside a fill write"
  (forall f : slot_t do fill[f].phase != F_WRITE_FAR endforall)
  -> forall s : set_t do
       upper[0][s].bad | upper[1][s].bad
       | (upper[0][s].valid = upper[1][s].valid
          & (upper[0][s].valid -> upper[0][s].space = upper[1][s].space
                                 & upper[0][s].old = upper[1][s].old))
     endforall;

invariant "page linked to an upper entry of another space"
  forall c : port_t do forall s : set_t do forall q : page_t do
    pages[s][q].valid & upper[c][s].valid & !upper[c][s].bad
    -> upper[c][s].space = pages[s][q].space
  endforall endforall endforall;

-- Within a purge the upper entries may go before their pages, because
-- nothing writes the upper level until the release.
invariant "page entry outlives its upper entry"
  !purging()
  -> forall c : port_t do forall s : set_t do forall q : page_t do
       pages[s][q].valid -> upper[c][s].valid | upper[c][s].bad
     endforall endforall endforall;

invariant "stale entry outside a purge"
  !purging()
  -> (forall c : port_t do forall s : set_t do
        upper[c][s].valid & !upper[c][s].bad -> !upper[c][s].old
      endforall endforall)
   & (forall s : set_t do forall q : page_t do
        pages[s][q].valid -> !pages[s][q].old
      endforall endforall);

liveness "every request answered"
  forall p : port_t do lookup[p].stage = L_IDLE | lookup[p].stage = L_PRESENTED endforall;

liveness "quiesce released"
  !quiesce_req() & !fab_ack;
