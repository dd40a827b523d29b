-- ===========================================================================
-- config.m : configuration messages beside the event messages of a lane
-- ===========================================================================
--
-- Two boards joined by one lane each way. Board A sends event messages and
-- configuration messages to board B, which keeps the event order of its
-- input. B sends configuration messages only. Both compare what they receive
-- with their own settings, which are reduced to one value of two. An event
-- message is sent and received in one step, and a configuration message
-- takes one step to start and one to end, so that accepts, resyncs, unlocks,
-- run enable and settings can change while it is on the lane.
--
-- A resync acts on every board that waits or runs. The first accept after it
-- comes once every configuration message that a running board had on its
-- lane has ended, which the trigger's quiet time after a resync provides.
-- No resync comes while a stopped board still has events in flight, because
-- the quiet time is longer than the map deadline.

const
  EVENTS : 2;             -- accepts after one resync
  FAULTS : 2;             -- bad or lost messages, lane unlocks

  -- design choices, each of which a broken copy shows to matter
  CONFIG_ONLY_STOPPED : true;   -- no configuration message starts in a run
  EVENTS_AHEAD        : true;   -- an event message to open goes first
  CLEAR_ONLY_STOPPED  : true;   -- an unlock clears the stored message only
                                -- while the board is not running
  LATCH_IN_RUN        : true;   -- a difference is held while run enable is set
  CONFIG_OUTSIDE_ORDER: true;   -- a configuration message never enters the
                                -- event order

  -- a limit of the agreement, shown by a counterexample
  CHECK_RUN_START     : false;  -- boards that run apart show it at once

  A : 0;
  B : 1;
  CONFIG_TAG : 1;               -- CONFIG_FORMAT read as an event tag

  NONE_SEEN : 0;
  AGREED    : 1;
  DIFFERS   : 2;

type
  board_t    : 0..1;
  event_t    : 0..EVENTS-1;
  count_t    : 0..EVENTS;
  fault_t    : 0..FAULTS;
  value_t    : 0..1;
  kept_t     : 0..2;
  report_t   : 0..3;
  core_t     : enum { STOPPED, WAITING, RUNNING };
  decision_t : enum { UNDECIDED, PRESENT, MISSING };

var
  core        : array [board_t] of core_t;
  settings    : array [board_t] of value_t;
  faults      : fault_t;

  -- events of the current numbering
  accepted    : count_t;
  quiet       : boolean;
  reserved    : array [board_t] of count_t;
  event_sent  : count_t;
  maps_made   : count_t;
  in_state    : array [event_t] of decision_t;
  taken_by_config : array [event_t] of boolean;

  -- configuration message on the lane out of each board
  config_on   : array [board_t] of boolean;
  config_bad  : array [board_t] of boolean;
  config_value: array [board_t] of value_t;

  -- receiver of each board
  link_up     : array [board_t] of boolean;
  seen        : array [board_t] of boolean;
  stored      : array [board_t] of value_t;
  latched     : array [board_t] of report_t;

  -- what the reports must show
  shown_in_run: array [board_t] of boolean;
  kept        : array [board_t] of kept_t;

-- ===========================================================================
-- Reports
-- ===========================================================================

function live(b : board_t) : report_t;
begin
  if !seen[b] then
    return NONE_SEEN;
  endif;
  if stored[b] != settings[b] then
    return DIFFERS;
  endif;
  return AGREED;
end;

function reported(b : board_t) : report_t;
begin
  if core[b] != STOPPED & latched[b] != 0 then
    return latched[b];
  endif;
  return live(b);
end;

-- called after every change of what the report depends on, as the RTL
-- compares in every cycle
procedure update_report(b : board_t);
begin
  if core[b] = STOPPED then
    latched[b] := 0;
    shown_in_run[b] := false;
  else
    if LATCH_IN_RUN & latched[b] = 0 & live(b) >= DIFFERS then
      latched[b] := live(b);
    endif;
    if reported(b) >= DIFFERS then
      shown_in_run[b] := true;
    endif;
  endif;
end;

function outstanding(b : board_t) : boolean;
begin
  if b = A then
    return event_sent < reserved[A];
  endif;
  return maps_made < reserved[B];
end;

-- ===========================================================================
-- Board B's event order
-- ===========================================================================

procedure mark_oldest(by_config : boolean);
var done : boolean;
begin
  done := false;
  for k : event_t do
    if !done & k < reserved[B] & in_state[k] = UNDECIDED then
      in_state[k] := MISSING;
      taken_by_config[k] := by_config;
      done := true;
    endif;
  endfor;
end;

-- Every case is listed. A message that no case expects stops the check.
procedure receive_event(t : event_t; by_config : boolean);
begin
  if t >= reserved[B] then
    return;
  endif;
  switch in_state[t]
    case PRESENT:
      error "second message for one event";
    case MISSING:
      if taken_by_config[t] & !by_config then
        error "configuration message displaced an event message";
      endif;
    case UNDECIDED:
      for j : event_t do
        if j > t & j < reserved[B] & in_state[j] = PRESENT then
          error "messages out of event order";
        endif;
        if j < t & in_state[j] = UNDECIDED then
          in_state[j] := MISSING;
          taken_by_config[j] := by_config;
        endif;
      endfor;
      in_state[t] := PRESENT;
  endswitch;
end;

-- A bad message of any type counts against the oldest undecided event,
-- because its type cannot be trusted.
procedure receive_config(b : board_t; value : value_t; bad : boolean);
var before : array [event_t] of decision_t;
begin
  if bad then
    if b = B then
      mark_oldest(true);
    endif;
    return;
  endif;

  if b = B then
    before := in_state;
    if !CONFIG_OUTSIDE_ORDER then
      receive_event(CONFIG_TAG, true);
    endif;
    for k : event_t do
      if k < reserved[B] & in_state[k] != before[k] then
        error "configuration message decided an event";
      endif;
    endfor;
  endif;

  seen[b] := true;
  stored[b] := value;
  kept[b] := 0;
  update_report(b);
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "after core reset"
begin
  faults := 0;
  accepted := 0;
  quiet := false;
  event_sent := 0;
  maps_made := 0;
  for k : event_t do
    undefine in_state[k];
    taken_by_config[k] := false;
  endfor;
  for b : board_t do
    core[b] := STOPPED;
    settings[b] := 0;
    reserved[b] := 0;
    config_on[b] := false;
    undefine config_bad[b];
    undefine config_value[b];
    link_up[b] := true;
    seen[b] := false;
    undefine stored[b];
    latched[b] := 0;
    shown_in_run[b] := false;
    kept[b] := 0;
  endfor;
end;

-- ===========================================================================
-- Run control and settings
-- ===========================================================================

ruleset b : board_t do

  rule "run enable set"
    core[b] = STOPPED & !outstanding(b)
  ==>
  begin
    core[b] := WAITING;
    update_report(b);
  end;

  rule "run enable cleared"
    core[b] != STOPPED
  ==>
  begin
    core[b] := STOPPED;
    update_report(b);
  end;

  rule "settings written"
    core[b] = STOPPED & !outstanding(b)
  ==>
  begin
    settings[b] := 1 - settings[b];
    update_report(b);
  end;

endruleset;

rule "resync"
  (core[A] != STOPPED | core[B] != STOPPED) &
  forall b : board_t do core[b] != STOPPED | !outstanding(b) endforall
==>
begin
  for b : board_t do
    if core[b] != STOPPED then
      core[b] := RUNNING;
    endif;
    reserved[b] := 0;
  endfor;
  accepted := 0;
  event_sent := 0;
  maps_made := 0;
  undefine in_state;
  for k : event_t do
    taken_by_config[k] := false;
  endfor;
  quiet := true;
end;

rule "quiet time ends"
  quiet & forall b : board_t do !(config_on[b] & core[b] = RUNNING) endforall
==>
begin
  quiet := false;
end;

rule "accept"
  !quiet & accepted < EVENTS & (core[A] = RUNNING | core[B] = RUNNING)
==>
var k : event_t;
begin
  k := accepted;
  accepted := accepted + 1;
  if core[A] = RUNNING then
    reserved[A] := accepted;
  endif;
  if core[B] = RUNNING then
    reserved[B] := accepted;
    if link_up[B] then
      in_state[k] := UNDECIDED;
    else
      in_state[k] := MISSING;
    endif;
  endif;
end;

-- Board B's map takes what is decided, at once or at the deadline.
rule "map"
  maps_made < reserved[B]
==>
begin
  if in_state[maps_made] = UNDECIDED then
    in_state[maps_made] := MISSING;
  endif;
  maps_made := maps_made + 1;
end;

-- ===========================================================================
-- Event messages from A
-- ===========================================================================

rule "event message"
  event_sent < reserved[A] & !config_on[A]
==>
begin
  if link_up[B] then
    receive_event(event_sent, false);
  endif;
  event_sent := event_sent + 1;
end;

rule "event message bad"
  event_sent < reserved[A] & !config_on[A] & faults < FAULTS
==>
begin
  faults := faults + 1;
  if link_up[B] then
    mark_oldest(false);
  endif;
  event_sent := event_sent + 1;
end;

rule "event message lost"
  event_sent < reserved[A] & !config_on[A] & faults < FAULTS
==>
begin
  faults := faults + 1;
  event_sent := event_sent + 1;
end;

-- ===========================================================================
-- Configuration messages
-- ===========================================================================

ruleset b : board_t do

  -- The sending interval is not modelled, so a message may start whenever
  -- the transmitter is free.
  rule "configuration message starts"
    !config_on[b] & (core[b] != RUNNING | !CONFIG_ONLY_STOPPED) &
    (b = B | !EVENTS_AHEAD | event_sent = reserved[A])
  ==>
  begin
    config_on[b] := true;
    config_bad[b] := false;
    config_value[b] := settings[b];
  end;

  rule "configuration message ends"
    config_on[b]
  ==>
  begin
    if link_up[1 - b] then
      receive_config(1 - b, config_value[b], config_bad[b]);
    endif;
    config_on[b] := false;
    undefine config_bad[b];
    undefine config_value[b];
  end;

  rule "configuration message damaged"
    config_on[b] & !config_bad[b] & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    config_bad[b] := true;
  end;

  -- An unlock drops the message on the lane into b. The stored
  -- configuration is forgotten only while b does not run, so that a cable
  -- reseated during a run cannot hide a difference.
  rule "lane unlocks"
    link_up[b] & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    link_up[b] := false;
    if config_on[1 - b] then
      config_on[1 - b] := false;
      undefine config_bad[1 - b];
      undefine config_value[1 - b];
    endif;
    if b = B then
      for k : event_t do
        if k < reserved[B] & in_state[k] = UNDECIDED then
          in_state[k] := MISSING;
        endif;
      endfor;
    endif;

    if core[b] = RUNNING & seen[b] then
      kept[b] := stored[b] + 1;
    elsif core[b] != RUNNING then
      kept[b] := 0;
    endif;
    if core[b] != RUNNING | !CLEAR_ONLY_STOPPED then
      seen[b] := false;
      undefine stored[b];
    endif;
    update_report(b);
  end;

  rule "lane relocks"
    !link_up[b]
  ==>
  begin
    link_up[b] := true;
  end;

endruleset;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "no event message waits behind a configuration message"
  !(config_on[A] & event_sent < reserved[A]);

invariant "a difference shown during a run stays until run enable is cleared"
  forall b : board_t do !shown_in_run[b] | reported(b) >= DIFFERS endforall;

invariant "a difference kept over a lane loss during a run is shown"
  forall b : board_t do
    kept[b] = 0 | core[b] = STOPPED | kept[b] - 1 = settings[b] |
    reported(b) = DIFFERS
  endforall;

invariant "boards that run with different settings show it on one side"
  !CHECK_RUN_START |
  !(core[A] = RUNNING & core[B] = RUNNING & settings[A] != settings[B]) |
  reported(A) = DIFFERS | reported(B) = DIFFERS;
