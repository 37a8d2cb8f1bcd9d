const
  -- Fault switch: 0 is the protocol as specified. A nonzero value puts back one
  -- earlier form of it, so that the checker can be seen to catch the fault.
  --   1 stale walk sent again before its old answer is dropped
  --   2 broadcast accepted while the last acknowledge is still high
  --   3 page fill linked to the upper way saved at lookup
  --   4 stale walks and unsent leaders keep their saved upper entry
  --   5 saved upper entries discarded at the acknowledge, not at the release
  --   6 origin load marks no walk stale, and walks go out during its sweep
  --   7 first origin load of a space marks no walk stale
  --   8 page broadcast drops an origin-load sweep that it interrupts
  --   9 covered spaces taken at broadcast acceptance
  FAULT      : 0;
  PORTS      : 2;
  MISS_IDS   : 2;
  SPACES     : 2;
  ORIGINS    : 2;
  PAGES      : 2;           -- both in one segment
  UPPER_WAYS : 1;
  BROADCASTS : 2;
  LOADS      : 1;
  OLDEST     : BROADCASTS + LOADS;

type
  port_t   : scalarset(PORTS);
  miss_t   : scalarset(MISS_IDS);
  space_t  : scalarset(SPACES);
  origin_t : scalarset(ORIGINS);
  page_t   : scalarset(PAGES);
  way_t    : 0..UPPER_WAYS-1;
  marks_t  : array [way_t] of boolean;

  -- Data carries, for checking only, the number of table changes to its
  -- segment and to its page since it was read. A request carries the number
  -- since it was accepted, and may only be answered with data no older.
  age_t : 0..OLDEST;

  answer_t : record
    fault       : boolean;
    space       : space_t;
    page        : page_t;
    segment_age : age_t;
    frame_age   : age_t;
  end;

  upper_entry_t : record
    valid       : boolean;
    space       : space_t;
    segment_age : age_t;
  end;

  page_entry_t : record
    valid       : boolean;
    link        : way_t;
    space       : space_t;
    segment_age : age_t;
    frame_age   : age_t;
  end;

  request_state_t : enum { R_IDLE, R_ACCEPTED, R_WAITING };
  request_t : record
    state       : request_state_t;
    space       : space_t;
    page        : page_t;
    segment_age : age_t;
    frame_age   : age_t;
    miss        : miss_t;
  end;

  miss_state_t : enum { M_FREE, M_UNSENT, M_PRESENTED, M_SENT, M_FILLING };
  miss_entry_t : record
    state     : miss_state_t;
    stale     : boolean;
    space     : space_t;
    page      : page_t;
    saved     : boolean;
    saved_way : way_t;
    saved_age : age_t;
    waiting   : array [port_t] of boolean;
  end;

  walk_t : record
    page_miss : boolean;
    space     : space_t;
    page      : page_t;
    saved_age : age_t;
  end;

  engine_state_t : enum { E_NONE, E_READ, E_ANSWERED };
  engine_walk_t : record
    state     : engine_state_t;
    page_miss : boolean;
    answer    : answer_t;
  end;

  fill_kind_t : enum { PAGE_FILL, SEGMENT_FILL, FAULT_FILL, ORIGIN_LOAD };

  quiesce_t : enum { Q_IDLE, Q_REQUEST, Q_PURGE, Q_WAIT_FALL };
  broadcast_kind_t : enum { PAGE_BCAST, SEGMENT_BCAST, SPACE_BCAST };

var
  -- ORIGIN SET
  origin_valid : array [space_t] of boolean;
  origin       : array [space_t] of origin_t;

  -- ARRAYS
  upper : array [way_t] of upper_entry_t;
  pages : array [page_t] of page_entry_t;

  -- PORTS AND MISS QUEUE
  request : array [port_t] of request_t;
  miss    : array [miss_t] of miss_entry_t;

  -- WALK CHANNEL
  walk_req_valid : boolean;
  walk_req_id    : miss_t;
  walk_req       : walk_t;
  engine         : array [miss_t] of engine_walk_t;
  load_count     : 0..LOADS;

  fill_valid  : boolean;
  fill_kind   : fill_kind_t;
  fill_id     : miss_t;
  fill_answer : answer_t;
  fill_space  : space_t;    -- origin load
  fill_origin : origin_t;

  -- FILL AND SWEEP
  fill_busy    : boolean;
  fill_miss    : miss_t;
  fill_data    : answer_t;
  fill_segment : boolean;   -- segment and page fill
  load_sweep   : boolean;
  load_space   : space_t;

  -- QUIESCE
  quiesce      : quiesce_t;
  bcast_kind   : broadcast_kind_t;
  bcast_origin : origin_t;
  bcast_page   : page_t;
  covered      : array [space_t] of boolean;
  fold         : boolean;
  fold_space   : space_t;
  full_sweep   : boolean;

  -- FABRIC
  fab_valid  : boolean;
  fab_kind   : broadcast_kind_t;
  fab_origin : origin_t;
  fab_page   : page_t;
  fab_ack    : boolean;
  fab_busy   : boolean;     -- an accepted broadcast whose handshake is open
  fab_count  : 0..BROADCASTS;

-- STATUS

function quiesce_req() : boolean;
begin
  return quiesce = Q_REQUEST | quiesce = Q_PURGE;
end;

function entries_and_flight() : 0..MISS_IDS + PORTS;
var count : 0..MISS_IDS + PORTS;
begin
  count := 0;
  for p : port_t do
    if request[p].state = R_ACCEPTED then count := count + 1; endif;
  endfor;
  for m : miss_t do
    if miss[m].state != M_FREE then count := count + 1; endif;
  endfor;
  return count;
end;

function port_ready() : boolean;
begin
  return quiesce != Q_PURGE & !load_sweep & entries_and_flight() < MISS_IDS;
end;

function walks_allowed() : boolean;
begin
  return quiesce != Q_PURGE & (!load_sweep | FAULT = 6);
end;

function fill_ready() : boolean;
begin
  return !fill_busy & !load_sweep & quiesce != Q_PURGE;
end;

function upper_way_of(space : space_t; var way : way_t) : boolean;
begin
  for w : way_t do
    if upper[w].valid & upper[w].space = space then
      way := w;
      return true;
    endif;
  endfor;
  return false;
end;

function current(data : answer_t) : boolean;
begin
  return data.segment_age = 0 & data.frame_age = 0;
end;

-- ANSWERS

procedure answer(p : port_t; data : answer_t);
begin
  assert request[p].state != R_IDLE "answer without a request";
  assert data.space = request[p].space & data.page = request[p].page
    "answer for another translation";
  assert data.segment_age <= request[p].segment_age & data.frame_age <= request[p].frame_age
    "answer older than its request";
  undefine request[p];
  request[p].state := R_IDLE;
end;

procedure free_miss(m : miss_t);
begin
  undefine miss[m];
  miss[m].state := M_FREE;
  miss[m].stale := false;
  miss[m].saved := false;
  for p : port_t do miss[m].waiting[p] := false; endfor;
end;

procedure answer_miss(m : miss_t; data : answer_t);
begin
  for p : port_t do
    if miss[m].waiting[p] then
      assert request[p].state = R_WAITING & request[p].miss = m
        "miss answers a request that is not waiting on it";
      answer(p, data);
    endif;
  endfor;
  free_miss(m);
end;

-- MISS QUEUE

procedure discard_saved();
begin
  for m : miss_t do
    if miss[m].state = M_UNSENT | miss[m].stale then
      miss[m].saved := false;
      undefine miss[m].saved_way;
      undefine miss[m].saved_age;
    endif;
  endfor;
end;

procedure mark_stale(space : space_t);
begin
  for m : miss_t do
    if (miss[m].state = M_PRESENTED | miss[m].state = M_SENT) & miss[m].space = space then
      miss[m].stale := true;
    endif;
  endfor;
end;

procedure drop_fill();
begin
  fill_busy := false;
  undefine fill_miss;
  undefine fill_data;
  undefine fill_segment;
end;

-- SWEEPS

procedure sweep_marked(marks : marks_t);
begin
  for q : page_t do
    if pages[q].valid & marks[pages[q].link] then
      undefine pages[q];
      pages[q].valid := false;
    endif;
  endfor;
  for w : way_t do
    if marks[w] then
      undefine upper[w];
      upper[w].valid := false;
    endif;
  endfor;
end;

procedure sweep_space(space : space_t);
var marks : marks_t;
begin
  for w : way_t do
    marks[w] := upper[w].valid & upper[w].space = space;
  endfor;
  sweep_marked(marks);
end;

-- TABLE CHANGES

procedure age_answer(var data : answer_t; space : space_t; whole : boolean; page : page_t);
begin
  if data.space = space then
    if whole then
      data.segment_age := data.segment_age + 1;
    elsif data.page = page then
      data.frame_age := data.frame_age + 1;
    endif;
  endif;
end;

-- A whole change ages the segment of every page of the space, otherwise
-- only the one page ages.
procedure change_translation(space : space_t; whole : boolean; page : page_t);
begin
  for w : way_t do
    if upper[w].valid & upper[w].space = space & whole then
      upper[w].segment_age := upper[w].segment_age + 1;
    endif;
  endfor;
  for q : page_t do
    if pages[q].valid & pages[q].space = space & (whole | q = page) then
      if whole then
        pages[q].segment_age := pages[q].segment_age + 1;
      else
        pages[q].frame_age := pages[q].frame_age + 1;
      endif;
    endif;
  endfor;
  for p : port_t do
    if request[p].state != R_IDLE & request[p].space = space then
      if whole then
        request[p].segment_age := request[p].segment_age + 1;
      elsif request[p].page = page then
        request[p].frame_age := request[p].frame_age + 1;
      endif;
    endif;
  endfor;
  for m : miss_t do
    if miss[m].state != M_FREE & miss[m].saved & miss[m].space = space & whole then
      miss[m].saved_age := miss[m].saved_age + 1;
    endif;
    if engine[m].state != E_NONE then
      age_answer(engine[m].answer, space, whole, page);
    endif;
  endfor;
  if walk_req_valid & walk_req.page_miss & walk_req.space = space & whole then
    walk_req.saved_age := walk_req.saved_age + 1;
  endif;
  if fill_valid & fill_kind != ORIGIN_LOAD then
    age_answer(fill_answer, space, whole, page);
  endif;
  if fill_busy then
    age_answer(fill_data, space, whole, page);
  endif;
end;

procedure change_tables(kind : broadcast_kind_t; table : origin_t; page : page_t);
begin
  for a : space_t do
    if origin_valid[a] & origin[a] = table then
      change_translation(a, kind != PAGE_BCAST, page);
    endif;
  endfor;
end;

procedure find_covered();
begin
  for a : space_t do
    covered[a] := origin_valid[a] & origin[a] = bcast_origin;
  endfor;
end;

-- One space starts with its origin loaded and the other unloaded.
ruleset first : space_t; table : origin_t do
  startstate
  begin
    for a : space_t do
      origin_valid[a] := a = first;
      if a = first then
        origin[a] := table;
      else
        undefine origin[a];
      endif;
    endfor;

    for w : way_t do
      undefine upper[w];
      upper[w].valid := false;
    endfor;
    for q : page_t do
      undefine pages[q];
      pages[q].valid := false;
    endfor;

    for p : port_t do
      undefine request[p];
      request[p].state := R_IDLE;
    endfor;
    for m : miss_t do
      free_miss(m);
      undefine engine[m];
      engine[m].state := E_NONE;
    endfor;

    walk_req_valid := false;
    undefine walk_req_id;
    undefine walk_req;
    load_count := 0;
    fill_valid := false;
    undefine fill_kind;
    undefine fill_id;
    undefine fill_answer;
    undefine fill_space;
    undefine fill_origin;

    drop_fill();
    load_sweep := false;
    undefine load_space;

    quiesce := Q_IDLE;
    undefine bcast_kind;
    undefine bcast_origin;
    undefine bcast_page;
    for a : space_t do covered[a] := false; endfor;
    fold := false;
    undefine fold_space;
    full_sweep := false;

    fab_valid := false;
    undefine fab_kind;
    undefine fab_origin;
    undefine fab_page;
    fab_ack := false;
    fab_busy := false;
    fab_count := 0;
  end;
endruleset;

-- LOOKUP PORTS

ruleset p : port_t; a : space_t; q : page_t do
  rule "lookup accepted"
    request[p].state = R_IDLE & port_ready()
  ==>
  begin
    request[p].state := R_ACCEPTED;
    request[p].space := a;
    request[p].page := q;
    request[p].segment_age := 0;
    request[p].frame_age := 0;
  end;
endruleset;

ruleset p : port_t do
  rule "lookup reads the arrays"
    request[p].state = R_ACCEPTED
  ==>
  var
    way   : way_t;
    hit   : boolean;
    found : boolean;
    data  : answer_t;
    a     : space_t;
    q     : page_t;
  begin
    a := request[p].space;
    q := request[p].page;
    hit := upper_way_of(a, way);

    if hit & pages[q].valid & pages[q].link = way then
      assert upper[way].segment_age <= request[p].segment_age "upper entry older than its request";
      data.fault := false;
      data.space := pages[q].space;
      data.page := q;
      data.segment_age := pages[q].segment_age;
      data.frame_age := pages[q].frame_age;
      answer(p, data);
    else
      -- join a miss to the same page
      found := false;
      for m : miss_t do
        if !found & miss[m].state != M_FREE & miss[m].space = a & miss[m].page = q then
          found := true;
          miss[m].waiting[p] := true;
          request[p].miss := m;
        endif;
      endfor;

      -- or lead a new one
      for m : miss_t do
        if !found & miss[m].state = M_FREE then
          found := true;
          miss[m].state := M_UNSENT;
          miss[m].space := a;
          miss[m].page := q;
          miss[m].saved := hit;
          if hit then
            miss[m].saved_way := way;
            miss[m].saved_age := upper[way].segment_age;
          endif;
          miss[m].waiting[p] := true;
          request[p].miss := m;
        endif;
      endfor;

      assert found "miss queue full";
      request[p].state := R_WAITING;
    endif;
  end;
endruleset;

-- WALK REQUESTS

ruleset m : miss_t do
  rule "walk presented"
    miss[m].state = M_UNSENT & !walk_req_valid & walks_allowed()
  ==>
  begin
    walk_req_valid := true;
    walk_req_id := m;
    walk_req.page_miss := miss[m].saved;
    walk_req.space := miss[m].space;
    walk_req.page := miss[m].page;
    if miss[m].saved then
      walk_req.saved_age := miss[m].saved_age;
    else
      undefine walk_req.saved_age;
    endif;
    miss[m].state := M_PRESENTED;
  end;
endruleset;

-- WALK ENGINE

-- The engine reads the tables as it takes the walk. Reading any later can only
-- give a newer answer, and the old one is the case that matters.
rule "engine takes the walk"
  walk_req_valid
==>
var
  m    : miss_t;
  walk : walk_t;
begin
  m := walk_req_id;
  walk := walk_req;
  assert engine[m].state = E_NONE "second walk outstanding on one miss id";
  assert miss[m].state = M_PRESENTED "walk taken from an entry that did not present it";
  miss[m].state := M_SENT;

  engine[m].state := E_READ;
  engine[m].page_miss := walk.page_miss;
  engine[m].answer.space := walk.space;
  engine[m].answer.page := walk.page;
  engine[m].answer.fault := !origin_valid[walk.space];
  engine[m].answer.frame_age := 0;
  -- A page miss walks the page table named by the saved upper entry, which
  -- may be one that a purge has since retired.
  if walk.page_miss & origin_valid[walk.space] then
    engine[m].answer.segment_age := walk.saved_age;
  else
    engine[m].answer.segment_age := 0;
  endif;

  walk_req_valid := false;
  undefine walk_req_id;
  undefine walk_req;
end;

ruleset m : miss_t do
  rule "engine answers"
    engine[m].state = E_READ & !fill_valid
  ==>
  begin
    fill_valid := true;
    fill_id := m;
    fill_answer := engine[m].answer;
    if engine[m].answer.fault then
      fill_kind := FAULT_FILL;
    elsif engine[m].page_miss then
      fill_kind := PAGE_FILL;
    else
      fill_kind := SEGMENT_FILL;
    endif;
    engine[m].state := E_ANSWERED;
  end;
endruleset;

ruleset a : space_t; o : origin_t do
  rule "engine loads an origin"
    !fill_valid & load_count < LOADS
  ==>
  begin
    fill_valid := true;
    fill_kind := ORIGIN_LOAD;
    fill_space := a;
    fill_origin := o;
    load_count := load_count + 1;
  end;
endruleset;

-- FILL CHANNEL

rule "fill accepted"
  fill_valid & fill_ready()
==>
var
  m    : miss_t;
  a    : space_t;
  page : page_t;
begin
  if fill_kind = ORIGIN_LOAD then
    a := fill_space;
    if !origin_valid[a] | origin[a] != fill_origin then
      change_translation(a, true, page);
      if origin_valid[a] then
        if FAULT != 6 then mark_stale(a); endif;
        load_sweep := true;
        load_space := a;
      elsif FAULT != 7 then
        mark_stale(a);
      endif;
    endif;
    origin_valid[a] := true;
    origin[a] := fill_origin;
  else
    m := fill_id;
    assert engine[m].state = E_ANSWERED "fill without a walk";
    undefine engine[m];
    engine[m].state := E_NONE;
    assert miss[m].state = M_SENT "fill for a walk that is not outstanding";

    if miss[m].stale then
      miss[m].stale := false;
      miss[m].state := M_UNSENT;
    elsif fill_kind = FAULT_FILL then
      answer_miss(m, fill_answer);
    else
      miss[m].state := M_FILLING;
      fill_busy := true;
      fill_miss := m;
      fill_data := fill_answer;
      fill_segment := fill_kind = SEGMENT_FILL;
    endif;
  endif;

  fill_valid := false;
  undefine fill_kind;
  undefine fill_id;
  undefine fill_answer;
  undefine fill_space;
  undefine fill_origin;
end;

-- FILL PROBE AND WRITE

-- Probe, replacement sweep and writes form one step here. The ports are held
-- for all of it, and an acknowledge that comes first drops the fill.
ruleset victim : way_t do
  rule "fill writes"
    fill_busy & quiesce != Q_PURGE
    & (!upper[victim].valid | forall w : way_t do upper[w].valid endforall)
  ==>
  var
    m       : miss_t;
    q       : page_t;
    way     : way_t;
    present : boolean;
    marks   : marks_t;
    data    : answer_t;
  begin
    m := fill_miss;
    data := fill_data;
    q := data.page;
    present := upper_way_of(data.space, way);

    if fill_segment & !present then
      if upper[victim].valid then
        for w : way_t do marks[w] := w = victim; endfor;
        sweep_marked(marks);
      endif;
      upper[victim].valid := true;
      upper[victim].space := data.space;
      upper[victim].segment_age := data.segment_age;
      assert current(data) "stale segment installed";
      present := true;
      way := victim;
    endif;

    if FAULT = 3 & !present & miss[m].saved then
      present := true;
      way := miss[m].saved_way;
    endif;

    if present then
      pages[q].valid := true;
      pages[q].link := way;
      pages[q].space := data.space;
      pages[q].segment_age := data.segment_age;
      pages[q].frame_age := data.frame_age;
      assert current(data) "stale page installed";
    endif;

    answer_miss(m, data);
    drop_fill();
  end;
endruleset;

-- ORIGIN-LOAD SWEEP

rule "origin-load sweep"
  load_sweep & quiesce != Q_PURGE
==>
begin
  sweep_space(load_space);
  if FAULT != 4 then discard_saved(); endif;
  load_sweep := false;
  undefine load_space;
end;

-- FABRIC

ruleset o : origin_t; q : page_t do
  rule "fabric presents a page broadcast"
    !fab_valid & fab_count < BROADCASTS
  ==>
  begin
    fab_valid := true;
    fab_kind := PAGE_BCAST;
    fab_origin := o;
    fab_page := q;
    fab_count := fab_count + 1;
  end;
endruleset;

ruleset k : broadcast_kind_t; o : origin_t do
  rule "fabric presents a segment or space broadcast"
    !fab_valid & fab_count < BROADCASTS & k != PAGE_BCAST
  ==>
  begin
    fab_valid := true;
    fab_kind := k;
    fab_origin := o;
    fab_count := fab_count + 1;
  end;
endruleset;

rule "broadcast accepted"
  fab_valid & (quiesce = Q_IDLE | (FAULT = 2 & quiesce = Q_WAIT_FALL))
==>
begin
  assert !fab_ack "quiesce request raised while the acknowledge is high";
  assert !fab_busy "broadcast accepted inside an open handshake";
  fab_busy := true;
  bcast_kind := fab_kind;
  bcast_origin := fab_origin;
  if fab_kind = PAGE_BCAST then bcast_page := fab_page; endif;
  if FAULT = 9 then find_covered(); endif;
  quiesce := Q_REQUEST;
  fab_valid := false;
  undefine fab_kind;
  undefine fab_origin;
  undefine fab_page;
end;

rule "all cores acknowledge"
  quiesce_req() & !fab_ack & fab_busy
==>
begin
  fab_ack := true;
end;

rule "acknowledge falls"
  fab_ack & !quiesce_req()
==>
begin
  fab_ack := false;
  fab_busy := false;
end;

-- PURGE

-- The initiating core changes the tables once every core is quiesced. The
-- change is made in the step in which the block sees the acknowledge, the
-- latest point that the block can tell apart.
rule "block sees the acknowledge"
  quiesce = Q_REQUEST & fab_ack
==>
begin
  change_tables(bcast_kind, bcast_origin, bcast_page);

  for m : miss_t do
    if miss[m].state = M_PRESENTED | miss[m].state = M_SENT then
      miss[m].stale := true;
    endif;
  endfor;

  -- a fill that has not written is dropped and walked again
  if fill_busy then
    miss[fill_miss].state := M_UNSENT;
    drop_fill();
  endif;

  -- an origin-load sweep that has not run is folded into the purge
  if load_sweep then
    fold := true;
    fold_space := load_space;
    full_sweep := FAULT != 8;
    load_sweep := false;
    undefine load_space;
  endif;

  if FAULT = 5 then discard_saved(); endif;
  if FAULT != 9 then find_covered(); endif;
  quiesce := Q_PURGE;
end;

rule "purge and release"
  quiesce = Q_PURGE
==>
var
  way   : way_t;
  marks : marks_t;
begin
  -- page broadcast
  if bcast_kind = PAGE_BCAST then
    for a : space_t do
      if covered[a] & upper_way_of(a, way) then
        if pages[bcast_page].valid & pages[bcast_page].link = way then
          undefine pages[bcast_page];
          pages[bcast_page].valid := false;
        endif;
      endif;
    endfor;
  endif;

  -- upper and page sweep
  if bcast_kind != PAGE_BCAST | full_sweep then
    for w : way_t do
      marks[w] := upper[w].valid
                & ((bcast_kind != PAGE_BCAST & covered[upper[w].space])
                   | (fold & upper[w].space = fold_space));
    endfor;
    sweep_marked(marks);
  endif;

  -- release
  if FAULT != 4 & FAULT != 5 then discard_saved(); endif;
  if FAULT = 1 then
    for m : miss_t do
      if miss[m].stale then
        miss[m].stale := false;
        miss[m].state := M_UNSENT;
      endif;
    endfor;
  endif;

  fold := false;
  undefine fold_space;
  full_sweep := false;
  for a : space_t do covered[a] := false; endfor;
  undefine bcast_kind;
  undefine bcast_origin;
  undefine bcast_page;
  quiesce := Q_WAIT_FALL;
end;

rule "block sees the acknowledge fall"
  quiesce = Q_WAIT_FALL & !fab_ack
==>
begin
  quiesce := Q_IDLE;
end;

-- PROPERTIES

invariant "page entry outlives or changes its upper entry"
  forall q : page_t do
    pages[q].valid
    -> upper[pages[q].link].valid & pages[q].space = upper[pages[q].link].space
  endforall;

invariant "stale entry outside a purge"
  quiesce != Q_PURGE & !load_sweep
  -> (forall w : way_t do
        upper[w].valid -> upper[w].segment_age = 0
      endforall)
   & (forall q : page_t do
        pages[q].valid -> pages[q].segment_age = 0 & pages[q].frame_age = 0
      endforall);

invariant "one walk outstanding per miss id"
  forall m : miss_t do
    (miss[m].state = M_FREE | miss[m].state = M_UNSENT) -> engine[m].state = E_NONE
  endforall;

liveness "every request answered"
  forall p : port_t do request[p].state = R_IDLE endforall;

liveness "quiesce released"
  !quiesce_req() & !fab_ack;
