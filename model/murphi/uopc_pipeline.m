-- one rule firing of "clock edge" is one rising edge of clk. state read in a
-- rule is the flops' value before the edge, state written is after it.
-- window 0 sits in set 0 and window 1 = window 0 + 1 in set 1, which the
-- sweep reads first; the other 62 sets are counted but hold no lines.
-- each set holds at most two keys, so no line is ever replaced and the
-- not-recently-used bits are left out. lookups are unbounded, the other
-- requests of a run are counted against the budgets below.
-- progress: once the requesters stop and rename takes every delivery, the
-- cache must reach idle, and an edge that changes nothing before that is
-- reported as a deadlock.

const
  queue_size: 5;
  sweep_sets: 64;
  sweep_limit: 69;
  march_start: 5;
  march_end: 6;
  mbist_last: 11;
  fill_budget: 2;
  invalidate_budget: 1;
  strobe_budget: 1;
  flush_budget: 1;
  mbist_budget: 1;

type
  way_index: 0..1;
  window_index: 0..1;
  mode_value: 0..1;
  place: enum { previous_set, this_set };
  stage_index: 0..2;
  ahead: 1..4;
  age_count: 0..4;
  queue_count: 0..queue_size;
  sweep_position: 0..sweep_sets + 1;
  sweep_lead: 0..7;
  mbist_count: 0..mbist_last;

  -- garbage is an invalid way's old tag or a march pattern, which a lookup
  -- may still compare, so it matches any lookup and must never hit.
  -- doomed marks a line that no lookup accepted from then on may hit.
  line: record
    window: window_index;
    mode: mode_value;
    crossing: boolean;
    garbage: boolean;
    doomed: boolean;
  end;

  entry: record
    valid: boolean;
    content: line;
  end;

  owner: enum { slot_free, slot_lookup, slot_fill_read, slot_fill_write,
                slot_invalidate_this, slot_invalidate_previous };

  -- the window until the issue, then the ways read
  lookup_stage: record
    busy: boolean;
    window: window_index;
    target: place;
    order: boolean;
    candidate: array [way_index] of boolean;
    forbidden: array [way_index] of boolean;
  end;

  sweep_phase: enum { sweep_idle, sweep_waiting, sweep_reading };
  mbist_phase: enum { mbist_idle, mbist_waiting, mbist_running };
  pulse_kind: enum { pulse_none, pulse_flush, pulse_mbist };

  budget: record
    fills: 0..fill_budget;
    invalidates: 0..invalidate_budget;
    strobes: 0..strobe_budget;
    flushes: 0..flush_budget;
    mbists: 0..mbist_budget;
  end;

var
  left: budget;
  draining: boolean;
  arrays: array [place] of array [way_index] of entry;
  slots: array [ahead] of owner;

  mode: mode_value;
  fill_offer: record valid: boolean; content: line; must_drop: boolean; end;
  invalidate_offer: record valid: boolean; window: window_index; end;
  ready: record lookup: boolean; fill: boolean; invalidate: boolean; end;

  stages: array [stage_index] of lookup_stage;
  queue_used: queue_count;
  next_order: boolean;
  deliver_order: boolean;

  fill: record
    busy: boolean;
    age: age_count;
    content: line;
    must_drop: boolean;
    matches: array [way_index] of boolean;
    way: way_index;
  end;
  drop_next_fill: boolean;

  invalidate: record
    busy: boolean;
    age: age_count;
    window: window_index;
    clear_this: array [way_index] of boolean;
    clear_previous: array [way_index] of boolean;
  end;

  sweep: record
    phase: sweep_phase;
    position: sweep_position;
    lead: sweep_lead;
    clear_previous: array [way_index] of boolean;
    clear_this: array [way_index] of boolean;
  end;

  flush_pending: boolean;
  mbist: record phase: mbist_phase; count: mbist_count; end;

-- addresses

function home(window: window_index): place;
begin
  if window = 0 then
    return previous_set;
  endif;
  return this_set;
end;

function spans(content: line; window: window_index): boolean;
begin
  if content.garbage then
    return false;
  endif;
  if content.window = window then
    return true;
  endif;
  return content.crossing & content.window = 0 & window = 1;
end;

function matches(content: line; window: window_index; mode: mode_value): boolean;
begin
  if content.garbage then
    return true;
  endif;
  return content.window = window & content.mode = mode;
end;

-- pipeline occupancy

function lookups_in_flight(): 0..3;
var count: 0..3;
begin
  count := 0;
  for i: stage_index do
    if stages[i].busy then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function operation_busy(): boolean;
begin
  return fill.busy | invalidate.busy;
end;

function held(): boolean;
begin
  return sweep.phase != sweep_idle | flush_pending | mbist.phase != mbist_idle;
end;

function core_idle(): boolean;
begin
  return lookups_in_flight() = 0 & !operation_busy() & sweep.phase = sweep_idle;
end;

function drained(): boolean;
begin
  return !fill_offer.valid & !invalidate_offer.valid & queue_used = 0 & core_idle()
         & !flush_pending & mbist.phase = mbist_idle;
end;

-- registered readies for the next cycle, from the state after this edge.
-- the lookup credit uses the delivery made at this edge.
procedure compute_readies();
begin
  ready.invalidate := invalidate_offer.valid & !held() & !operation_busy()
                      & slots[2] = slot_free & slots[3] = slot_free;
  ready.fill := fill_offer.valid & !held() & !operation_busy() & !ready.invalidate
                & slots[2] = slot_free;
  ready.lookup := !held() & !ready.fill & !ready.invalidate & slots[2] = slot_free
                  & queue_used + lookups_in_flight() + 1 <= queue_size;
end;

procedure reserve(d: ahead; unit: owner);
begin
  if slots[d] != slot_free then
    error "slot conflict";
  endif;
  slots[d] := unit;
end;

procedure claim(unit: owner);
begin
  if slots[1] != unit then
    error "array operation outside its reserved slot";
  endif;
end;

procedure clear_way(target: place; w: way_index);
begin
  if arrays[target][w].valid then
    arrays[target][w].valid := false;
    undefine arrays[target][w].content;
    arrays[target][w].content.garbage := true;
  endif;
end;

procedure clear_lines();
begin
  for p: place do
    for w: way_index do
      clear_way(p, w);
    endfor;
  endfor;
end;

procedure idle_fill();
begin
  fill.busy := false;
  undefine fill.age;
  undefine fill.content;
  undefine fill.must_drop;
  undefine fill.matches;
  undefine fill.way;
end;

procedure idle_invalidate();
begin
  invalidate.busy := false;
  undefine invalidate.age;
  undefine invalidate.window;
  undefine invalidate.clear_this;
  undefine invalidate.clear_previous;
end;

procedure idle_sweep();
begin
  sweep.phase := sweep_idle;
  undefine sweep.position;
  undefine sweep.lead;
  undefine sweep.clear_previous;
  undefine sweep.clear_this;
end;

procedure idle_stage(i: stage_index);
begin
  undefine stages[i];
  stages[i].busy := false;
end;

-- start

-- the two modes are interchangeable, so every run starts in mode 0
startstate "reset released"
  begin
    mode := 0;
    draining := false;
    left.fills := fill_budget;
    left.invalidates := invalidate_budget;
    left.strobes := strobe_budget;
    left.flushes := flush_budget;
    left.mbists := mbist_budget;
    for p: place do
      for w: way_index do
        arrays[p][w].valid := false;
        undefine arrays[p][w].content;
        arrays[p][w].content.garbage := true;
      endfor;
    endfor;
    for d: ahead do
      slots[d] := slot_free;
    endfor;

    fill_offer.valid := false;
    undefine fill_offer.content;
    undefine fill_offer.must_drop;
    invalidate_offer.valid := false;
    undefine invalidate_offer.window;

    for i: stage_index do
      idle_stage(i);
    endfor;
    queue_used := 0;
    next_order := false;
    deliver_order := false;

    idle_fill();
    drop_next_fill := false;
    idle_invalidate();
    idle_sweep();
    flush_pending := false;
    mbist.phase := mbist_idle;
    undefine mbist.count;

    compute_readies();
  end;

-- requesters between edges

-- every line of window 0 runs into window 1. a line that does not cross
-- only adds an invalidate that leaves it alone.
ruleset window: window_index; fill_mode: mode_value do
  rule "offer fill"
    !draining & !fill_offer.valid & left.fills > 0
  ==>
  begin
    left.fills := left.fills - 1;
    fill_offer.valid := true;
    fill_offer.content.window := window;
    fill_offer.content.mode := fill_mode;
    fill_offer.content.crossing := window = 0;
    fill_offer.content.garbage := false;
    fill_offer.content.doomed := false;
    fill_offer.must_drop := false;
  end;
endruleset;

ruleset window: window_index do
  rule "offer invalidate"
    !draining & !invalidate_offer.valid & left.invalidates > 0
  ==>
  begin
    left.invalidates := left.invalidates - 1;
    invalidate_offer.valid := true;
    invalidate_offer.window := window;
  end;
endruleset;

-- one edge. a lookup is offered only in a cycle with lkp_ready high, since
-- nothing in the cache reads lkp_valid otherwise. lookups carry the front
-- end's current mode, and a strobe carries the new one.

ruleset present: boolean; window: window_index; new_mode: mode_value; change: boolean;
        delivery_ready: boolean; pulse: pulse_kind do
  rule "clock edge"
    (draining -> (!present & delivery_ready & pulse = pulse_none))
    & (present -> ready.lookup)
    & (present | (window = 0 & new_mode = 0 & !change))
    & (change | new_mode = 0)
    & (!change | left.strobes > 0)
    & (pulse != pulse_flush | (!flush_pending & mbist.phase != mbist_waiting & left.flushes > 0))
    & (pulse != pulse_mbist | (!flush_pending & mbist.phase = mbist_idle & left.mbists > 0))
  ==>
  var
    accept_fill: boolean;
    accept_invalidate: boolean;
    issue: lookup_stage;
    issue_target: place;
    result: lookup_stage;
    target: place;
    delivered: boolean;
    hits: 0..2;
    found: boolean;
    set_valid: array [place] of array [way_index] of boolean;
    cleared: array [place] of array [way_index] of boolean;
    strobe: boolean;
    flush_now: boolean;
    mbist_start: boolean;
    sweep_done: boolean;
  begin
    accept_fill := fill_offer.valid & ready.fill;
    accept_invalidate := invalidate_offer.valid & ready.invalidate;
    if present & (accept_fill | accept_invalidate) then
      error "lookup accepted with a fill or invalidate";
    endif;
    if accept_fill & accept_invalidate then
      error "fill and invalidate accepted together";
    endif;
    strobe := present & change;
    delivered := delivery_ready & queue_used > 0;
    for p: place do
      for w: way_index do
        set_valid[p][w] := false;
        cleared[p][w] := false;
      endfor;
    endfor;

    -- commands, judged on the state before the edge
    flush_now := flush_pending & core_idle();
    mbist_start := mbist.phase = mbist_waiting & core_idle();
    for d: ahead do
      if mbist_start & slots[d] != slot_free then
        error "mbist starts with a slot reserved";
      endif;
    endfor;

    -- lookup l3 with the second valid sample. a candidate that was not
    -- removed before the acceptance must still be valid here.
    if stages[2].busy then
      result := stages[2];
      hits := 0;
      for w: way_index do
        if result.candidate[w] then
          if arrays[result.target][w].valid then
            if result.forbidden[w] then
              error "lookup hit a line removed before its acceptance";
            endif;
            hits := hits + 1;
          elsif !result.forbidden[w] then
            error "lookup missed a line that its acceptance must see";
          endif;
        endif;
      endfor;
      if hits > 1 then
        error "two ways hit";
      endif;
      if queue_used = queue_size then
        error "result written into a full queue";
      endif;
      if result.order != (deliver_order != (queue_used % 2 = 1)) then
        error "result out of order";
      endif;
    endif;

    -- array reads at this edge, from the arrays before it
    if stages[0].busy then
      claim(slot_lookup);
      issue := stages[0];
      issue_target := home(issue.window);
      issue.target := issue_target;
      for w: way_index do
        issue.candidate[w] := matches(arrays[issue_target][w].content, issue.window, mode);
        if issue.candidate[w] then
          issue.forbidden[w] := !arrays[issue_target][w].valid;
          if arrays[issue_target][w].valid then
            issue.forbidden[w] := arrays[issue_target][w].content.garbage | arrays[issue_target][w].content.doomed;
          endif;
        else
          undefine issue.forbidden[w];
        endif;
      endfor;
    endif;

    if fill.busy then
      switch fill.age
      case 0:
        claim(slot_fill_read);
        target := home(fill.content.window);
        for w: way_index do
          fill.matches[w] := false;
          if !arrays[target][w].content.garbage then
            fill.matches[w] := arrays[target][w].content.window = fill.content.window
                               & arrays[target][w].content.mode = fill.content.mode;
          endif;
        endfor;
      case 2:
        target := home(fill.content.window);
        found := false;
        for w: way_index do
          if !found & fill.matches[w] & arrays[target][w].valid then
            fill.way := w;
            found := true;
          endif;
        endfor;
        for w: way_index do
          if !found & !arrays[target][w].valid then
            fill.way := w;
            found := true;
          endif;
        endfor;
        if !found then
          error "both ways hold other lines";
        endif;
        undefine fill.matches;
      case 3:
        claim(slot_fill_write);
        if fill.must_drop then
          error "fill on offer at an invalidate's acceptance was written";
        endif;
        if sweep.phase = sweep_reading then
          error "fill write during a sweep";
        endif;
        if mbist.phase = mbist_running then
          error "fill write during mbist";
        endif;
        set_valid[home(fill.content.window)][fill.way] := true;
      endswitch;
    endif;

    if invalidate.busy then
      switch invalidate.age
      case 0:
        claim(slot_invalidate_this);
        target := home(invalidate.window);
        for w: way_index do
          invalidate.clear_this[w] := false;
          if !arrays[target][w].content.garbage then
            invalidate.clear_this[w] := arrays[target][w].content.window = invalidate.window;
          endif;
        endfor;
      case 1:
        -- the set before set 0 holds no lines
        claim(slot_invalidate_previous);
        for w: way_index do
          invalidate.clear_previous[w] := false;
          if invalidate.window = 1 then
            if arrays[previous_set][w].valid then
              if !arrays[previous_set][w].content.garbage then
                invalidate.clear_previous[w] := arrays[previous_set][w].content.window = 0
                                                & arrays[previous_set][w].content.crossing;
              endif;
            endif;
          endif;
        endfor;
      case 2:
        for w: way_index do
          if invalidate.clear_this[w] then
            cleared[home(invalidate.window)][w] := true;
          endif;
        endfor;
      case 3:
        for w: way_index do
          if invalidate.clear_previous[w] then
            cleared[previous_set][w] := true;
          endif;
        endfor;
      endswitch;
    endif;

    -- the sweep takes the slot once no fill can still write
    sweep_done := false;
    if sweep.phase = sweep_waiting & !fill.busy & slots[1] = slot_free then
      sweep.phase := sweep_reading;
      sweep.position := 0;
    endif;
    if sweep.phase = sweep_reading then
      if sweep.position < sweep_sets then
        if slots[1] != slot_free then
          error "sweep read in a reserved slot";
        endif;
        if mbist.phase = mbist_running then
          error "sweep read during mbist";
        endif;
      endif;
      if sweep.position = 0 | sweep.position = 1 then
        if sweep.position = 0 then
          target := previous_set;
        else
          target := this_set;
        endif;
        for w: way_index do
          if sweep.position = 0 then
            sweep.clear_previous[w] := true;
            if !arrays[target][w].content.garbage then
              sweep.clear_previous[w] := arrays[target][w].content.mode != mode;
            endif;
          else
            sweep.clear_this[w] := true;
            if !arrays[target][w].content.garbage then
              sweep.clear_this[w] := arrays[target][w].content.mode != mode;
            endif;
          endif;
        endfor;
      endif;
      if sweep.position = 2 then
        for w: way_index do
          if sweep.clear_previous[w] then
            cleared[previous_set][w] := true;
          endif;
        endfor;
        undefine sweep.clear_previous;
      endif;
      if sweep.position = 3 then
        for w: way_index do
          if sweep.clear_this[w] then
            cleared[this_set][w] := true;
          endif;
        endfor;
        undefine sweep.clear_this;
      endif;
      if sweep.position = sweep_sets + 1 then
        if sweep.lead + 1 + sweep_sets + 1 > sweep_limit then
          error "last sweep clear later than 69 cycles after the strobe";
        endif;
        sweep_done := true;
      endif;
    endif;

    -- mbist
    if mbist.phase = mbist_running then
      if mbist.count >= march_start & mbist.count <= march_end then
        if slots[1] != slot_free then
          error "mbist operation in a reserved slot";
        endif;
        for p: place do
          for w: way_index do
            arrays[p][w].content.garbage := true;
            undefine arrays[p][w].content.window;
            undefine arrays[p][w].content.mode;
            undefine arrays[p][w].content.crossing;
            undefine arrays[p][w].content.doomed;
          endfor;
        endfor;
      endif;
    endif;

    -- valid bits and tables after the edge
    for p: place do
      for w: way_index do
        if cleared[p][w] then
          if set_valid[p][w] then
            error "valid bit set and cleared at one edge";
          endif;
          clear_way(p, w);
        endif;
        if set_valid[p][w] then
          arrays[p][w].valid := true;
          arrays[p][w].content := fill.content;
        endif;
      endfor;
    endfor;

    if flush_now then
      if fill.busy then
        error "flush clears while a fill can still write";
      endif;
      clear_lines();
      flush_pending := false;
    endif;

    if mbist.phase = mbist_running then
      if mbist.count = mbist_last then
        clear_lines();
        mbist.phase := mbist_idle;
        undefine mbist.count;
      else
        mbist.count := mbist.count + 1;
      endif;
    endif;
    if mbist_start then
      mbist.phase := mbist_running;
      mbist.count := 0;
    endif;

    -- first valid sample, after this edge. a line that the lookup's
    -- acceptance must see cannot lose its valid bit at the issue.
    if stages[0].busy then
      for w: way_index do
        if issue.candidate[w] then
          if !arrays[issue_target][w].valid & !issue.forbidden[w] then
            error "visible line failed the first valid sample";
          endif;
          issue.candidate[w] := arrays[issue_target][w].valid;
        endif;
        if !issue.candidate[w] then
          undefine issue.forbidden[w];
        endif;
      endfor;
      undefine issue.window;
    endif;

    -- unit ages
    if fill.busy then
      if fill.age = 3 then
        idle_fill();
      else
        fill.age := fill.age + 1;
      endif;
    endif;
    if invalidate.busy then
      if invalidate.age = 3 then
        idle_invalidate();
      else
        invalidate.age := invalidate.age + 1;
      endif;
    endif;
    if sweep.phase = sweep_waiting then
      sweep.lead := sweep.lead + 1;
    elsif sweep.phase = sweep_reading then
      if sweep_done then
        idle_sweep();
      else
        sweep.position := sweep.position + 1;
      endif;
    endif;

    -- lookup stages and result queue
    if stages[2].busy & !delivered then
      queue_used := queue_used + 1;
    elsif !stages[2].busy & delivered then
      queue_used := queue_used - 1;
    endif;
    if delivered then
      deliver_order := !deliver_order;
    endif;
    stages[2] := stages[1];
    if stages[0].busy then
      stages[1] := issue;
    else
      idle_stage(1);
    endif;
    idle_stage(0);

    -- slot table moves one edge on
    for d: ahead do
      if d < 4 then
        slots[d] := slots[d + 1];
      else
        slots[d] := slot_free;
      endif;
    endfor;

    -- acceptances
    if present then
      stages[0].busy := true;
      stages[0].window := window;
      undefine stages[0].target;
      stages[0].order := next_order;
      next_order := !next_order;
      reserve(1, slot_lookup);
    endif;

    if accept_invalidate then
      if invalidate.busy | fill.busy then
        error "invalidate accepted while another operation is in progress";
      endif;
      for p: place do
        for w: way_index do
          if arrays[p][w].valid then
            if spans(arrays[p][w].content, invalidate_offer.window) then
              arrays[p][w].content.doomed := true;
            endif;
          endif;
        endfor;
      endfor;
      if fill_offer.valid then
        fill_offer.must_drop := true;
        drop_next_fill := true;
      endif;
      invalidate.busy := true;
      invalidate.age := 0;
      invalidate.window := invalidate_offer.window;
      reserve(1, slot_invalidate_this);
      reserve(2, slot_invalidate_previous);
      invalidate_offer.valid := false;
      undefine invalidate_offer.window;
    endif;

    if accept_fill then
      if invalidate.busy | fill.busy then
        error "fill accepted while another operation is in progress";
      endif;
      if drop_next_fill then
        drop_next_fill := false;
      else
        fill.busy := true;
        fill.age := 0;
        fill.content := fill_offer.content;
        fill.must_drop := fill_offer.must_drop;
        reserve(1, slot_fill_read);
        reserve(4, slot_fill_write);
      endif;
      fill_offer.valid := false;
      undefine fill_offer.content;
      undefine fill_offer.must_drop;
    endif;

    if strobe then
      if sweep.phase != sweep_idle then
        error "mode change while a sweep runs";
      endif;
      left.strobes := left.strobes - 1;
      mode := new_mode;
      sweep.phase := sweep_waiting;
      sweep.lead := 0;
      for p: place do
        for w: way_index do
          if arrays[p][w].valid then
            if !arrays[p][w].content.garbage then
              if arrays[p][w].content.mode != mode then
                arrays[p][w].content.doomed := true;
              endif;
            endif;
          endif;
        endfor;
      endfor;
      if fill.busy then
        if fill.content.mode != mode then
          fill.content.doomed := true;
        endif;
      endif;
    endif;

    -- commands
    if pulse = pulse_flush then
      left.flushes := left.flushes - 1;
      flush_pending := true;
    elsif pulse = pulse_mbist then
      left.mbists := left.mbists - 1;
      mbist.phase := mbist_waiting;
    endif;

    compute_readies();
  end;
endruleset;

rule "requesters stop"
  !draining
==>
begin
  draining := true;
end;

rule "requesters resume"
  draining & drained()
==>
begin
  draining := false;
end;

-- properties

invariant "one fill or invalidate"
  !(fill.busy & invalidate.busy);

invariant "queue credits"
  queue_used + lookups_in_flight() <= queue_size;

invariant "ports held during a sweep, flush or mbist"
  held() -> (!ready.lookup & !ready.fill & !ready.invalidate);
