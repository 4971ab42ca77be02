-- Norrislake-MMF allocator pipeline

const
  SOURCES : 2;
  PIPES : 2;
  LINES : 2;

  -- configuration, set per run by mk/model.mk
  CLASSES : 2;
  MIRRORS : 0;

  BEATS : 3;
  EARLY_BEATS : 2;
  AGE_LIMIT : 4;

type
  source_t : 0..SOURCES-1;
  pipe_t : 0..PIPES-1;
  line_t : 0..LINES-1;
  class_t : 0..CLASSES-1;
  beats_t : 0..BEATS;
  age_t : 0..AGE_LIMIT;

  request_t : record
    pending : boolean;
    class : class_t;
    mirror : boolean;
  end;

  -- a packet that holds a line
  holder_t : record
    busy : boolean;
    source : source_t;
  end;

  source_state_t : record
    active : boolean;
    active_pipe : pipe_t;
    active_line : line_t;
    beats_left : beats_t;
    queued : boolean;
    queued_pipe : pipe_t;
    queued_line : line_t;
  end;

  -- first-cycle result of one pipe
  offer_t : record
    valid : boolean;
    source : source_t;
  end;

var
  requests : array [source_t] of array [pipe_t] of request_t;
  holders : array [pipe_t] of array [line_t] of holder_t;
  sources : array [source_t] of source_state_t;
  pipe_pointer : array [pipe_t] of source_t;
  source_pointer : array [source_t] of pipe_t;
  mirror_pointer : source_t;
  grant_stop : array [pipe_t] of boolean;
  offers : array [pipe_t] of offer_t;

  -- starvation check on one request, which stands for all by symmetry
  age : age_t;

-- Tables as registered at the start of a cycle

function eligible(source : source_t) : boolean;
begin
  return !sources[source].queued
         & (!sources[source].active | sources[source].beats_left <= EARLY_BEATS);
end;

function free_line(pipe : pipe_t) : boolean;
begin
  return exists line : line_t do !holders[pipe][line].busy end;
end;

function open_pipe(pipe : pipe_t) : boolean;
begin
  return !grant_stop[pipe] & free_line(pipe);
end;

-- First cycle: each pipe picks a source by class, then round-robin

function pipe_choice(pipe : pipe_t) : offer_t;
var best : offer_t;
    best_class : class_t;
    source : source_t;
begin
  best.valid := false;
  undefine best.source;
  best_class := 0;
  if open_pipe(pipe) then
    for step : 0..SOURCES-1 do
      source := (pipe_pointer[pipe] + step) % SOURCES;
      if requests[source][pipe].pending & eligible(source) then
        if !best.valid | requests[source][pipe].class > best_class then
          best.valid := true;
          best.source := source;
          best_class := requests[source][pipe].class;
        end;
      end;
    end;
  end;
  return best;
end;

-- Second cycle: each source accepts one offer by class, then round-robin

function source_choice(source : source_t) : 0..PIPES;
var best : 0..PIPES;
    best_class : class_t;
    pipe : pipe_t;
begin
  best := PIPES;
  best_class := 0;
  if eligible(source) then
    for step : 0..PIPES-1 do
      pipe := (source_pointer[source] + step) % PIPES;
      if offers[pipe].valid & requests[source][pipe].pending & open_pipe(pipe) then
        if offers[pipe].source = source then
          if best = PIPES | requests[source][pipe].class > best_class then
            best := pipe;
            best_class := requests[source][pipe].class;
          end;
        end;
      end;
    end;
  end;
  return best;
end;

-- Starvation measure

-- A request is at the top when nothing the plan allows to go first stands in
-- its way: its pipe is open, its source can take a packet, and no request of
-- a higher class waits at that pipe or at that source.
function at_top(source : source_t; pipe : pipe_t) : boolean;
var class : class_t;
begin
  if !requests[source][pipe].pending | !open_pipe(pipe) | !eligible(source) then
    return false;
  end;
  class := requests[source][pipe].class;
  for other : source_t do
    if requests[other][pipe].pending & eligible(other)
       & requests[other][pipe].class > class then
      return false;
    end;
  end;
  for other : pipe_t do
    if requests[source][other].pending & open_pipe(other)
       & requests[source][other].class > class then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  for source : source_t do
    for pipe : pipe_t do
      requests[source][pipe].pending := false;
      undefine requests[source][pipe].class;
      undefine requests[source][pipe].mirror;
    end;
    sources[source].active := false;
    undefine sources[source].active_pipe;
    undefine sources[source].active_line;
    sources[source].beats_left := 0;
    sources[source].queued := false;
    undefine sources[source].queued_pipe;
    undefine sources[source].queued_line;
    source_pointer[source] := 0;
  end;
  for pipe : pipe_t do
    for line : line_t do
      holders[pipe][line].busy := false;
      undefine holders[pipe][line].source;
    end;
    pipe_pointer[pipe] := 0;
    grant_stop[pipe] := false;
    offers[pipe].valid := false;
    undefine offers[pipe].source;
  end;
  mirror_pointer := 0;
  age := 0;
end;

-- One fabric cycle

-- Each cycle takes at most one new request, a credit or no credit for each
-- source's line, and at most one change of a pipe's grant stop.
ruleset arrival : 0..SOURCES*PIPES*CLASSES*(MIRRORS+1); stalls : 0..3; stop_change : 0..PIPES do
  rule "clock"
    (stalls % 2 = 0 | sources[0].active)
    & (stalls / 2 = 0 | sources[1].active)
    & (arrival = 0
    | !requests[(arrival - 1) / (PIPES*CLASSES*(MIRRORS+1))]
               [(arrival - 1) / (CLASSES*(MIRRORS+1)) % PIPES].pending)
  ==>
var accepted : array [source_t] of 0..PIPES;
    next_offers : array [pipe_t] of offer_t;
    top : boolean;
    winner : 0..SOURCES;
    mirrors : 0..SOURCES;
    pipe : pipe_t;
    line : line_t;
    source : source_t;
    stalled : array [source_t] of boolean;
begin
  stalled[0] := stalls % 2 = 1;
  stalled[1] := stalls / 2 = 1;

  -- Decide both stages from the registered tables
  for source : source_t do
    accepted[source] := source_choice(source);
  end;
  top := at_top(0, 0);
  for pipe : pipe_t do
    next_offers[pipe] := pipe_choice(pipe);
  end;

  -- Let one mirror packet through, round-robin among sources
  winner := SOURCES;
  mirrors := 0;
  for step : 0..SOURCES-1 do
    source := (mirror_pointer + step) % SOURCES;
    if accepted[source] != PIPES then
      if requests[source][accepted[source]].mirror then
        if winner = SOURCES then
          winner := source;
        else
          accepted[source] := PIPES;
        end;
      end;
    end;
  end;
  if winner != SOURCES then
    mirror_pointer := (winner + 1) % SOURCES;
  end;

  -- Send one beat of every packet that holds a credit
  for source : source_t do
    if sources[source].active & !stalled[source] then
      sources[source].beats_left := sources[source].beats_left - 1;
      if sources[source].beats_left = 0 then
        holders[sources[source].active_pipe][sources[source].active_line].busy := false;
        undefine holders[sources[source].active_pipe][sources[source].active_line].source;
        if sources[source].queued then
          sources[source].active_pipe := sources[source].queued_pipe;
          sources[source].active_line := sources[source].queued_line;
          sources[source].beats_left := BEATS;
          sources[source].queued := false;
          undefine sources[source].queued_pipe;
          undefine sources[source].queued_line;
        else
          sources[source].active := false;
          undefine sources[source].active_pipe;
          undefine sources[source].active_line;
        end;
      end;
    end;
  end;

  -- Commit the second-cycle grants
  for source : source_t do
    if accepted[source] != PIPES then
      pipe := accepted[source];
      if grant_stop[pipe] then
        error "grant to a stopped pipe";
      end;
      if sources[source].queued then
        error "source granted a third packet";
      end;
      if requests[source][pipe].mirror then
        mirrors := mirrors + 1;
      end;

      -- Take line 0 before line 1
      if !holders[pipe][0].busy then
        line := 0;
      else
        line := 1;
      end;
      if holders[pipe][line].busy then
        error "line granted while held by another packet";
      end;
      holders[pipe][line].busy := true;
      holders[pipe][line].source := source;

      if sources[source].active then
        sources[source].queued := true;
        sources[source].queued_pipe := pipe;
        sources[source].queued_line := line;
      else
        sources[source].active := true;
        sources[source].active_pipe := pipe;
        sources[source].active_line := line;
        sources[source].beats_left := BEATS;
      end;

      requests[source][pipe].pending := false;
      undefine requests[source][pipe].class;
      undefine requests[source][pipe].mirror;
      pipe_pointer[pipe] := (source + 1) % SOURCES;
      source_pointer[source] := (pipe + 1) % PIPES;
    end;
  end;
  if mirrors > 1 then
    error "two mirror packets granted in one cycle";
  end;

  -- Register the first-cycle offers
  offers := next_offers;

  -- Age the watched request while it stays at the top without a grant
  if top & requests[0][0].pending then
    if age = AGE_LIMIT then
      error "request at the top not granted within the age limit";
    end;
    age := age + 1;
  else
    age := 0;
  end;

  -- Take the inputs of the next cycle
  if arrival != 0 then
    source := (arrival - 1) / (PIPES*CLASSES*(MIRRORS+1));
    pipe := (arrival - 1) / (CLASSES*(MIRRORS+1)) % PIPES;
    requests[source][pipe].pending := true;
    requests[source][pipe].class := (arrival - 1) / (MIRRORS+1) % CLASSES;
    requests[source][pipe].mirror := (arrival - 1) % (MIRRORS+1) = 1;
  end;
  if stop_change != 0 then
    grant_stop[stop_change - 1] := !grant_stop[stop_change - 1];
  end;
end;
end;

-- Properties

invariant "a line is held by at most one packet"
  forall source : source_t do
    (sources[source].active & sources[source].queued)
      -> (sources[source].active_pipe != sources[source].queued_pipe
          | sources[source].active_line != sources[source].queued_line)
  end;

invariant "every held line belongs to a packet of its source"
  forall pipe : pipe_t do forall line : line_t do
    holders[pipe][line].busy
      -> ((sources[holders[pipe][line].source].active
           & sources[holders[pipe][line].source].active_pipe = pipe
           & sources[holders[pipe][line].source].active_line = line)
          | (sources[holders[pipe][line].source].queued
             & sources[holders[pipe][line].source].queued_pipe = pipe
             & sources[holders[pipe][line].source].queued_line = line))
  end end;

invariant "a queued packet waits behind an active one"
  forall source : source_t do
    sources[source].queued -> sources[source].active
  end;
