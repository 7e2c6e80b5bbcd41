-- one set of two ways, and the previous set for lines that cross into it.
-- array operations are atomic at their slot and take their l3 step in slot
-- order, at most two behind the newest slot; everything else may interleave.

const
  queue_size: 2;
  pipe_size: 3;

type
  way_index: 0..1;
  window_index: 0..1;
  mode_value: 0..1;
  place: enum { previous_set, this_set };
  queue_index: 0..queue_size - 1;
  pipe_index: 0..pipe_size - 1;
  pipe_count: 0..pipe_size;
  outstanding_count: 0..pipe_size + queue_size;
  clear_count: 0..2;

  -- garbage is a march pattern left by mbist and matches any lookup.
  -- doomed marks a line that no lookup accepted from then on may hit.
  line: record
    window: window_index;
    mode: mode_value;
    crossing: boolean;
    garbage: boolean;
    doomed: boolean;
  end;

  -- a lookup only takes a way that is valid when it reads, so the content
  -- of an invalid way is left undefined
  entry: record
    valid: boolean;
    content: line;
  end;

  operation: enum { lookup_check, fill_choice, invalidate_clear, sweep_clear };

  -- ways: lookup candidates (match and first valid sample), ways to clear,
  -- or ways holding the fill's own line
  stage: record
    kind: operation;
    target: place;
    outside: boolean;
    ways: array [way_index] of boolean;
    forbidden: array [way_index] of boolean;
    order: boolean;
  end;

  fill_phase: enum { fill_idle, fill_reading, fill_chosen };
  sweep_phase: enum { sweep_idle, sweep_waiting, sweep_reading, sweep_clearing };
  mbist_phase: enum { mbist_idle, mbist_waiting, mbist_running };
  command_kind: enum { command_idle, command_flush, command_mbist };

var
  adjacent: boolean;

  arrays: array [place] of array [way_index] of entry;

  fill_offer: record valid: boolean; content: line; must_drop: boolean; end;
  invalidate_offer: record valid: boolean; window: window_index; end;
  command: command_kind;

  pipe: array [pipe_index] of stage;
  pipe_used: pipe_count;
  queue: array [queue_index] of boolean;
  queue_used: 0..queue_size;
  next_order: boolean;
  deliver_order: boolean;

  operation_busy: boolean;
  drop_next_fill: boolean;
  sweep_hold: boolean;

  -- any_way: both ways valid and neither holds the line, so the victim
  -- is left open (the not-recently-used bits are not modelled)
  fill: record phase: fill_phase; content: line; way: way_index; any_way: boolean; must_drop: boolean; end;
  invalidate_clears: clear_count;
  sweep: record phase: sweep_phase; mode: mode_value; reads: clear_count; clears: clear_count; end;
  flush_waiting: boolean;
  mbist: mbist_phase;

-- addresses

function home(window: window_index): place;
begin
  if adjacent & window = 0 then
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
  return adjacent & content.crossing & content.window = 0 & window = 1;
end;

function matches(content: line; window: window_index; mode: mode_value): boolean;
begin
  if content.garbage then
    return true;
  endif;
  return content.window = window & content.mode = mode;
end;

-- readiness

function lookups_outstanding(): outstanding_count;
var count: outstanding_count;
begin
  count := queue_used;
  for i: pipe_index do
    if i < pipe_used then
      if pipe[i].kind = lookup_check then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function held(): boolean;
begin
  return sweep_hold | flush_waiting | mbist != mbist_idle;
end;

function lookup_ready(): boolean;
begin
  return !held() & pipe_used <= 1 & lookups_outstanding() < queue_size;
end;

function invalidate_ready(): boolean;
begin
  return !held() & !operation_busy & pipe_used <= 1;
end;

function fill_ready(): boolean;
begin
  return !held() & !operation_busy & pipe_used <= 1 & !invalidate_offer.valid;
end;

-- pipeline

procedure push(operation_stage: stage);
begin
  if pipe_used = pipe_size then
    error "array pipeline overflow";
  endif;
  pipe[pipe_used] := operation_stage;
  pipe_used := pipe_used + 1;
end;

procedure pop();
begin
  for i: pipe_index do
    if i + 1 < pipe_used then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_used := pipe_used - 1;
  undefine pipe[pipe_used];
end;

procedure enqueue(order: boolean);
begin
  if queue_used = queue_size then
    error "result written into a full queue";
  endif;
  queue[queue_used] := order;
  queue_used := queue_used + 1;
end;

procedure invalidate_way(target: place; w: way_index);
begin
  arrays[target][w].valid := false;
  undefine arrays[target][w].content;
end;

procedure clear_all();
begin
  for p: place do
    for w: way_index do
      invalidate_way(p, w);
    endfor;
  endfor;
end;

-- messages into units

procedure scheduler_done();
begin
  if !operation_busy then
    error "done message with no fill or invalidate in progress";
  endif;
  operation_busy := false;
end;

procedure sweep_start(mode: mode_value);
begin
  if sweep.phase != sweep_idle | sweep_hold then
    error "mode change while a sweep runs";
  endif;
  sweep_hold := true;
  sweep.phase := sweep_waiting;
  sweep.mode := mode;
  sweep.reads := 0;
  sweep.clears := 0;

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
  if fill.phase != fill_idle then
    if fill.content.mode != mode then
      fill.content.doomed := true;
    endif;
  endif;
end;

procedure fill_write(w: way_index);
begin
  if fill.phase != fill_chosen then
    error "fill write with no way chosen";
  endif;
  if sweep.phase = sweep_reading | sweep.phase = sweep_clearing then
    error "fill write during a sweep";
  endif;
  if mbist = mbist_running then
    error "fill write during mbist";
  endif;
  if fill.must_drop then
    error "fill on offer at an invalidate's acceptance was written";
  endif;

  arrays[home(fill.content.window)][w].valid := true;
  arrays[home(fill.content.window)][w].content := fill.content;

  fill.phase := fill_idle;
  undefine fill.content;
  undefine fill.way;
  undefine fill.any_way;
  undefine fill.must_drop;
  scheduler_done();
end;

-- start

ruleset layout: boolean do
  startstate "power up"
  begin
    adjacent := layout;
    for p: place do
      for w: way_index do
        arrays[p][w].valid := false;
        undefine arrays[p][w].content;
      endfor;
    endfor;

    fill_offer.valid := false;
    undefine fill_offer.content;
    undefine fill_offer.must_drop;
    invalidate_offer.valid := false;
    undefine invalidate_offer.window;
    command := command_idle;

    undefine pipe;
    pipe_used := 0;
    undefine queue;
    queue_used := 0;
    next_order := false;
    deliver_order := false;

    operation_busy := false;
    drop_next_fill := false;
    sweep_hold := false;

    fill.phase := fill_idle;
    undefine fill.content;
    undefine fill.way;
    undefine fill.any_way;
    undefine fill.must_drop;
    invalidate_clears := 0;
    sweep.phase := sweep_idle;
    undefine sweep.mode;
    undefine sweep.reads;
    undefine sweep.clears;
    flush_waiting := false;
    mbist := mbist_idle;
  end;
endruleset;

-- requesters

ruleset window: window_index; mode: mode_value; crossing: boolean do
  rule "offer fill"
    !fill_offer.valid & (!crossing | (adjacent & window = 0))
  ==>
  begin
    fill_offer.valid := true;
    fill_offer.content.window := window;
    fill_offer.content.mode := mode;
    fill_offer.content.crossing := crossing;
    fill_offer.content.garbage := false;
    fill_offer.content.doomed := false;
    fill_offer.must_drop := false;
  end;
endruleset;

ruleset window: window_index do
  rule "offer invalidate"
    !invalidate_offer.valid
  ==>
  begin
    invalidate_offer.valid := true;
    invalidate_offer.window := window;
  end;
endruleset;

rule "flush command"
  command = command_idle
==>
begin
  if flush_waiting then
    error "flush command while a flush is waiting";
  endif;
  command := command_flush;
  flush_waiting := true;
end;

-- a start command while mbist runs completes at once and changes nothing
rule "mbist command"
  command = command_idle & mbist = mbist_idle
==>
begin
  command := command_mbist;
  mbist := mbist_waiting;
end;

rule "delivery"
  queue_used > 0
==>
begin
  if queue[0] != deliver_order then
    error "delivery out of order";
  endif;
  deliver_order := !deliver_order;
  for i: queue_index do
    if i + 1 < queue_used then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_used := queue_used - 1;
  undefine queue[queue_used];
end;

-- ports

-- nothing in the cache reads a lookup before it is accepted, so the offer
-- and the acceptance are one step
ruleset window: window_index; mode: mode_value; change: boolean do
  rule "accept lookup"
    lookup_ready()
  ==>
  var
    read: stage;
    target: place;
  begin
    if lookups_outstanding() >= queue_size then
      error "lookup accepted without a queue entry";
    endif;

    target := home(window);
    read.kind := lookup_check;
    read.target := target;
    read.outside := false;
    for w: way_index do
      read.ways[w] := false;
      if arrays[target][w].valid then
        read.ways[w] := matches(arrays[target][w].content, window, mode);
      endif;
      if read.ways[w] then
        read.forbidden[w] := arrays[target][w].content.doomed;
      else
        undefine read.forbidden[w];
      endif;
    endfor;
    read.order := next_order;
    next_order := !next_order;
    push(read);

    if change then
      sweep_start(mode);
    endif;
  end;
endruleset;

rule "accept invalidate"
  invalidate_offer.valid & invalidate_ready()
==>
var
  read: stage;
  window: window_index;
begin
  if fill.phase != fill_idle | invalidate_clears != 0 then
    error "invalidate accepted while another operation is in progress";
  endif;
  window := invalidate_offer.window;
  operation_busy := true;

  -- removed lines, and the fill that the decoders may have built from old bytes
  for p: place do
    for w: way_index do
      if arrays[p][w].valid then
        if spans(arrays[p][w].content, window) then
          arrays[p][w].content.doomed := true;
        endif;
      endif;
    endfor;
  endfor;
  if fill_offer.valid then
    fill_offer.must_drop := true;
    drop_next_fill := true;
  endif;

  read.kind := invalidate_clear;
  undefine read.forbidden;
  undefine read.order;
  read.target := home(window);
  read.outside := false;
  for w: way_index do
    read.ways[w] := false;
    if arrays[home(window)][w].valid then
      if !arrays[home(window)][w].content.garbage then
        read.ways[w] := arrays[home(window)][w].content.window = window;
      endif;
    endif;
  endfor;
  push(read);

  -- the previous window is modelled only when it is window 0 of an adjacent pair
  if adjacent & window = 1 then
    read.target := previous_set;
    for w: way_index do
      read.ways[w] := false;
      if arrays[previous_set][w].valid then
        if !arrays[previous_set][w].content.garbage then
          read.ways[w] := arrays[previous_set][w].content.window = 0 & arrays[previous_set][w].content.crossing;
        endif;
      endif;
    endfor;
  else
    undefine read.target;
    read.outside := true;
    for w: way_index do
      read.ways[w] := false;
    endfor;
  endif;
  push(read);
  invalidate_clears := 2;

  invalidate_offer.valid := false;
  undefine invalidate_offer.window;
end;

rule "accept fill"
  fill_offer.valid & fill_ready()
==>
var
  read: stage;
  target: place;
begin
  if fill.phase != fill_idle | invalidate_clears != 0 then
    error "fill accepted while another operation is in progress";
  endif;

  if drop_next_fill then
    drop_next_fill := false;
  else
    operation_busy := true;
    fill.phase := fill_reading;
    fill.content := fill_offer.content;
    fill.must_drop := fill_offer.must_drop;

    target := home(fill.content.window);
    read.kind := fill_choice;
    read.target := target;
    read.outside := false;
    undefine read.forbidden;
    undefine read.order;
    for w: way_index do
      read.ways[w] := false;
      if arrays[target][w].valid then
        if !arrays[target][w].content.garbage then
          read.ways[w] := arrays[target][w].content.window = fill.content.window & arrays[target][w].content.mode = fill.content.mode;
        endif;
      endif;
    endfor;
    push(read);
  endif;

  fill_offer.valid := false;
  undefine fill_offer.content;
  undefine fill_offer.must_drop;
end;

-- array slot and l3 steps

rule "l3 step"
  pipe_used > 0
==>
var
  hits: 0..2;
  found: boolean;
begin
  alias head: pipe[0] do
    switch head.kind
    case lookup_check:
      hits := 0;
      for w: way_index do
        if head.ways[w] & arrays[head.target][w].valid then
          if head.forbidden[w] then
            error "lookup hit a line removed before its acceptance";
          endif;
          hits := hits + 1;
        endif;
      endfor;
      if hits > 1 then
        error "two ways hit";
      endif;
      enqueue(head.order);

    case fill_choice:
      if fill.phase != fill_reading then
        error "way choice with no fill reading";
      endif;
      found := false;
      for w: way_index do
        if !found & head.ways[w] & arrays[head.target][w].valid then
          fill.way := w;
          found := true;
        endif;
      endfor;
      for w: way_index do
        if !found & !arrays[head.target][w].valid then
          fill.way := w;
          found := true;
        endif;
      endfor;
      fill.any_way := !found;
      fill.phase := fill_chosen;

    case invalidate_clear:
      if invalidate_clears = 0 then
        error "invalidate clear with no invalidate in progress";
      endif;
      if !head.outside then
        for w: way_index do
          if head.ways[w] then
            invalidate_way(head.target, w);
          endif;
        endfor;
      endif;
      invalidate_clears := invalidate_clears - 1;
      if invalidate_clears = 0 then
        scheduler_done();
      endif;

    case sweep_clear:
      if sweep.phase != sweep_reading & sweep.phase != sweep_clearing then
        error "sweep clear with no sweep running";
      endif;
      for w: way_index do
        if head.ways[w] then
          invalidate_way(head.target, w);
        endif;
      endfor;
      sweep.clears := sweep.clears + 1;
      if sweep.clears = 2 then
        if sweep.phase != sweep_clearing | !sweep_hold then
          error "sweep end before its reads or without the ports held";
        endif;
        sweep.phase := sweep_idle;
        undefine sweep.mode;
        undefine sweep.reads;
        undefine sweep.clears;
        sweep_hold := false;
      endif;
    endswitch;
  endalias;
  pop();
end;

ruleset w: way_index do
  rule "fill write"
    fill.phase = fill_chosen & pipe_used <= 1 & (fill.any_way | fill.way = w)
  ==>
  begin
    fill_write(w);
  end;
endruleset;

rule "sweep first read"
  sweep.phase = sweep_waiting & fill.phase = fill_idle & pipe_used <= 1
==>
begin
  sweep.phase := sweep_reading;
end;

rule "sweep read"
  sweep.phase = sweep_reading & pipe_used <= 1
==>
var
  read: stage;
begin
  if mbist = mbist_running then
    error "sweep read during mbist";
  endif;
  read.kind := sweep_clear;
  if sweep.reads = 0 then
    read.target := previous_set;
  else
    read.target := this_set;
  endif;
  read.outside := false;
  undefine read.forbidden;
  undefine read.order;
  for w: way_index do
    read.ways[w] := false;
    if arrays[read.target][w].valid then
      read.ways[w] := true;
      if !arrays[read.target][w].content.garbage then
        read.ways[w] := arrays[read.target][w].content.mode != sweep.mode;
      endif;
    endif;
  endfor;
  push(read);
  sweep.reads := sweep.reads + 1;
  if sweep.reads = 2 then
    sweep.phase := sweep_clearing;
  endif;
end;

-- commands

rule "flush clear"
  flush_waiting & pipe_used = 0 & !operation_busy & sweep.phase = sweep_idle
==>
begin
  if fill.phase != fill_idle then
    error "flush done while a fill can still write";
  endif;
  clear_all();
  flush_waiting := false;
  command := command_idle;
end;

rule "mbist run"
  mbist = mbist_waiting & pipe_used = 0 & !operation_busy & sweep.phase = sweep_idle
==>
begin
  if fill.phase != fill_idle | invalidate_clears != 0 then
    error "mbist started while an operation is in progress";
  endif;
  for p: place do
    for w: way_index do
      if arrays[p][w].valid then
        undefine arrays[p][w].content;
        arrays[p][w].content.garbage := true;
        arrays[p][w].content.doomed := true;
      endif;
    endfor;
  endfor;
  mbist := mbist_running;
  command := command_idle;
end;

rule "mbist end"
  mbist = mbist_running
==>
begin
  clear_all();
  mbist := mbist_idle;
end;

-- properties

invariant "queue credits"
  lookups_outstanding() <= queue_size;

invariant "one fill or invalidate"
  !(fill.phase != fill_idle & invalidate_clears != 0);

invariant "ports held during a sweep"
  sweep.phase != sweep_idle -> sweep_hold;

liveness "drains"
  !fill_offer.valid & !invalidate_offer.valid & command = command_idle
  & pipe_used = 0 & queue_used = 0 & fill.phase = fill_idle & invalidate_clears = 0
  & sweep.phase = sweep_idle & !flush_waiting & mbist = mbist_idle;
